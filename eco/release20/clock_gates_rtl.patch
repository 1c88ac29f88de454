diff --git a/rtl/hxe_bank.sv b/rtl/hxe_bank.sv
index 540d279..37ad02d 100644
--- a/rtl/hxe_bank.sv
+++ b/rtl/hxe_bank.sv
@@ -221,12 +221,33 @@ module hxe_bank
         right_hold_valid <= 1'b0;
       end
     end
-    if (halo_left_valid) begin
-      left_hold <= halo_left_data;
-    end
-    if (halo_right_valid) begin
-      right_hold <= halo_right_data;
-    end
+  end
+
+  // halo holds
+  // The valids are flops of the spine edge, and a hold loads once a phase.
+  logic left_hold_clk;
+  logic right_hold_clk;
+
+  hxe_clock_gate u_gate_left_hold (
+    .clk         (clk),
+    .enable      (halo_left_valid),
+    .test_enable (scan_en),
+    .gated_clk   (left_hold_clk)
+  );
+
+  hxe_clock_gate u_gate_right_hold (
+    .clk         (clk),
+    .enable      (halo_right_valid),
+    .test_enable (scan_en),
+    .gated_clk   (right_hold_clk)
+  );
+
+  always_ff @(posedge left_hold_clk) begin
+    left_hold <= halo_left_data;
+  end
+
+  always_ff @(posedge right_hold_clk) begin
+    right_hold <= halo_right_data;
   end
 
   assign halo_pending = left_hold_valid || right_hold_valid;
