// Lane register file slice: three copies of 64 x 64 bits, one per operand
module vfpu_regfile (
  input  logic        clk,

  input  logic        read,
  input  logic [5:0]  raddr_a,
  input  logic [5:0]  raddr_b,
  input  logic [5:0]  raddr_c,
  output logic [63:0] rdata_a,
  output logic [63:0] rdata_b,
  output logic [63:0] rdata_c,

  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Every load writes whole words, so the bit mask is tied high.
  logic [63:0] write_mask;

  assign write_mask = '1;

  fakeregfile_64x64 u_ram_a (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr_a),
    .rdata_out (rdata_a),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (write_mask)
  );

  fakeregfile_64x64 u_ram_b (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr_b),
    .rdata_out (rdata_b),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (write_mask)
  );

  fakeregfile_64x64 u_ram_c (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr_c),
    .rdata_out (rdata_c),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (write_mask)
  );

endmodule
