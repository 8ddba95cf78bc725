// Reset bench: from an all-X start, the control outputs must be known once both resets have acted
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHED_CYCLES = 32;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // axi_clk at half the rate, rising edges aligned
  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(CORE_PERIOD_NS) axi_clk = ~axi_clk;

  // Control outputs: handshakes and valids, which are judged in every cycle.
  // Data and flags are judged only beside a valid, and scan outputs only in
  // shift, so they may stay unknown here.
`ifdef RESET_SLOT
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"issue_stall", "result_valid", "s_axi_awready", "s_axi_wready",
                                         "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
  logic [CONTROLS-1:0] control;

  vfpu_slot dut (
    .clk (clk), .rst_n (rst_n), .axi_clk (axi_clk), .axi_rst_n (axi_rst_n),
    .issue_valid ('0), .issue_instr ('0), .issue_stall (control[0]),
    .load_valid ('0), .load_index ('0), .load_mask ('0), .load_data ('0),
    .result_valid (control[1]), .result_data (), .result_flags (),
    .s_axi_awvalid ('0), .s_axi_awready (control[2]), .s_axi_awaddr ('0),
    .s_axi_wvalid ('0), .s_axi_wready (control[3]), .s_axi_wdata ('0), .s_axi_wstrb ('0),
    .s_axi_bvalid (control[5]), .s_axi_bready ('0), .s_axi_bresp (),
    .s_axi_arvalid ('0), .s_axi_arready (control[4]), .s_axi_araddr ('0),
    .s_axi_rvalid (control[6]), .s_axi_rready ('0), .s_axi_rdata (), .s_axi_rresp (),
    .scan_en ('0), .scan_in ('0), .scan_out ()
  );
`else
  localparam int CONTROLS = 1;
  localparam string NAMES [CONTROLS] = '{"result_valid"};
  logic [CONTROLS-1:0] control;

  vfpu_lane dut (
    .clk (clk), .rst_n (rst_n),
    .uop_read ('0), .uop_valid ('0), .uop_raddr_a ('0), .uop_raddr_b ('0), .uop_raddr_c ('0),
    .uop_fp16 ('0), .uop_rm ('0), .uop_ftz ('0), .uop_daz ('0), .uop_csel ('0),
    .uop_acc_we ('0), .uop_acc ('0), .uop_neg_p ('0), .uop_neg_c ('0), .uop_conj_b ('0),
    .b_in ('0), .b_out (),
    .load_valid ('0), .load_index ('0), .load_data ('0),
    .result_valid (control[0]), .result_data (), .result_flags (),
    .scan_en ('0), .scan_in ('0), .scan_out ()
  );
`endif

  int unknown [CONTROLS];
  int failed;
  int unknown_at_start;

  // Both resets are held for RESET_CYCLES rising edges of axi_clk, which
  // is twice as many of clk, and released together at a falling edge.
  initial begin
    for (int index = 0; index < CONTROLS; index++) unknown[index] = 0;

    // A start that is already known would prove nothing, so the bench
    // fails if no control output is unknown before the first edge.
    #(CORE_PERIOD_NS / 4);
    unknown_at_start = $countbits(control, 1'bx, 1'bz);
    $display("reset: %0d of %0d control outputs unknown at the start", unknown_at_start, CONTROLS);

    repeat (RESET_CYCLES) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (WATCHED_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) $display("reset: %s is %b at %0.2f ns", NAMES[index], control[index], $realtime);
          unknown[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset: %s unknown in %0d of %0d cycles after release", NAMES[index], unknown[index], WATCHED_CYCLES);
      if (unknown[index] != 0) failed++;
    end
    if (unknown_at_start == 0) begin
      $error("RESET FAIL: the simulation did not start unknown");
    end else if (failed != 0) begin
      $error("RESET FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("RESET PASS: %0d control outputs known after reset", CONTROLS);
    end
    $finish;
  end

endmodule
