deliberate test bug: the lost-head term drops its bad route, so a clean head with route value 6 or 7 is
accepted.
--- a/build/eco1/src/rtl/xbar_input_port.sv
+++ b/build/eco1/src/rtl/xbar_input_port.sv
@@ -337,7 +337,7 @@
   // Lose a head with a bad route or a double error
   // A double error can hit the head, tail, stamp or route bits, so such a head is dropped with
   // its packet instead of being sent where its bits point.
-  assign head_lost = route_bad | double_error;
+  assign head_lost = double_error;
 
   // Take the slack from the stamp as read
   assign raw_stamp = read_data[STAMP_LSB +: SLACK_W];
