deliberate test bug: the reserved-bit check of release 1.3 leaves bit 40 (bit 8 of header 1) out.
The errors run of the release 1.3 testbench must fail on it.

--- a/rtl/top/rcmc_link_rx.sv
+++ b/rtl/top/rcmc_link_rx.sv
@@ -137,7 +137,8 @@
 
   // Reserved bits 11:6 of every header, header 3 included, must be zero
   assign header_reserved_error = (head_data[11:6] != 6'd0)
-                               | (head_data[43:38] != 6'd0)
+                               | (head_data[43:41] != 3'd0)
+                               | (head_data[39:38] != 2'd0)
                                | (head_data[75:70] != 6'd0)
                                | (head_data[107:102] != 6'd0);
 
