deliberate test bug: the drop state is entered only for a double error, so the body and tail of a packet
with route value 6 or 7 are forwarded.
--- a/build/eco1/src/rtl/xbar_input_port.sv
+++ b/build/eco1/src/rtl/xbar_input_port.sv
@@ -397,7 +397,7 @@
             dropping[v] <= 1'b0;
           end else if (start_packet) begin
             in_packet[v] <= ~arrive_tail;
-            dropping[v] <= ~arrive_tail & head_lost;
+            dropping[v] <= ~arrive_tail & double_error;
           end else if (end_packet) begin
             in_packet[v] <= 1'b0;
             dropping[v] <= 1'b0;
