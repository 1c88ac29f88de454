diff --git a/rtl/hxe_regs_core.sv b/rtl/hxe_regs_core.sv
index 32de7c9..e359adb 100644
--- a/rtl/hxe_regs_core.sv
+++ b/rtl/hxe_regs_core.sv
@@ -43,7 +43,7 @@ module hxe_regs_core
   localparam logic [REG_ADDR_BITS-1:0] ADDR_PHASE_COUNT = 8'h08;
 
   localparam logic [REG_DATA_BITS-1:0] ENGINE_ID = 32'h48584501;
-  localparam logic [7:0] REVISION = 8'h04;
+  localparam logic [7:0] REVISION = 8'h05;
 
   localparam logic [11:0] ROWS_M1_RESET = 12'h86F;
   localparam logic [3:0] BANDS_M1_RESET = 4'hF;
