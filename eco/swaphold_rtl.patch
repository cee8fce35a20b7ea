diff -ruN a/rtl/goshawk_cmd_exec.v b/rtl/goshawk_cmd_exec.v
--- a/rtl/goshawk_cmd_exec.v
+++ b/rtl/goshawk_cmd_exec.v
@@ -1,6 +1,6 @@
 // Ring command executor in the core domain, with the configuration and status
 // registers and the 256-bit staging register. Release 1.1 adds the command
-// clamp's enable, its limit and its sticky flag.
+// clamp's enable, its limit and its sticky flag, and release 1.6 the swap hold.
 // A synchronized request copies the ring's command, which then runs to
 // completion even if the request falls; the result word and the acknowledge
 // are written only while the request is still the one that was accepted.
@@ -20,6 +20,7 @@
     input  wire         init_busy,
     output wire         adapt_enable,
     output wire         clamp_enable,
+    output wire         swap_hold,
     output wire [14:0]  command_limit,
     input  wire         command_clamp_event,
     output wire [15:0]  batch_length,
@@ -104,6 +105,7 @@
 
     reg          adapt_enable_q;
     reg          clamp_enable_q;
+    reg          swap_hold_q;
     reg  [14:0]  command_limit_q;
     reg  [15:0]  batch_length_q;
     reg  [15:0]  loading_q;
@@ -178,7 +180,7 @@
         register_writable = 1'b1;
         register_value = 32'd0;
         case (address)
-            REG_CONTROL: register_value = {30'd0, clamp_enable_q, adapt_enable_q};
+            REG_CONTROL: register_value = {29'd0, swap_hold_q, clamp_enable_q, adapt_enable_q};
             REG_BATCH_LENGTH: register_value = {16'd0, batch_length_q};
             REG_LOADING: register_value = {16'd0, loading_q};
             REG_DEFAULT_TAP0: register_value = {14'd0, default_tap0_q};
@@ -464,6 +466,7 @@
         if (rst) begin
             adapt_enable_q <= 1'b0;
             clamp_enable_q <= 1'b0;
+            swap_hold_q <= 1'b0;
             command_limit_q <= 15'h7FFF;
             batch_length_q <= 16'h03FF;
             loading_q <= 16'h0100;
@@ -477,6 +480,7 @@
                 REG_CONTROL: begin
                     adapt_enable_q <= data[0];
                     clamp_enable_q <= data[1];
+                    swap_hold_q <= data[2];
                 end
                 REG_COMMAND_LIMIT: command_limit_q <= data[14:0];
                 REG_BATCH_LENGTH: batch_length_q <= data[15:0];
@@ -596,6 +600,7 @@
     assign result_word = result_q;
     assign adapt_enable = adapt_enable_q;
     assign clamp_enable = clamp_enable_q;
+    assign swap_hold = swap_hold_q;
     assign command_limit = command_limit_q;
     assign batch_length = batch_length_q;
     assign loading = loading_q;
diff -ruN a/rtl/goshawk_mfb.v b/rtl/goshawk_mfb.v
--- a/rtl/goshawk_mfb.v
+++ b/rtl/goshawk_mfb.v
@@ -295,6 +295,7 @@
     wire [7:0] lane_tap_addr;
     wire       active_set;
     wire       swap_armed;
+    wire       swap_hold;
     wire       swap_request;
     wire       reload_busy;
     wire       batch_complete;
@@ -305,6 +306,7 @@
         .clk            (clk),
         .rst            (rst),
         .frame_start    (frame_start),
+        .swap_hold      (swap_hold),
         .beat_pair      (beat_pair),
         .solver_done    (solver_done),
         .swap_request   (swap_request),
@@ -454,6 +456,7 @@
         .init_busy             (init_busy),
         .adapt_enable          (adapt_enable),
         .clamp_enable          (clamp_enable),
+        .swap_hold             (swap_hold),
         .command_limit         (command_limit),
         .command_clamp_event   (lane0_clamp_event | lane1_clamp_event),
         .batch_length          (batch_length),
diff -ruN a/rtl/goshawk_tap_control.v b/rtl/goshawk_tap_control.v
--- a/rtl/goshawk_tap_control.v
+++ b/rtl/goshawk_tap_control.v
@@ -1,11 +1,13 @@
 // Active tap set, swap and the lane tap address. A swap armed by the solver or the
 // ring is applied by the first accepted frame start, and that beat already reads
 // the new set. The solver start from the statistics unit is held back while a
-// reload owns the shadow set or a swap is armed.
+// reload owns the shadow set or a swap is armed. While swap_hold is set, frame
+// starts leave an armed swap armed.
 module goshawk_tap_control (
     input  wire       clk,
     input  wire       rst,
     input  wire       frame_start,
+    input  wire       swap_hold,
     input  wire [6:0] beat_pair,
     input  wire       solver_done,
     input  wire       swap_request,
@@ -22,7 +24,8 @@
     reg start_pending_q;
 
     // Swap at frame start
-    wire swap_apply = frame_start & swap_armed_q;
+    wire swap_frame = frame_start & ~swap_hold;
+    wire swap_apply = swap_frame & swap_armed_q;
     wire read_set = active_set_q ^ swap_apply;
 
     assign lane_tap_addr = {read_set, beat_pair};
@@ -34,7 +37,7 @@
             swap_armed_q <= 1'b0;
         end else begin
             active_set_q <= read_set;
-            swap_armed_q <= solver_done | swap_request | (swap_armed_q & ~frame_start);
+            swap_armed_q <= solver_done | swap_request | (swap_armed_q & ~swap_frame);
         end
     end
 
