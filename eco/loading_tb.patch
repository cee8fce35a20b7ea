diff -ruN a/tb/goshawk_mfb_tb.sv b/tb/goshawk_mfb_tb.sv
--- a/tb/goshawk_mfb_tb.sv
+++ b/tb/goshawk_mfb_tb.sv
@@ -61,12 +61,12 @@
     localparam int RESULT_NEW      = 34;
     localparam int UPDATE_IGNORED  = 36;
 
-    localparam logic [31:0] LOADING_RESET      = 32'h0000_0100;
+    localparam logic [31:0] LOADING_RESET      = 32'h0000_0080;
     localparam logic [31:0] BATCH_LENGTH_RESET = 32'h0000_03FF;
     localparam logic [31:0] UNITY_TAP          = 32'h0001_0000;
 
     // Generated cases of the patched sources, from the project root
-    localparam string CASE_DIRECTORY = "build/lowpower/src/tests/cases/";
+    localparam string CASE_DIRECTORY = "build/metaltrial/src/tests/cases/";
 
     localparam int LATENCY        = 8;
     localparam int SLOT_COUNT     = 64;
