diff --git a/tb/hxe_tb.sv b/tb/hxe_tb.sv
--- a/tb/hxe_tb.sv
+++ b/tb/hxe_tb.sv
@@ -24,6 +24,13 @@
   localparam int SCAN_EN_STAGES = 2;
   localparam int SHIFT_ROUNDS = 12;
   localparam int STOPPED_REG_CYCLES = 24;
+  localparam int CHAIN_ROUNDS = 706;
+  localparam int CAPTURE_CYCLES = 48;
+
+  // test started from a running frame
+  localparam logic [31:0] TEST_FRAME_GEOMETRY = 32'h0000_0009;
+  localparam int TEST_START_BEAT = 400;
+  localparam real TEST_RESET_NS = 30.0;
 
   // register map
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -818,7 +825,10 @@
 
   // design assertions judge nothing until both resets have acted, and
   // nothing in test mode, where shifting scrambles the scanned flops of a
-  // netlist but not the registers of the RTL around it
+  // netlist but not the registers of the RTL around it; a case that sets
+  // assertions_in_test has them judge its test too
+  bit assertions_in_test = 1'b0;
+
   initial begin
     forever begin
       $assertoff;
@@ -826,9 +836,9 @@
         wait (core_rst_n === 1'b0 && reg_rst_n === 1'b0);
         @(posedge core_clk);
       end while (!(core_rst_n === 1'b0 && reg_rst_n === 1'b0));
-      wait (core_rst_n === 1'b1 && test_mode === 1'b0);
+      wait (core_rst_n === 1'b1 && (test_mode === 1'b0 || assertions_in_test));
       $asserton;
