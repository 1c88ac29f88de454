diff --git a/tb/hxe_tb.sv b/tb/hxe_tb.sv
index 41011da..d008c17 100644
--- a/tb/hxe_tb.sv
+++ b/tb/hxe_tb.sv
@@ -17,6 +17,7 @@ module hxe_tb;
   localparam int MAX_UPSETS = 8192;
   localparam int CHECK_BITS = CODE_BITS - DATA_BITS - 1;
   localparam int WRITE_BACK_CYCLES = 16;
+  localparam int COEF_RESET_OFFSETS = 16;
 
   // test clock control
   localparam int SHIFT_ROUND = 6;
@@ -131,6 +132,8 @@ module hxe_tb;
 
   // link state
   int core_cycle = 0;
+  realtime core_edge_time = 0.0;
+  realtime core_edge_gap = 0.0;
   realtime last_progress = 0.0;
   bit checks_on = 1'b0;
   bit random_inputs = 1'b0;
@@ -514,6 +517,8 @@ module hxe_tb;
     forever begin
       @(posedge core_clk);
       core_cycle++;
+      core_edge_gap = $realtime - core_edge_time;
+      core_edge_time = $realtime;
       link_sample();
       if (checks_on && $realtime - last_progress > 5000.0) fail("no transfer for 5 us");
       if ($realtime > time_limit_ns) fail($sformatf("run exceeded %0.0f ns", time_limit_ns));
@@ -583,7 +588,8 @@ module hxe_tb;
   typedef enum {
     DISTURB_NONE,
     DISTURB_REG_RESET,
-    DISTURB_CORE_RESET
+    DISTURB_CORE_RESET,
+    DISTURB_CORE_CYCLE
   } disturb_t;
 
   bit request_pending = 1'b0;
@@ -607,6 +613,13 @@ module hxe_tb;
   realtime core_pulse_at = 0.0;
   bit ack_before_reset = 1'b0;
 
+  // time from the last core edge to a later moment
+  function automatic real core_phase(input realtime at);
+    real since;
+    since = at - core_edge_time;
+    return since - core_edge_gap * $floor(since / core_edge_gap);
+  endfunction
+
   task automatic reg_drive(input bit request, input bit write, input logic [7:0] addr, input logic [31:0] data);
     if (reg_edge_timing) begin
       // the request moves just after the edge and the rest just before half the period
@@ -630,10 +643,20 @@ module hxe_tb;
     bit acknowledged;
     bit abandoned;
     realtime edge_time;
+    realtime register_edge;
     real fraction;
     forever begin
       wait (request_pending);
       if ($realtime != reg_last_edge) @(posedge reg_clk);
+
+      // the port takes the request in the middle of a core cycle, so the core takes it in the same cycle every time
+      if (request_disturb == DISTURB_CORE_CYCLE) begin
+        for (edges = 0; core_phase($realtime + reg_period) < 0.3 * core_edge_gap ||
+                        core_phase($realtime + reg_period) > 0.7 * core_edge_gap; edges++) begin
+          if (edges > 40) fail("no reg_clk edge in the middle of a core cycle");
+          @(posedge reg_clk);
+        end
+      end
       edge_time = $realtime;
       acknowledged = 1'b0;
       abandoned = 1'b0;
@@ -641,6 +664,12 @@ module hxe_tb;
       if (request_disturb == DISTURB_CORE_RESET) begin
         core_pulse_at = edge_time + (request_cycle + 0.05 + 0.9 * ($urandom_range(1000, 0) / 1000.0)) * reg_period;
         core_pulse_pending = 1'b1;
