// Shift bench: a known pattern through every scan chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int JUDGED_BITS = 96;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Both clocks shift together, and every other input stays at 0.
`ifdef SCAN_SLOT
  vfpu_slot dut (
    .clk (clk), .rst_n (1'b0), .axi_clk (clk), .axi_rst_n (1'b0),
    .issue_valid ('0), .issue_instr ('0), .issue_stall (),
    .load_valid ('0), .load_index ('0), .load_mask ('0), .load_data ('0),
    .result_valid (), .result_data (), .result_flags (),
    .s_axi_awvalid ('0), .s_axi_awready (), .s_axi_awaddr ('0),
    .s_axi_wvalid ('0), .s_axi_wready (), .s_axi_wdata ('0), .s_axi_wstrb ('0),
    .s_axi_bvalid (), .s_axi_bready ('0), .s_axi_bresp (),
    .s_axi_arvalid ('0), .s_axi_arready (), .s_axi_araddr ('0),
    .s_axi_rvalid (), .s_axi_rready ('0), .s_axi_rdata (), .s_axi_rresp (),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  vfpu_lane dut (
    .clk (clk), .rst_n (1'b0),
    .uop_read ('0), .uop_valid ('0), .uop_raddr_a ('0), .uop_raddr_b ('0), .uop_raddr_c ('0),
    .uop_fp16 ('0), .uop_rm ('0), .uop_ftz ('0), .uop_daz ('0), .uop_csel ('0),
    .uop_acc_we ('0), .uop_acc ('0), .uop_neg_p ('0), .uop_neg_c ('0), .uop_conj_b ('0),
    .b_in ('0), .b_out (),
    .load_valid ('0), .load_index ('0), .load_data ('0),
    .result_valid (), .result_data (), .result_flags (),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  // Pattern bit t of a chain, a different sequence in each chain
  function automatic logic pattern(int chain, int t);
    int unsigned mixed;
    mixed = (t + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    return mixed[13] ^ mixed[27];
  endfunction

  int longest;
  int errors [CHAINS];
  int judged [CHAINS];
  int failed;

  // The bit driven before rising edge t leaves a chain of n flops after
  // edge t + n - 1, so at the falling edge that follows it is judged as
  // bit s - n, inverted once for each inversion along the chain.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      errors[chain] = 0;
      judged[chain] = 0;
    end

    for (int s = 0; s < longest + JUDGED_BITS; s++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int t;
        t = s - LENGTH[chain];
        if (t >= 0 && t < JUDGED_BITS) begin
          judged[chain]++;
          if (scan_out[chain] !== (pattern(chain, t) ^ INVERTS[chain])) begin
            if (errors[chain] < 4)
              $display("scan chain %0d: bit %0d out as %b, expected %b", chain, t, scan_out[chain],
                       pattern(chain, t) ^ INVERTS[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, s);
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain], judged[chain]);
      if (errors[chain] != 0 || judged[chain] != JUDGED_BITS) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
