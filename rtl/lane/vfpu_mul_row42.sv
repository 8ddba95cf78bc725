// Four aligned rows compressed to two with 4:2 compressors
module vfpu_mul_row42 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Carries out of the top column are dropped, so the rows add mod 2^WIDTH
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] column_carry;
  logic [WIDTH-1:0] column_cout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] column_cin;

  assign column_cin = {column_cout[WIDTH-2:0], 1'b0};

  for (genvar k = 0; k < WIDTH; k++) begin : g_column
    vfpu_mul_c42 u_c42 (
      .a     (a[k]),
      .b     (b[k]),
      .c     (c[k]),
      .d     (d[k]),
      .cin   (column_cin[k]),
      .sum   (sum[k]),
      .carry (column_carry[k]),
      .cout  (column_cout[k])
    );
  end

  assign carry = {column_carry[WIDTH-2:0], 1'b0};

endmodule
