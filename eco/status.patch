diff -ruN a/rtl/top/vfpu_collect.sv b/rtl/top/vfpu_collect.sv
--- a/rtl/top/vfpu_collect.sv	2026-12-20 17:24:09.343538008 +0000
+++ b/rtl/top/vfpu_collect.sv	2026-12-20 17:24:14.617077257 +0000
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
--- a/rtl/top/vfpu_csr.sv	2026-12-20 17:24:09.343565610 +0000
+++ b/rtl/top/vfpu_csr.sv	2026-12-20 17:24:14.616754263 +0000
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
--- a/rtl/top/vfpu_issue.sv	2026-12-20 17:24:09.343587631 +0000
+++ b/rtl/top/vfpu_issue.sv	2026-12-20 17:24:14.616923620 +0000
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
--- a/rtl/top/vfpu_slot.sv	2026-12-20 17:24:09.343648324 +0000
+++ b/rtl/top/vfpu_slot.sv	2026-12-20 17:24:14.617209585 +0000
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
--- a/rtl/vfpu_pkg.sv	2026-12-20 17:24:09.343703227 +0000
+++ b/rtl/vfpu_pkg.sv	2026-12-20 17:24:14.616608029 +0000
@@ -58,7 +58,9 @@
   localparam logic [7:0] ADDR_LANE_MASK = 8'h04;
   localparam logic [7:0] ADDR_FLAGS     = 8'h08;
   localparam logic [7:0] ADDR_ID        = 8'h0C;
+  localparam logic [7:0] ADDR_STATUS    = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = {16'h5646, 8'h01, 8'(LANES)};
+  // Version 2 adds STATUS.
+  localparam logic [31:0] ID_VALUE = {16'h5646, 8'h02, 8'(LANES)};
 
 endpackage
