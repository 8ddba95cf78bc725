// 4:2 compressor bit, three XOR delays from a to sum
module vfpu_mul_c42 (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  input  logic cin,
  output logic sum,
  output logic carry,
  output logic cout
);

  logic ab;
  logic cd;
  logic abcd;

  assign ab = a ^ b;
  assign cd = c ^ d;
  assign abcd = ab ^ cd;
  assign sum = abcd ^ cin;

  // cout must not depend on cin, or the row would ripple
  assign cout = (a & b) | (ab & c);
  assign carry = (abcd & cin) | (~abcd & d);

endmodule
