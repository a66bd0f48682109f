diff -ru a/model/xbar_model.py b/model/xbar_model.py
--- a/model/xbar_model.py
+++ b/model/xbar_model.py
@@ -17,7 +17,7 @@
 ROUTE_LSB = 54
 DATA_MASK = (1 << 120) - 1
 
-ID_VALUE = 0x5842_0100
+ID_VALUE = 0x5842_0101
 FAULT_MASK = 0x3FFF_FFFF
 RATE_MASK = 0x1FF
 
@@ -426,8 +426,8 @@
             return
         if head:
             state.output = route_field(data, self.node_id)
-            state.dropping = state.output >= NUM_PORTS
-            if state.dropping:
+            state.dropping = state.output >= NUM_PORTS or decoded.kind == "double"
+            if state.output >= NUM_PORTS and decoded.kind != "double":
                 self.fault("PKT", port, cycle, None, f"route value {state.output}", vc)
         state.in_packet = not tail
         if state.dropping:
@@ -595,6 +595,18 @@
         streams = [Stream(3 - cls, class_vc(cls, num_vc), 4) for cls in range(NUM_CLASSES)]
         rounds = saturated_rounds(streams, rates, 2, num_vc)
         assert rounds[1] == expected, rounds[1]
+    # Check the drop of a head with a double error
+    lost = SwitchModel(node_id=7, num_vc=num_vc)
+    route = 3 << (3 * 7)
+    packets = [make_flit(True, False, 500, route, 1), make_flit(False, False, payload=2),
+               make_flit(False, True, payload=3), make_flit(True, True, 500, 7 << (3 * 7), 4),
+               make_flit(True, True, 500, route, 5)]
+    packets[0] ^= (1 << 5) | (1 << 40)
+    packets[3] ^= (1 << 5) | (1 << 40)
+    for cycle, flit in enumerate(packets):
+        lost.rx(cycle, 1, 0, flit)
+    assert [entry.flit for entry in lost.queues[(1, 0)]] == [packets[4]]
+    assert [event.mask for event in lost.faults] == [fault_bit("DED", 1)] * 2, lost.faults
     print("model self-test passed")
 
 
