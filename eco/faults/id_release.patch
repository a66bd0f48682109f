deliberate test bug: ID reads release 1.1's value.
--- a/build/eco1/src/rtl/xbar_regfile.sv
+++ b/build/eco1/src/rtl/xbar_regfile.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDR_TX_COUNT = 12'h100;
   localparam logic [11:0] ADDR_RX_COUNT = 12'h120;
 
-  localparam logic [31:0] ID_VALUE = 32'h5842_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
 
   logic                      id_select;
   logic                      config_select;
