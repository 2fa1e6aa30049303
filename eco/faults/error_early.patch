deliberate test bug: beam_error is also set at the edge that takes a beam group header with a reserved bit
at the pins, one edge before the parser takes it. The errors run of the release 1.3 testbench must fail on it.

--- a/rtl/top/rcmc_link_rx.sv
+++ b/rtl/top/rcmc_link_rx.sv
@@ -258,7 +258,8 @@
       if (sample_valid) begin
         sample_count <= sample_count + 7'd1;
       end
-      if (error_found) begin
+      if (error_found || (beam_valid && beam_ready && beam_sop && beam_data[127:124] == PACKET_BEAMS
+                          && (beam_data & {4{32'h0000_0FC0}}) != '0)) begin
         beam_error <= 1'b1;
       end
     end
