--- a/rtl/top/rcmc_link_rx.sv
+++ b/rtl/top/rcmc_link_rx.sv
@@ -122,6 +122,7 @@
   logic [127:0] head_data;
   logic [3:0]   head_type;
   logic         header_type_error;
+  logic         header_reserved_error;
   logic         look_limit_zero;
 
   assign head_sop = fifo_empty ? pin_sop : fifo_sop[read_pointer];
@@ -134,6 +135,12 @@
                            | (head_data[63:60] != PACKET_BEAMS)
                            | (head_data[95:92] != PACKET_BEAMS);
 
+  // Reserved bits 11:6 of every header, header 3 included, must be zero
+  assign header_reserved_error = (head_data[11:6] != 6'd0)
+                               | (head_data[43:38] != 6'd0)
+                               | (head_data[75:70] != 6'd0)
+                               | (head_data[107:102] != 6'd0);
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_header
     assign command_burst[lane] = head_data[32*lane+27 : 32*lane+12];
     assign command_beam[lane] = head_data[32*lane+5 : 32*lane];
@@ -181,7 +188,7 @@
             if (command_ready && group_space) begin
               head_pop = 1'b1;
               command_valid = 1'b1;
-              error_found = header_type_error;
+              error_found = header_type_error | header_reserved_error;
             end
           end
           PACKET_GRID,
