// Operand b network. At edge 2 we register, for every destination lane, a
// one-hot choice of source lane decoded from the micro-op's net and sel. The
// sources' b_out words arrive unregistered after edge 2 and pass an AND-OR
// selector into the crossbar register at edge 3, which drives b_in.
module vfpu_xbar
  import vfpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_stage2,
  input  logic                        scan_en,

  input  logic                        uop_any,
  input  logic [1:0]                  uop_net,
  input  logic [2:0]                  uop_sel,
  input  logic [LANES-1:0]            lane_valid,

  input  logic [LANES-1:0][63:0]      b_out,
  output logic [LANES-1:0][63:0]      b_in
);

  // Source decode
  // For LANES below 8 a lane number or rotation of 8 or more wraps once.
  logic [2:0] sel_lane;

  assign sel_lane = ({1'b0, uop_sel} >= 4'(LANES)) ? uop_sel - 3'(LANES) : uop_sel;

  logic [LANES-1:0][LANES-1:0] pick;

  for (genvar dest = 0; dest < LANES; dest++) begin : g_pick
    for (genvar source = 0; source < LANES; source++) begin : g_source
      localparam logic [2:0] OFFSET = 3'((source - dest + LANES) % LANES);

      always_comb begin
        case (uop_net)
          NET_OWN:   pick[dest][source] = source == dest;
          NET_BCAST: pick[dest][source] = sel_lane == 3'(source);
          NET_ROT,
          NET_SKEW:  pick[dest][source] = sel_lane == OFFSET;
        endcase
      end
    end
  end

  // Select register, edge 2
  logic [LANES-1:0][LANES-1:0] pick_q;
  logic [LANES-1:0]            valid_q;
  logic                        clk_pick;

  vfpu_icg u_icg_pick (
    .clk     (clk),
    .en      (uop_any),
    .test_en (scan_en),
    .gclk    (clk_pick)
  );

  always_ff @(posedge clk_pick) begin
    pick_q <= pick;
  end

  always_ff @(posedge clk) begin
    valid_q <= {LANES{rst_stage2}} & lane_valid;
  end

  // Crossbar register, edge 3
  for (genvar dest = 0; dest < LANES; dest++) begin : g_dest
    logic        clk_dest;
    logic [63:0] word;

    always_comb begin
      word = '0;
      for (int source = 0; source < LANES; source++)
        word = word | (b_out[source] & {64{pick_q[dest][source]}});
    end

    vfpu_icg u_icg_dest (
      .clk     (clk),
      .en      (valid_q[dest]),
      .test_en (scan_en),
      .gclk    (clk_dest)
    );

    always_ff @(posedge clk_dest) begin
      b_in[dest] <= word;
    end
  end

endmodule
