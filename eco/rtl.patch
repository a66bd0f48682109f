diff -ru a/rtl/xbar_input_port.sv b/rtl/xbar_input_port.sv
--- a/rtl/xbar_input_port.sv
+++ b/rtl/xbar_input_port.sv
@@ -122,6 +122,7 @@
   logic [SLACK_W-1:0] arrive_slack;
   entry_t arrival;
   logic route_bad;
+  logic head_lost;
   logic [SLACK_W-1:0] raw_stamp;
   logic [SLACK_W-1:0] raw_slack;
   logic [SLACK_W-1:0] stamp_match;
@@ -333,6 +334,11 @@
   assign arrive_tail = checked[TAIL_BIT];
   assign route_bad = route_out[2] & route_out[1];
 
+  // Lose a head with a bad route or a double error
+  // A double error can hit the head, tail, stamp or route bits, so such a head is dropped with
+  // its packet instead of being sent where its bits point.
+  assign head_lost = route_bad | double_error;
+
   // Take the slack from the stamp as read
   assign raw_stamp = read_data[STAMP_LSB +: SLACK_W];
   assign raw_slack = prefix_subtract(raw_stamp, time_base_q);
@@ -375,8 +381,8 @@
   // Check framing and route
   assign start_packet = arrive & arrive_head & ~open_packet;
   assign end_packet = arrive & ~arrive_head & open_packet & arrive_tail;
-  assign accept = arrive & (arrive_head ? ~open_packet & ~route_bad : open_packet & ~drop_packet);
-  assign packet_error = arrive & ((arrive_head == open_packet) | (start_packet & route_bad));
+  assign accept = arrive & (arrive_head ? ~open_packet & ~head_lost : open_packet & ~drop_packet);
+  assign packet_error = arrive & ((arrive_head == open_packet) | (start_packet & route_bad & ~double_error));
   assign arrive_out = arrive_head ? route_out : body_out;
   assign arrive_slack = arrive_head ? head_slack : body_slack;
   assign arrival = '{head: arrive_head, tail: arrive_tail, out: arrive_out, slack: arrive_slack};
@@ -391,7 +397,7 @@
             dropping[v] <= 1'b0;
           end else if (start_packet) begin
             in_packet[v] <= ~arrive_tail;
-            dropping[v] <= ~arrive_tail & route_bad;
+            dropping[v] <= ~arrive_tail & head_lost;
           end else if (end_packet) begin
             in_packet[v] <= 1'b0;
             dropping[v] <= 1'b0;
diff -ru a/rtl/xbar_regfile.sv b/rtl/xbar_regfile.sv
--- a/rtl/xbar_regfile.sv
+++ b/rtl/xbar_regfile.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDR_TX_COUNT = 12'h100;
   localparam logic [11:0] ADDR_RX_COUNT = 12'h120;
 
-  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5842_0101;
 
   logic                      id_select;
   logic                      config_select;
