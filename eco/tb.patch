diff -ru a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] REG_CONFIG = 12'h004;
   localparam logic [11:0] REG_FAULT = 12'h008;
   localparam logic [11:0] REG_IRQ_EN = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5842_0101;
   localparam logic [31:0] FAULT_MASK = 32'h3FFF_FFFF;
 
   localparam int SINK_PROMPT = 0;
@@ -2252,6 +2252,134 @@
     expect_fault(fault_sec(1), "stamp bit races");
   endtask
 
+  // Double errors on heads, input 1 VC 0 to output 3
+  function automatic bit holds_dropped(int port, int vc);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < source_queue[port][vc].size(); k++)
+      if (!source_queue[port][vc].at(k).deliver)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Send the scratch packets with a clean packet behind them, which shows the VC's framing state
+  task automatic lost_case(input string name, input logic [31:0] expected);
+    push_packet(1, 0);
+    queue_packet(1, 0, 3, 2, stamp_ahead(500));
+    wait_drain(400, name);
+    expect_fault(expected, name);
+  endtask
+
+  task automatic lost_head_cases();
+    int route_bit;
+    route_bit = 54 + 3 * int'(node_id);
+
+    $display("Lost ASIL-D head on input 1 VC 0 in mid-traffic, every input VC streaming to its own output VC");
+    /*verilator unroll_disable*/
+    for (int p = 0; p < NUM_PORTS; p++)
+      for (int v = 0; v < NUM_VC; v++)
+        start_stream(p, v, (p + v) % NUM_PORTS, 4);
+    wait_cycles(60);
+    build_packet(0, 3, 6, stamp_ahead(300), 1'b1, 1'b0);
+    flip_bits(0, 5, 40);
+    drop_packet_entries();
+    push_packet(1, 0);
+    while (holds_dropped(1, 0))
+      @(negedge clk);
+    wait_cycles(40);
+    stop_streams();
+    $display("  lost packet sent by cycle %0d, streams stopped", cycle);
+    wait_drain(1500, "lost head in mid-traffic");
+    expect_fault(fault_ded(1), "lost head in mid-traffic");
+    check_counts("lost head in mid-traffic");
+    ahb_sync();
+
+    $display("Double errors on a body flit and on a tail, forwarded");
+    build_packet(0, 3, 4, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(1, 12, 90);
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(6, 33, 101);
+    lost_case("two payload bits of a body flit and of a tail", fault_ded(1));
+
+    $display("Double errors on one-flit packets and on heads with route values 6 and 7");
+    build_packet(0, 3, 1, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, 20, 70);
+    drop_packet_entries();
+    lost_case("two payload bits of a one-flit packet", fault_ded(1));
+    build_packet(0, 3, 1, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, route_bit + 2, 20);
+    drop_packet_entries();
+    lost_case("route 7 as read and a payload bit of a one-flit packet", fault_ded(1));
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, route_bit, route_bit + 2);
+    drop_packet_entries();
+    lost_case("two route bits of a head, route 6 as read", fault_ded(1));
+
+    $display("Double errors that include the head or tail bit");
+    build_packet(0, 3, 4, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, 118, 20);
+    drop_packet_entries();
+    lost_case("tail bit of a head, body and tail outside a packet", fault_ded(1) | fault_pkt(1));
+    build_packet(0, 3, 1, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, 118, 20);
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    drop_packet_entries();
+    lost_case("tail bit of a one-flit packet, next packet dropped", fault_ded(1) | fault_pkt(1));
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, 119, 20);
+    drop_packet_entries();
+    lost_case("head bit of a head, body and tail outside a packet", fault_ded(1) | fault_pkt(1));
+    build_packet(0, 3, 4, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(1, 119, 20);
+    packet[1].deliver = 1'b0;
+    lost_case("head bit of a body flit, head inside a packet", fault_ded(1) | fault_pkt(1));
+
+    $display("Double errors on the tail bit, with the packets behind them");
+    build_packet(0, 3, 1, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, 118, 47);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 4; k++)
+      build_packet(0, 3, 1, stamp_ahead(500), 1'b1, 1'b0);
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    drop_packet_entries();
+    lost_case("tail bit of a one-flit packet, four one-flit packets and a 3-flit packet dropped",
+              fault_ded(1) | fault_pkt(1));
+
+    // Expect the body flit as the tail of a 2-flit packet
+    build_packet(0, 3, 4, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(1, 118, 75);
+    packet[1].tail = 1'b1;
+    packet[2].deliver = 1'b0;
+    packet[3].deliver = 1'b0;
+    lost_case("tail bit of a body flit, packet ends early", fault_ded(1) | fault_pkt(1));
+
+    // Expect the next packet's body and tail on output 3
+    // Its head is dropped as a head inside the open packet, so its body and tail follow the open
+    // packet to output 3 and close it there. Nothing reaches output 4.
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(2, 118, 66);
+    packet[2].tail = 1'b0;
+    build_packet(0, 4, 3, stamp_ahead(500), 1'b1, 1'b0);
+    packet[3].deliver = 1'b0;
+    packet[4].out = 3'd3;
+    packet[5].out = 3'd3;
+    lost_case("tail bit of a tail, next packet merged at the old output", fault_ded(1) | fault_pkt(1));
+
+    $display("Lost heads on inputs 2 and 5 in the same cycle");
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, 5, 40);
+    drop_packet_entries();
+    push_packet(2, 0);
+    build_packet(0, 3, 3, stamp_ahead(500), 1'b1, 1'b0);
+    flip_bits(0, 6, 41);
+    drop_packet_entries();
+    push_packet(5, 0);
+    queue_packet(2, 0, 3, 2, stamp_ahead(500));
+    queue_packet(5, 0, 3, 2, stamp_ahead(500));
+    wait_drain(400, "lost heads on two inputs");
+    expect_fault(fault_ded(2) | fault_ded(5), "lost heads on two inputs");
+    check_counts("secded");
+  endtask
+
   task automatic run_secded();
     string names [16];
     int lengths [16];
