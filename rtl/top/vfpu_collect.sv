// Result collection. The micro-op valid is carried from edge 1 to edge 9
// beside the lanes, so every micro-op gives one beat even when all lanes are
// masked. At edge 10 the result port register takes each lane's result and
// flags, zero for a lane that did not compute, and the sticky flags take the
// OR of the beat's flags over all lanes.
module vfpu_collect
  import vfpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [9:2]                  rst_stage,
  input  logic                        scan_en,

  input  logic                        uop_any,
  input  logic [LANES-1:0]            lane_result_valid,
  input  logic [LANES-1:0][63:0]      lane_result_data,
  input  logic [LANES-1:0][7:0]       lane_result_flags,

  output logic                        result_valid,
  output logic [64*LANES-1:0]         result_data,
  output logic [8*LANES-1:0]          result_flags,

  input  logic                        flags_clear_toggle,
  input  logic [7:0]                  flags_clear_mask,
  output logic [7:0]                  flags
);

  // Valid carried to edge 9
  logic [9:1] stage_valid;

  assign stage_valid[1] = uop_any;

  always_ff @(posedge clk) begin
    stage_valid[9:2] <= rst_stage & stage_valid[8:1];
  end

  // Result port register
  logic [LANES-1:0][7:0] beat_flags;

  always_ff @(posedge clk) begin
    result_valid <= rst_n & stage_valid[9];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        clk_result;
    logic [63:0] data_q;
    logic [7:0]  flags_q;

    assign beat_flags[lane] = lane_result_flags[lane] & {8{lane_result_valid[lane]}};

    vfpu_icg u_icg_result (
      .clk     (clk),
      .en      (stage_valid[9]),
      .test_en (scan_en),
      .gclk    (clk_result)
    );

    always_ff @(posedge clk_result) begin
      data_q <= lane_result_data[lane] & {64{lane_result_valid[lane]}};
      flags_q <= beat_flags[lane];
    end

    assign result_data[64*lane +: 64] = data_q;
    assign result_flags[8*lane +: 8] = flags_q;
  end

  // Sticky flags
  // The clear arrives as a toggle from the register domain with its mask held
  // beside it. The copy of the toggle has no reset, so that a core reset alone
  // never makes a clear, and the mask is zero after a register reset.
  logic       toggle_seen;
  logic [7:0] clear;
  logic [7:0] raised;

  always_ff @(posedge clk) begin
    toggle_seen <= flags_clear_toggle;
  end

  assign clear = flags_clear_mask & {8{toggle_seen ^ flags_clear_toggle}};

  always_comb begin
    raised = '0;
    for (int lane = 0; lane < LANES; lane++)
      raised = raised | beat_flags[lane];
    raised = raised & {8{stage_valid[9]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flags <= '0;
    else
      flags <= (flags & ~clear) | raised;
  end

endmodule
