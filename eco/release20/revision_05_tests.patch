diff --git a/tb/hxe_tb.sv b/tb/hxe_tb.sv
index ea6a7f4..42f50ac 100644
--- a/tb/hxe_tb.sv
+++ b/tb/hxe_tb.sv
@@ -37,7 +37,7 @@ module hxe_tb;
   localparam logic [7:0] ADDR_PHASE_COUNT = 8'h08;
   localparam logic [7:0] ADDR_COEF = 8'h80;
 
-  localparam logic [31:0] ID_VALUE = 32'h4858_4504;
+  localparam logic [31:0] ID_VALUE = 32'h4858_4505;
   localparam logic [31:0] GEOMETRY_RESET = 32'h000F_086F;
   localparam logic [31:0] GEOMETRY_MASK = 32'h070F_0FFF;
   localparam logic [31:0] ECC_INJECT_MASK = 32'h0000_7FF3;
diff --git a/tests/sim/hxe_reset_x_tb.sv b/tests/sim/hxe_reset_x_tb.sv
index 88ad1ff..f84a787 100644
--- a/tests/sim/hxe_reset_x_tb.sv
+++ b/tests/sim/hxe_reset_x_tb.sv
@@ -21,7 +21,7 @@ module hxe_reset_x_tb;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_GEOMETRY = 8'h03;
   localparam logic [7:0] ADDR_COEF = 8'h80;
-  localparam logic [31:0] ID_VALUE = 32'h4858_4504;
+  localparam logic [31:0] ID_VALUE = 32'h4858_4505;
 
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
diff --git a/tests/sim/hxe_revision_tb.sv b/tests/sim/hxe_revision_tb.sv
index 548e930..9a62bb7 100644
--- a/tests/sim/hxe_revision_tb.sv
+++ b/tests/sim/hxe_revision_tb.sv
@@ -15,7 +15,7 @@ module hxe_revision_tb;
 `ifdef EXPECTED_REVISION
   localparam logic [7:0] DEFAULT_REVISION = `EXPECTED_REVISION;
 `else
-  localparam logic [7:0] DEFAULT_REVISION = 8'h04;
+  localparam logic [7:0] DEFAULT_REVISION = 8'h05;
 `endif
 
   logic core_clk = 1'b0;
