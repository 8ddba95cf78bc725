diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -195,7 +195,7 @@
         self.assertEqual(beats[2], [c32(100 * lane + (lane + 1) % LANES) for lane in range(LANES)])
 
     def test_registers(self):
-        self.assertEqual(self.slot.axi_read(ADDR_ID), 0x56460100 | LANES)
+        self.assertEqual(self.slot.axi_read(ADDR_ID), 0x56460200 | LANES)
         self.slot.axi_write(ADDR_CTRL, 0xFF)
         self.assertEqual(self.slot.axi_read(ADDR_CTRL), 0xF)
         self.slot.issue(Instruction(ra=0, rb=0, rc=1, csel=0))
diff -ruN a/model/vfpu_model.py b/model/vfpu_model.py
--- a/model/vfpu_model.py
+++ b/model/vfpu_model.py
@@ -454,7 +454,7 @@
 ADDR_LANE_MASK = 0x04
 ADDR_FLAGS = 0x08
 ADDR_ID = 0x0C
-ID_VALUE = 0x56460100
+ID_VALUE = 0x56460200
 
 
 class Record:
diff -ruN a/rtl/top/vfpu_collect.sv b/rtl/top/vfpu_collect.sv
--- a/rtl/top/vfpu_collect.sv
+++ b/rtl/top/vfpu_collect.sv
@@ -22,7 +22,8 @@
 
   input  logic                        flags_clear_toggle,
   input  logic [7:0]                  flags_clear_mask,
-  output logic [7:0]                  flags
+  output logic [7:0]                  flags,
+  output logic                        pipe_busy
 );
 
   // Valid carried to edge 9
@@ -34,6 +35,9 @@
     stage_valid[9:2] <= rst_stage & stage_valid[8:1];
   end
 
+  // A micro-op between edge 1 and edge 9 still has its beat to come.
+  assign pipe_busy = |stage_valid;
+
   // Result port register
   logic [LANES-1:0][7:0] beat_flags;
 
diff -ruN a/rtl/top/vfpu_csr.sv b/rtl/top/vfpu_csr.sv
--- a/rtl/top/vfpu_csr.sv
+++ b/rtl/top/vfpu_csr.sv
@@ -3,6 +3,8 @@
 // cycle, the register is written at the accepting edge and the response
 // follows. Reads work alike and return the value before the accepting edge.
 // A FLAGS write flips a toggle and holds its clear mask for the core domain.
+// STATUS reads the core domain's busy term like FLAGS, as a timed path
+// between the related clocks.
 module vfpu_csr
   import vfpu_pkg::*;
 (
@@ -36,6 +38,7 @@
   output logic                 ctrl_daz,
   output logic [LANES-1:0]     lane_mask,
   input  logic [7:0]           flags,
+  input  logic                 busy,
   output logic                 flags_clear_toggle,
   output logic [7:0]           flags_clear_mask
 );
