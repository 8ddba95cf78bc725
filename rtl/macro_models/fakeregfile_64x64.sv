// Behavioural model of the kit's fakeregfile_64x64 two-port macro, for simulation only
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Read port
  // An unknown enable or address gives unknown data, so a four-state
  // simulation shows a read that the control did not settle.
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in)))
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Write port
  // Both ports update through nonblocking assignments, so a read and a write
  // of one address at one edge return the old word.
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
