deliberate test bug: PKT is set again for a head with a double error whose route reads 6 or 7.
--- a/build/eco1/src/rtl/xbar_input_port.sv
+++ b/build/eco1/src/rtl/xbar_input_port.sv
@@ -382,7 +382,7 @@
   assign start_packet = arrive & arrive_head & ~open_packet;
   assign end_packet = arrive & ~arrive_head & open_packet & arrive_tail;
   assign accept = arrive & (arrive_head ? ~open_packet & ~head_lost : open_packet & ~drop_packet);
-  assign packet_error = arrive & ((arrive_head == open_packet) | (start_packet & route_bad & ~double_error));
+  assign packet_error = arrive & ((arrive_head == open_packet) | (start_packet & route_bad));
   assign arrive_out = arrive_head ? route_out : body_out;
   assign arrive_slack = arrive_head ? head_slack : body_slack;
   assign arrival = '{head: arrive_head, tail: arrive_tail, out: arrive_out, slack: arrive_slack};
