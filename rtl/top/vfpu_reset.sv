// Reset staging for the core pipeline and the register-domain reset view
module vfpu_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_clk,
  input  logic       axi_rst_n,
  output logic [9:1] rst_stage,
  output logic       axi_in_reset
);

  // Bit d is rst_n as sampled d edges ago, for the stage at edge d.
  always_ff @(posedge clk) begin
    rst_stage <= {rst_stage[8:1], rst_n};
  end

  // Read in the clk domain as a timed path, since the clocks are related.
  always_ff @(posedge axi_clk) begin
    axi_in_reset <= ~axi_rst_n;
  end

endmodule
