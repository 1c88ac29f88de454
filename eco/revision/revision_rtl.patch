diff --git a/rtl/hxe_regs_core.sv b/rtl/hxe_regs_core.sv
index 99f0d81..4c8356b 100644
--- a/rtl/hxe_regs_core.sv
+++ b/rtl/hxe_regs_core.sv
@@ -42,6 +42,7 @@ module hxe_regs_core
   localparam logic [REG_ADDR_BITS-1:0] ADDR_PHASE_COUNT = 8'h08;
 
   localparam logic [REG_DATA_BITS-1:0] ENGINE_ID = 32'h48584501;
+  localparam logic [7:0] REVISION = 8'h02;
 
   localparam logic [11:0] ROWS_M1_RESET = 12'h86F;
   localparam logic [3:0] BANDS_M1_RESET = 4'hF;
@@ -74,6 +75,15 @@ module hxe_regs_core
   logic [15:0] ded_count;
   logic [31:0] phase_count;
   logic [REG_DATA_BITS-1:0] read_value;
+  (* keep *) logic [7:0] revision;
+
+  // revision field
+  // Each bit is driven by one cell of a tie pair, and a metal-only change can
+  // move it to the other. The wire is kept so that its bits keep their names
+  // in the netlist.
+  for (genvar i = 0; i < 8; i++) begin : g_rev
+    hxe_rev_bit #(.VALUE(REVISION[i])) u_bit (.rev(revision[i]));
+  end
 
   // request from the register port
   hxe_sync_ff u_req_sync (
@@ -101,7 +111,7 @@ module hxe_regs_core
     read_value = '0;
     case (port_addr)
       ADDR_ID: begin
-        read_value = ENGINE_ID;
+        read_value = {ENGINE_ID[31:8], revision};
       end
       ADDR_CTRL: begin
         read_value[10:8] = irq_enable;
diff --git a/rtl/hxe_rev_bit.sv b/rtl/hxe_rev_bit.sv
new file mode 100644
index 0000000..e333eb4
--- /dev/null
+++ b/rtl/hxe_rev_bit.sv
@@ -0,0 +1,17 @@
+module hxe_rev_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic rev
+);
+
+  // Both cells stay in the netlist, the unread one too, so that a metal-only
+  // change can move rev to it.
+  logic high;
+  logic low;
+
+  (* keep *) TIEHIx1_ASAP7_75t_R u_hi (.H(high));
+  (* keep *) TIELOx1_ASAP7_75t_R u_lo (.L(low));
+
+  assign rev = VALUE ? high : low;
+
+endmodule
diff --git a/tests/sim/models/hxe_tie_cells.sv b/tests/sim/models/hxe_tie_cells.sv
new file mode 100644
index 0000000..9dfab8a
--- /dev/null
+++ b/tests/sim/models/hxe_tie_cells.sv
@@ -0,0 +1,15 @@
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
+
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