@@ -109,6 +112,7 @@
       ADDR_LANE_MASK: read_value = 32'(lane_mask);
       ADDR_FLAGS:     read_value = {24'd0, flags};
       ADDR_ID:        read_value = ID_VALUE;
+      ADDR_STATUS:    read_value = {31'd0, busy};
       default:        read_value = '0;
     endcase
   end
diff -ruN a/rtl/top/vfpu_issue.sv b/rtl/top/vfpu_issue.sv
--- a/rtl/top/vfpu_issue.sv
+++ b/rtl/top/vfpu_issue.sv
@@ -21,6 +21,7 @@
   input  logic                   ctrl_daz,
   input  logic [LANES-1:0]       lane_mask,
 
+  output logic                   seq_busy,
   output logic                   uop_any,
   output logic [1:0]             uop_net,
   output logic [2:0]             uop_sel,
@@ -122,6 +123,9 @@
     stall_q <= ~rst_n | axi_in_reset | busy_next;
   end
 
+  // A micro-op waits in the port register while held_valid is high.
+  assign seq_busy = held_valid;
+
   vfpu_icg u_icg_position (
     .clk     (clk),
     .en      (take | advance),
diff -ruN a/rtl/top/vfpu_slot.sv b/rtl/top/vfpu_slot.sv
--- a/rtl/top/vfpu_slot.sv
+++ b/rtl/top/vfpu_slot.sv
@@ -67,6 +67,13 @@
   logic [7:0]       flags;
   logic             flags_clear_toggle;
   logic [7:0]       flags_clear_mask;
+  logic             seq_busy;
+  logic             pipe_busy;
+  logic             busy;
+
+  // STATUS busy: a micro-op is in the port register or on its way to the
+  // result port register.
+  assign busy = seq_busy | pipe_busy;
 
   vfpu_csr u_csr (
     .axi_clk            (axi_clk),
@@ -96,7 +103,8 @@
     .lane_mask          (lane_mask),
     .flags              (flags),
     .flags_clear_toggle (flags_clear_toggle),
-    .flags_clear_mask   (flags_clear_mask)
+    .flags_clear_mask   (flags_clear_mask),
+    .busy               (busy)
   );
 
   // Issue and sequencer
@@ -120,6 +128,7 @@
     .ctrl_ftz     (ctrl_ftz),
     .ctrl_daz     (ctrl_daz),
     .lane_mask    (lane_mask),
+    .seq_busy     (seq_busy),
     .uop_any      (uop_any),
     .uop_net      (uop_net),
     .uop_sel      (uop_sel),
@@ -182,7 +191,8 @@
     .result_flags       (result_flags),
     .flags_clear_toggle (flags_clear_toggle),
     .flags_clear_mask   (flags_clear_mask),
-    .flags              (flags)
+    .flags              (flags),
+    .pipe_busy          (pipe_busy)
   );
 
   // Lanes
diff -ruN a/rtl/vfpu_pkg.sv b/rtl/vfpu_pkg.sv
--- a/rtl/vfpu_pkg.sv
+++ b/rtl/vfpu_pkg.sv
@@ -58,7 +58,9 @@
   localparam logic [7:0] ADDR_LANE_MASK = 8'h04;
   localparam logic [7:0] ADDR_FLAGS     = 8'h08;
   localparam logic [7:0] ADDR_ID        = 8'h0C;
+  localparam logic [7:0] ADDR_STATUS    = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = {16'h5646, 8'h01, 8'(LANES)};
+  // Version 2 adds STATUS.
+  localparam logic [31:0] ID_VALUE = {16'h5646, 8'h02, 8'(LANES)};
 
 endpackage
diff -ruN a/tb/vfpu_tb.sv b/tb/vfpu_tb.sv
--- a/tb/vfpu_tb.sv
+++ b/tb/vfpu_tb.sv
@@ -35,6 +35,8 @@
   localparam logic [7:0] ADDR_LANE_MASK = 8'h04;
   localparam logic [7:0] ADDR_FLAGS = 8'h08;
   localparam logic [7:0] ADDR_ID = 8'h0C;
+  localparam logic [7:0] ADDR_STATUS = 8'h10;
+  localparam logic [31:0] ID_VALUE = 32'h5646_0200 | 32'(LANES);
 
   // Instruction opcodes
   localparam logic [1:0] OP_FMA = 2'd1;
@@ -47,6 +49,8 @@
   localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
   localparam logic [31:0] FP32_TWO_POW_MINUS_30 = 32'h3080_0000;
 
+  localparam logic [7:0] UNMAPPED[10] = '{8'h01, 8'h02, 8'h0D, 8'h0F, 8'h11, 8'h13, 8'h14, 8'h18, 8'h90, 8'hFC};
+
   localparam logic [31:0] CTRL_RNE = 32'h0;
   localparam logic [31:0] CTRL_RUP = 32'h3;
 
@@ -195,6 +199,12 @@
   int unsigned beat_due[$];
   bit stall_busy = 1'b0;
   int unsigned stall_busy_last = 0;
+  int unsigned latest_axi_edge = 0;
+
+  // STATUS.busy as the cycle ended by the latest edge had it, and the beat
+  // edge up to which the accepted work is counted
+  bit busy_model = 1'b0;
+  int unsigned busy_until = 0;
 
   expect_t expect_queue[$];
   int unsigned expect_pushed = 0;
@@ -375,8 +385,10 @@
     axi_edge = next_edge_is_axi;
     rst_n_at_edge = rst_n;
     register_reset_before = register_reset_now;
+    busy_model = busy_until >= edge_count;
 
     if (axi_edge) begin
+      latest_axi_edge = edge_count;
       axi_rst_n_at_edge = axi_rst_n;
       if (axi_rst_n !== 1'b1 && !register_reset_now)
         axi_reset_edge = edge_count;
@@ -400,6 +412,11 @@
         end
       end
       stall_busy = 1'b0;
+
+      // A micro-op issued before the reset edge stays counted up to its beat
+      // edge, even when the port drops that beat
+      if (busy_until > edge_count + LATENCY - 2)
+        busy_until = edge_count + LATENCY - 2;
     end
 
     if (stall_busy && edge_count > stall_busy_last)
@@ -427,6 +444,8 @@
       micro_ops_accepted += count;
       for (int k = 0; k < count; k++)
         beat_due.push_back(edge_count + LATENCY - 1 + k);
+      if (count != 0)
+        busy_until = edge_count + LATENCY - 2 + count;
       if (issue_instr[47:46] == OP_XFORM) begin
         stall_busy = 1'b1;
         stall_busy_last = edge_count + count - 2;
@@ -460,6 +479,8 @@
       if (result_valid === 1'b1) begin
         check_beat();
         last_beat_edge = edge_count;
+        if (busy_until < edge_count)
+          fail("result beat after the last one that STATUS.busy counts");
         for (int lane = 0; lane < LANES; lane++)
           beat_flags |= result_flags[8*lane +: 8];
       end
@@ -692,6 +713,7 @@
     int unsigned waited;
     bit handshake;
     logic [7:0] flags_expected;
+    bit busy_expected;
 
     wait_axi_point();
     assert (s_axi_arready === 1'b0) else fail("arready high before arvalid");
@@ -722,6 +744,7 @@
     wait_axi_point();
     accept_edge = edge_count;
     flags_expected = flags_model_before;
+    busy_expected = busy_model;
     s_axi_arvalid = 1'b0;
     assert (s_axi_rvalid === 1'b1) else fail($sformatf("read of %h: rvalid late", addr));
     assert (s_axi_arready === 1'b0) else fail($sformatf("read of %h: arready held past the handshake", addr));
@@ -743,6 +766,10 @@
     if (addr == ADDR_FLAGS)
       assert (data === {24'h0, flags_expected})
         else fail($sformatf("FLAGS read %h, the beats seen give %h", data, flags_expected));
+    if (addr == ADDR_STATUS)
+      assert (data === {31'h0, busy_expected})
+        else fail($sformatf("STATUS read %h at edge %0d, the accepted work gives busy %b", data,
+                            accept_edge, busy_expected));
   endtask
 
   task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
@@ -924,13 +951,16 @@
     logic [1:0] write_response;
     logic [1:0] read_response;
 
-    // Reset values and identification
+    // Reset values, identification and status
     expect_register(ADDR_CTRL, 32'h0);
     expect_register(ADDR_LANE_MASK, 32'(ALL_LANES));
     expect_register(ADDR_FLAGS, 32'h0);
-    expect_register(ADDR_ID, 32'h5646_0100 | 32'(LANES));
+    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_STATUS, 32'h0);
     write_register(ADDR_ID, 32'h0, 4'hF);
-    expect_register(ADDR_ID, 32'h5646_0100 | 32'(LANES));
+    expect_register(ADDR_ID, ID_VALUE);
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
+    expect_register(ADDR_STATUS, 32'h0);
 
     // Byte strobes
     write_register(ADDR_CTRL, 32'hFFFF_FF0B, 4'b0001);
@@ -944,12 +974,12 @@
     write_register(ADDR_LANE_MASK, 32'hFFFF_FF00, 4'b1110);
     expect_register(ADDR_LANE_MASK, 32'h0000_005A & 32'(ALL_LANES));
 
-    // Unmapped addresses
-    write_register(8'h10, 32'hFFFF_FFFF, 4'hF);
+    // Unmapped addresses, those with a low address bit set among them
+    write_register(8'h14, 32'hFFFF_FFFF, 4'hF);
+    write_register(8'h01, 32'hFFFF_FFFF, 4'hF);
     write_register(8'hFC, 32'hFFFF_FFFF, 4'hF);
-    expect_register(8'h10, 32'h0);
-    expect_register(8'h14, 32'h0);
-    expect_register(8'hFC, 32'h0);
+    foreach (UNMAPPED[index])
+      expect_register(UNMAPPED[index], 32'h0);
     expect_register(ADDR_CTRL, 32'h0000_000B);
     expect_register(ADDR_LANE_MASK, 32'h0000_005A & 32'(ALL_LANES));
     expect_register(ADDR_FLAGS, 32'h0);
@@ -1501,6 +1531,843 @@
     protocol_sampled_controls(1);
     protocol_sampled_controls(2, 12);
     protocol_sampled_controls(2, 20);
+
+    // The status cases start from reset, with FLAGS, the forwarding
+    // registers and the accumulators cleared
+    wait_idle();
+    bench_reset();
+    run_status();
+  endtask
+
+  // Status run
+  //
+  // Every register is +0 but r1, which holds 1.0, and r60. The FMA gives
+  // 1.0 and every micro-op of the transform gives +0, whatever the
+  // forwarding register holds after a short core reset.
+  int unsigned random_state = 1;
+
+  function automatic logic [47:0] unit_fma();
+    return fma_instr(1, 1, 0, 2);
+  endfunction
+
+  function automatic logic [47:0] zero_xform(input int steps);
+    return xform_instr(3, 3, 3, 2, steps);
+  endfunction
+
+  // r60 holds 1.0 + 1 ulp, so its square is inexact
+  function automatic logic [47:0] flagged_fma();
+    return fma_instr(60, 60, 0, 2);
+  endfunction
+
+  // Chain 0 gives r1 * r1 = 1.0 at step 0 and adds +0 products to it at
+  // every later step. Chains 1 and 2 give +0.
+  function automatic logic [47:0] unit_xform(input int steps);
+    return xform_instr(1, 1, 0, 2, steps);
+  endfunction
+
+  function automatic void expect_unit_xform_beats(input int steps, input logic [LANES-1:0] mask);
+    for (int k = 0; k < 3 * steps; k++)
+      push_expect(expect_beat(k % 3 == 0 ? complex32(FP32_ONE) : 64'h0, 8'h00, mask));
+  endfunction
+
+  function automatic void expect_flagged_beat();
+    push_expect(expect_beat(complex32(32'h3F80_0002), FLAG_INEXACT, ALL_LANES));
+  endfunction
+
+  function automatic void expect_status_beats(input bit xform, input int count);
+    for (int k = 0; k < count; k++)
+      push_expect(expect_beat(xform ? 64'h0 : complex32(FP32_ONE), 8'h00, ALL_LANES));
+  endfunction
+
+  // Beats of count micro-ops with their first beat at first_beat that a
+  // core reset of reset_edges from reset_edge leaves on the port
+  function automatic int surviving_beats(input int first_beat, input int count, input int reset_edge,
+                                         input int reset_edges);
+    int beats;
+    beats = 0;
+    for (int beat = first_beat; beat < first_beat + count; beat++)
+      if (beat <= reset_edge + LATENCY - 2 && (beat < reset_edge || beat >= reset_edge + reset_edges))
+        beats++;
+    return beats;
+  endfunction
+
+  function automatic bit axi_edge_at(input int edge_number);
+    return (edge_number % 2) == (latest_axi_edge % 2);
+  endfunction
+
+  // First edge at which an access can be accepted after a core reset that
+  // spans an axi_clk edge and is high again from release_edge
+  function automatic int first_access_edge(input int release_edge);
+    return (axi_edge_at(release_edge) ? release_edge : release_edge + 1) + 2;
+  endfunction
+
+  function automatic int unsigned random_below(input int unsigned limit);
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state % limit;
+  endfunction
+
+  // Drives an instruction so that it is accepted at edge_number
+  task automatic issue_at(input int edge_number, input logic [47:0] instr);
+    int unsigned accept_edge;
+    if (edge_count >= edge_number)
+      fail($sformatf("instruction for edge %0d driven too late", edge_number));
+    while (edge_count + 1 < edge_number)
+      next_cycle();
+    drive_issue(instr, accept_edge);
+    assert (accept_edge == edge_number)
+      else fail($sformatf("instruction for edge %0d accepted at %0d", edge_number, accept_edge));
+  endtask
+
+  // Reads STATUS so that the read is accepted at read_edge, an axi_clk
+  // edge at least five edges ahead
+  task automatic status_read_at(input int read_edge, input bit busy);
+    int unsigned accept_edge;
+    logic [31:0] data;
+    logic [1:0] response;
+    if (edge_count + 5 > read_edge)
+      fail($sformatf("STATUS read for edge %0d started too late", read_edge));
+    while (edge_count + 5 < read_edge)
+      next_cycle();
+    axi_read(ADDR_STATUS, 0, accept_edge, data, response);
+    assert (accept_edge == read_edge)
+      else fail($sformatf("STATUS read for edge %0d accepted at %0d", read_edge, accept_edge));
+    assert (data === {31'h0, busy} && response === 2'b00)
+      else fail($sformatf("STATUS read at edge %0d returned %h resp %b, expected busy %b", accept_edge,
+                          data, response, busy));
+  endtask
+
+  // Reads STATUS with arvalid up through a core reset that is high again
+  // from release_edge. The read must be taken one axi_clk edge after the
+  // first one with both resets high.
+  task automatic status_read_after_reset(input int release_edge, input bit busy);
+    int unsigned accept_edge;
+    int expected_edge;
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(ADDR_STATUS, 0, accept_edge, data, response);
+    expected_edge = first_access_edge(release_edge);
+    assert (accept_edge == expected_edge)
+      else fail($sformatf("first STATUS read after the core reset accepted at edge %0d, expected %0d",
+                          accept_edge, expected_edge));
+    assert (data === {31'h0, busy} && response === 2'b00)
+      else fail($sformatf("first STATUS read after the core reset returned %h resp %b, expected busy %b",
+                          data, response, busy));
+  endtask
+
+  // Returns after an axi_clk edge with nothing in flight
+  task automatic wait_idle();
+    wait_all_beats();
+    while (busy_until >= edge_count)
+      next_cycle();
+    wait_axi_point();
+  endtask
+
+  task automatic status_idle_reads(input int count);
+    for (int index = 0; index < count; index++) begin
+      wait_idle();
+      repeat (random_below(16))
+        next_cycle();
+      expect_register(ADDR_STATUS, 32'h0);
+    end
+  endtask
+
+  // One FMA accepted at e and one read at e + offset, for every offset from
+  // -2 to 13, so that both parities of e against axi_clk are covered
+  task automatic status_single_fma();
+    for (int offset = -2; offset <= 13; offset++) begin
+      int read_edge;
+      wait_idle();
+      read_edge = edge_count + 20;
+      expect_status_beats(1'b0, 1);
+      fork
+        issue_at(read_edge - offset, unit_fma());
+        status_read_at(read_edge, offset >= 1 && offset <= LATENCY - 1);
+      join
+    end
+  endtask
+
+  // FMAs at every edge from e to e + count - 1. The last beat at
+  // e + count + 9 is an axi_clk edge for one count and not for the other.
+  task automatic status_fma_stream();
+    for (int count = 20; count <= 21; count++) begin
+      int first_edge;
+      int last_beat;
+      wait_idle();
+      first_edge = edge_count + 8;
+      last_beat = first_edge + count + LATENCY - 2;
+      expect_status_beats(1'b0, count);
+      fork
+        for (int index = 0; index < count; index++)
+          issue_at(first_edge + index, unit_fma());
+        begin
+          status_read_at(first_edge, 1'b0);
+          status_read_at(first_edge + 8, 1'b1);
+          status_read_at(first_edge + 16, 1'b1);
+          if (axi_edge_at(last_beat))
+            status_read_at(last_beat, 1'b1);
+          else
+            status_read_at(last_beat + 1, 1'b0);
+        end
+      join
+    end
+  endtask
+
+  // XFORM of S steps at e: reads where busy rises (e, e + 1) and falls (the
+  // last beat at e + 3S + 9 and the edge after it), for both parities of e
+  task automatic status_xform();
+    int steps_list[4] = '{1, 2, 5, 16};
+    foreach (steps_list[index]) begin
+      for (int lag = 0; lag < 2; lag++) begin
+        int steps;
+        int accept_edge;
+        int last_beat;
+        int rise_edge;
+        int fall_edge;
+        steps = steps_list[index];
+        wait_idle();
+        accept_edge = edge_count + 8 + lag;
+        last_beat = accept_edge + 3 * steps + LATENCY - 2;
+        rise_edge = lag == 0 ? accept_edge : accept_edge + 1;
+        fall_edge = axi_edge_at(last_beat) ? last_beat : last_beat + 1;
+        expect_status_beats(1'b1, 3 * steps);
+        fork
+          issue_at(accept_edge, zero_xform(steps));
+          begin
+            status_read_at(rise_edge, lag != 0);
+            for (int read_edge = rise_edge + 8; read_edge + 8 <= fall_edge; read_edge += 8)
+              status_read_at(read_edge, 1'b1);
+            status_read_at(fall_edge, fall_edge == last_beat);
+          end
+        join
+      end
+    end
+  endtask
+
+  // An FMA accepted at e + 6, right behind an XFORM of 2 steps at e. The
+  // reads fall on the XFORM's last beat (e + 15), on the FMA's beat
+  // (e + 16), where busy would have fallen without it, and after that.
+  task automatic status_behind_xform();
+    for (int plan = 0; plan < 3; plan++) begin
+      int xform_edge;
+      int read_edge;
+      wait_idle();
+      xform_edge = edge_count + 8 + (plan == 1 ? 0 : 1);
+      read_edge = xform_edge + 15 + plan;
+      expect_status_beats(1'b1, 6);
+      expect_status_beats(1'b0, 1);
+      fork
+        begin
+          int unsigned fma_edge;
+          issue_at(xform_edge, zero_xform(2));
+          drive_issue(unit_fma(), fma_edge);
+          assert (fma_edge == xform_edge + 6)
+            else fail($sformatf("FMA behind the XFORM at edge %0d accepted at %0d", xform_edge, fma_edge));
+        end
+        status_read_at(read_edge, plan != 2);
+      join
+    end
+  endtask
+
+  // A read beside an instruction: the earlier FMA's last beat is at the
+  // read edge (1) or one edge before it (0), and the new one is not counted
+  task automatic status_same_edge();
+    for (int gap = 10; gap <= 11; gap++) begin
+      int read_edge;
+      wait_idle();
+      read_edge = edge_count + 20;
+      expect_status_beats(1'b0, 2);
+      fork
+        begin
+          issue_at(read_edge - gap, unit_fma());
+          issue_at(read_edge, unit_fma());
+        end
+        begin
+          status_read_at(read_edge, gap == 10);
+          status_read_at(read_edge + 8, 1'b1);
+          status_read_at(read_edge + 16, 1'b0);
+        end
+      join
+    end
+  endtask
+
+  // No-operation instructions (op 0 and the reserved op 3) alone and
+  // behind an FMA at both parities of its edge
+  task automatic status_no_ops();
+    logic [47:0] no_ops[2];
+    int first_edge;
+    no_ops[0] = fma_instr(1, 1, 0, 2);
+    no_ops[0][47:46] = 2'd0;
+    no_ops[1] = xform_instr(1, 1, 0, 2, 16);
+    no_ops[1][47:46] = 2'd3;
+
+    wait_idle();
+    first_edge = edge_count + 8;
+    fork
+      for (int index = 0; index < 16; index++)
+        issue_at(first_edge + index, no_ops[index % 2]);
+      begin
+        status_read_at(first_edge + 2, 1'b0);
+        status_read_at(first_edge + 10, 1'b0);
+        status_read_at(first_edge + 18, 1'b0);
+      end
+    join
+
+    for (int lag = 0; lag < 2; lag++) begin
+      int last_beat;
+      wait_idle();
+      first_edge = edge_count + 8 + lag;
+      last_beat = first_edge + LATENCY - 1;
+      expect_status_beats(1'b0, 1);
+      fork
+        begin
+          issue_at(first_edge, unit_fma());
+          for (int index = 1; index <= 12; index++)
+            issue_at(first_edge + index, no_ops[index % 2]);
+        end
+        begin
+          status_read_at(first_edge + 2 - lag, 1'b1);
+          status_read_at(axi_edge_at(last_beat) ? last_beat : last_beat + 1, axi_edge_at(last_beat));
+        end
+      join
+    end
+  endtask
+
+  // Writes of STATUS and ID are ignored with an OKAY response, alone and
+  // beside a read of the same register. CTRL and LANE_MASK are away from
+  // their reset values meanwhile, so that a write reaching them shows.
+  task automatic status_writes();
+    int unsigned write_edge;
+    int unsigned read_edge;
+    int xform_edge;
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+
+    wait_idle();
+    write_register(ADDR_CTRL, 32'h6, 4'h1);
+    write_register(ADDR_LANE_MASK, 32'h15, 4'h1);
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
+    expect_register(ADDR_STATUS, 32'h0);
+    write_register(ADDR_ID, 32'h0, 4'hF);
+    expect_register(ADDR_ID, ID_VALUE);
+
+    fork
+      axi_write(ADDR_STATUS, 32'h1, 4'hF, 0, write_edge, write_response);
+      axi_read(ADDR_STATUS, 0, read_edge, data, read_response);
+    join
+    assert (write_edge == read_edge && data === 32'h0 && write_response === 2'b00 && read_response === 2'b00)
+      else fail($sformatf("STATUS write at edge %0d beside a read at %0d: read %h, resp %b %b", write_edge,
+                          read_edge, data, write_response, read_response));
+    fork
+      axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, 0, write_edge, write_response);
+      axi_read(ADDR_ID, 0, read_edge, data, read_response);
+    join
+    assert (write_edge == read_edge && data === ID_VALUE && write_response === 2'b00 && read_response === 2'b00)
+      else fail($sformatf("ID write at edge %0d beside a read at %0d: read %h, resp %b %b", write_edge,
+                          read_edge, data, write_response, read_response));
+    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_CTRL, 32'h6);
+    expect_register(ADDR_LANE_MASK, 32'h15 & 32'(ALL_LANES));
+    expect_register(ADDR_FLAGS, 32'h0);
+    write_register(ADDR_CTRL, CTRL_RNE, 4'h1);
+    write_register(ADDR_LANE_MASK, 32'(ALL_LANES), 4'h1);
+
+    // The same while an XFORM of 16 steps keeps busy high
+    wait_idle();
+    xform_edge = edge_count + 8;
+    expect_status_beats(1'b1, 48);
+    fork
+      issue_at(xform_edge, zero_xform(16));
+      begin
+        while (edge_count < xform_edge + 4)
+          next_cycle();
+        fork
+          axi_write(ADDR_STATUS, 32'h0, 4'hF, 0, write_edge, write_response);
+          axi_read(ADDR_STATUS, 0, read_edge, data, read_response);
+        join
+        assert (write_edge == read_edge && data === 32'h1 && write_response === 2'b00 &&
+                read_response === 2'b00)
+          else fail($sformatf("STATUS write at edge %0d beside a read at %0d: read %h, resp %b %b", write_edge,
+                              read_edge, data, write_response, read_response));
+        expect_register(ADDR_STATUS, 32'h1);
+      end
+    join
+    wait_idle();
+    expect_register(ADDR_STATUS, 32'h0);
+  endtask
+
+  // Decoding of STATUS while busy is high, through two XFORMs of 16 steps
+  // back to back. The read at e + 58 is the edge after the first one's last
+  // beat.
+  task automatic status_decode();
+    int first_edge;
+    wait_idle();
+    first_edge = edge_count + 8;
+    expect_status_beats(1'b1, 96);
+    fork
+      begin
+        issue_at(first_edge, zero_xform(16));
+        issue_at(first_edge + 48, zero_xform(16));
+      end
+      begin
+        status_read_at(first_edge + 8, 1'b1);
+        for (int index = 4; index < 9; index++)
+          expect_register(UNMAPPED[index], 32'h0);
+        status_read_at(first_edge + 58, 1'b1);
+        expect_register(UNMAPPED[0], 32'h0);
+        expect_register(UNMAPPED[2], 32'h0);
+        status_read_at(first_edge + 106, 1'b0);
+      end
+    join
+  endtask
+
+  // Core reset of reset_edges from edge R in the middle of an XFORM of 16
+  // steps (stream 0) or of FMAs at every edge (stream 1), both starting at
+  // e = R - 20 - lag. The read is the first one after the reset (plan 0),
+  // optionally with an FMA held on the port through the reset and accepted
+  // at r + 1, or one at the last counted beat R + 9 or the edge after it
+  // (plan 1). The first read still counts the micro-op issued at R - 1 if it
+  // is accepted at R + 9 or earlier.
+  task automatic status_core_reset(input bit stream, input int reset_edges, input int lag, input bit after,
+                                   input int plan);
+    int first_edge;
+    int reset_edge;
+    int release_edge;
+    int count;
+    int beats;
+    wait_idle();
+    first_edge = edge_count + 8;
+    reset_edge = first_edge + 20 + lag;
+    release_edge = reset_edge + reset_edges;
+    count = stream ? reset_edge - first_edge : 48;
+    beats = surviving_beats(first_edge + LATENCY - 1, count, reset_edge, reset_edges);
+    expect_status_beats(!stream, beats);
+    if (after)
+      expect_status_beats(1'b0, 1);
+    fork
+      begin
+        if (stream)
+          for (int index = 0; index < count; index++)
+            issue_at(first_edge + index, unit_fma());
+        else
+          issue_at(first_edge, zero_xform(16));
+        if (after)
+          issue_at(release_edge + 1, unit_fma());
+      end
+      begin
+        while (edge_count + 1 < reset_edge)
+          next_cycle();
+        core_reset(reset_edges, 1'b0);
+      end
+      begin
+        status_read_at(first_edge + 8, 1'b1);
+        if (plan == 0) begin
+          while (edge_count + 1 < reset_edge)
+            next_cycle();
+          status_read_after_reset(release_edge,
+                                  after || first_access_edge(release_edge) <= reset_edge + LATENCY - 2);
+        end else begin
+          status_read_at(axi_edge_at(reset_edge + 9) ? reset_edge + 9 : reset_edge + 10,
+                         axi_edge_at(reset_edge + 9));
+        end
+      end
+    join
+  endtask
+
+  // A read whose arready rose just before a core reset is accepted at the
+  // reset's first axi_clk edge A, which is the reset's first edge (lead 0)
+  // or the one after it (lead 1). It returns busy from before A, with the
+  // work being an XFORM of 16 steps (0), an FMA with its beat at A (1) or
+  // at A - 1 (2). The next read is the first one after the reset.
+  task automatic status_read_reset_edge(input int lead, input int work);
+    int read_edge;
+    int reset_edge;
+    int first_edge;
+    int count;
+    wait_idle();
+    read_edge = edge_count + 30;
+    reset_edge = read_edge - lead;
+    case (work)
+      0: first_edge = read_edge - 20;
+      1: first_edge = read_edge - 10;
+      default: first_edge = read_edge - 11;
+    endcase
+    count = work == 0 ? 48 : 1;
+    expect_status_beats(work == 0, surviving_beats(first_edge + LATENCY - 1, count, reset_edge, 10));
+    fork
+      issue_at(first_edge, work == 0 ? zero_xform(16) : unit_fma());
+      begin
+        while (edge_count + 1 < reset_edge)
+          next_cycle();
+        core_reset(10, 1'b0);
+      end
+      begin
+        status_read_at(read_edge, work != 2);
+        status_read_after_reset(reset_edge + 10, 1'b0);
+      end
+    join
+  endtask
+
+  // Register reset of three axi_clk edges from P in the middle of an XFORM,
+  // with a read at P + 12, the first one allowed after it. With 16 steps
+  // from P - 12 the read is in mid-expansion. With 5 steps (last beat at
+  // e + 24) it falls on the last beat (plan 1) or the edge after it
+  // (plan 2).
+  task automatic status_register_reset(input int plan);
+    int accept_edge;
+    int steps;
+    int last_beat;
+    int reset_start;
+    wait_idle();
+    accept_edge = edge_count + 8 + (plan == 2 ? 1 : 0);
+    steps = plan == 0 ? 16 : 5;
+    last_beat = accept_edge + 3 * steps + LATENCY - 2;
+    reset_start = plan == 0 ? accept_edge + 12 : (plan == 1 ? last_beat - 12 : last_beat - 11);
+    expect_status_beats(1'b1, 3 * steps);
+    fork
+      issue_at(accept_edge, zero_xform(steps));
+      begin
+        int unsigned read_edge;
+        int unsigned release_edge;
+        logic [31:0] data;
+        logic [1:0] response;
+        status_read_at(accept_edge + 2 + (plan == 2 ? 1 : 0), 1'b1);
+        while (edge_count < reset_start)
+          next_cycle();
+        axi_reset(3);
+        release_edge = edge_count;
+        axi_read(ADDR_STATUS, 0, read_edge, data, response);
+        assert (axi_reset_edge == reset_start + 2 && read_edge == release_edge + 6 &&
+                read_edge == reset_start + 12)
+          else fail($sformatf("register reset from edge %0d, first read at %0d: timing not as planned",
+                              axi_reset_edge, read_edge));
+        assert (data === {31'h0, plan != 2} && response === 2'b00)
+          else fail($sformatf("first STATUS read after the register reset returned %h", data));
+        if (plan == 0)
+          status_read_at(axi_edge_at(last_beat) ? last_beat : last_beat + 1, axi_edge_at(last_beat));
+      end
+    join
+  endtask
+
+  // Core reset of one edge at R in a stream of FMAs from R - 14, flagged at
+  // its first and last instruction. R is an axi_clk edge (between 0) or the
+  // edge after one (between 1). The timed access has its ready up at the
+  // last axi_clk edge before R and is accepted at T, the first axi_clk edge
+  // from R on. It is a read of STATUS (access 0) or FLAGS (1), or a write of
+  // CTRL (2). The access of the other direction is first seen at T. The
+  // register domain misses a reset between axi_clk edges, so there the
+  // other access is taken at T + 2 as usual. A reset at an axi_clk edge
+  // holds the ready outputs low for one axi_clk cycle, so it is taken at
+  // T + 4. The port drops only the beat at R, and the last beat at R + 9
+  // sets FLAGS again.
+  task automatic status_one_edge_reset(input bit between, input int access);
+    localparam logic [31:0] NEW_CTRL = 32'h4;
+    int first_edge;
+    int reset_edge;
+    int timed_edge;
+    int other_edge;
+    int count;
+    int unsigned timed_accept;
+    int unsigned other_accept;
+    logic [31:0] timed_data;
+    logic [31:0] other_data;
+    logic [1:0] timed_response;
+    logic [1:0] other_response;
+
+    wait_idle();
+    write_register(ADDR_FLAGS, 32'hFF, 4'h1);
+    wait_idle();
+    first_edge = edge_count + 8;
+    reset_edge = first_edge + 14 + int'(between);
+    timed_edge = between ? reset_edge + 1 : reset_edge;
+    other_edge = timed_edge + (between ? 2 : 4);
+    count = reset_edge - first_edge;
+    for (int index = 0; index < count; index++) begin
+      if (first_edge + index + LATENCY - 1 == reset_edge)
+        continue;
+      if (index == 0 || index == count - 1)
+        expect_flagged_beat();
+      else
+        expect_status_beats(1'b0, 1);
+    end
+
+    fork
+      for (int index = 0; index < count; index++)
+        issue_at(first_edge + index, (index == 0 || index == count - 1) ? flagged_fma() : unit_fma());
+      begin
+        while (edge_count + 1 < reset_edge)
+          next_cycle();
+        core_reset(1, 1'b0);
+      end
+      begin
+        while (edge_count + 5 < timed_edge)
+          next_cycle();
+        if (access == 2) begin
+          axi_write(ADDR_CTRL, NEW_CTRL, 4'h1, 0, timed_accept, timed_response);
+        end else begin
+          axi_read(access == 0 ? ADDR_STATUS : ADDR_FLAGS, 0, timed_accept, timed_data, timed_response);
+          status_read_at(between ? reset_edge + 9 : reset_edge + 10, between);
+        end
+      end
+      begin
+        while (edge_count + 3 < timed_edge)
+          next_cycle();
+        if (access == 2) begin
+          axi_read(ADDR_STATUS, 0, other_accept, other_data, other_response);
+          status_read_at(between ? reset_edge + 11 : reset_edge + 12, 1'b0);
+        end else begin
+          axi_write(ADDR_CTRL, NEW_CTRL, 4'h1, 0, other_accept, other_response);
+        end
+      end
+    join
+
+    assert (timed_accept == timed_edge && other_accept == other_edge)
+      else fail($sformatf("one-edge core reset at %0d: accesses accepted at %0d and %0d, expected %0d and %0d",
+                          reset_edge, timed_accept, other_accept, timed_edge, other_edge));
+    assert (timed_response === 2'b00 && other_response === 2'b00) else fail("response not OKAY");
+    case (access)
+      0: assert (timed_data === 32'h1)
+           else fail($sformatf("STATUS read at edge %0d of a one-edge core reset returned %h", timed_accept,
+                               timed_data));
+      1: assert (timed_data === (between ? 32'h0 : {24'h0, FLAG_INEXACT}))
+           else fail($sformatf("FLAGS read at edge %0d of a one-edge core reset returned %h", timed_accept,
+                               timed_data));
+      default: assert (other_data === 32'h1)
+                 else fail($sformatf("STATUS read at edge %0d after a one-edge core reset returned %h",
+                                     other_accept, other_data));
+    endcase
+
+    while (edge_count < reset_edge + 10)
+      next_cycle();
+    expect_register(ADDR_FLAGS, {24'h0, FLAG_INEXACT});
+    expect_register(ADDR_CTRL, NEW_CTRL);
+    write_register(ADDR_CTRL, CTRL_RNE, 4'h1);
+  endtask
+
+  // Lanes masked off still give a beat, of zero data and flags, so busy
+  // follows an FMA and an XFORM of 2 steps as without a mask. Each instance
+  // has one read at offset o from the accepting edge e (FMA), or one at
+  // e + o and one at e + K + 10 + o (XFORM of K micro-ops), so that busy's
+  // rise and fall are read at every edge and at both parities of e.
+  task automatic status_masked(input logic [LANES-1:0] mask);
+    localparam int STEPS = 2;
+    wait_idle();
+    write_register(ADDR_LANE_MASK, 32'(mask), 4'h1);
+
+    for (int offset = -2; offset <= 13; offset++) begin
+      int read_edge;
+      wait_idle();
+      read_edge = edge_count + 20;
+      push_expect(expect_beat(complex32(FP32_ONE), 8'h00, mask));
+      fork
+        issue_at(read_edge - offset, unit_fma());
+        status_read_at(read_edge, offset >= 1 && offset <= LATENCY - 1);
+      join
+    end
+
+    for (int offset = -2; offset <= 3; offset++) begin
+      int rise_edge;
+      wait_idle();
+      rise_edge = edge_count + 12;
+      expect_unit_xform_beats(STEPS, mask);
+      fork
+        issue_at(rise_edge - offset, unit_xform(STEPS));
+        begin
+          status_read_at(rise_edge, offset >= 1);
+          status_read_at(rise_edge + 3 * STEPS + LATENCY - 1, offset < 0);
+        end
+      join
+    end
+
+    wait_idle();
+    write_register(ADDR_LANE_MASK, 32'(ALL_LANES), 4'h1);
+  endtask
+
+  // A read of STATUS accepted at the same edge as a write of CTRL (target
+  // 0), LANE_MASK (1) or FLAGS (2), with nothing in flight (plan 0), in the
+  // middle of an XFORM of 5 steps (1), or at its last beat edge (2) or the
+  // edge after it (3). FLAGS holds a flag before the write, and the write
+  // takes effect as usual.
+  task automatic status_beside_write(input int target, input int plan);
+    localparam int STEPS = 5;
+    logic [7:0] addr;
+    logic [31:0] value;
+    int accept_edge;
+    int last_beat;
+    int read_edge;
+    bit busy;
+    int unsigned write_accept;
+    int unsigned read_accept;
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+
+    case (target)
+      0: begin
+        addr = ADDR_CTRL;
+        value = CTRL_RUP;
+      end
+      1: begin
+        addr = ADDR_LANE_MASK;
+        value = 32'h2D;
+      end
+      default: begin
+        addr = ADDR_FLAGS;
+        value = 32'hFF;
+      end
+    endcase
+
+    wait_idle();
+    if (target == 2) begin
+      int unsigned flag_edge;
+      expect_flagged_beat();
+      drive_issue(flagged_fma(), flag_edge);
+      wait_idle();
+    end
+    accept_edge = edge_count + 8 + (plan == 3 ? 1 : 0);
+    last_beat = accept_edge + 3 * STEPS + LATENCY - 2;
+    case (plan)
+      0: read_edge = edge_count + 8;
+      1: read_edge = accept_edge + 12;
+      default: read_edge = axi_edge_at(last_beat) ? last_beat : last_beat + 1;
+    endcase
+    busy = plan == 1 || (plan >= 2 && read_edge == last_beat);
+    if (plan != 0)
+      expect_status_beats(1'b1, 3 * STEPS);
+
+    fork
+      begin
+        if (plan != 0)
+          issue_at(accept_edge, zero_xform(STEPS));
+      end
+      begin
+        while (edge_count + 5 < read_edge)
+          next_cycle();
+        fork
+          axi_write(addr, value, 4'h1, 0, write_accept, write_response);
+          axi_read(ADDR_STATUS, 0, read_accept, data, read_response);
+        join
+      end
+    join
+
+    assert (write_accept == read_edge && read_accept == read_edge)
+      else fail($sformatf("write of %h and STATUS read accepted at edges %0d and %0d, expected %0d", addr,
+                          write_accept, read_accept, read_edge));
+    assert (data === {31'h0, busy} && write_response === 2'b00 && read_response === 2'b00)
+      else fail($sformatf("STATUS read beside a write of %h at edge %0d returned %h resp %b, expected busy %b",
+                          addr, read_accept, data, read_response, busy));
+
+    wait_idle();
+    case (target)
+      0: begin
+        expect_register(ADDR_CTRL, value);
+        write_register(ADDR_CTRL, CTRL_RNE, 4'h1);
+      end
+      1: begin
+        expect_register(ADDR_LANE_MASK, value & 32'(ALL_LANES));
+        write_register(ADDR_LANE_MASK, 32'(ALL_LANES), 4'h1);
+      end
+      default:
+        expect_register(ADDR_FLAGS, 32'h0);
+    endcase
+  endtask
+
+  // Register reset of axi_edges axi_clk edges from A0 with an FMA, or an
+  // XFORM of 16 steps, accepted at A0 itself. The master raises arvalid
+  // after the release edge a, so its first read is accepted at a + 4 and
+  // counts the work until its last beat at A0 + K + 9.
+  task automatic status_register_reset_at(input int axi_edges, input bit xform);
+    int first_low;
+    int count;
+    int read_expected;
+    bit busy;
+    int unsigned read_edge;
+    logic [31:0] data;
+    logic [1:0] response;
+
+    wait_idle();
+    first_low = edge_count + 2;
+    count = xform ? 48 : 1;
+    read_expected = first_low + 2 * axi_edges + 4;
+    busy = read_expected <= first_low + count + LATENCY - 2;
+    expect_status_beats(xform, count);
+    fork
+      axi_reset(axi_edges);
+      issue_at(first_low, xform ? zero_xform(16) : unit_fma());
+    join
+    axi_read(ADDR_STATUS, 0, read_edge, data, response);
+    assert (axi_reset_edge == first_low && axi_release_edge == first_low + 2 * axi_edges &&
+            read_edge == read_expected)
+      else fail($sformatf("register reset from edge %0d to %0d, first read at %0d: timing not as planned",
+                          axi_reset_edge, axi_release_edge, read_edge));
+    assert (data === {31'h0, busy} && response === 2'b00)
+      else fail($sformatf("first STATUS read after a register reset of %0d axi_clk edges returned %h, expected %b",
+                          axi_edges, data, busy));
+    if (xform) begin
+      status_read_at(first_low + 56, 1'b1);
+      status_read_at(first_low + 64, 1'b0);
+    end
+  endtask
+
+  task automatic run_status();
+    void'($value$plusargs("seed=%d", random_state));
+    if (random_state == 0)
+      random_state = 1;
+
+    expect_register(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_ID, ID_VALUE);
+    for (int index = 0; index < 64; index++)
+      drive_load(6'(index), ALL_LANES, index == 1 ? every_lane(complex32(FP32_ONE)) :
+                                       index == 60 ? every_lane(complex32(FP32_ONE_PLUS_ULP)) : '0);
+    status_idle_reads(6);
+
+    status_single_fma();
+    status_fma_stream();
+    status_xform();
+    status_behind_xform();
+    status_same_edge();
+    status_no_ops();
+    status_writes();
+    status_decode();
+    status_idle_reads(4);
+
+    // Core resets in mid-traffic and the first read after each. From 6 to
+    // 9 edges the first read moves past R + 9 at one parity or the other.
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int lag = 0; lag < 2; lag++) begin
+        status_core_reset(kind == 1, 10, lag, 1'b0, 0);
+        status_core_reset(kind == 1, 10, lag, 1'b1, 0);
+        status_core_reset(kind == 1, 2, lag, 1'b0, 0);
+        status_core_reset(kind == 1, 2, lag, 1'b1, 0);
+        status_core_reset(kind == 1, 2, lag, 1'b0, 1);
+        for (int edges = 6; edges <= 9; edges++) begin
+          status_core_reset(kind == 1, edges, lag, 1'b0, 0);
+          status_core_reset(kind == 1, edges, lag, 1'b1, 0);
+        end
+        status_core_reset(kind == 1, 1, lag, 1'b0, 1);
+      end
+    end
+    for (int between = 0; between < 2; between++)
+      for (int access = 0; access < 3; access++)
+        status_one_edge_reset(between == 1, access);
+    for (int lead = 0; lead < 2; lead++)
+      for (int work = 0; work < 3; work++)
+        status_read_reset_edge(lead, work);
+
+    for (int plan = 0; plan < 3; plan++)
+      status_register_reset(plan);
+    for (int axi_edges = 1; axi_edges <= 5; axi_edges++)
+      status_register_reset_at(axi_edges, 1'b0);
+    status_register_reset_at(10, 1'b1);
+
+    status_masked('0);
+    status_masked(LANES'(8'h08));
+    for (int target = 0; target < 3; target++)
+      for (int plan = 0; plan < 4; plan++)
+        status_beside_write(target, plan);
+    status_idle_reads(4);
   endtask
 
   // Watchdog
@@ -1529,6 +2396,8 @@
     case (test_name)
       "protocol":
         run_protocol();
+      "status":
+        run_status();
       "workload": begin
         run_measured("workload_fp32", "fp32_fma_per_lane_cycle");
         bench_reset();
diff -ruN a/tests/cases/flags.hex b/tests/cases/flags.hex
--- a/tests/cases/flags.hex
+++ b/tests/cases/flags.hex
@@ -4,7 +4,7 @@
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000003f04
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000008
-50000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000564601060c
+50000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000564602060c
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000010
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000014
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000040
@@ -12,7 +12,7 @@
 4000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000fffffffff10
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000010
 4000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000f000000000c
-50000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000564601060c
+50000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000564602060c
 // byte strobes and reserved bits
 40000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00
 500000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
