// Logarithmic right shifter of 128 bits that splits into two 64-bit halves
module vfpu_shr (
  input  logic [127:0] in,
  input  logic [6:0]   amount_high,
  input  logic [5:0]   amount_low,
  input  logic         split,
  input  logic         fill_high,
  input  logic         fill_low,
  output logic [127:0] out
);

  // In split mode amount_high moves the high half and amount_low the low
  // half, no bit crosses bit 64, and sticky_high collects what leaves the high
  // half. Otherwise amount_high moves the whole word. The fill bits enter at
  // the top of each half, so a complemented term stays complemented.
  logic [127:0] stage [8];

  assign stage[0] = in;

  for (genvar k = 0; k < 7; k++) begin : g_level
    localparam int STEP = 1 << k;

    logic enable_high;
    logic enable_low;
    logic [127:0] moved;

    assign enable_high = amount_high[k];
    if (k < 6) begin : g_low_amount
      assign enable_low = split ? amount_low[k] : amount_high[k];
    end else begin : g_whole_only
      assign enable_low = ~split & amount_high[k];
    end

    for (genvar i = 0; i < 128; i++) begin : g_bit
      if (i >= 64) begin : g_high
        if (i + STEP < 128) begin : g_src
          assign moved[i] = stage[k][i+STEP];
        end else begin : g_fill
          assign moved[i] = fill_high;
        end
        assign stage[k+1][i] = enable_high ? moved[i] : stage[k][i];
      end else begin : g_low
        if (i + STEP < 64) begin : g_src
          assign moved[i] = stage[k][i+STEP];
        end else if (i + STEP < 128) begin : g_cross
          assign moved[i] = split ? fill_low : stage[k][i+STEP];
        end else begin : g_fill
          assign moved[i] = split ? fill_low : fill_high;
        end
        assign stage[k+1][i] = enable_low ? moved[i] : stage[k][i];
      end
    end

  end

  assign out = stage[7];

endmodule
