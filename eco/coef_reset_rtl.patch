--- a/rtl/hxe_coef.sv
+++ b/rtl/hxe_coef.sv
@@ -13,17 +13,14 @@
 );
 
   // write port
+  // The valid flop has no reset, so that a write that the core performs in
+  // the cycle before a core reset still reaches the store.
   logic                 cfg_valid_q;
   logic [6:0]           cfg_addr_q;
   logic [COEF_BITS-1:0] cfg_data_q;
 
-  always_ff @(posedge clk)
-    if (!rst_n)
-      cfg_valid_q <= 1'b0;
-    else
-      cfg_valid_q <= cfg_valid;
-
   always_ff @(posedge clk) begin
+    cfg_valid_q <= cfg_valid;
     cfg_addr_q <= cfg_addr;
     cfg_data_q <= cfg_data;
   end
