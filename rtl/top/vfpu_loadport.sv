// Load port register (edge n) and the per-lane column register (edge n + 1)
module vfpu_loadport
  import vfpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_stage1,
  input  logic                        scan_en,

  input  logic                        load_valid,
  input  logic [5:0]                  load_index,
  input  logic [LANES-1:0]            load_mask,
  input  logic [64*LANES-1:0]         load_data,

  output logic [LANES-1:0]            lane_load_valid,
  output logic [LANES-1:0][5:0]       lane_load_index,
  output logic [LANES-1:0][63:0]      lane_load_data
);

  // Load port register
  logic                   accept;
  logic                   port_valid;
  logic [5:0]             port_index;
  logic [LANES-1:0]       port_mask;
  logic [LANES-1:0][63:0] port_data;
  logic                   clk_port;

  assign accept = load_valid & rst_n;

  always_ff @(posedge clk) begin
    port_valid <= accept;
  end

  vfpu_icg u_icg_port (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_index <= load_index;
    port_mask <= load_mask;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic clk_data;
    logic clk_column;
    logic column_en;

    vfpu_icg u_icg_data (
      .clk     (clk),
      .en      (accept & load_mask[lane]),
      .test_en (scan_en),
      .gclk    (clk_data)
    );

    always_ff @(posedge clk_data) begin
      port_data[lane] <= load_data[64*lane +: 64];
    end

    // Column register
    assign column_en = port_valid & port_mask[lane];

    always_ff @(posedge clk) begin
      lane_load_valid[lane] <= rst_stage1 & column_en;
    end

    vfpu_icg u_icg_column (
      .clk     (clk),
      .en      (column_en),
      .test_en (scan_en),
      .gclk    (clk_column)
    );

    always_ff @(posedge clk_column) begin
      lane_load_index[lane] <= port_index;
      lane_load_data[lane] <= port_data[lane];
    end
  end

endmodule
