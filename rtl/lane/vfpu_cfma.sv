// Complex fused multiply-add of one lane: real = ar*br - ai*bi + cr and
// imag = ar*bi + ai*br + ci, each rounded once, in FP32 or as two FP16 pairs.
// Edge 5 unpacks the operands into the four significand arrays, edge 6 holds
// the products in carry-save form with their exponents and classes, and the
// two vfpu_sum3 trees align, add and round them against the late addend.
// Edge 9 holds the result, which the lane also forwards into the addend.
// Edges 5 and 6 have a gated clock for each array (rr, ii, ri, ir) and one
// for the rest, edge 7 one for each half of each tree's window and one for
// the rest, and edge 8 one for each tree and one for the rest.
module vfpu_cfma (
  input  logic [4:0]  clk_s5,
  input  logic [4:0]  clk_s6,
  input  logic [4:0]  clk_s7,
  input  logic [2:0]  clk_s8,
  input  logic        clk_s9,
  input  logic        rst_s9_n,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        fp16,
  input  logic [1:0]  rm,
  input  logic        ftz,
  input  logic        daz,
  input  logic        neg_p,
  input  logic        neg_c,
  input  logic        conj_b,
  input  logic [63:0] addend,
  output logic [63:0] result,
  output logic [7:0]  flags,
  output logic [63:0] result_next
);

  typedef struct packed {
    logic       sign;
    logic [7:0] exp;
    logic       zero;
    logic       inf;
    logic       nan;
    logic       snan;
  } operand_t;

  // One operand part of the FP32 word or FP16 pair 1 (half = 0 or 1), or of
  // FP16 pair 0 (half = 1). A subnormal gets exponent 1; daz makes it a zero.
  function automatic operand_t decode(input logic [31:0] w32, input logic [15:0] w16,
                                      input logic half, input logic daz_on);
    operand_t   info;
    logic [7:0] field;
    logic       frac_zero;
    logic       ones;
    logic       quiet;

    field = half ? {3'b0, w16[14:10]} : w32[30:23];
    frac_zero = half ? (w16[9:0] == '0) : (w32[22:0] == '0);
    ones = half ? (w16[14:10] == '1) : (w32[30:23] == '1);
    quiet = half ? w16[9] : w32[22];
    info.sign = half ? w16[15] : w32[31];
    info.exp = (field == '0) ? 8'd1 : field;
    info.zero = (field == '0) & (frac_zero | daz_on);
    info.inf = ones & frac_zero;
    info.nan = ones & ~frac_zero;
    info.snan = ones & ~frac_zero & ~quiet;
    return info;
  endfunction

  function automatic logic [23:0] significand32(input logic [31:0] w, input logic daz_on);
    logic subnormal;
    subnormal = w[30:23] == '0;
    return (subnormal & daz_on) ? 24'b0 : {~subnormal, w[22:0]};
  endfunction

  function automatic logic [10:0] significand16(input logic [15:0] w, input logic daz_on);
    logic subnormal;
    subnormal = w[14:10] == '0;
    return (subnormal & daz_on) ? 11'b0 : {~subnormal, w[9:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 5: unpack
  // ---------------------------------------------------------------------------

  // Multiplier inputs; in FP16 pair 1 takes [22:12] and pair 0 takes [10:0]
  logic [23:0] sig_ar;
  logic [23:0] sig_ai;
  logic [23:0] sig_br;
  logic [23:0] sig_bi;

  assign sig_ar = fp16 ? {1'b0, significand16(a[47:32], daz), 1'b0, significand16(a[15:0], daz)} :
                         significand32(a[31:0], daz);
  assign sig_ai = fp16 ? {1'b0, significand16(a[63:48], daz), 1'b0, significand16(a[31:16], daz)} :
                         significand32(a[63:32], daz);
  assign sig_br = fp16 ? {1'b0, significand16(b[47:32], daz), 1'b0, significand16(b[15:0], daz)} :
                         significand32(b[31:0], daz);
  assign sig_bi = fp16 ? {1'b0, significand16(b[63:48], daz), 1'b0, significand16(b[31:16], daz)} :
                         significand32(b[63:32], daz);

  logic [47:0] rr_sum;
  logic [47:0] rr_carry;
  logic [47:0] ii_sum;
  logic [47:0] ii_carry;
  logic [47:0] ri_sum;
  logic [47:0] ri_carry;
  logic [47:0] ir_sum;
  logic [47:0] ir_carry;

  vfpu_mul24 u_mul_rr (.clk_s5(clk_s5[0]), .clk_s6(clk_s6[0]), .fp16(fp16), .x(sig_ar), .y(sig_br),
                       .sum(rr_sum), .carry(rr_carry));
  vfpu_mul24 u_mul_ii (.clk_s5(clk_s5[1]), .clk_s6(clk_s6[1]), .fp16(fp16), .x(sig_ai), .y(sig_bi),
                       .sum(ii_sum), .carry(ii_carry));
  vfpu_mul24 u_mul_ri (.clk_s5(clk_s5[2]), .clk_s6(clk_s6[2]), .fp16(fp16), .x(sig_ar), .y(sig_bi),
                       .sum(ri_sum), .carry(ri_carry));
  vfpu_mul24 u_mul_ir (.clk_s5(clk_s5[3]), .clk_s6(clk_s6[3]), .fp16(fp16), .x(sig_ai), .y(sig_br),
                       .sum(ir_sum), .carry(ir_carry));

  // Operand classes, [1] FP32 or FP16 pair 1, [0] FP16 pair 0. conj_b
  // negates bi here.
  operand_t [1:0] op_ar;
  operand_t [1:0] op_ai;
  operand_t [1:0] op_br;
  operand_t [1:0] op_bi;
  operand_t       bi_high;
  operand_t       bi_low;

  assign op_ar[1] = decode(a[31:0], a[47:32], fp16, daz);
  assign op_ai[1] = decode(a[63:32], a[63:48], fp16, daz);
  assign op_br[1] = decode(b[31:0], b[47:32], fp16, daz);
  assign bi_high = decode(b[63:32], b[63:48], fp16, daz);
  assign op_ar[0] = decode('0, a[15:0], 1'b1, daz);
  assign op_ai[0] = decode('0, a[31:16], 1'b1, daz);
  assign op_br[0] = decode('0, b[15:0], 1'b1, daz);
  assign bi_low = decode('0, b[31:16], 1'b1, daz);

  always_comb begin
    op_bi[1] = bi_high;
    op_bi[1].sign = bi_high.sign ^ conj_b;
    op_bi[0] = bi_low;
    op_bi[0].sign = bi_low.sign ^ conj_b;
  end

  // Edge-5 registers
  operand_t [1:0] ar_s5;
  operand_t [1:0] ai_s5;
  operand_t [1:0] br_s5;
  operand_t [1:0] bi_s5;
  logic           fp16_s5;
  logic [1:0]     rm_s5;
  logic           ftz_s5;
  logic           daz_s5;
  logic           neg_p_s5;
  logic           neg_c_s5;

  always_ff @(posedge clk_s5[4]) begin
    ar_s5 <= op_ar;
    ai_s5 <= op_ai;
    br_s5 <= op_br;
    bi_s5 <= op_bi;
    fp16_s5 <= fp16;
    rm_s5 <= rm;
    ftz_s5 <= ftz;
    daz_s5 <= daz;
    neg_p_s5 <= neg_p;
    neg_c_s5 <= neg_c;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: product exponents and classes
  // ---------------------------------------------------------------------------

  // Index: 0 ar*br, 1 ai*bi, 2 ar*bi, 3 ai*br. A zero product gets exponent 0,
  // below every nonzero term.
  logic [3:0][1:0][8:0] prod_exp;
  logic [3:0][1:0]      prod_sign;
  logic [3:0][1:0]      prod_zero;
  logic [3:0][1:0]      prod_inf;
  logic [3:0][1:0]      prod_inf_zero;
  logic [1:0]           any_nan;
  logic [1:0]           any_snan;

  for (genvar s = 0; s < 2; s++) begin : g_set
    operand_t x_op [4];
    operand_t y_op [4];

    assign x_op[0] = ar_s5[s];
    assign y_op[0] = br_s5[s];
    assign x_op[1] = ai_s5[s];
    assign y_op[1] = bi_s5[s];
    assign x_op[2] = ar_s5[s];
    assign y_op[2] = bi_s5[s];
    assign x_op[3] = ai_s5[s];
    assign y_op[3] = br_s5[s];

    for (genvar k = 0; k < 4; k++) begin : g_product
      logic any_zero;
      assign any_zero = x_op[k].zero | y_op[k].zero;
      assign prod_exp[k][s] = any_zero ? 9'd0 : 9'(x_op[k].exp) + 9'(y_op[k].exp);
      assign prod_zero[k][s] = any_zero;
      assign prod_inf[k][s] = (x_op[k].inf | y_op[k].inf) & ~any_zero & ~x_op[k].nan & ~y_op[k].nan;
      assign prod_inf_zero[k][s] = (x_op[k].inf & y_op[k].zero) | (x_op[k].zero & y_op[k].inf);
    end

    // The real part subtracts ai*bi
    assign prod_sign[0][s] = ar_s5[s].sign ^ br_s5[s].sign ^ neg_p_s5;
    assign prod_sign[1][s] = ai_s5[s].sign ^ bi_s5[s].sign ^ neg_p_s5 ^ 1'b1;
    assign prod_sign[2][s] = ar_s5[s].sign ^ bi_s5[s].sign ^ neg_p_s5;
    assign prod_sign[3][s] = ai_s5[s].sign ^ br_s5[s].sign ^ neg_p_s5;

    assign any_nan[s] = ar_s5[s].nan | ai_s5[s].nan | br_s5[s].nan | bi_s5[s].nan;
    assign any_snan[s] = ar_s5[s].snan | ai_s5[s].snan | br_s5[s].snan | bi_s5[s].snan;
  end

  // Edge-6 registers
  logic [3:0][1:0][8:0] prod_exp_s6;
  logic [3:0][1:0]      prod_sign_s6;
  logic [3:0][1:0]      prod_zero_s6;
  logic [3:0][1:0]      prod_inf_s6;
  logic [1:0]           real_inf_zero_s6;
  logic [1:0]           imag_inf_zero_s6;
  logic [1:0]           any_nan_s6;
  logic [1:0]           any_snan_s6;
  logic                 fp16_s6;
  logic [1:0]           rm_s6;
  logic                 ftz_s6;
  logic                 daz_s6;
  logic                 neg_c_s6;

  always_ff @(posedge clk_s6[4]) begin
    prod_exp_s6 <= prod_exp;
    prod_sign_s6 <= prod_sign;
    prod_zero_s6 <= prod_zero;
    prod_inf_s6 <= prod_inf;
    real_inf_zero_s6 <= prod_inf_zero[0] | prod_inf_zero[1];
    imag_inf_zero_s6 <= prod_inf_zero[2] | prod_inf_zero[3];
    any_nan_s6 <= any_nan;
    any_snan_s6 <= any_snan;
    fp16_s6 <= fp16_s5;
    rm_s6 <= rm_s5;
    ftz_s6 <= ftz_s5;
    daz_s6 <= daz_s5;
    neg_c_s6 <= neg_c_s5;
  end

  // ---------------------------------------------------------------------------
  // Stages 7 to 9: the two trees
  // ---------------------------------------------------------------------------

  logic [31:0] addend_real;
  logic [31:0] addend_imag;
  logic [31:0] real_part;
  logic [31:0] imag_part;
  logic [7:0]  real_flags;
  logic [7:0]  imag_flags;

  assign addend_real = fp16_s6 ? {addend[47:32], addend[15:0]} : addend[31:0];
  assign addend_imag = fp16_s6 ? {addend[63:48], addend[31:16]} : addend[63:32];

  vfpu_sum3 u_real (
    .clk_s7         (clk_s7[1:0]),
    .clk_s8         (clk_s8[0]),
    .fp16           (fp16_s6),
    .rm             (rm_s6),
    .ftz            (ftz_s6),
    .daz            (daz_s6),
    .neg_c          (neg_c_s6),
    .p1_sum         (rr_sum),
    .p1_carry       (rr_carry),
    .p2_sum         (ii_sum),
    .p2_carry       (ii_carry),
    .p1_exp         (prod_exp_s6[0]),
    .p2_exp         (prod_exp_s6[1]),
    .p1_sign        (prod_sign_s6[0]),
    .p2_sign        (prod_sign_s6[1]),
    .p1_zero        (prod_zero_s6[0]),
    .p2_zero        (prod_zero_s6[1]),
    .p1_inf         (prod_inf_s6[0]),
    .p2_inf         (prod_inf_s6[1]),
    .inf_times_zero (real_inf_zero_s6),
    .nan_in         (any_nan_s6),
    .snan_in        (any_snan_s6),
    .addend         (addend_real),
    .result         (real_part),
    .flags          (real_flags)
  );

  vfpu_sum3 u_imag (
    .clk_s7         (clk_s7[3:2]),
    .clk_s8         (clk_s8[1]),
    .fp16           (fp16_s6),
    .rm             (rm_s6),
    .ftz            (ftz_s6),
    .daz            (daz_s6),
    .neg_c          (neg_c_s6),
    .p1_sum         (ri_sum),
    .p1_carry       (ri_carry),
    .p2_sum         (ir_sum),
    .p2_carry       (ir_carry),
    .p1_exp         (prod_exp_s6[2]),
    .p2_exp         (prod_exp_s6[3]),
    .p1_sign        (prod_sign_s6[2]),
    .p2_sign        (prod_sign_s6[3]),
    .p1_zero        (prod_zero_s6[2]),
    .p2_zero        (prod_zero_s6[3]),
    .p1_inf         (prod_inf_s6[2]),
    .p2_inf         (prod_inf_s6[3]),
    .inf_times_zero (imag_inf_zero_s6),
    .nan_in         (any_nan_s6),
    .snan_in        (any_snan_s6),
    .addend         (addend_imag),
    .result         (imag_part),
    .flags          (imag_flags)
  );

  // Word layout of the mode
  logic fp16_s7;
  logic fp16_s8;

  always_ff @(posedge clk_s7[4]) begin
    fp16_s7 <= fp16_s6;
  end

  always_ff @(posedge clk_s8[2]) begin
    fp16_s8 <= fp16_s7;
  end

  logic [63:0] word;

  assign word = fp16_s8 ? {imag_part[31:16], real_part[31:16], imag_part[15:0], real_part[15:0]} :
                          {imag_part, real_part};
  assign result_next = rst_s9_n ? word : 64'b0;

  // Edge-9 registers
  always_ff @(posedge clk_s9) begin
    result <= result_next;
    flags <= rst_s9_n ? (real_flags | imag_flags) : 8'b0;
  end

endmodule
