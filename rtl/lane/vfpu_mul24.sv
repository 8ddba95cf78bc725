// Unsigned 24x24 significand multiplier that leaves its product in carry-save
// form. We form a plain AND array of 24 rows and reduce it with two levels of
// 4:2 compressors to six rows, which are registered at edge 5. A 3:2 level and
// a last 4:2 level give the two rows registered at edge 6. In FP16 mode the
// cross terms are gated off, so the array holds two independent 12x12 products.
module vfpu_mul24 (
  input  logic        clk_s5,
  input  logic        clk_s6,
  input  logic        fp16,
  input  logic [23:0] x,
  input  logic [23:0] y,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  // Partial products
  // Every row holds only nonnegative bits, so a half product never sets a
  // bit at or above its own 24-bit boundary, and no carry crosses bit 24.
  logic [47:0] pp [24];

  for (genvar i = 0; i < 24; i++) begin : g_row
    logic        y_cross;
    logic [23:0] row_bits;

    assign y_cross = y[i] & ~fp16;

    if (i < 12) begin : g_low
      assign row_bits = {x[23:12] & {12{y_cross}}, x[11:0] & {12{y[i]}}};
    end else begin : g_high
      assign row_bits = {x[23:12] & {12{y[i]}}, x[11:0] & {12{y_cross}}};
    end

    assign pp[i] = {24'b0, row_bits} << i;
  end

  // Level 1, 24 rows to 12
  logic [47:0] sum1   [6];
  logic [47:0] carry1 [6];

  for (genvar k = 0; k < 6; k++) begin : g_level1
    vfpu_mul_row42 u_row42 (
      .a     (pp[4*k]),
      .b     (pp[4*k+1]),
      .c     (pp[4*k+2]),
      .d     (pp[4*k+3]),
      .sum   (sum1[k]),
      .carry (carry1[k])
    );
  end

  // Level 2, 12 rows to 6
  logic [47:0] sum2   [3];
  logic [47:0] carry2 [3];

  for (genvar k = 0; k < 3; k++) begin : g_level2
    vfpu_mul_row42 u_row42 (
      .a     (sum1[2*k]),
      .b     (carry1[2*k]),
      .c     (sum1[2*k+1]),
      .d     (carry1[2*k+1]),
      .sum   (sum2[k]),
      .carry (carry2[k])
    );
  end

  // Edge-5 registers
  // Only the live columns of each row are kept. Row group k covers product
  // rows 8k to 8k+7, and its columns outside these ranges are constant zero.
  logic [47:0] sum2_q   [3];
  logic [47:0] carry2_q [3];

  for (genvar k = 0; k < 3; k++) begin : g_cut
    localparam int SUM_LOW = 8 * k;
    localparam int SUM_HIGH = 8 * k + 30;
    localparam int CARRY_LOW = 8 * k + 5;
    localparam int CARRY_HIGH = (8 * k + 31 < 47) ? 8 * k + 31 : 47;

    logic [SUM_HIGH:SUM_LOW]     sum_q;
    logic [CARRY_HIGH:CARRY_LOW] carry_q;

    always_ff @(posedge clk_s5) begin
      sum_q <= sum2[k][SUM_HIGH:SUM_LOW];
      carry_q <= carry2[k][CARRY_HIGH:CARRY_LOW];
    end

    assign sum2_q[k] = 48'(sum_q) << SUM_LOW;
    assign carry2_q[k] = 48'(carry_q) << CARRY_LOW;
  end

  // Level 3, 6 rows to 4
  logic [47:0] sum3   [2];
  logic [47:0] carry3 [2];

  vfpu_mul_row32 u_level3_low (
    .a     (sum2_q[0]),
    .b     (carry2_q[0]),
    .c     (sum2_q[1]),
    .sum   (sum3[0]),
    .carry (carry3[0])
  );

  vfpu_mul_row32 u_level3_high (
    .a     (carry2_q[1]),
    .b     (sum2_q[2]),
    .c     (carry2_q[2]),
    .sum   (sum3[1]),
    .carry (carry3[1])
  );

  // Level 4, 4 rows to 2
  logic [47:0] tree_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  vfpu_mul_row42 u_level4 (
    .a     (sum3[0]),
    .b     (carry3[0]),
    .c     (sum3[1]),
    .d     (carry3[1]),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Edge-6 registers
  // The low eight columns of the carry row are always zero.
  logic [47:8] carry_q;

  always_ff @(posedge clk_s6) begin
    sum <= tree_sum;
    carry_q <= tree_carry[47:8];
  end

  assign carry = {carry_q, 8'b0};

endmodule
