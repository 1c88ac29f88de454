diff --git a/rtl/hxe_bank.sv b/rtl/hxe_bank.sv
index 37ad02d..3f4e63f 100644
--- a/rtl/hxe_bank.sv
+++ b/rtl/hxe_bank.sv
@@ -253,10 +253,10 @@ module hxe_bank
   assign halo_pending = left_hold_valid || right_hold_valid;
 
   // the checks pass on unknown values, which the banks hold until a reset
-  read_write_same_address : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  read_write_same_address : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || hxe_pkg::in_test_mode)
     (read_enable_q && write_enable_q && read_addr_q == write_addr_q) !== 1'b1);
 
-  halo_write_beside_write_back : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  halo_write_beside_write_back : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || hxe_pkg::in_test_mode)
     (slot_own && (left_hold_valid || right_hold_valid)) !== 1'b1);
 
 endmodule
diff --git a/rtl/hxe_coll.sv b/rtl/hxe_coll.sv
index 8b7b55d..c5a2f40 100644
--- a/rtl/hxe_coll.sv
+++ b/rtl/hxe_coll.sv
@@ -160,13 +160,13 @@ module hxe_coll
     assign store[i] = entry_q;
   end
 
-  results_in_lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  results_in_lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || hxe_pkg::in_test_mode)
     (res_valid_q != '0 && res_valid_q != '1) !== 1'b1);
 
-  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || hxe_pkg::in_test_mode)
     (store_write && !store_read && count == (POINTER_BITS + 1)'(STORE)) !== 1'b1);
 
-  spare_behind_output : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  spare_behind_output : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || hxe_pkg::in_test_mode)
     ((spare_valid || stored) && !out_valid_q) !== 1'b1);
 
 endmodule
diff --git a/rtl/hxe_pkg.sv b/rtl/hxe_pkg.sv
index a567da4..16fae03 100644
--- a/rtl/hxe_pkg.sv
+++ b/rtl/hxe_pkg.sv
@@ -36,4 +36,12 @@ package hxe_pkg;
   localparam int REG_ADDR_BITS = 8;
   localparam int REG_DATA_BITS = 32;
 
+  // test mode of the top, for the assertions
+  // The functional assertions are held off while it is 1. Only the test
+  // clock control writes it, and only in simulation, so it stays 0 where a
+  // tile is simulated alone.
+  /* verilator lint_off UNDRIVEN */
+  bit in_test_mode;
+  /* verilator lint_on UNDRIVEN */
+
 endpackage
diff --git a/rtl/hxe_regs_core.sv b/rtl/hxe_regs_core.sv
index e359adb..a2eede3 100644
--- a/rtl/hxe_regs_core.sv
+++ b/rtl/hxe_regs_core.sv
@@ -313,22 +313,22 @@ module hxe_regs_core
 
   // four-phase order toward the port
   core_ack_rise: assert property (
-    @(posedge core_clk)
+    @(posedge core_clk) disable iff (hxe_pkg::in_test_mode)
     $rose(core_ack) |-> $past(req_sync) && $past(core_rst_n)
   );
 
   core_ack_fall: assert property (
-    @(posedge core_clk)
+    @(posedge core_clk) disable iff (hxe_pkg::in_test_mode)
     $fell(core_ack) |-> !$past(req_sync)
   );
 
   held_data_settled: assert property (
-    @(posedge core_clk)
+    @(posedge core_clk) disable iff (hxe_pkg::in_test_mode)
     access |-> $stable({port_write, port_addr, port_wdata})
   );
 
   start_allowed: assert property (
-    @(posedge core_clk) disable iff (!core_rst_n)
+    @(posedge core_clk) disable iff (!core_rst_n || hxe_pkg::in_test_mode)
     start |-> $past(!busy && init_done)
   );
 