diff --git a/rtl/hxe_coef.sv b/rtl/hxe_coef.sv
index 9b9ee7f..a687c18 100644
--- a/rtl/hxe_coef.sv
+++ b/rtl/hxe_coef.sv
@@ -3,6 +3,7 @@ module hxe_coef
 (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           scan_en,
   input  logic                           cfg_valid,
   input  logic [6:0]                     cfg_addr,
   input  logic [COEF_BITS-1:0]           cfg_data,
@@ -26,9 +27,21 @@ module hxe_coef
   end
 
   // store
+  // One gate serves the whole store and the entry select stays. A gate per
+  // entry would drop the select, but its 80 gate clock pins, each about four
+  // flop clock loads, would toggle every cycle for a store that only
+  // configuration writes.
   logic [PASSES-1:0][1:0][TAPS-1:0][COEF_BITS-1:0] store_q;
+  logic                                            store_clk;
 
-  always_ff @(posedge clk)
+  hxe_clock_gate u_gate_store (
+    .clk         (clk),
+    .enable      (cfg_valid_q),
+    .test_enable (scan_en),
+    .gated_clk   (store_clk)
+  );
+
+  always_ff @(posedge store_clk)
     for (int p = 0; p < PASSES; p++)
       for (int a = 0; a < 2; a++)
         for (int k = 0; k < TAPS; k++)
@@ -44,7 +57,25 @@ module hxe_coef
     else if (seq_release)
       pass_q <= seq_pass;
 
-  always_ff @(posedge clk) begin
+  // coefficient outputs
+  // The outputs have no reset and follow the store at the current pass, which
+  // changes only on a store write, a pass release or a reset. coef_load_q is
+  // high in the cycle after any of these, so the outputs take every new value
+  // one cycle after it appears, as with a free clock.
+  logic coef_load_q;
+  logic coef_clk;
+
+  always_ff @(posedge clk)
+    coef_load_q <= cfg_valid_q || seq_release || !rst_n;
+
+  hxe_clock_gate u_gate_coef (
+    .clk         (clk),
+    .enable      (coef_load_q),
+    .test_enable (scan_en),
+    .gated_clk   (coef_clk)
+  );
+
+  always_ff @(posedge coef_clk) begin
     coef_v <= store_q[pass_q][0];
     coef_h <= store_q[pass_q][1];
   end
diff --git a/rtl/hxe_coll.sv b/rtl/hxe_coll.sv
index 3db89f2..8b7b55d 100644
--- a/rtl/hxe_coll.sv
+++ b/rtl/hxe_coll.sv
@@ -7,6 +7,7 @@ module hxe_coll
   input  logic                          rst_n,
   input  logic                          rst_async_n,
   input  logic                          link_enable,
+  input  logic                          scan_en,
 
   input  logic [TILES-1:0]              res_valid,
   input  logic [LANES*SAMPLE_BITS-1:0]  res_data,
@@ -130,9 +131,6 @@ module hxe_coll
       spare_valid <= !take && (spare_valid || head_valid);
       credit_return <= pop;
     end
-    if (store_write) begin
-      store[write_ptr] <= beat_data_q;
-    end
     if (take) begin
       out_data <= spare_valid ? spare_data : head;
     end
@@ -141,6 +139,27 @@ module hxe_coll
     end
   end
 
+  // store entries
+  // Each entry loads only while the write pointer is on it, so it takes the
+  // beat on a gated clock of its own and needs no hold select.
+  for (genvar i = 0; i < STORE; i++) begin : g_store
+    logic                         entry_clk;
+    logic [LANES*SAMPLE_BITS-1:0] entry_q;
+
+    hxe_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (store_write && write_ptr == POINTER_BITS'(i)),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry_q <= beat_data_q;
+    end
+
+    assign store[i] = entry_q;
+  end
+
   results_in_lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     (res_valid_q != '0 && res_valid_q != '1) !== 1'b1);
 
diff --git a/rtl/hxe_lane.sv b/rtl/hxe_lane.sv
index 2e122dd..593b45b 100644
--- a/rtl/hxe_lane.sv
+++ b/rtl/hxe_lane.sv
@@ -2,6 +2,7 @@ module hxe_lane
   import hxe_pkg::*;
 (
   input  logic                           clk,
+  input  logic                           scan_en,
   input  logic [5*SAMPLE_BITS-1:0]       win_data,
   input  logic [TAPS-1:0][COEF_BITS-1:0] coef_v,
   input  logic [TAPS-1:0][COEF_BITS-1:0] coef_h,
@@ -66,15 +67,39 @@ module hxe_lane
 
   assign history_next = {v_new, history_q[TAPS-2:1]};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk)
     if (v_load)
       history_q <= history_next;
+
+  // The kept values, the previous phase's edges and the halo slots each load
+  // once a phase, so every group has a gate of its own.
+  logic keep_clk;
+  logic release_clk;
+
+  hxe_clock_gate u_gate_keep (
+    .clk         (clk),
+    .enable      (keep_load),
+    .test_enable (scan_en),
+    .gated_clk   (keep_clk)
+  );
+
+  hxe_clock_gate u_gate_release (
+    .clk         (clk),
+    .enable      (release_load),
+    .test_enable (scan_en),
+    .gated_clk   (release_clk)
+  );
+
+  // keep_q drives xch_left and has no reset, so it keeps its select. Without
+  // it the gate, held open by scan_en, would load it on every shift pulse of
+  // an RTL simulation, and xch_left would differ from 1.5 until the next load.
+  always_ff @(posedge keep_clk)
     if (keep_load)
       keep_q <= history_next;
-    if (release_load) begin
-      prev_low_q <= keep_q;
-      prev_high_q <= history_q;
-    end
+
+  always_ff @(posedge release_clk) begin
+    prev_low_q <= keep_q;
+    prev_high_q <= history_q;
   end
 
   assign xch_left = keep_q[HALO_R-1:0];
@@ -83,13 +108,28 @@ module hxe_lane
   // halo slots
   logic [HALO-1:0][V_BITS-1:0] halo_left_q;
   logic [HALO_R-1:0][V_BITS-1:0] halo_right_q;
-
-  always_ff @(posedge clk) begin
-    if (left_load)
-      halo_left_q <= win_q[V_BITS*HALO-1:0];
-    if (right_load)
-      halo_right_q <= win_q[V_BITS*HALO_R-1:0];
-  end
+  logic left_clk;
+  logic right_clk;
+
+  hxe_clock_gate u_gate_left (
+    .clk         (clk),
+    .enable      (left_load),
+    .test_enable (scan_en),
+    .gated_clk   (left_clk)
+  );
+
+  hxe_clock_gate u_gate_right (
+    .clk         (clk),
+    .enable      (right_load),
+    .test_enable (scan_en),
+    .gated_clk   (right_clk)
+  );
+
+  always_ff @(posedge left_clk)
+    halo_left_q <= win_q[V_BITS*HALO-1:0];
+
+  always_ff @(posedge right_clk)
+    halo_right_q <= win_q[V_BITS*HALO_R-1:0];
 
   // edge windows
   logic [LEFT_SPAN-1:0][V_BITS-1:0] left_span;
diff --git a/rtl/hxe_regs.sv b/rtl/hxe_regs.sv
index 4bd425e..74f624a 100644
--- a/rtl/hxe_regs.sv
+++ b/rtl/hxe_regs.sv
@@ -5,6 +5,7 @@ module hxe_regs
   input  logic                     reg_rst_n,
   input  logic                     core_clk,
   input  logic                     core_rst_n,
+  input  logic                     scan_en,
   input  logic                     reg_req,
   input  logic                     reg_write,
   input  logic [REG_ADDR_BITS-1:0] reg_addr,
@@ -44,6 +45,7 @@ module hxe_regs
   hxe_regs_port u_port (
     .reg_clk    (reg_clk),
     .reg_rst_n  (reg_rst_n),
+    .scan_en    (scan_en),
     .reg_req    (reg_req),
     .reg_write  (reg_write),
     .reg_addr   (reg_addr),
@@ -63,6 +65,7 @@ module hxe_regs
   hxe_regs_core u_core (
     .core_clk        (core_clk),
     .core_rst_n      (core_rst_n),
+    .scan_en         (scan_en),
     .port_req        (port_req),
     .port_write      (port_write),
     .port_addr       (port_addr),
diff --git a/rtl/hxe_regs_core.sv b/rtl/hxe_regs_core.sv
index 95dd328..32de7c9 100644
--- a/rtl/hxe_regs_core.sv
+++ b/rtl/hxe_regs_core.sv
@@ -3,6 +3,7 @@ module hxe_regs_core
 (
   input  logic                     core_clk,
   input  logic                     core_rst_n,
+  input  logic                     scan_en,
   input  logic                     port_req,
   input  logic                     port_write,
   input  logic [REG_ADDR_BITS-1:0] port_addr,
@@ -75,6 +76,10 @@ module hxe_regs_core
   logic [15:0] ded_count;
   logic [31:0] phase_count;
   logic [REG_DATA_BITS-1:0] read_value;
+  logic        read_clk;
+  logic        config_clk;
+  logic        count_clk;
+  logic        phase_clk;
   (* keep *) logic [7:0] revision;
 
   // revision field
@@ -151,17 +156,38 @@ module hxe_regs_core
     endcase
   end
 
-  always_ff @(posedge core_clk) begin
-    if (access) begin
-      core_rdata <= port_write ? '0 : read_value;
-    end
+  hxe_clock_gate u_gate_read (
+    .clk         (core_clk),
+    .enable      (access),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    core_rdata <= port_write ? '0 : read_value;
   end
 
   // control and configuration
+  // Every register here changes only on a reset, a register write or an
+  // applied injection, so they share one gate and keep their own selects.
+  hxe_clock_gate u_gate_config (
+    .clk         (core_clk),
+    .enable      (!core_rst_n || write_access || ecc_inj_applied),
+    .test_enable (scan_en),
+    .gated_clk   (config_clk)
+  );
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
-      irq_enable <= 3'b000;
       start <= 1'b0;
+    end else begin
+      start <= write_access && port_addr == ADDR_CTRL && port_wdata[0] && !busy && init_done;
+    end
+  end
+
+  always_ff @(posedge config_clk) begin
+    if (!core_rst_n) begin
+      irq_enable <= 3'b000;
       rows_m1 <= ROWS_M1_RESET;
       bands_m1 <= BANDS_M1_RESET;
       passes_m1 <= PASSES_M1_RESET;
@@ -170,8 +196,6 @@ module hxe_regs_core
       ecc_inj_addr <= '0;
       lockstep_test <= 1'b0;
     end else begin
-      start <= write_access && port_addr == ADDR_CTRL && port_wdata[0] && !busy && init_done;
-
       if (write_access && port_addr == ADDR_CTRL) begin
         irq_enable <= port_wdata[10:8];
       end
@@ -208,7 +232,7 @@ module hxe_regs_core
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge config_clk) begin
     if (coef_write) begin
       cfg_addr <= port_addr[6:0];
       cfg_data <= port_wdata[COEF_BITS-1:0];
@@ -246,11 +270,17 @@ module hxe_regs_core
   end
 
   // counters, a write clears and drops the events of its cycle
-  always_ff @(posedge core_clk) begin
+  hxe_clock_gate u_gate_count (
+    .clk         (core_clk),
+    .enable      (!core_rst_n || write_access || sec_flags != '0 || ded_flags != '0),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (!core_rst_n) begin
       sec_count <= 16'd0;
       ded_count <= 16'd0;
-      phase_count <= 32'd0;
     end else begin
       if (write_access && port_addr == ADDR_SEC_COUNT) begin
         sec_count <= 16'd0;
@@ -263,10 +293,21 @@ module hxe_regs_core
       end else begin
         ded_count <= saturating_add(ded_count, count_flags(ded_flags));
       end
+    end
+  end
 
-      if (phase_done) begin
-        phase_count <= phase_count + 32'd1;
-      end
+  hxe_clock_gate u_gate_phase (
+    .clk         (core_clk),
+    .enable      (!core_rst_n || phase_done),
+    .test_enable (scan_en),
+    .gated_clk   (phase_clk)
+  );
+
+  always_ff @(posedge phase_clk) begin
+    if (!core_rst_n) begin
+      phase_count <= 32'd0;
+    end else begin
+      phase_count <= phase_count + 32'd1;
     end
   end
 
diff --git a/rtl/hxe_regs_port.sv b/rtl/hxe_regs_port.sv
index 4432e73..feb42b3 100644
--- a/rtl/hxe_regs_port.sv
+++ b/rtl/hxe_regs_port.sv
@@ -3,6 +3,7 @@ module hxe_regs_port
 (
   input  logic                     reg_clk,
   input  logic                     reg_rst_n,
+  input  logic                     scan_en,
   input  logic                     reg_req,
   input  logic                     reg_write,
   input  logic [REG_ADDR_BITS-1:0] reg_addr,
@@ -26,6 +27,8 @@ module hxe_regs_port
   logic irq_sync;
   logic issue;
   logic done;
+  logic read_clk;
+  logic hold_clk;
 
   // reg_rst_n is registered once before it reaches any D pin. It falls
   // asynchronously, and a reset that begins near an edge could otherwise
@@ -56,7 +59,6 @@ module hxe_regs_port
       req_q <= 1'b0;
       port_req <= 1'b0;
       ack_q <= 1'b0;
-      reg_rdata <= '0;
       reg_irq <= 1'b0;
     end else begin
       req_q <= reg_req;
@@ -73,17 +75,40 @@ module hxe_regs_port
         ack_q <= 1'b0;
       end
 
-      if (done) begin
-        reg_rdata <= core_rdata;
-      end
-
       reg_irq <= irq_sync;
     end
   end
 
+  // read data
+  // The select stays, so that before the first reset an unknown enable
+  // leaves reg_rdata unknown as in 1.5 instead of loading the core's value.
+  hxe_clock_gate u_gate_read (
+    .clk         (reg_clk),
+    .enable      (!reset_n || done),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    if (!reset_n) begin
+      reg_rdata <= '0;
+    end else if (done) begin
+      reg_rdata <= core_rdata;
+    end
+  end
+
   // Held data has no reset. The core may still sample it after this side
-  // has been reset in the middle of a transfer.
-  always_ff @(posedge reg_clk) begin
+  // has been reset in the middle of a transfer. The select stays for the
+  // same reason as that of reg_rdata, because the held address reaches
+  // cfg_valid.
+  hxe_clock_gate u_gate_hold (
+    .clk         (reg_clk),
+    .enable      (issue),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (issue) begin
       port_write <= reg_write;
       port_addr <= reg_addr;
diff --git a/rtl/hxe_tile.sv b/rtl/hxe_tile.sv
index 5bfe523..62e2ca4 100644
--- a/rtl/hxe_tile.sv
+++ b/rtl/hxe_tile.sv
@@ -30,9 +30,10 @@ module hxe_tile
   input  logic [2:0]               seq_pass,
   output logic                     sync_done,
 
-  // scan ports stay unread until the chains are stitched
-  /* verilator lint_off UNUSEDSIGNAL */
+  // scan_en holds the clock gates open in shift, and scan_in stays unread
+  // until the chains are stitched
   input  logic                     scan_en,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [TILE_CHAINS-1:0]   scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [TILE_CHAINS-1:0]   scan_out
@@ -72,6 +73,7 @@ module hxe_tile
   hxe_coef u_coef (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .cfg_valid   (cfg_valid),
     .cfg_addr    (cfg_addr),
     .cfg_data    (cfg_data),
@@ -83,6 +85,7 @@ module hxe_tile
 
   hxe_lane u_lane0 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .win_data     (win_data0),
     .coef_v       (coef_v),
     .coef_h       (coef_h),
@@ -99,6 +102,7 @@ module hxe_tile
 
   hxe_lane u_lane1 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .win_data     (win_data1),
     .coef_v       (coef_v),
     .coef_h       (coef_h),
diff --git a/rtl/hxe_top.sv b/rtl/hxe_top.sv
index f6cc5ba..25eab98 100644
--- a/rtl/hxe_top.sv
+++ b/rtl/hxe_top.sv
@@ -189,6 +189,7 @@ module hxe_top
     .reg_rst_n       (rst_reg_n),
     .core_clk        (clk_spine),
     .core_rst_n      (spine_rst_n),
+    .scan_en         (scan_en_int),
     .reg_req         (reg_req),
     .reg_write       (reg_write),
     .reg_addr        (reg_addr),
@@ -439,6 +440,7 @@ module hxe_top
     .rst_n         (spine_rst_n),
     .rst_async_n   (core_rst_n),
     .link_enable   (rst_core_async_n),
+    .scan_en       (scan_en_int),
     .res_valid     (tile_res_valid),
     .res_data      (result_data),
     .out_valid     (out_valid),
