diff --git a/tb/hxe_tb.sv b/tb/hxe_tb.sv
index d008c17..5262dda 100644
--- a/tb/hxe_tb.sv
+++ b/tb/hxe_tb.sv
@@ -37,7 +37,7 @@ module hxe_tb;
   localparam logic [7:0] ADDR_PHASE_COUNT = 8'h08;
   localparam logic [7:0] ADDR_COEF = 8'h80;
 
-  localparam logic [31:0] ID_VALUE = 32'h4858_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4858_4502;
   localparam logic [31:0] GEOMETRY_RESET = 32'h000F_086F;
   localparam logic [31:0] GEOMETRY_MASK = 32'h070F_0FFF;
   localparam logic [31:0] ECC_INJECT_MASK = 32'h0000_7FF3;
diff --git a/tests/sim/hxe_reset_x_tb.sv b/tests/sim/hxe_reset_x_tb.sv
index d0ddbab..6ecda74 100644
--- a/tests/sim/hxe_reset_x_tb.sv
+++ b/tests/sim/hxe_reset_x_tb.sv
@@ -21,7 +21,7 @@ module hxe_reset_x_tb;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_GEOMETRY = 8'h03;
   localparam logic [7:0] ADDR_COEF = 8'h80;
-  localparam logic [31:0] ID_VALUE = 32'h4858_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4858_4502;
 
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
diff --git a/tests/sim/hxe_revision_tb.sv b/tests/sim/hxe_revision_tb.sv
new file mode 100644
index 0000000..b5c3c8b
--- /dev/null
+++ b/tests/sim/hxe_revision_tb.sv
@@ -0,0 +1,145 @@
+`timescale 1ns / 1ps
+
+module hxe_revision_tb;
+
+  import hxe_pkg::*;
+
+  localparam real CORE_PERIOD = 0.84175;
+  localparam real REG_PERIOD = 5.0;
+  localparam real RESET_LENGTH = 30.0;
+  localparam real SETTLE_LENGTH = 200.0;
+  localparam real TIME_LIMIT = 20000.0;
+  localparam int REG_TIMEOUT = 200;
+  localparam logic [7:0] ADDR_ID = 8'h00;
+  localparam logic [23:0] ENGINE_ID = 24'h485845;
+`ifdef EXPECTED_REVISION
+  localparam logic [7:0] DEFAULT_REVISION = `EXPECTED_REVISION;
+`else
+  localparam logic [7:0] DEFAULT_REVISION = 8'h02;
+`endif
+
+  logic core_clk = 1'b0;
+  logic reg_clk = 1'b0;
+  logic core_rst_n = 1'b0;
+  logic reg_rst_n = 1'b0;
+  logic reg_req = 1'b0;
+  logic reg_write = 1'b0;
+  logic [7:0] reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic reg_ack;
+  logic [31:0] reg_rdata;
+  logic reg_irq;
+  logic in_ready;
+  logic out_valid;
+  logic [LANES*SAMPLE_BITS-1:0] out_data;
+  logic [SCAN_CHAINS-1:0] scan_out;
+  logic scan_clk;
+
+  hxe_top dut (
+    .core_clk   (core_clk),
+    .core_rst_n (core_rst_n),
+    .reg_clk    (reg_clk),
+    .reg_rst_n  (reg_rst_n),
+    .in_valid   (1'b0),
+    .in_data    ('0),
+    .in_ready   (in_ready),
+    .out_valid  (out_valid),
+    .out_data   (out_data),
+    .out_ready  (1'b1),
+    .reg_req    (reg_req),
+    .reg_write  (reg_write),
+    .reg_addr   (reg_addr),
+    .reg_wdata  (reg_wdata),
+    .reg_ack    (reg_ack),
+    .reg_rdata  (reg_rdata),
+    .reg_irq    (reg_irq),
+    .test_mode  (1'b0),
+    .scan_en    (1'b0),
+    .scan_in    ('0),
+    .scan_out   (scan_out),
+    .scan_clk   (scan_clk)
+  );
+
+  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
+  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
+
+  logic [7:0] expected;
+  int reads = 0;
+  int errors = 0;
+
+  initial begin
+    #TIME_LIMIT;
+    $display("REVISION FAIL: run exceeded %0.0f ns", TIME_LIMIT);
+    $finish;
+  end
+
+  task automatic wait_ack(input logic level);
+    for (int cycle = 0; reg_ack !== level; cycle++) begin
+      if (cycle == REG_TIMEOUT) begin
+        $display("REVISION FAIL: reg_ack stays %b", reg_ack);
+        $finish;
+      end
+      @(posedge reg_clk);
+    end
+  endtask
+
+  task automatic read(input logic [7:0] address, output logic [31:0] data);
+    @(posedge reg_clk);
+    #0.1;
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = address;
+    reg_wdata = '0;
+    wait_ack(1'b1);
+    data = reg_rdata;
+    @(posedge reg_clk);
+    #0.1;
+    reg_req = 1'b0;
+    wait_ack(1'b0);
+  endtask
+
+  task automatic check_id(input string moment);
+    logic [31:0] id;
+    read(ADDR_ID, id);
+    reads++;
+    $display("read %s: ID %08h", moment, id);
+    if (id[31:8] !== ENGINE_ID) begin
+      $display("REVISION FAIL %s: engine identifier %06h, expected %06h", moment, id[31:8], ENGINE_ID);
+      errors++;
+    end
+    if (id[7:0] !== expected) begin
+      $display("REVISION FAIL %s: revision %02h, expected %02h", moment, id[7:0], expected);
+      errors++;
+    end
+  endtask
+
+  initial begin
+    if (!$value$plusargs("revision=%h", expected)) expected = DEFAULT_REVISION;
+    $display("expected: engine identifier %06h, revision %02h", ENGINE_ID, expected);
+
+    #50;
+    core_rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    #SETTLE_LENGTH;
+    check_id("after reset");
+
+    core_rst_n = 1'b0;
+    #RESET_LENGTH;
+    core_rst_n = 1'b1;
+    #SETTLE_LENGTH;
+    check_id("after a core reset");
+
+    reg_rst_n = 1'b0;
+    #RESET_LENGTH;
+    reg_rst_n = 1'b1;
+    #SETTLE_LENGTH;
+    check_id("after a register reset");
+
+    if (errors == 0 && reads == 3)
+      $display("REVISION PASS");
+    else
+      $display("REVISION FAIL: %0d errors in %0d reads", errors, reads);
+    $finish;
+  end
+
+endmodule
