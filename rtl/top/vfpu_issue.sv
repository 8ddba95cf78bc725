// Issue port register and sequencer. The port register samples an accepted
// instruction with CTRL and LANE_MASK at edge 0 and holds it while the
// sequencer walks a transform through its 3S micro-ops, chain by chain within
// each step. Each micro-op is resolved into lane-port form (addresses, addend
// select, accumulator write) and registered at edge 1, one copy per lane.
module vfpu_issue
  import vfpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_stage1,
  input  logic                   axi_in_reset,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  input  logic [47:0]            issue_instr,
  output logic                   issue_stall,

  input  logic [1:0]             ctrl_rm,
  input  logic                   ctrl_ftz,
  input  logic                   ctrl_daz,
  input  logic [LANES-1:0]       lane_mask,

  output logic                   uop_any,
  output logic [1:0]             uop_net,
  output logic [2:0]             uop_sel,
  output logic [LANES-1:0]       lane_read,
  output logic [LANES-1:0]       lane_valid,
  output uop_t [LANES-1:0]       lane_uop
);

  // Bits 8:0 are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  instr_t instr;
  /* verilator lint_on UNUSEDSIGNAL */

  assign instr = issue_instr;

  // Acceptance
  // The reset terms are ORed in after the stall register, so the port is
  // closed in the very cycle a reset begins and never shows a handshake
  // that it drops.
  logic stall_q;
  logic accept;
  logic take;
  logic take_xform;

  assign issue_stall = stall_q | ~rst_n | axi_in_reset;
  assign accept = issue_valid & ~issue_stall;
  assign take_xform = accept & (instr.op == OP_XFORM);
  assign take = take_xform | (accept & (instr.op == OP_FMA));

  // Issue port register
  logic                 held_valid;
  logic                 held_xform;
  logic                 held_fp16;
  logic [5:0]           held_rc;
  logic [2:0]           held_csel;
  logic                 held_acc_we;
  logic [1:0]           held_acc;
  logic                 held_neg_p;
  logic                 held_neg_c;
  logic                 held_conj_b;
  logic [1:0]           held_net;
  logic [2:0]           held_sel;
  logic [3:0]           held_steps;
  logic [1:0]           held_rm;
  logic                 held_ftz;
  logic                 held_daz;
  logic [LANES-1:0]     held_mask;
  logic                 clk_instr;

  vfpu_icg u_icg_instr (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (clk_instr)
  );

  always_ff @(posedge clk_instr) begin
    held_xform <= instr.op == OP_XFORM;
    held_fp16 <= instr.fp16;
    held_rc <= instr.rc;
    held_csel <= instr.csel;
    held_acc_we <= instr.acc_we;
    held_acc <= instr.acc;
    held_neg_p <= instr.neg_p;
    held_neg_c <= instr.neg_c;
    held_conj_b <= instr.conj_b;
    held_net <= instr.net;
    held_sel <= instr.sel;
    held_steps <= instr.steps;
    held_rm <= ctrl_rm;
    held_ftz <= ctrl_ftz;
    held_daz <= ctrl_daz;
    held_mask <= lane_mask;
  end

  // Sequencer position
  // The pending micro-op is k = 3 * step + chain. The a and b addresses are
  // kept as running counts, so no multiply by three is needed.
  logic [5:0] addr_a;
  logic [5:0] addr_b;
  logic [2:0] rotation;
  logic [2:0] sel_lane;
  logic [3:0] step;
  logic [1:0] chain;
  logic       last;
  logic       advance;
  logic       busy_next;
  logic       clk_position;

  assign last = ~held_xform | (chain == 2'd2 & step == held_steps);
  assign advance = held_valid & ~last;

  // The stall falls one edge before the last micro-op leaves, so the next
  // instruction enters the port register as that micro-op is registered.
  assign busy_next = take_xform | (advance & ~(chain == 2'd1 & step == held_steps));

  always_ff @(posedge clk) begin
    held_valid <= rst_n & (take | advance);
    stall_q <= ~rst_n | axi_in_reset | busy_next;
  end

  vfpu_icg u_icg_position (
    .clk     (clk),
    .en      (take | advance),
    .test_en (scan_en),
    .gclk    (clk_position)
  );

  // Rotation r = (sel + step) mod LANES, counted up with the step
  assign sel_lane = ({1'b0, instr.sel} >= 4'(LANES)) ? instr.sel - 3'(LANES) : instr.sel;

  // The gated clock fires only to take or to advance, so the register-side
  // advance picks the branch and the late port timing stays off these muxes.
  // A skewed column read keeps rb, since the rotation walks the columns.
  always_ff @(posedge clk_position) begin
    if (!advance) begin
      addr_a <= instr.ra;
      addr_b <= instr.rb;
      rotation <= sel_lane;
      step <= '0;
      chain <= '0;
    end else if (chain == 2'd2) begin
      addr_a <= addr_a + 6'd1;
      if (held_net != NET_SKEW)
        addr_b <= addr_b + 6'd1;
      rotation <= (rotation == 3'(LANES - 1)) ? 3'd0 : rotation + 3'd1;
      step <= step + 4'd1;
      chain <= '0;
    end else begin
      addr_a <= addr_a + 6'd1;
      chain <= chain + 2'd1;
    end
  end

  // Micro-op resolution
  uop_t next_uop;

  always_comb begin
    next_uop.raddr_a = addr_a;
    next_uop.raddr_b = addr_b;
    next_uop.raddr_c = held_rc + {4'd0, chain};
    next_uop.fp16 = held_fp16;
    next_uop.rm = held_rm;
    next_uop.ftz = held_ftz;
    next_uop.daz = held_daz;
    next_uop.acc_we = held_acc_we & (~held_xform | step == held_steps);
    next_uop.acc = held_acc + chain;
    next_uop.neg_p = held_neg_p;
    next_uop.neg_c = held_neg_c;
    next_uop.conj_b = held_conj_b;

    if (step != 4'd0)
      next_uop.csel = CSEL_FWD;
    else if (held_csel[2])
      next_uop.csel = CSEL_ACC | {1'b0, held_csel[1:0] + chain};
    else if (held_csel[1])
      next_uop.csel = CSEL_NONE;
    else if (held_csel[0])
      next_uop.csel = CSEL_FWD;
    else
      next_uop.csel = CSEL_REG;
  end

  // Micro-op register, top copy
  logic clk_uop_top;

  vfpu_icg u_icg_uop_top (
    .clk     (clk),
    .en      (held_valid),
    .test_en (scan_en),
    .gclk    (clk_uop_top)
  );

  always_ff @(posedge clk) begin
    uop_any <= rst_stage1 & held_valid;
  end

  // The network needs sel only to broadcast, and the rotation otherwise
  always_ff @(posedge clk_uop_top) begin
    uop_net <= held_net;
    uop_sel <= (held_net == NET_BCAST) ? held_sel : rotation;
  end

  // Micro-op register, one copy per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic clk_uop;
    logic [2:0] skew;
    uop_t lane_next;

    // Row of the skewed matrix that holds column r here: (lane - r) mod LANES
    assign skew = 3'((lane + LANES - int'(rotation)) % LANES);

    always_comb begin
      lane_next = next_uop;
      if (held_net == NET_SKEW)
        lane_next.raddr_b = addr_b + {3'd0, skew};
    end

    vfpu_icg u_icg_uop (
      .clk     (clk),
      .en      (held_valid),
      .test_en (scan_en),
      .gclk    (clk_uop)
    );

    always_ff @(posedge clk) begin
      lane_read[lane] <= rst_stage1 & held_valid;
      lane_valid[lane] <= rst_stage1 & held_valid & held_mask[lane];
    end

    always_ff @(posedge clk_uop) begin
      lane_uop[lane] <= lane_next;
    end
  end

endmodule
