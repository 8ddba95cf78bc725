// Lane partition of the slot. The three register file copies are read at edge
// 2, a and c are held at edge 3 beside the crossbar's b, and all three meet in
// the operand register at edge 4 before the complex FMA datapath. The addend is
// chosen in the cycle before edge 7 from c, the forwarding register, -0 or one
// of four accumulators. Every stage is clock-gated by the valid of the micro-op
// entering it, and the reset follows the micro-ops down the pipeline.
module vfpu_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        uop_read,
  input  logic        uop_valid,
  input  logic [5:0]  uop_raddr_a,
  input  logic [5:0]  uop_raddr_b,
  input  logic [5:0]  uop_raddr_c,
  input  logic        uop_fp16,
  input  logic [1:0]  uop_rm,
  input  logic        uop_ftz,
  input  logic        uop_daz,
  input  logic [2:0]  uop_csel,
  input  logic        uop_acc_we,
  input  logic [1:0]  uop_acc,
  input  logic        uop_neg_p,
  input  logic        uop_neg_c,
  input  logic        uop_conj_b,

  input  logic [63:0] b_in,
  output logic [63:0] b_out,

  input  logic        load_valid,
  input  logic [5:0]  load_index,
  input  logic [63:0] load_data,

  output logic        result_valid,
  output logic [63:0] result_data,
  output logic [7:0]  result_flags,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  typedef struct packed {
    logic       fp16;
    logic [1:0] rm;
    logic       ftz;
    logic       daz;
    logic       neg_p;
    logic       neg_c;
    logic       conj_b;
    logic [2:0] csel;
    logic       acc_we;
    logic [1:0] acc;
  } uop_fields_t;

  // Reset copies
  // rst_n arrives one edge late. Each copy below is the slot's reset delayed
  // by the edge number in its name, for the registers that capture at that edge.
  logic rst_s2_n;
  logic rst_s3_n;
  logic rst_s4_n;
  logic rst_s5_n;
  logic rst_s6_n;
  logic rst_s7_n;
  logic rst_s8_n;
  logic rst_s9_n;

  always_ff @(posedge clk) begin
    rst_s2_n <= rst_n;
    rst_s3_n <= rst_s2_n;
    rst_s4_n <= rst_s3_n;
    rst_s5_n <= rst_s4_n;
    rst_s6_n <= rst_s5_n;
    rst_s7_n <= rst_s6_n;
    rst_s8_n <= rst_s7_n;
    rst_s9_n <= rst_s8_n;
  end

  // Stage valids
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic valid_s6;
  logic valid_s7;
  logic valid_s8;
  logic valid_s9;
  logic load_valid_s2;

  always_ff @(posedge clk) begin
    valid_s2 <= uop_valid & rst_s2_n;
    valid_s3 <= valid_s2 & rst_s3_n;
    valid_s4 <= valid_s3 & rst_s4_n;
    valid_s5 <= valid_s4 & rst_s5_n;
    valid_s6 <= valid_s5 & rst_s6_n;
    valid_s7 <= valid_s6 & rst_s7_n;
    valid_s8 <= valid_s7 & rst_s8_n;
    valid_s9 <= valid_s8 & rst_s9_n;
    load_valid_s2 <= load_valid & rst_s2_n;
  end

  // Stage clocks
  // The edge-9 group holds the forwarding register and the flags, which are
  // reset, so its gate also opens while the edge-9 reset copy is low.
  logic clk_s2;
  logic clk_s3;
  logic clk_s4;
  logic [4:0] clk_s5;
  logic [4:0] clk_s6;
  logic [4:0] clk_s7;
  logic [2:0] clk_s8;
  logic clk_s9;
  logic clk_load;

  vfpu_icg u_icg_s2 (.clk(clk), .en(uop_valid), .test_en(scan_en), .gclk(clk_s2));
  vfpu_icg u_icg_s3 (.clk(clk), .en(valid_s2), .test_en(scan_en), .gclk(clk_s3));
  vfpu_icg u_icg_s4 (.clk(clk), .en(valid_s3), .test_en(scan_en), .gclk(clk_s4));
  vfpu_icg u_icg_s9 (.clk(clk), .en(valid_s8 | ~rst_s9_n), .test_en(scan_en), .gclk(clk_s9));
  vfpu_icg u_icg_load (.clk(clk), .en(load_valid), .test_en(scan_en), .gclk(clk_load));

  // Edges 5 to 8 hold 390 to 980 flops each, and a gate over more than about
  // 250 flops needs a slower tree behind it, which sets the lane's insertion.
  // So these stages get a gate for each multiplier array (edges 5 and 6),
  // each half of each tree's window (edge 7) or each tree (edge 8), and one
  // more for the rest of the stage.
  for (genvar k = 0; k < 5; k++) begin : g_gate
    vfpu_icg u_icg_s5 (.clk(clk), .en(valid_s4), .test_en(scan_en), .gclk(clk_s5[k]));
    vfpu_icg u_icg_s6 (.clk(clk), .en(valid_s5), .test_en(scan_en), .gclk(clk_s6[k]));
    vfpu_icg u_icg_s7 (.clk(clk), .en(valid_s6), .test_en(scan_en), .gclk(clk_s7[k]));
    if (k < 3) begin : g_s8
      vfpu_icg u_icg_s8 (.clk(clk), .en(valid_s7), .test_en(scan_en), .gclk(clk_s8[k]));
    end
  end

  // Load register
  logic [5:0]  load_index_s2;
  logic [63:0] load_data_s2;

  always_ff @(posedge clk_load) begin
    load_index_s2 <= load_index;
    load_data_s2 <= load_data;
  end

  // Register file
  logic [63:0] rdata_a;
  logic [63:0] rdata_c;

  vfpu_regfile u_regfile (
    .clk     (clk),
    .read    (uop_read),
    .raddr_a (uop_raddr_a),
    .raddr_b (uop_raddr_b),
    .raddr_c (uop_raddr_c),
    .rdata_a (rdata_a),
    .rdata_b (b_out),
    .rdata_c (rdata_c),
    .write   (load_valid_s2),
    .waddr   (load_index_s2),
    .wdata   (load_data_s2)
  );

  // Micro-op copy and operand staging
  uop_fields_t uop_in;
  uop_fields_t uop_s2;
  uop_fields_t uop_s3;
  uop_fields_t uop_s4;
  logic [63:0] a_s3;
  logic [63:0] c_s3;
  logic [63:0] a_s4;
  logic [63:0] b_s4;
  logic [63:0] c_s4;

  assign uop_in.fp16 = uop_fp16;
  assign uop_in.rm = uop_rm;
  assign uop_in.ftz = uop_ftz;
  assign uop_in.daz = uop_daz;
  assign uop_in.neg_p = uop_neg_p;
  assign uop_in.neg_c = uop_neg_c;
  assign uop_in.conj_b = uop_conj_b;
  assign uop_in.csel = uop_csel;
  assign uop_in.acc_we = uop_acc_we;
  assign uop_in.acc = uop_acc;

  always_ff @(posedge clk_s2)
    uop_s2 <= uop_in;

  always_ff @(posedge clk_s3) begin
    uop_s3 <= uop_s2;
    a_s3 <= rdata_a;
    c_s3 <= rdata_c;
  end

  always_ff @(posedge clk_s4) begin
    uop_s4 <= uop_s3;
    a_s4 <= a_s3;
    b_s4 <= b_in;
    c_s4 <= c_s3;
  end

  // Addend staging
  // The edge-6 register already holds c, -0 or zero, and one-hot selects for
  // the forwarding register and the accumulators. The cycle before edge 7
  // then needs only one AND-OR level behind the forwarding register, which
  // closes the lane's critical loop through the align stage.
  logic [2:0]  csel_s5;
  logic        fp16_s5;
  logic [63:0] c_s5;
  logic        acc_we_s5;
  logic [1:0]  acc_s5;

  always_ff @(posedge clk_s5[4]) begin
    csel_s5 <= uop_s4.csel;
    fp16_s5 <= uop_s4.fp16;
    c_s5 <= c_s4;
    acc_we_s5 <= uop_s4.acc_we;
    acc_s5 <= uop_s4.acc;
  end

  logic [63:0] negative_zero;
  logic [63:0] addend_fixed;

  assign negative_zero = fp16_s5 ? 64'h8000_8000_8000_8000 : 64'h8000_0000_8000_0000;

  always_comb begin
    case (csel_s5)
      3'd0: addend_fixed = c_s5;
      3'd2: addend_fixed = negative_zero;
      3'd3: addend_fixed = negative_zero;
      default: addend_fixed = '0;
    endcase
  end

  logic [63:0] addend_fixed_s6;
  logic        forward_s6;
  logic [3:0]  acc_read_s6;
  logic        acc_we_s6;
  logic [1:0]  acc_s6;

  always_ff @(posedge clk_s6[4]) begin
    addend_fixed_s6 <= addend_fixed;
    forward_s6 <= csel_s5 == 3'd1;
    acc_read_s6[0] <= csel_s5 == 3'd4;
    acc_read_s6[1] <= csel_s5 == 3'd5;
    acc_read_s6[2] <= csel_s5 == 3'd6;
    acc_read_s6[3] <= csel_s5 == 3'd7;
    acc_we_s6 <= acc_we_s5;
    acc_s6 <= acc_s5;
  end

  logic [63:0] accumulator [4];
  logic [63:0] forward;
  logic [63:0] addend_stored;
  logic [63:0] addend;

  always_comb begin
    addend_stored = addend_fixed_s6;
    for (int k = 0; k < 4; k++)
      addend_stored = addend_stored | (accumulator[k] & {64{acc_read_s6[k]}});
  end

  assign addend = (forward & {64{forward_s6}}) | addend_stored;

  // Accumulator write selects
  logic       acc_we_s7;
  logic [1:0] acc_s7;
  logic       acc_we_s8;
  logic [1:0] acc_s8;

  always_ff @(posedge clk_s7[4]) begin
    acc_we_s7 <= acc_we_s6;
    acc_s7 <= acc_s6;
  end

  always_ff @(posedge clk_s8[2]) begin
    acc_we_s8 <= acc_we_s7;
    acc_s8 <= acc_s7;
  end

  // Datapath
  logic [63:0] result_next;

  vfpu_cfma u_cfma (
    .clk_s5      (clk_s5),
    .clk_s6      (clk_s6),
    .clk_s7      (clk_s7),
    .clk_s8      (clk_s8),
    .clk_s9      (clk_s9),
    .rst_s9_n    (rst_s9_n),
    .a           (a_s4),
    .b           (b_s4),
    .fp16        (uop_s4.fp16),
    .rm          (uop_s4.rm),
    .ftz         (uop_s4.ftz),
    .daz         (uop_s4.daz),
    .neg_p       (uop_s4.neg_p),
    .neg_c       (uop_s4.neg_c),
    .conj_b      (uop_s4.conj_b),
    .addend      (addend),
    .result      (forward),
    .flags       (result_flags),
    .result_next (result_next)
  );

  // Accumulators
  // Each accumulator has its own gate, so its D input is result_next with no
  // hold mux. The gate opens for its own write and during the edge-9 reset,
  // when result_next is already +0.
  for (genvar k = 0; k < 4; k++) begin : gen_acc
    logic        write;
    logic        acc_clk;
    logic [63:0] value;

    assign write = valid_s8 & acc_we_s8 & (acc_s8 == 2'(k));

    vfpu_icg u_icg (.clk(clk), .en(write | ~rst_s9_n), .test_en(scan_en), .gclk(acc_clk));

    always_ff @(posedge acc_clk)
      value <= result_next;

    assign accumulator[k] = value;
  end

  // Outputs
  assign result_valid = valid_s9;
  assign result_data = forward;

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
