diff -ruN a/rtl/goshawk_cmd_exec.v b/rtl/goshawk_cmd_exec.v
--- a/rtl/goshawk_cmd_exec.v
+++ b/rtl/goshawk_cmd_exec.v
@@ -466,7 +466,7 @@
             clamp_enable_q <= 1'b0;
             command_limit_q <= 15'h7FFF;
             batch_length_q <= 16'h03FF;
-            loading_q <= 16'h0100;
+            loading_q <= 16'h0080;
             default_tap0_q <= 18'h10000;
             default_tap1_q <= 18'h00000;
             default_tap2_q <= 18'h00000;
