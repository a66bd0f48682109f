deliberate test bug: a head that starts a packet is refused only for a bad route, so a head with a double
error is forwarded while the rest of its packet is dropped.
--- a/build/eco1/src/rtl/xbar_input_port.sv
+++ b/build/eco1/src/rtl/xbar_input_port.sv
@@ -381,7 +381,7 @@
   // Check framing and route
   assign start_packet = arrive & arrive_head & ~open_packet;
   assign end_packet = arrive & ~arrive_head & open_packet & arrive_tail;
-  assign accept = arrive & (arrive_head ? ~open_packet & ~head_lost : open_packet & ~drop_packet);
+  assign accept = arrive & (arrive_head ? ~open_packet & ~route_bad : open_packet & ~drop_packet);
   assign packet_error = arrive & ((arrive_head == open_packet) | (start_packet & route_bad & ~double_error));
   assign arrive_out = arrive_head ? route_out : body_out;
   assign arrive_slack = arrive_head ? head_slack : body_slack;
