// NAUTICAL-VFPU slot: issue, operand network, result collection, registers
// and LANES lane partitions
module vfpu_slot
  import vfpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,

  input  logic                   issue_valid,
  input  logic [47:0]            issue_instr,
  output logic                   issue_stall,

  input  logic                   load_valid,
  input  logic [5:0]             load_index,
  input  logic [LANES-1:0]       load_mask,
  input  logic [64*LANES-1:0]    load_data,

  output logic                   result_valid,
  output logic [64*LANES-1:0]    result_data,
  output logic [8*LANES-1:0]     result_flags,

  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*LANES+1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*LANES+1:0]     scan_out
);

  // Reset staging
  logic [9:1] rst_stage;
  logic       axi_in_reset;

  vfpu_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .rst_stage    (rst_stage),
    .axi_in_reset (axi_in_reset)
  );

  // Registers
  logic [1:0]       ctrl_rm;
  logic             ctrl_ftz;
  logic             ctrl_daz;
  logic [LANES-1:0] lane_mask;
  logic [7:0]       flags;
  logic             flags_clear_toggle;
  logic [7:0]       flags_clear_mask;

  vfpu_csr u_csr (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .ctrl_rm            (ctrl_rm),
    .ctrl_ftz           (ctrl_ftz),
    .ctrl_daz           (ctrl_daz),
    .lane_mask          (lane_mask),
    .flags              (flags),
    .flags_clear_toggle (flags_clear_toggle),
    .flags_clear_mask   (flags_clear_mask)
  );

  // Issue and sequencer
  logic             uop_any;
  logic [1:0]       uop_net;
  logic [2:0]       uop_sel;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_valid;
  uop_t [LANES-1:0] lane_uop;

  vfpu_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_stage1   (rst_stage[1]),
    .axi_in_reset (axi_in_reset),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_instr  (issue_instr),
    .issue_stall  (issue_stall),
    .ctrl_rm      (ctrl_rm),
    .ctrl_ftz     (ctrl_ftz),
    .ctrl_daz     (ctrl_daz),
    .lane_mask    (lane_mask),
    .uop_any      (uop_any),
    .uop_net      (uop_net),
    .uop_sel      (uop_sel),
    .lane_read    (lane_read),
    .lane_valid   (lane_valid),
    .lane_uop     (lane_uop)
  );

  // Operand b network
  logic [LANES-1:0][63:0] b_out;
  logic [LANES-1:0][63:0] b_in;

  vfpu_xbar u_xbar (
    .clk        (clk),
    .rst_stage2 (rst_stage[2]),
    .scan_en    (scan_en),
    .uop_any    (uop_any),
    .uop_net    (uop_net),
    .uop_sel    (uop_sel),
    .lane_valid (lane_valid),
    .b_out      (b_out),
    .b_in       (b_in)
  );

  // Load port
  logic [LANES-1:0]       lane_load_valid;
  logic [LANES-1:0][5:0]  lane_load_index;
  logic [LANES-1:0][63:0] lane_load_data;

  vfpu_loadport u_load (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_stage1      (rst_stage[1]),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_mask       (load_mask),
    .load_data       (load_data),
    .lane_load_valid (lane_load_valid),
    .lane_load_index (lane_load_index),
    .lane_load_data  (lane_load_data)
  );

  // Result collection
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][63:0] lane_result_data;
  logic [LANES-1:0][7:0]  lane_result_flags;

  vfpu_collect u_collect (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_stage          (rst_stage[9:2]),
    .scan_en            (scan_en),
    .uop_any            (uop_any),
    .lane_result_valid  (lane_result_valid),
    .lane_result_data   (lane_result_data),
    .lane_result_flags  (lane_result_flags),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_flags       (result_flags),
    .flags_clear_toggle (flags_clear_toggle),
    .flags_clear_mask   (flags_clear_mask),
    .flags              (flags)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vfpu_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_stage[1]),
      .uop_read      (lane_read[lane]),
      .uop_valid     (lane_valid[lane]),
      .uop_raddr_a   (lane_uop[lane].raddr_a),
      .uop_raddr_b   (lane_uop[lane].raddr_b),
      .uop_raddr_c   (lane_uop[lane].raddr_c),
      .uop_fp16      (lane_uop[lane].fp16),
      .uop_rm        (lane_uop[lane].rm),
      .uop_ftz       (lane_uop[lane].ftz),
      .uop_daz       (lane_uop[lane].daz),
      .uop_csel      (lane_uop[lane].csel),
      .uop_acc_we    (lane_uop[lane].acc_we),
      .uop_acc       (lane_uop[lane].acc),
      .uop_neg_p     (lane_uop[lane].neg_p),
      .uop_neg_c     (lane_uop[lane].neg_c),
      .uop_conj_b    (lane_uop[lane].conj_b),
      .b_in          (b_in[lane]),
      .load_valid    (lane_load_valid[lane]),
      .load_index    (lane_load_index[lane]),
      .load_data     (lane_load_data[lane]),
      .b_out         (b_out[lane]),
      .result_valid  (lane_result_valid[lane]),
      .result_data   (lane_result_data[lane]),
      .result_flags  (lane_result_flags[lane]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*lane +: 4]),
      .scan_out      (scan_out[4*lane +: 4])
    );
  end

  // The top's own chains are stitched after placement.
  assign scan_out[4*LANES +: 2] = 2'b00;

endmodule