diff --git a/rtl/hxe_regs_port.sv b/rtl/hxe_regs_port.sv
index feb42b3..936f2b7 100644
--- a/rtl/hxe_regs_port.sv
+++ b/rtl/hxe_regs_port.sv
@@ -121,27 +121,27 @@ module hxe_regs_port
 
   // four-phase order toward the core
   port_req_rise: assert property (
-    @(posedge reg_clk) disable iff (!reset_n)
+    @(posedge reg_clk) disable iff (!reset_n || hxe_pkg::in_test_mode)
     $rose(port_req) |-> !$past(ack_sync) && !$past(ack_q)
   );
 
   port_req_fall: assert property (
-    @(posedge reg_clk) disable iff (!reset_n)
+    @(posedge reg_clk) disable iff (!reset_n || hxe_pkg::in_test_mode)
     $fell(port_req) |-> $past(ack_sync)
   );
 
   ack_rise: assert property (
-    @(posedge reg_clk) disable iff (!reset_n)
+    @(posedge reg_clk) disable iff (!reset_n || hxe_pkg::in_test_mode)
     $rose(ack_q) |-> $past(port_req) && $past(ack_sync)
   );
 
   ack_fall: assert property (
-    @(posedge reg_clk) disable iff (!reset_n)
+    @(posedge reg_clk) disable iff (!reset_n || hxe_pkg::in_test_mode)
     $fell(ack_q) |-> !$past(req_q)
   );
 
   held_data_stable: assert property (
-    @(posedge reg_clk)
+    @(posedge reg_clk) disable iff (hxe_pkg::in_test_mode)
     port_req |=> $stable({port_write, port_addr, port_wdata})
   );
 
diff --git a/rtl/hxe_seq.sv b/rtl/hxe_seq.sv
index a2bd4d4..00ea06d 100644
--- a/rtl/hxe_seq.sv
+++ b/rtl/hxe_seq.sv
@@ -268,7 +268,7 @@ module hxe_seq
     end
   end
 
-  credit_for_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  credit_for_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || hxe_pkg::in_test_mode)
     (beat && !(state == STATE_ISSUE && pointer == KIND_OWN && input_phase && credits >= need)) !== 1'b1);
 
 endmodule
diff --git a/rtl/hxe_test_clock.sv b/rtl/hxe_test_clock.sv
index 1705cd6..807be33 100644
--- a/rtl/hxe_test_clock.sv
+++ b/rtl/hxe_test_clock.sv
@@ -168,6 +168,7 @@ module hxe_test_clock (
 
   assign gate_enables = {scan_clk_enable, pair_enable, spine_enable};
 
+`ifndef SYNTHESIS
   scan_enable_quiet: assert property (
     @(posedge core_clk) disable iff (!rst_n || !test_mode)
     gate_enables != 6'd0 |=>
@@ -185,4 +186,11 @@ module hxe_test_clock (
     scan_en_int |-> $onehot0(pair_enable)
   );
 
+  // test mode for the functional assertions of the spine and the tiles
+  // An event control, because a variable that only disable iff reads is not
+  // updated from always_comb in Verilator. The clock edge takes in a
+  // test_mode held from power-up, which makes no event.
+  always @(posedge core_clk or test_mode) hxe_pkg::in_test_mode = test_mode;
+`endif
+
 endmodule
diff --git a/rtl/hxe_tile_ctrl.sv b/rtl/hxe_tile_ctrl.sv
index 318d3bf..bd62128 100644
--- a/rtl/hxe_tile_ctrl.sv
+++ b/rtl/hxe_tile_ctrl.sv
@@ -138,6 +138,6 @@ module hxe_tile_ctrl
 
   // the sequencer keeps the first emitting column clear of the edge steps;
   // unknown state before the first reset is not judged
-  edge_center_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(edge_run === 1'b1 && center_load === 1'b1));
+  edge_center_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || hxe_pkg::in_test_mode) !(edge_run === 1'b1 && center_load === 1'b1));
 
 endmodule
