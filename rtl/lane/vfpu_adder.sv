// Sklansky parallel-prefix adder whose carry chain can be cut in the middle
module vfpu_adder #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin_low,
  input  logic             cin_high,
  input  logic             split,
  output logic [WIDTH-1:0] sum
);

  localparam int HALF = WIDTH / 2;
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] p;
  logic [WIDTH-1:0] g;
  logic [WIDTH-1:0] start_g;
  logic [WIDTH-1:0] start_p;

  assign p = a ^ b;
  assign g = a & b;

  // In split mode bit HALF-1 hands cin_high to bit HALF in place of its own carry
  always_comb begin
    start_g = g;
    start_p = p;
    start_g[0] = g[0] | (p[0] & cin_low);
    if (split) begin
      start_g[HALF-1] = cin_high;
      start_p[HALF-1] = 1'b0;
    end
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_g;
    logic [WIDTH-1:0] group_p;

    if (level == 0) begin : g_start
      assign group_g = start_g;
      assign group_p = start_p;
    end else begin : g_merge
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        if (((i >> (level - 1)) & 1) == 1) begin : g_join
          localparam int J = ((i >> (level - 1)) << (level - 1)) - 1;
          assign group_g[i] = g_level[level-1].group_g[i] |
                              (g_level[level-1].group_p[i] & g_level[level-1].group_g[J]);
          assign group_p[i] = g_level[level-1].group_p[i] & g_level[level-1].group_p[J];
        end else begin : g_pass
          assign group_g[i] = g_level[level-1].group_g[i];
          assign group_p[i] = g_level[level-1].group_p[i];
        end
      end
    end
  end

  assign sum = p ^ {g_level[LEVELS].group_g[WIDTH-2:0], cin_low};

endmodule
