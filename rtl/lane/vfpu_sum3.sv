// One three-term tree: product 1 + product 2 + addend, rounded once.
// At edge 7 the two products are resolved and every term is shifted into a
// window of 128 bits under the largest term, with the clamps of the exactness
// rules. At edge 8 the window holds the exact two's complement sum and its
// magnitude, and at edge 9 (in vfpu_cfma) the rounded result. In FP16 mode the
// window splits into two halves of 64 bits, one per complex pair.
module vfpu_sum3 (
  input  logic [1:0]      clk_s7,
  input  logic            clk_s8,

  // edge-6 controls
  input  logic            fp16,
  input  logic [1:0]      rm,
  input  logic            ftz,
  input  logic            daz,
  input  logic            neg_c,

  // edge-6 products in carry-save form
  input  logic [47:0]     p1_sum,
  input  logic [47:0]     p1_carry,
  input  logic [47:0]     p2_sum,
  input  logic [47:0]     p2_carry,

  // edge-6 product exponents and classes, [1] FP32 or FP16 pair 1, [0] FP16 pair 0
  input  logic [1:0][8:0] p1_exp,
  input  logic [1:0][8:0] p2_exp,
  input  logic [1:0]      p1_sign,
  input  logic [1:0]      p2_sign,
  input  logic [1:0]      p1_zero,
  input  logic [1:0]      p2_zero,
  input  logic [1:0]      p1_inf,
  input  logic [1:0]      p2_inf,
  input  logic [1:0]      inf_times_zero,
  input  logic [1:0]      nan_in,
  input  logic [1:0]      snan_in,

  // addend part, late in the cycle before edge 7 (FP32 word or two FP16 parts)
  input  logic [31:0]     addend,

  // rounded part for edge 9
  output logic [31:0]     result,
  output logic [7:0]      flags
);

  // ---------------------------------------------------------------------------
  // Stage 7: resolve, unpack the addend, align
  // ---------------------------------------------------------------------------

  // Products
  logic [47:0] p1;
  logic [47:0] p2;

  vfpu_adder #(.WIDTH(48)) u_resolve_p1 (
    .a        (p1_sum),
    .b        (p1_carry),
    .cin_low  (1'b0),
    .cin_high (1'b0),
    .split    (fp16),
    .sum      (p1)
  );

  vfpu_adder #(.WIDTH(48)) u_resolve_p2 (
    .a        (p2_sum),
    .b        (p2_carry),
    .cin_low  (1'b0),
    .cin_high (1'b0),
    .split    (fp16),
    .sum      (p2)
  );

  // Addend parts
  logic [1:0]      c_sign;
  logic [1:0][7:0] c_field;
  logic [1:0]      c_exp_zero;
  logic [1:0]      c_frac_zero;
  logic [1:0]      c_exp_ones;
  logic [1:0]      c_quiet;
  logic [1:0]      c_zero;
  logic [1:0]      c_inf;
  logic [1:0]      c_nan;
  logic [1:0]      c_snan;
  logic [1:0][8:0] c_exp;
  logic [23:0]     c_sig32;
  logic [1:0][10:0] c_sig16;

  assign c_sign[1] = addend[31] ^ neg_c;
  assign c_field[1] = fp16 ? {3'b0, addend[30:26]} : addend[30:23];
  assign c_frac_zero[1] = fp16 ? (addend[25:16] == '0) : (addend[22:0] == '0);
  assign c_exp_ones[1] = fp16 ? (addend[30:26] == '1) : (addend[30:23] == '1);
  assign c_quiet[1] = fp16 ? addend[25] : addend[22];

  assign c_sign[0] = addend[15] ^ neg_c;
  assign c_field[0] = {3'b0, addend[14:10]};
  assign c_frac_zero[0] = addend[9:0] == '0;
  assign c_exp_ones[0] = addend[14:10] == '1;
  assign c_quiet[0] = addend[9];

  for (genvar s = 0; s < 2; s++) begin : g_addend
    assign c_exp_zero[s] = c_field[s] == '0;
    assign c_zero[s] = c_exp_zero[s] & (c_frac_zero[s] | daz);
    assign c_inf[s] = c_exp_ones[s] & c_frac_zero[s];
    assign c_nan[s] = c_exp_ones[s] & ~c_frac_zero[s];
    assign c_snan[s] = c_nan[s] & ~c_quiet[s];
  end

  // A subnormal has exponent field 1 and no hidden bit. A zero addend keeps
  // its code here and is put below the products in the order logic, which
  // keeps the zero test off the subtractors.
  assign c_exp[1] = 9'(c_exp_zero[1] ? 8'd1 : c_field[1]) + (fp16 ? 9'd14 : 9'd126);
  assign c_exp[0] = 9'(c_exp_zero[0] ? 8'd1 : c_field[0]) + 9'd14;
  assign c_sig32 = c_zero[1] ? '0 : {~c_exp_zero[1], addend[22:0]};
  assign c_sig16[1] = c_zero[1] ? '0 : {~c_exp_zero[1], addend[25:16]};
  assign c_sig16[0] = c_zero[0] ? '0 : {~c_exp_zero[0], addend[9:0]};

  // Terms at the top of the window (shift 0). The top bit of every term has
  // weight 2^(u-1) for its exponent u and sits at bit 124 (FP32) or bit 58 of
  // its half (FP16).
  logic [127:0] field1;
  logic [127:0] field2;
  logic [127:0] field_c;

  assign field1 = fp16 ? {5'b0, p1[45:24], 42'b0, p1[21:0], 37'b0} : {3'b0, p1, 77'b0};
  assign field2 = fp16 ? {5'b0, p2[45:24], 42'b0, p2[21:0], 37'b0} : {3'b0, p2, 77'b0};
  assign field_c = fp16 ? {5'b0, c_sig16[1], 53'b0, c_sig16[0], 48'b0} : {3'b0, c_sig32, 101'b0};

  // Trailing zeros of every term, for the cut sticky bits
  logic [6:0]      p1_trail48;
  logic [6:0]      p2_trail48;
  logic [1:0][5:0] p1_trail22;
  logic [1:0][5:0] p2_trail22;
  logic [5:0]      c_trail24;
  logic [1:0][4:0] c_trail11;
  logic [47:0]     p1_reverse;
  logic [47:0]     p2_reverse;
  logic [23:0]     c_reverse;

  for (genvar i = 0; i < 48; i++) begin : g_reverse48
    assign p1_reverse[i] = p1[47-i];
    assign p2_reverse[i] = p2[47-i];
  end

  for (genvar i = 0; i < 24; i++) begin : g_reverse24
    assign c_reverse[i] = c_sig32[23-i];
  end

  vfpu_lzc #(.WIDTH(64)) u_trail_p1 (.in({p1_reverse, 16'hFFFF}), .count(p1_trail48));
  vfpu_lzc #(.WIDTH(64)) u_trail_p2 (.in({p2_reverse, 16'hFFFF}), .count(p2_trail48));
  vfpu_lzc #(.WIDTH(32)) u_trail_c (.in({c_reverse, 8'hFF}), .count(c_trail24));

  for (genvar s = 0; s < 2; s++) begin : g_trail16
    logic [21:0] p1_half;
    logic [21:0] p2_half;
    logic [10:0] c_half;

    for (genvar i = 0; i < 22; i++) begin : g_reverse22
      assign p1_half[i] = (s == 1) ? p1[45-i] : p1[21-i];
      assign p2_half[i] = (s == 1) ? p2[45-i] : p2[21-i];
    end

    for (genvar i = 0; i < 11; i++) begin : g_reverse11
      assign c_half[i] = c_sig16[s][10-i];
    end

    vfpu_lzc #(.WIDTH(32)) u_trail_p1 (.in({p1_half, 10'h3FF}), .count(p1_trail22[s]));
    vfpu_lzc #(.WIDTH(32)) u_trail_p2 (.in({p2_half, 10'h3FF}), .count(p2_trail22[s]));
    vfpu_lzc #(.WIDTH(16)) u_trail_c (.in({c_half, 5'h1F}), .count(c_trail11[s]));
  end

  // Order and shifts, per exponent set
  logic [1:0][6:0] shift1;
  logic [1:0][6:0] shift2;
  logic [1:0][6:0] shift_c;
  logic [1:0][2:0] term_negative;
  logic [1:0][2:0] cut;
  logic [1:0]      flip;
  logic [1:0][8:0] anchor;
  logic [1:0]      one_near;
  logic [1:0]      bottom1;
  logic [1:0]      bottom2;
  logic [1:0]      bottom_c;
  logic [1:0]      is_nan;
  logic [1:0]      invalid;
  logic [1:0]      is_inf;
  logic [1:0]      inf_sign;
  logic [1:0]      zero_sign;

  for (genvar s = 0; s < 2; s++) begin : g_order
    logic               half;
    logic signed [10:0] near;
    logic signed [10:0] limit;
    logic signed [10:0] v1;
    logic signed [10:0] v2;
    logic signed [10:0] vc;
    logic signed [10:0] d12;
    logic               beat12;
    logic               beat1c;
    logic               beat2c;
    logic               top1;
    logic               top2;
    logic               top_c;
    logic               bot1;
    logic               bot2;
    logic               bot_c;
    logic signed [10:0] d1c;
    logic signed [10:0] d2c;
    logic signed [10:0] n1c;
    logic signed [10:0] n2c;
    logic signed [10:0] reach1;
    logic signed [10:0] reach2;
    logic signed [10:0] reach1c;
    logic signed [10:0] reach2c;
    logic signed [10:0] low1c;
    logic signed [10:0] low2c;
    logic signed [10:0] high1c;
    logic signed [10:0] high2c;
    logic               near1;
    logic               near2;
    logic               near_c;
    logic               none_near;
    logic signed [10:0] true1;
    logic signed [10:0] true2;
    logic signed [10:0] true_c;
    logic signed [10:0] lowest;
    logic signed [10:0] final1;
    logic signed [10:0] final2;
    logic signed [10:0] final_c;
    logic [7:0]         keep1;
    logic [7:0]         keep2;
    logic [7:0]         keep_c;
    logic               nz1;
    logic               nz2;
    logic               nz_c;
    logic               inf_pos;
    logic               inf_neg;

    // The low set is always FP16. K is 53 in FP32 and 27 in FP16.
    if (s == 1) begin : g_mode
      assign half = fp16;
    end else begin : g_fp16
      assign half = 1'b1;
    end
    assign near = half ? 11'sd27 : 11'sd53;
    assign limit = half ? 11'sd63 : 11'sd127;

    // Every late difference takes one adder with the addend's code, so the
    // constants are folded into the early product codes.
    assign v1 = 11'(p1_exp[s]);
    assign v2 = 11'(p2_exp[s]);
    assign vc = 11'(c_exp[s]);
    assign d12 = v1 - v2;
    assign d1c = v1 - vc;
    assign d2c = v2 - vc;
    assign n1c = vc - v1;
    assign n2c = vc - v2;
    assign reach1 = (v1 + near) - vc;
    assign reach2 = (v2 + near) - vc;
    assign reach1c = vc - (v1 - near);
    assign reach2c = vc - (v2 - near);
    assign high1c = (v1 + near + 11'sd1) - vc;
    assign high2c = (v2 + near + 11'sd1) - vc;
    assign low1c = vc - (v1 - near - 11'sd1);
    assign low2c = vc - (v2 - near - 11'sd1);

    // Ties go to product 1, then product 2. A zero addend is never on top.
    assign beat12 = d12 >= 0;
    assign beat1c = c_zero[s] | (d1c >= 0);
    assign beat2c = c_zero[s] | (d2c >= 0);
    assign top1 = beat12 & beat1c;
    assign top2 = ~beat12 & beat2c;
    assign top_c = ~beat1c & ~beat2c;
    assign bot1 = ~beat12 & ~beat1c;
    assign bot2 = beat12 & ~beat2c;
    assign bot_c = beat1c & beat2c;

    assign true1 = top1 ? 11'sd0 : top2 ? -d12 : n1c;
    assign true2 = top2 ? 11'sd0 : top1 ? d12 : n2c;
    assign true_c = top_c ? 11'sd0 : top1 ? d1c : d2c;
    assign near1 = top1 | (top2 & (-d12 <= near)) | (top_c & (reach1 >= 0));
    assign near2 = top2 | (top1 & (d12 <= near)) | (top_c & (reach2 >= 0));
    assign near_c = ~c_zero[s] & (top_c | (top1 & (reach1c >= 0)) | (top2 & (reach2c >= 0)));

    // Rule 1: when neither lower term is within K of the top, both are moved
    // up together so that the middle one sits at shift K+1. They keep their
    // distance, so the adder settles the sign and zero test of their sum.
    assign none_near = ~(near1 & near2) & ~(near1 & near_c) & ~(near2 & near_c);
    assign one_near[s] = (near1 & near2 & ~near_c) | (near1 & ~near2 & near_c) | (~near1 & near2 & near_c);
    assign lowest = top1 ? (beat2c ? high2c : low2c) :
                    top2 ? (beat1c ? high1c : low1c) :
                    near + 11'sd1 + (beat12 ? d12 : -d12);

    assign final1 = top1 ? 11'sd0 : ~none_near ? true1 : bot1 ? lowest : near + 11'sd1;
    assign final2 = top2 ? 11'sd0 : ~none_near ? true2 : bot2 ? lowest : near + 11'sd1;
    assign final_c = top_c ? 11'sd0 : ~none_near ? true_c : bot_c ? lowest : near + 11'sd1;

    assign shift1[s] = (final1 > limit) ? 7'(limit) : 7'(final1);
    assign shift2[s] = (final2 > limit) ? 7'(limit) : 7'(final2);
    assign shift_c[s] = (final_c > limit) ? 7'(limit) : 7'(final_c);

    assign anchor[s] = top1 ? p1_exp[s] : top2 ? p2_exp[s] : c_exp[s];
    assign bottom1[s] = bot1;
    assign bottom2[s] = bot2;
    assign bottom_c[s] = bot_c;

    // Rule 3: a term is cut when its lowest set bit leaves the window
    assign keep1 = (half ? 8'd37 : 8'd77) + 8'(half ? 7'(p1_trail22[s]) : p1_trail48);
    assign keep2 = (half ? 8'd37 : 8'd77) + 8'(half ? 7'(p2_trail22[s]) : p2_trail48);
    assign keep_c = (half ? 8'd48 : 8'd101) + 8'(half ? 6'(c_trail11[s]) : c_trail24);
    assign nz1 = ~p1_zero[s];
    assign nz2 = ~p2_zero[s];
    assign nz_c = ~c_zero[s];
    assign cut[s] = {nz_c & (8'(shift_c[s]) > keep_c), nz2 & (8'(shift2[s]) > keep2),
                     nz1 & (8'(shift1[s]) > keep1)};

    // When every nonzero term is negative we add magnitudes and negate the
    // result, so that at most two terms need a carry-in.
    assign flip[s] = (~nz1 | p1_sign[s]) & (~nz2 | p2_sign[s]) & (~nz_c | c_sign[s]);
    assign term_negative[s] = {nz_c & c_sign[s], nz2 & p2_sign[s], nz1 & p1_sign[s]} & {3{~flip[s]}};

    // Special cases
    assign inf_pos = (p1_inf[s] & ~p1_sign[s]) | (p2_inf[s] & ~p2_sign[s]) | (c_inf[s] & ~c_sign[s]);
    assign inf_neg = (p1_inf[s] & p1_sign[s]) | (p2_inf[s] & p2_sign[s]) | (c_inf[s] & c_sign[s]);
    assign invalid[s] = snan_in[s] | c_snan[s] | inf_times_zero[s] |
                        (~nan_in[s] & ~c_nan[s] & inf_pos & inf_neg);
    assign is_nan[s] = nan_in[s] | c_nan[s] | invalid[s];
    assign is_inf[s] = inf_pos | inf_neg;
    assign inf_sign[s] = inf_neg;

    // Sign of an exact zero sum
    assign zero_sign[s] = (p1_sign[s] & p2_sign[s] & c_sign[s]) |
                          ((p1_sign[s] | p2_sign[s] | c_sign[s]) & (rm == 2'd2));
  end

  // Alignment of the complemented terms
  logic [127:0] invert1;
  logic [127:0] invert2;
  logic [127:0] invert_c;
  logic [127:0] aligned1;
  logic [127:0] aligned2;
  logic [127:0] aligned_c;

  assign invert1 = fp16 ? {{64{term_negative[1][0]}}, {64{term_negative[0][0]}}} : {128{term_negative[1][0]}};
  assign invert2 = fp16 ? {{64{term_negative[1][1]}}, {64{term_negative[0][1]}}} : {128{term_negative[1][1]}};
  assign invert_c = fp16 ? {{64{term_negative[1][2]}}, {64{term_negative[0][2]}}} : {128{term_negative[1][2]}};

  vfpu_shr u_align1 (
    .in          (field1 ^ invert1),
    .amount_high (shift1[1]),
    .amount_low  (shift1[0][5:0]),
    .split       (fp16),
    .fill_high   (term_negative[1][0]),
    .fill_low    (term_negative[0][0]),
    .out         (aligned1)
  );

  vfpu_shr u_align2 (
    .in          (field2 ^ invert2),
    .amount_high (shift2[1]),
    .amount_low  (shift2[0][5:0]),
    .split       (fp16),
    .fill_high   (term_negative[1][1]),
    .fill_low    (term_negative[0][1]),
    .out         (aligned2)
  );

  vfpu_shr u_align_c (
    .in          (field_c ^ invert_c),
    .amount_high (shift_c[1]),
    .amount_low  (shift_c[0][5:0]),
    .split       (fp16),
    .fill_high   (term_negative[1][2]),
    .fill_low    (term_negative[0][2]),
    .out         (aligned_c)
  );

  // Rule 2 (FP32 only): the lowest term alone, at the top of its own window,
  // in case the two upper terms cancel exactly.
  logic [47:0] alone_value;
  logic [8:0]  alone_exp;
  logic        alone_sign;
  logic        alone_allowed;

  assign alone_value = bottom1[1] ? p1 : bottom2[1] ? p2 : {c_sig32, 24'b0};
  assign alone_exp = bottom1[1] ? p1_exp[1] : bottom2[1] ? p2_exp[1] : c_exp[1];
  assign alone_sign = bottom1[1] ? p1_sign[1] : bottom2[1] ? p2_sign[1] : c_sign[1];

  // Only a window whose LSB lies at or above 2^-149 can miss bits of the result
  assign alone_allowed = ~fp16 & one_near[1] & (|cut[1]) & (anchor[1] >= 9'd228);

  // Edge-7 registers
  logic [127:0]    m1_s7;
  logic [127:0]    m2_s7;
  logic [127:0]    mc_s7;
  logic [1:0][2:0] negative_s7;
  logic [1:0][2:0] cut_s7;
  logic [1:0]      flip_s7;
  logic [1:0][8:0] anchor_s7;
  logic [47:0]     alone_value_s7;
  logic [8:0]      alone_exp_s7;
  logic            alone_sign_s7;
  logic            alone_allowed_s7;
  logic [1:0]      is_nan_s7;
  logic [1:0]      invalid_s7;
  logic [1:0]      is_inf_s7;
  logic [1:0]      inf_sign_s7;
  logic [1:0]      zero_sign_s7;
  logic            fp16_s7;
  logic [1:0]      rm_s7;
  logic            ftz_s7;

  // Window halves
  // The edge-7 group is split over two gates, the window's low half with
  // the lowest term on one and the rest on the other, so that neither gate
  // drives more than about 250 flops.
  always_ff @(posedge clk_s7[0]) begin
    m1_s7[63:0] <= aligned1[63:0];
    m2_s7[63:0] <= aligned2[63:0];
    mc_s7[63:0] <= aligned_c[63:0];
    alone_value_s7 <= alone_value;
  end

  always_ff @(posedge clk_s7[1]) begin
    m1_s7[127:64] <= aligned1[127:64];
    m2_s7[127:64] <= aligned2[127:64];
    mc_s7[127:64] <= aligned_c[127:64];
    negative_s7 <= term_negative;
    cut_s7 <= cut;
    flip_s7 <= flip;
    anchor_s7 <= anchor;
    alone_exp_s7 <= alone_exp;
    alone_sign_s7 <= alone_sign;
    alone_allowed_s7 <= alone_allowed;
    is_nan_s7 <= is_nan;
    invalid_s7 <= invalid;
    is_inf_s7 <= is_inf;
    inf_sign_s7 <= inf_sign;
    zero_sign_s7 <= zero_sign;
    fp16_s7 <= fp16;
    rm_s7 <= rm;
    ftz_s7 <= ftz;
  end

  // ---------------------------------------------------------------------------
  // Stage 8: add, magnitude, leading and trailing zeros
  // ---------------------------------------------------------------------------

  logic [127:0] add1;
  logic [127:0] add2;
  logic [127:0] add_c;

  assign add1 = m1_s7;
  assign add2 = m2_s7;
  assign add_c = mc_s7;

  // A negative term whose low bits were cut keeps its one's complement: the
  // missing +1 less the cut part is a positive amount below the window LSB,
  // which the sticky bit stands for.
  logic [1:0]   cut_any;
  logic [1:0][2:0] carry_in;
  logic [1:0]   carry_first;
  logic [1:0]   carry_second;

  for (genvar s = 0; s < 2; s++) begin : g_carry_in
    assign cut_any[s] = |cut_s7[s];
    assign carry_in[s] = negative_s7[s] & ~cut_s7[s];
    assign carry_first[s] = |carry_in[s];
    assign carry_second[s] = (carry_in[s][0] & carry_in[s][1]) | (carry_in[s][2] & (carry_in[s][0] | carry_in[s][1]));
  end

  // Carry-save reduction of the three terms
  logic [127:0] csa_sum;
  logic [127:0] csa_major;
  logic [127:0] csa_carry;
  logic [127:0] total;

  assign csa_sum = add1 ^ add2 ^ add_c;
  assign csa_major = (add1 & add2) | (add_c & (add1 | add2));
  assign csa_carry[0] = fp16_s7 ? carry_first[0] : carry_first[1];
  assign csa_carry[63:1] = csa_major[62:0];
  assign csa_carry[64] = fp16_s7 ? carry_first[1] : csa_major[63];
  assign csa_carry[127:65] = csa_major[126:64];

  vfpu_adder #(.WIDTH(128)) u_add (
    .a        (csa_sum),
    .b        (csa_carry),
    .cin_low  (fp16_s7 ? carry_second[0] : carry_second[1]),
    .cin_high (carry_second[1]),
    .split    (fp16_s7),
    .sum      (total)
  );

  // Magnitude: a negative sum with a sticky bit loses its +1 for the same reason
  logic         negative_high;
  logic         negative_low;
  logic [127:0] mask;
  logic [127:0] magnitude;
  logic         sticky_high;
  logic         sticky_low;

  assign negative_high = total[127];
  assign negative_low = fp16_s7 ? total[63] : total[127];
  assign sticky_high = cut_any[1];
  assign sticky_low = fp16_s7 ? cut_any[0] : cut_any[1];
  assign mask = {{64{negative_high}}, {64{negative_low}}};

  vfpu_adder #(.WIDTH(128)) u_negate (
    .a        (total ^ mask),
    .b        ('0),
    .cin_low  (negative_low & ~sticky_low),
    .cin_high (negative_high & ~sticky_high),
    .split    (fp16_s7),
    .sum      (magnitude)
  );

  logic [6:0] lead_high;
  logic [6:0] lead_low;
  logic [6:0] trail_high;
  logic [6:0] trail_low;
  logic [63:0] reverse_high;
  logic [63:0] reverse_low;

  // Negation keeps the trailing zeros, and with the sticky bit set they do
  // not matter, so they are counted on the sum ahead of the negation.
  for (genvar i = 0; i < 64; i++) begin : g_reverse
    assign reverse_high[i] = total[127-i];
    assign reverse_low[i] = total[63-i];
  end

  vfpu_lzc #(.WIDTH(64)) u_lead_high (.in(magnitude[127:64]), .count(lead_high));
  vfpu_lzc #(.WIDTH(64)) u_lead_low (.in(magnitude[63:0]), .count(lead_low));
  vfpu_lzc #(.WIDTH(64)) u_trail_high (.in(reverse_high), .count(trail_high));
  vfpu_lzc #(.WIDTH(64)) u_trail_low (.in(reverse_low), .count(trail_low));

  // Rule 2 test. After an exact cancellation of the two upper terms the
  // window holds less than 2^(L+49); otherwise it holds more than 2^(L+51).
  logic [6:0] alone_lead;
  logic [6:0] alone_trail;
  logic [47:0] alone_reverse;
  logic       use_alone;

  for (genvar i = 0; i < 48; i++) begin : g_alone_reverse
    assign alone_reverse[i] = alone_value_s7[47-i];
  end

  vfpu_lzc #(.WIDTH(64)) u_alone_lead (.in({alone_value_s7, 16'hFFFF}), .count(alone_lead));
  vfpu_lzc #(.WIDTH(64)) u_alone_trail (.in({alone_reverse, 16'hFFFF}), .count(alone_trail));

  assign use_alone = alone_allowed_s7 & (magnitude[126:50] == '0);

  // Edge-8 registers
  logic [127:0]    magnitude_s8;
  logic [6:0]      lead_high_s8;
  logic [6:0]      lead_low_s8;
  logic [6:0]      trail_high_s8;
  logic [6:0]      trail_low_s8;
  logic [1:0]      sticky_s8;
  logic [1:0][8:0] anchor_s8;
  logic [1:0]      sign_s8;
  logic [1:0]      is_nan_s8;
  logic [1:0]      invalid_s8;
  logic [1:0]      is_inf_s8;
  logic [1:0]      inf_sign_s8;
  logic [1:0]      zero_sign_s8;
  logic            fp16_s8;
  logic [1:0]      rm_s8;
  logic            ftz_s8;

  always_ff @(posedge clk_s8) begin
    if (use_alone) begin
      magnitude_s8 <= {3'b0, alone_value_s7, 77'b0};
      lead_high_s8 <= 7'd3 + alone_lead;
      lead_low_s8 <= 7'd64;
      trail_high_s8 <= 7'd13 + alone_trail;
      trail_low_s8 <= 7'd64;
      sticky_s8 <= 2'b00;
      anchor_s8[1] <= alone_exp_s7;
      sign_s8[1] <= alone_sign_s7;
    end else begin
      magnitude_s8 <= magnitude;
      lead_high_s8 <= lead_high;
      lead_low_s8 <= lead_low;
      trail_high_s8 <= trail_high;
      trail_low_s8 <= trail_low;
      sticky_s8 <= {sticky_high, sticky_low};
      anchor_s8[1] <= anchor_s7[1];
      sign_s8[1] <= flip_s7[1] ^ negative_high;
    end
    anchor_s8[0] <= anchor_s7[0];
    sign_s8[0] <= flip_s7[0] ^ total[63];
    is_nan_s8 <= is_nan_s7;
    invalid_s8 <= invalid_s7;
    is_inf_s8 <= is_inf_s7;
    inf_sign_s8 <= inf_sign_s7;
    zero_sign_s8 <= zero_sign_s7;
    fp16_s8 <= fp16_s7;
    rm_s8 <= rm_s7;
    ftz_s8 <= ftz_s7;
  end

  // ---------------------------------------------------------------------------
  // Stage 9: normalize and round
  // ---------------------------------------------------------------------------

  logic [7:0]  lead_word;
  logic [7:0]  trail_word;
  logic [31:0] result32;
  logic [3:0]  flags32;
  logic [15:0] result_high;
  logic [3:0]  flags_high;
  logic [15:0] result_low;
  logic [3:0]  flags_low;

  assign lead_word = lead_high_s8[6] ? 8'd64 + 8'(lead_low_s8) : 8'(lead_high_s8);
  assign trail_word = trail_low_s8[6] ? 8'd64 + 8'(trail_high_s8) : 8'(trail_low_s8);

  vfpu_round #(
    .WIDTH     (128),
    .PRECISION (24),
    .EXPONENT  (8),
    .MSB_BIAS  (250),
    .LSB_FLOOR (228)
  ) u_round32 (
    .magnitude (magnitude_s8),
    .leading   (lead_word),
    .trailing  (trail_word),
    .sticky_in (sticky_s8[1]),
    .anchor    ({1'b0, anchor_s8[1]}),
    .sign      (sign_s8[1]),
    .is_nan    (is_nan_s8[1]),
    .invalid   (invalid_s8[1]),
    .is_inf    (is_inf_s8[1]),
    .inf_sign  (inf_sign_s8[1]),
    .zero_sign (zero_sign_s8[1]),
    .rm        (rm_s8),
    .ftz       (ftz_s8),
    .result    (result32),
    .flags     (flags32)
  );

  vfpu_round #(
    .WIDTH     (64),
    .PRECISION (11),
    .EXPONENT  (5),
    .MSB_BIAS  (72),
    .LSB_FLOOR (63)
  ) u_round_high (
    .magnitude (magnitude_s8[127:64]),
    .leading   (lead_high_s8),
    .trailing  (trail_high_s8),
    .sticky_in (sticky_s8[1]),
    .anchor    ({1'b0, anchor_s8[1]}),
    .sign      (sign_s8[1]),
    .is_nan    (is_nan_s8[1]),
    .invalid   (invalid_s8[1]),
    .is_inf    (is_inf_s8[1]),
    .inf_sign  (inf_sign_s8[1]),
    .zero_sign (zero_sign_s8[1]),
    .rm        (rm_s8),
    .ftz       (ftz_s8),
    .result    (result_high),
    .flags     (flags_high)
  );

  vfpu_round #(
    .WIDTH     (64),
    .PRECISION (11),
    .EXPONENT  (5),
    .MSB_BIAS  (72),
    .LSB_FLOOR (63)
  ) u_round_low (
    .magnitude (magnitude_s8[63:0]),
    .leading   (lead_low_s8),
    .trailing  (trail_low_s8),
    .sticky_in (sticky_s8[0]),
    .anchor    ({1'b0, anchor_s8[0]}),
    .sign      (sign_s8[0]),
    .is_nan    (is_nan_s8[0]),
    .invalid   (invalid_s8[0]),
    .is_inf    (is_inf_s8[0]),
    .inf_sign  (inf_sign_s8[0]),
    .zero_sign (zero_sign_s8[0]),
    .rm        (rm_s8),
    .ftz       (ftz_s8),
    .result    (result_low),
    .flags     (flags_low)
  );

  assign result = fp16_s8 ? {result_high, result_low} : result32;
  assign flags = fp16_s8 ? {flags_high, flags_low} : {4'b0, flags32};

endmodule
