// Normalize and round one sum to FP32 or FP16, with the special results and flags
module vfpu_round #(
  parameter int WIDTH     = 128,  // magnitude bits, the top one always zero
  parameter int PRECISION = 24,
  parameter int EXPONENT  = 8,
  parameter int MSB_BIAS  = 250,  // biased exponent of the top bit is anchor + msb - MSB_BIAS
  parameter int LSB_FLOOR = 228   // lowest kept bit is at least LSB_FLOOR - anchor
) (
  input  logic [WIDTH-1:0]          magnitude,
  input  logic [$clog2(WIDTH):0]    leading,
  input  logic [$clog2(WIDTH):0]    trailing,
  input  logic                      sticky_in,
  input  logic [9:0]                anchor,
  input  logic                      sign,
  input  logic                      is_nan,
  input  logic                      invalid,
  input  logic                      is_inf,
  input  logic                      inf_sign,
  input  logic                      zero_sign,
  input  logic [1:0]                rm,
  input  logic                      ftz,
  output logic [EXPONENT+PRECISION-1:0] result,
  output logic [3:0]                flags
);

  localparam int FRACTION = PRECISION - 1;
  localparam int TOTAL = EXPONENT + PRECISION;
  localparam int EXT = WIDTH + PRECISION;
  localparam logic [EXPONENT-1:0] ONES = '1;

  logic                     magnitude_zero;
  logic signed [11:0]       msb;
  logic signed [11:0]       biased;
  logic signed [11:0]       floor_lsb;
  logic signed [11:0]       lsb;
  logic signed [11:0]       shift;
  logic signed [11:0]       trail;
  logic [EXT-1:0]           extended;
  logic [EXT-1:0]           shifted;
  logic [PRECISION-1:0]     kept;
  logic                     round_bit;
  logic                     sticky;
  logic                     increment;
  logic                     subnormal;
  logic                     tiny;
  logic [EXPONENT:0]        base;
  logic [TOTAL-1:0]         packed_value;
  logic                     overflow;
  logic                     inexact;
  logic                     to_infinity;

  // Position of the leading one and of the rounded result's LSB
  assign magnitude_zero = leading[$clog2(WIDTH)];
  assign msb = 12'(WIDTH - 1) - 12'(leading);
  assign biased = $signed({2'b0, anchor}) + msb - 12'(MSB_BIAS);
  assign floor_lsb = 12'(LSB_FLOOR) - $signed({2'b0, anchor});
  assign lsb = (msb - 12'(FRACTION) > floor_lsb) ? msb - 12'(FRACTION) : floor_lsb;
  assign shift = lsb + 12'(FRACTION);

  // Kept bits and round bit
  assign extended = {magnitude, {PRECISION{1'b0}}};
  assign shifted = (shift >= 12'(EXT)) ? '0 : extended >> shift[$clog2(EXT):0];
  assign kept = shifted[PRECISION:1];
  assign round_bit = shifted[0];
  assign trail = 12'(trailing);
  assign sticky = sticky_in | (~magnitude_zero & (trail < lsb - 12'sd1));

  always_comb begin
    case (rm)
      2'd0: increment = round_bit & (sticky | kept[0]);
      2'd1: increment = 1'b0;
      2'd2: increment = sign & (round_bit | sticky);
      default: increment = ~sign & (round_bit | sticky);
    endcase
  end

  // The hidden bit adds one to the exponent field, so a normal result starts
  // from the biased exponent less one and a carry out of the fraction moves
  // on into the exponent.
  assign subnormal = magnitude_zero | (biased < 12'sd1);
  assign tiny = magnitude_zero ? sticky_in : (biased < 12'sd1);
  assign base = subnormal ? '0 : biased[EXPONENT:0] - 1'b1;
  assign packed_value = TOTAL'({base, {FRACTION{1'b0}}}) + TOTAL'(kept) + TOTAL'(increment);
  assign overflow = ~subnormal & ((biased >= 12'(2**EXPONENT - 1)) |
                                  (packed_value[TOTAL-2:FRACTION] == ONES));
  assign inexact = round_bit | sticky;
  assign to_infinity = (rm == 2'd0) | ((rm == 2'd3) & ~sign) | ((rm == 2'd2) & sign);

  always_comb begin
    flags = 4'b0000;
    if (is_nan) begin
      result = {1'b0, ONES, 1'b1, {(FRACTION-1){1'b0}}};
      flags[3] = invalid;
    end else if (is_inf) begin
      result = {inf_sign, ONES, {FRACTION{1'b0}}};
    end else if (magnitude_zero & ~sticky_in) begin
      result = {zero_sign, {(TOTAL-1){1'b0}}};
    end else if (tiny & ftz) begin
      result = {sign, {(TOTAL-1){1'b0}}};
      flags[1] = 1'b1;
      flags[0] = 1'b1;
    end else if (overflow) begin
      result = to_infinity ? {sign, ONES, {FRACTION{1'b0}}} : {sign, ONES - 1'b1, {FRACTION{1'b1}}};
      flags[2] = 1'b1;
      flags[0] = 1'b1;
    end else begin
      result = {sign, packed_value[TOTAL-2:0]};
      flags[1] = tiny & inexact;
      flags[0] = inexact;
    end
  end

endmodule
