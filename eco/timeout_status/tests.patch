--- a/tests/cases/xprop_tb.sv
+++ b/tests/cases/xprop_tb.sv
@@ -8,7 +8,7 @@
   localparam int RESET_CYCLES = 48;       // over the 40 that the interface asks for
   localparam int TIMEOUT_CYCLES = 3000;
   localparam logic [15:0] TAG = 16'h1234;
-  localparam logic [31:0] ID_VALUE = 32'h4252_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4252_0002;  // timeout_status revision
 
   logic         clk = 1'b0;
   logic         pclk = 1'b0;
