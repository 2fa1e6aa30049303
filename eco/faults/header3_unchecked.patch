deliberate test bug: the reserved-bit check of release 1.3 leaves header 3 (bits 107:102) out.
The errors run of the release 1.3 testbench must fail on it.

--- a/rtl/top/rcmc_link_rx.sv
+++ b/rtl/top/rcmc_link_rx.sv
@@ -138,8 +138,7 @@
   // Reserved bits 11:6 of every header, header 3 included, must be zero
   assign header_reserved_error = (head_data[11:6] != 6'd0)
                                | (head_data[43:38] != 6'd0)
-                               | (head_data[75:70] != 6'd0)
-                               | (head_data[107:102] != 6'd0);
+                               | (head_data[75:70] != 6'd0);
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_header
     assign command_burst[lane] = head_data[32*lane+27 : 32*lane+12];