-      wait (test_mode === 1'b1);
+      wait (test_mode === 1'b1 && !assertions_in_test);
     end
   end
 
@@ -1280,6 +1290,152 @@
     $display("test mode: first pulse on edge %0d after scan_en rose, %0d after a core reset", rise_edges, restart_edges);
   endtask
 
+  // test from a running frame
+
+  // the tester's scan_in bits, changed just after each rising edge of scan_clk, and the outputs that the bench
+  // judges elsewhere, sampled where the tester strobes scan_out
+  bit test_pins_on = 1'b0;
+
+  initial begin
+    forever begin
+      @(posedge scan_clk);
+      if (test_pins_on) begin
+        #(0.1);
+        for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = 1'($urandom);
+      end
+    end
+  end
+
+  initial begin
+    wait (core_half > 0.0);
+    forever begin
+      @(posedge core_clk);
+      #(core_period * 0.9);
+      if (test_pins_on) begin
+        if ($isunknown({in_ready, out_valid})) fail("in_ready or out_valid is unknown in test mode");
+        if (out_valid === 1'b1 && $isunknown(out_data)) fail("out_data is unknown with out_valid in test mode");
+        if ($isunknown({reg_ack, reg_irq})) fail("reg_ack or reg_irq is unknown in test mode");
+        if ($isunknown(scan_clk)) fail("scan_clk is unknown in test mode");
+        if ($isunknown(scan_out)) fail("scan_out is unknown in test mode");
+      end
+    end
+  end
+
+  // random samples in one band of one pass, which the identity filter gives back unchanged
+  function automatic void identity_frame();
+    int row;
+    int column;
+    geometry = TEST_FRAME_GEOMETRY;
+    injection = 0;
+    rows = int'(geometry[11:0]) + 1;
+    bands = 1;
+    passes = 1;
+    in_total = rows * W;
+    out_total = in_total;
+    frame_phases = rows + HALO_R + 1;
+    for (int k = 0; k < in_total; k++) case_in[k] = random_beat();
+    for (int k = 0; k < out_total; k++) begin
+      out_sample(k, row, column);
+      case_out[k] = case_in[row * W + column];
+    end
+  endfunction
+
+  task automatic write_identity_filter();
+    for (int p = 0; p < PASSES; p++) begin
+      for (int axis = 0; axis < 2; axis++) begin
+        for (int k = 0; k < TAPS; k++)
+          reg_write_word(ADDR_COEF + 8'(16 * p + 8 * axis + k), k == HALO ? 32'd256 : 32'd0);
+      end
+    end
+  endtask
+
+  // rounds of shift, each one scan_clk pulse SHIFT_ROUND core cycles after the one before
+  task automatic shift_rounds(input int count, input string when);
+    int edges;
+    for (int round = 0; round < count; round++) begin
+      next_scan_pulse(SHIFT_ROUND, when, edges);
+      if (edges != SHIFT_ROUND) fail($sformatf("scan_clk pulses %0d core cycles apart %s", edges, when));
+    end
+  endtask
+
+  // scan_en falls: the round in progress may end with one more pulse, then scan_clk stays low through the capture
+  task automatic scan_capture();
+    int pulses;
+    repeat ($urandom_range(SHIFT_ROUND - 1, 0)) @(posedge core_clk);
+    #(core_half);
+    scan_en = 1'b0;
+    pulses = scan_pulses;
+    repeat (SCAN_EN_STAGES + 1) @(posedge core_clk);
+    #(core_half);
+    scan_clk_allowed = 1'b0;
+    if (scan_pulses > pulses + 1) fail("scan_clk pulsed twice after scan_en fell");
+    repeat (CAPTURE_CYCLES) @(posedge core_clk);
+  endtask
+
+  // scan_en rises in the middle of a core cycle and shifting starts after the synchronizer and one round
+  task automatic start_shift(input string when, output int edges);
+    #(core_half);
+    scan_clk_allowed = 1'b1;
+    scan_en = 1'b1;
+    next_scan_pulse(SCAN_EN_STAGES + 3 * SHIFT_ROUND, when, edges);
+    if (edges <= SCAN_EN_STAGES + SHIFT_ROUND || edges > SCAN_EN_STAGES + SHIFT_ROUND + 2)
+      fail($sformatf("first scan_clk pulse on core edge %0d %s", edges, when));
+  endtask
+
+  // The tester procedure may start at any time, here with a frame in flight. The stopped gates freeze the frame,
+  // and in shift the spine and the tile pairs take it up again out of step. Every chain is loaded, captured and
+  // unloaded with the design's assertions judging, then both resets bring the engine back for a whole frame.
+  task automatic run_test_from_frame();
+    int load_edges;
+    int unload_edges;
+    stimulus = STIM_STEADY;
+    identity_frame();
+    if (TEST_RESET_NS < reset_ns)
+      fail($sformatf("resets of %0.1f ns in test mode are shorter than %0.1f ns", TEST_RESET_NS, reset_ns));
+    bring_up();
+    write_geometry();
+    write_identity_filter();
+    start_frame(CTRL_IRQ_EN_DONE);
+    while (in_count <= TEST_START_BEAT) @(posedge core_clk);
+
+    // test mode with both resets high, then both resets together
+    #(core_half);
+    checks_on = 1'b0;
+    assertions_in_test = 1'b1;
+    test_pins_on = 1'b1;
+    test_mode = 1'b1;
+    repeat (5) @(posedge core_clk);
+    #(core_half);
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    #(TEST_RESET_NS);
+    core_rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    repeat (20) @(posedge core_clk);
+
+    start_shift("after scan_en rose", load_edges);
+    shift_rounds(CHAIN_ROUNDS, "in the load");
+    scan_capture();
+    start_shift("after the capture", unload_edges);
+    shift_rounds(CHAIN_ROUNDS, "in the unload");
+    scan_capture();
+
+    // functional mode again
+    test_pins_on = 1'b0;
+    assertions_in_test = 1'b0;
+    at_core_middle();
+    test_mode = 1'b0;
+    bring_up();
+    write_geometry();
+    write_identity_filter();
+    start_frame(CTRL_IRQ_EN_DONE);
+    finish_frame();
+    check_done_irq();
+    $display("test from a frame: input beat %0d taken, %0d shift rounds each way", TEST_START_BEAT, CHAIN_ROUNDS + 1);
+    $display("test from a frame: first pulse on edge %0d after scan_en rose, %0d after the capture", load_edges,
+             unload_edges);
+  endtask
+
   task automatic run_reg_timing();
     logic [31:0] count;
     logic [31:0] previous;
@@ -1700,6 +1856,7 @@
       "lockstep": run_lockstep();
       "borders": run_borders();
       "model_cex": run_model_cex();
+      "test_from_frame": run_test_from_frame();
       default: fail({"unknown test ", test_name});
     endcase
 