@@ -2266,7 +2394,7 @@
               "head bit of a one-flit packet", "route bit of this switch", "high route bit of this switch",
               "route bit of another switch", "stamp bit", "payload bit of a body flit", "check bit 3",
               "overall parity bit", "two payload bits of a head", "two check bits", "payload and parity bit of a tail",
-              "two route bits, used as read"};
+              "two route bits of a head"};
     lengths = '{3, 3, 3, 4, 1, 2, 2, 1, 2, 3, 1, 2, 3, 1, 3, 2};
     flits = '{0, 1, 2, 1, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 2, 0};
     bit_a = '{119, 119, 118, 118, 119, route_bit, route_bit + 2, other_bit, 110, 10, 123, 127, 5, 120, 77, route_bit + 1};
@@ -2293,6 +2421,8 @@
       end else
         build_packet(1, 3, lengths[k], stamp_ahead(500), 1'b1, 1'b0);
       flip_bits(flits[k], bit_a[k], bit_b[k]);
+      if (bit_b[k] >= 0 && flits[k] == 0)
+        drop_packet_entries();
       if (k == 2)
         build_packet(1, 3, 2, stamp_ahead(500), 1'b1, 1'b0);
       secded_case(names[k], bit_b[k] < 0 ? fault_sec(1) : fault_ded(1));
@@ -2307,7 +2437,10 @@
     push_packet(4, 2);
     build_packet(1, 3, 2, stamp_ahead(500), 1'b1, 1'b0);
     flip_bits(0, 30, 31);
+    drop_packet_entries();
     secded_case("SEC on input 4 and DED on input 1", fault_sec(4) | fault_ded(1));
+
+    lost_head_cases();
   endtask
 
   // Protocol faults
@@ -2526,6 +2659,31 @@
     wait_drain(3000, "third reset");
     check_counts("after third reset");
     reg_expect(REG_FAULT, 32'h0, "FAULT after third reset");
+    ahb_sync();
+
+    $display("Core reset in a dropped packet on input 2 VC 0, lost head on input 3 in the first cycle after it");
+    build_packet(0, 4, 40, stamp_ahead(500), 1'b0, 1'b0);
+    flip_bits(0, 5, 40);
+    drop_packet_entries();
+    push_packet(2, 0);
+    wait_cycles(20);
+    first_cycle_sent[3] = 1'b0;
+    reset_left = 16;
+    while (in_reset_count < 3)
+      @(negedge clk);
+    build_packet(1, 2, 3, stamp_ahead(500), 1'b0, 1'b0);
+    flip_bits(0, 5, 40);
+    drop_packet_entries();
+    push_packet(3, 1);
+    queue_packet(3, 1, 2, 2, stamp_ahead(500));
+    queue_packet(2, 0, 4, 3, stamp_ahead(500));
+    while (in_reset_count > 0 || !rst_next)
+      @(negedge clk);
+    if (!first_cycle_sent[3])
+      fail("the lost head was not sent in the first cycle after reset");
+    wait_drain(1000, "fourth reset");
+    expect_fault(fault_ded(3), "lost head in the first cycle after reset");
+    check_counts("after fourth reset");
   endtask
 
   // AHB reset alone, in mid-transfer