+      end else if (request_disturb == DISTURB_CORE_CYCLE) begin
+        // the middle of core cycle request_cycle, counted from the last core edge before the reg_clk edge that
+        // registers the request
+        register_edge = edge_time + reg_period;
+        core_pulse_at = register_edge - core_phase(register_edge) + (request_cycle + 0.5) * core_edge_gap;
+        core_pulse_pending = 1'b1;
       end
       reg_drive(1'b1, request_write, request_addr, request_data);
       edges = 0;
@@ -1014,6 +1043,40 @@ module hxe_tb;
     finish_frame();
     check_done_irq();
     $display("core resets: %0d offsets", offsets);
+
+    // coefficient writes across a core reset, judged by a frame of eight_pass
+    load_case("eight_pass");
+    configure();
+    write_coefficients_across_resets();
+    wait_init();
+    write_geometry();
+    start_frame(CTRL_IRQ_EN_DONE);
+    finish_frame();
+    check_done_irq();
+    $display("coefficient writes across a core reset: %0d offsets", COEF_RESET_OFFSETS);
+  endtask
+
+  // Each word first takes a decoy, then its value in a write with a core reset
+  // in the middle of core cycle 0 to 15 from the port's edge. The RTL
+  // performs the write in cycle 8, so the resets fall before, in and after
+  // that cycle, and a write that the store drops leaves the decoy in a pass
+  // of the frame.
+  task automatic write_coefficients_across_resets();
+    int pass;
+    int axis;
+    int tap;
+    logic [7:0] address;
+    logic [31:0] value;
+    for (int offset = 0; offset < COEF_RESET_OFFSETS; offset++) begin
+      pass = offset / 2;
+      axis = offset % 2;
+      tap = offset % TAPS;
+      address = ADDR_COEF + 8'(16 * pass + 8 * axis + tap);
+      value = case_cfg[4 + 10 * pass + 5 * axis + tap] & 32'h3ff;
+      reg_write_word(address, value ^ 32'h2aa);
+      reg_post(1'b1, address, value, DISTURB_CORE_CYCLE, offset);
+      wait (!core_pulse_pending);
+    end
   endtask
 
   task automatic run_reg_reset();
diff --git a/tests/sim/hxe_coef_reset_tb.sv b/tests/sim/hxe_coef_reset_tb.sv
index eb7d392..976feb4 100644
--- a/tests/sim/hxe_coef_reset_tb.sv
+++ b/tests/sim/hxe_coef_reset_tb.sv
@@ -7,10 +7,16 @@ module hxe_coef_reset_tb;
   localparam real CORE_PERIOD = 0.84175;
   localparam real REG_PERIOD = 5.0;
   localparam real RESET_LENGTH = 30.0;
-  localparam real STEP = 0.1;
-  localparam int STEPS = 300;
+  localparam int PHASES = 8;
+  localparam int SPLITS = 8;
+  localparam int FIRST_CYCLE = -5;
+  localparam int LAST_CYCLE = 13;
+  localparam int STEPS = PHASES * (LAST_CYCLE - FIRST_CYCLE + 1) * SPLITS;
   localparam int REG_TIMEOUT = 200;
+  localparam int PHASE_SEARCH = 40;
   localparam logic [7:0] ADDR_COEF = 8'h80;
+  localparam logic [7:0] ADDR_NEIGHBOUR = 8'h81;
+  localparam logic [9:0] NEIGHBOUR_VALUE = 10'h2a5;
 
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -54,9 +60,50 @@ module hxe_coef_reset_tb;
     .scan_clk   (scan_clk)
   );
 
+  // Posedges of core_clk fall on odd multiples of 421 ps and those of
+  // reg_clk on multiples of 2.5 ns, so the two never meet in the same step.
   always #(CORE_PERIOD / 2) core_clk = ~core_clk;
   always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
 
+  realtime core_edge = 0.0;
+  realtime core_period = 0.0;
+
+  always @(posedge core_clk) begin
+    if (core_edge > 0.0)
+      core_period = $realtime - core_edge;
+    core_edge = $realtime;
+  end
+
+  // coefficients 0 and 1 of pass 0 in tile 0
+`ifdef COEF_RESET_NETLIST
+  // The store of a netlist is a set of scan flops with only a QN output,
+  // named by the bit of the flattened store. A name that the netlist lacks
+  // stops the elaboration.
+  function automatic logic [9:0] stored();
+    return ~{dut.u_tile0.\u_coef.store_q[9]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[8]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[7]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[6]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[5]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[4]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[3]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[2]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[1]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[0]$_DFFE_PP_ .QN};
+  endfunction
+
+  function automatic logic [9:0] neighbour();
+    return ~{dut.u_tile0.\u_coef.store_q[19]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[18]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[17]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[16]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[15]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[14]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[13]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[12]$_DFFE_PP_ .QN,
+             dut.u_tile0.\u_coef.store_q[11]$_DFFE_PP_ .QN, dut.u_tile0.\u_coef.store_q[10]$_DFFE_PP_ .QN};
+  endfunction
+`else
+  function automatic logic [9:0] stored();
+    return dut.u_tile0.u_coef.store_q[0][0][0];
+  endfunction
+
+  function automatic logic [9:0] neighbour();
+    return dut.u_tile0.u_coef.store_q[0][0][1];
+  endfunction
+`endif
+
   task automatic wait_ack(input logic level);
     for (int cycle = 0; reg_ack !== level; cycle++) begin
       if (cycle == REG_TIMEOUT) begin
@@ -81,67 +128,110 @@ module hxe_coef_reset_tb;
     wait_ack(1'b0);
   endtask
 
-  // coefficient 0 of pass 0 in tile 0
-  function automatic logic [9:0] stored();
-    return dut.u_tile0.u_coef.store_q[0][0][0];
+  // distance from the last core posedge to a later time
+  function automatic real core_phase(input realtime at);
+    real since;
+    since = at - core_edge;
+    return since - core_period * $floor(since / core_period);
   endfunction
 
   // sweep
-  // Each step writes a known value, then posts a second write and asserts
-  // the core reset a step later than before. The write is acknowledged in
-  // every case, so the specification keeps its value.
+  // The port registers the request at reg_clk edge R, a chosen phase after
+  // core edge C, and the core reset falls at a chosen eighth of a core cycle
+  // from 5 cycles before C to 14 after, past the store's write. Every write
+  // is acknowledged, so the store must hold its value.
+  //
+  // Without cell delays a step can change only where the reset's fall, its
+  // rise 30 ns later (about 0.54 ns further into a core cycle) or R crosses
+  // a core edge, and the shortest span between such crossings is about
+  // 0.30 ns, so steps of an eighth of a cycle (105 ps) take every span. R
+  // takes one phase in each eighth of the core cycle, so the request and the
+  // acknowledge cross reg_clk on both sides of every core edge that meets
+  // them.
   int lost = 0;
-  real first_lost = -1.0;
-  real last_lost = -1.0;
+  int step = 0;
+  int reg_waits = 0;
 
   initial begin
+    logic [9:0] value;
+    realtime register_edge;
+    realtime start_edge;
+    realtime reset_at;
+    real phase;
+    real target;
+    bit found;
+
     #50;
     core_rst_n = 1'b1;
     reg_rst_n = 1'b1;
     #200;
-
-    for (int step = 0; step < STEPS; step++) begin
-      logic [9:0] value;
-      realtime request_time;
-
-      write(ADDR_COEF, 32'h0);
-      repeat (10) @(posedge reg_clk);
-      value = 10'(step * 37) | 10'h1;
-
-      @(posedge reg_clk);
-      #0.1;
-      reg_req = 1'b1;
-      reg_write = 1'b1;
-      reg_addr = ADDR_COEF;
-      reg_wdata = 32'(value);
-      request_time = $realtime;
-      #(step * STEP);
-      core_rst_n = 1'b0;
-      #RESET_LENGTH;
-      core_rst_n = 1'b1;
-      wait_ack(1'b1);
-      @(posedge reg_clk);
-      #0.1;
-      reg_req = 1'b0;
-      wait_ack(1'b0);
-      repeat (10) @(posedge reg_clk);
-
-      if (stored() !== value) begin
-        lost++;
-        if (first_lost < 0.0)
-          first_lost = step * STEP;
-        last_lost = step * STEP;
-        $display("step %0d: reset %0.1f ns after the request, stored %03h, written %03h",
-          step, step * STEP, stored(), value);
+    write(ADDR_NEIGHBOUR, 32'(NEIGHBOUR_VALUE));
+
+    for (int request_phase = 0; request_phase < PHASES; request_phase++) begin
+      for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
+        for (int split = 0; split < SPLITS; split++) begin
+          value = 10'(step * 37 + 1);
+          repeat (2) @(posedge reg_clk);
+
+          // the edge after the next one registers the request
+          target = core_period * (request_phase + 0.5) / PHASES;
+          found = 1'b0;
+          for (int wait_edge = 0; wait_edge < PHASE_SEARCH && !found; wait_edge++) begin
+            @(posedge reg_clk);
+            reg_waits++;
+            phase = core_phase($realtime + REG_PERIOD);
+            found = phase > target - core_period / 24 && phase < target + core_period / 24;
+          end
+          if (!found) begin
+            $display("COEF-RESET FAIL: no reg_clk edge at phase %0.3f ns of core_clk", target);
+            $finish;
+          end
+          register_edge = $realtime + REG_PERIOD;
+          start_edge = register_edge - phase;
+          reset_at = start_edge + core_period * (cycle + (split + 0.5) / SPLITS);
+
+          if (reset_at < $realtime) begin
+            $display("COEF-RESET FAIL: reset of cycle %0d is due before the request", cycle);
+            $finish;
+          end
+          fork
+            begin
+              #(reset_at - $realtime);
+              core_rst_n = 1'b0;
+              #RESET_LENGTH;
+              core_rst_n = 1'b1;
+            end
+            begin
+              #0.1;
+              reg_req = 1'b1;
+              reg_write = 1'b1;
+              reg_addr = ADDR_COEF;
+              reg_wdata = 32'(value);
+              wait_ack(1'b1);
+              @(posedge reg_clk);
+              #0.1;
+              reg_req = 1'b0;
+              wait_ack(1'b0);
+            end
+          join
+
+          if (stored() !== value || neighbour() !== NEIGHBOUR_VALUE) begin
+            lost++;
+            $display("step %0d: request phase %0.3f ns, reset %0.3f ns after the request edge (cycle %0d + %0d/%0d), stored %03h, written %03h, neighbour %03h",
+              step, phase, reset_at - register_edge, cycle, 2 * split + 1, 2 * SPLITS, stored(), value, neighbour());
+          end
+          step++;
+        end
       end
     end
 
+    $display("sweep: %0d request phases, reset from cycle %0d to %0d in steps of 1/%0d, core period %0.3f ns, %0d reg_clk edges spent on phases",
+      PHASES, FIRST_CYCLE, LAST_CYCLE + 1, SPLITS, core_period, reg_waits);
     $display("FIGURE coef_writes_lost %0d of %0d", lost, STEPS);
-    if (lost == 0)
+    if (lost == 0 && step == STEPS)
       $display("COEF-RESET PASS");
     else
-      $display("COEF-RESET FAIL: %0d acknowledged writes lost, reset %0.1f to %0.1f ns after the request",
-        lost, first_lost, last_lost);
+      $display("COEF-RESET FAIL: %0d acknowledged writes lost", lost);
     $finish;
   end
 
diff --git a/tests/sim/hxe_tile_coef_tb.sv b/tests/sim/hxe_tile_coef_tb.sv
new file mode 100644
index 0000000..f97827a
--- /dev/null
+++ b/tests/sim/hxe_tile_coef_tb.sv
@@ -0,0 +1,219 @@
+`timescale 1ns / 1ps
+
+module hxe_tile_coef_tb;
+
+  import hxe_pkg::*;
+
+  localparam int RESET_CYCLES = 24;
+  localparam int IDLE_CYCLES = 512;
+  localparam int COLUMNS = 16;
+  localparam int SETTLE_CYCLES = 12;
+  localparam real TIME_LIMIT_NS = 20000.0;
+  localparam logic [COEF_BITS-1:0] UNITY = 10'd256;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic win_valid = 1'b0;
+  logic [1:0] win_kind = '0;
+  logic [ADDR_BITS-1:0] win_col = '0;
+  logic win_emit = 1'b0;
+  logic win_last = 1'b0;
+  logic [5*SAMPLE_BITS-1:0] win_data0 = '0;
+  logic [5*SAMPLE_BITS-1:0] win_data1 = '0;
+  logic res_valid;
+  logic [SAMPLE_BITS-1:0] res_data0;
+  logic [SAMPLE_BITS-1:0] res_data1;
+  logic xch_valid;
+  logic [V_BITS*HALO_R-1:0] xch_left0;
+  logic [V_BITS*HALO_R-1:0] xch_left1;
+  logic [V_BITS*HALO-1:0] xch_right0;
+  logic [V_BITS*HALO-1:0] xch_right1;
+  logic cfg_valid = 1'b0;
+  logic [6:0] cfg_addr = '0;
+  logic [COEF_BITS-1:0] cfg_data = '0;
+  logic seq_release = 1'b0;
+  logic [2:0] seq_pass = '0;
+  logic sync_done;
+  logic [TILE_CHAINS-1:0] scan_out;
+
+  hxe_tile dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .win_valid   (win_valid),
+    .win_kind    (win_kind),
+    .win_col     (win_col),
+    .win_emit    (win_emit),
+    .win_last    (win_last),
+    .win_data0   (win_data0),
+    .win_data1   (win_data1),
+    .res_valid   (res_valid),
+    .res_data0   (res_data0),
+    .res_data1   (res_data1),
+    .xch_valid   (xch_valid),
+    .xch_left0   (xch_left0),
+    .xch_left1   (xch_left1),
+    .xch_right0  (xch_right0),
+    .xch_right1  (xch_right1),
+    .cfg_valid   (cfg_valid),
+    .cfg_addr    (cfg_addr),
+    .cfg_data    (cfg_data),
+    .seq_release (seq_release),
+    .seq_pass    (seq_pass),
+    .sync_done   (sync_done),
+    .scan_en     (1'b0),
+    .scan_in     ('0),
+    .scan_out    (scan_out)
+  );
+
+  string phase_name = "reset";
+  real period;
+  int seed;
+
+  function automatic void fail(input string message);
+    $display("BENCH FAIL %s at %0.3f ns: %s", phase_name, $realtime, message);
+    $finish;
+  endfunction
+
+  always @(posedge clk)
+    if ($realtime > TIME_LIMIT_NS) fail($sformatf("run exceeded %0.0f ns", TIME_LIMIT_NS));
+
+  // results
+  // With every row of a column equal and the taps of each axis adding up to
+  // 256, every centre result equals the sample. A tap that holds another
+  // value moves it.
+  logic [SAMPLE_BITS-1:0] expected0;
+  logic [SAMPLE_BITS-1:0] expected1;
+  int results = 0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && res_valid === 1'b1) begin
+      if (res_data0 !== expected0 || res_data1 !== expected1)
+        fail($sformatf("result %0d of pass %0d is %03h %03h, expected %03h %03h", results, seq_pass, res_data0,
+                       res_data1, expected0, expected1));
+      results++;
+    end
+  end
+
+  // coefficient port, driven away from the edges
+  function automatic logic [6:0] address(input int pass, input int axis, input int tap);
+    return {3'(pass), 1'(axis), 3'(tap)};
+  endfunction
+
+  function automatic logic [COEF_BITS-1:0] unity_tap(input int pass, input int axis, input int tap);
+    return tap == (pass + 2 * axis) % TAPS ? UNITY : '0;
+  endfunction
+
+  task automatic write_word(input logic [6:0] addr, input logic [COEF_BITS-1:0] data);
+    @(negedge clk);
+    cfg_valid = 1'b1;
+    cfg_addr = addr;
+    cfg_data = data;
+    @(negedge clk);
+    cfg_valid = 1'b0;
+  endtask
+
+  // The spine's last write reaches the tile together with its reset (delay
+  // 0) or a cycle before it (delay 1), and cfg_valid then stays low for the
+  // whole reset.
+  task automatic write_across_reset(input logic [6:0] addr, input logic [COEF_BITS-1:0] data, input int delay);
+    write_word(addr, data ^ 10'h2aa);
+    repeat (2) @(negedge clk);
+    cfg_valid = 1'b1;
+    cfg_addr = addr;
+    cfg_data = data;
+    if (delay == 0) rst_n = 1'b0;
+    @(negedge clk);
+    cfg_valid = 1'b0;
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES) @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  // The tile may only write a word on cfg_valid. Address and data move on
+  // every cycle here, half of them in a reset, and the data differs from
+  // every word that the address names.
+  task automatic idle_traffic();
+    logic [6:0] addr;
+    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
+      addr = 7'(cycle);
+      @(negedge clk);
+      rst_n = cycle < IDLE_CYCLES / 2;
+      cfg_valid = 1'b0;
+      cfg_addr = addr;
+      cfg_data = unity_tap(addr[6:4], addr[3], addr[2:0]) ^ 10'h2aa;
+    end
+    @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  // one row of own columns of one pass, all rows of a column at one sample
+  task automatic check_pass(input int pass);
+    logic [SAMPLE_BITS-1:0] sample0;
+    logic [SAMPLE_BITS-1:0] sample1;
+    int counted;
+    sample0 = 12'h400 | 12'($urandom);
+    sample1 = 12'h400 | 12'($urandom);
+    @(negedge clk);
+    seq_release = 1'b1;
+    seq_pass = 3'(pass);
+    @(negedge clk);
+    seq_release = 1'b0;
+    repeat (3) @(negedge clk);
+    expected0 = sample0;
+    expected1 = sample1;
+    counted = results;
+    for (int column = 0; column < COLUMNS; column++) begin
+      win_valid = 1'b1;
+      win_kind = KIND_OWN;
+      win_col = ADDR_BITS'(column);
+      win_emit = 1'b1;
+      win_last = 1'b0;
+      win_data0 = {5{sample0}};
+      win_data1 = {5{sample1}};
+      @(negedge clk);
+    end
+    win_valid = 1'b0;
+    repeat (SETTLE_CYCLES) @(negedge clk);
+    if (results - counted != COLUMNS - (TAPS - 1))
+      fail($sformatf("pass %0d gave %0d results for %0d columns", pass, results - counted, COLUMNS));
+  endtask
+
+  task automatic check_passes(input string name);
+    phase_name = name;
+    for (int pass = 0; pass < PASSES; pass++) check_pass(pass);
+  endtask
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period)) period = 0.84175;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    fork
+      forever #(period / 2.0) clk = ~clk;
+    join_none
+
+    repeat (RESET_CYCLES) @(negedge clk);
+    rst_n = 1'b1;
+
+    phase_name = "writes";
+    for (int pass = 0; pass < PASSES; pass++)
+      for (int axis = 0; axis < 2; axis++)
+        for (int tap = 0; tap < TAPS; tap++)
+          write_word(address(pass, axis, tap), unity_tap(pass, axis, tap));
+    check_passes("writes");
+
+    // the unity tap of each pass, written across a reset
+    phase_name = "writes across a reset";
+    for (int pass = 0; pass < PASSES; pass++)
+      write_across_reset(address(pass, pass % 2, (pass + 2 * (pass % 2)) % TAPS), UNITY, pass % 2);
+    check_passes("writes across a reset");
+
+    phase_name = "idle traffic";
+    idle_traffic();
+    check_passes("idle traffic");
+
+    $display("tile coefficients: %0d results over %0d passes", results, 3 * PASSES);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
