// Three aligned rows compressed to two
module vfpu_mul_row32 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Carries out of the top column are dropped, so the rows add mod 2^WIDTH
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] column_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < WIDTH; k++) begin : g_column
    vfpu_mul_c32 u_c32 (
      .a     (a[k]),
      .b     (b[k]),
      .c     (c[k]),
      .sum   (sum[k]),
      .carry (column_carry[k])
    );
  end

  assign carry = {column_carry[WIDTH-2:0], 1'b0};

endmodule
