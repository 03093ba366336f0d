--- a/tests/xprop_tb.sv
+++ b/tests/xprop_tb.sv
@@ -5,7 +5,7 @@
   localparam realtime CORE_PERIOD = 7.861ns;
   localparam realtime FABRIC_PERIOD = 20ns;
   localparam realtime RESET_LENGTH = 80ns;
-  localparam logic [31:0] ID_VALUE = 32'h43534C31;
+  localparam logic [31:0] ID_VALUE = 32'h43534C32;
   localparam logic [31:0] WEIGHT_LO_RESET = 32'h11111111;
 
   logic core_clk = 1'b0;
