// AXI4-Lite registers on axi_clk. A write is taken when address and data are
// both present and no response is pending: both ready outputs rise for one
// cycle, the register is written at the accepting edge and the response
// follows. Reads work alike and return the value before the accepting edge.
// A FLAGS write flips a toggle and holds its clear mask for the core domain.
module vfpu_csr
  import vfpu_pkg::*;
(
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [7:0]           s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [7:0]           s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  output logic [1:0]           ctrl_rm,
  output logic                 ctrl_ftz,
  output logic                 ctrl_daz,
  output logic [LANES-1:0]     lane_mask,
  input  logic [7:0]           flags,
  output logic                 flags_clear_toggle,
  output logic [7:0]           flags_clear_mask
);

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Handshakes
  // The core reset is sampled from its pin here too, so that no access to
  // FLAGS is taken while the core domain is in reset.
  logic write_ready;
  logic read_ready;
  logic write_accept;
  logic read_accept;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = read_ready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    write_ready <= rst_n & axi_rst_n & s_axi_awvalid & s_axi_wvalid & ~write_ready & ~s_axi_bvalid;
    read_ready <= rst_n & axi_rst_n & s_axi_arvalid & ~read_ready & ~s_axi_rvalid;
    s_axi_bvalid <= axi_rst_n & (write_accept | (s_axi_bvalid & ~s_axi_bready));
    s_axi_rvalid <= axi_rst_n & (read_accept | (s_axi_rvalid & ~s_axi_rready));
  end

  // Register writes
  // An address with either low bit set names no register, so it is
  // decoded in full like any other unused address.
  logic clk_write;

  vfpu_icg u_icg_write (
    .clk     (axi_clk),
    .en      (write_accept | ~axi_rst_n),
    .test_en (scan_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (!axi_rst_n) begin
      ctrl_rm <= 2'd0;
      ctrl_ftz <= 1'b0;
      ctrl_daz <= 1'b0;
      lane_mask <= '1;
      flags_clear_toggle <= 1'b0;
      flags_clear_mask <= '0;
    end else begin
      if (s_axi_awaddr == ADDR_CTRL && s_axi_wstrb[0]) begin
        ctrl_rm <= s_axi_wdata[1:0];
        ctrl_ftz <= s_axi_wdata[2];
        ctrl_daz <= s_axi_wdata[3];
      end
      if (s_axi_awaddr == ADDR_LANE_MASK && s_axi_wstrb[0])
        lane_mask <= s_axi_wdata[LANES-1:0];
      if (s_axi_awaddr == ADDR_FLAGS) begin
        flags_clear_toggle <= ~flags_clear_toggle;
        flags_clear_mask <= s_axi_wdata[7:0] & {8{s_axi_wstrb[0]}};
      end
    end
  end

  // Read data
  logic [31:0] read_value;
  logic        clk_read;

  always_comb begin
    case (s_axi_araddr)
      ADDR_CTRL:      read_value = {28'd0, ctrl_daz, ctrl_ftz, ctrl_rm};
      ADDR_LANE_MASK: read_value = 32'(lane_mask);
      ADDR_FLAGS:     read_value = {24'd0, flags};
      ADDR_ID:        read_value = ID_VALUE;
      default:        read_value = '0;
    endcase
  end

  vfpu_icg u_icg_read (
    .clk     (axi_clk),
    .en      (read_accept),
    .test_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    s_axi_rdata <= read_value;
  end

endmodule
