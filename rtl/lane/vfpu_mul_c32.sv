// 3:2 compressor bit, built without full-adder cells
module vfpu_mul_c32 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic sum,
  output logic carry
);

  logic ab;

  assign ab = a ^ b;
  assign sum = ab ^ c;
  assign carry = (a & b) | (ab & c);

endmodule
