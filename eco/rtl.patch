diff -ruN a/rtl/goshawk_cmd_exec.v b/rtl/goshawk_cmd_exec.v
--- a/rtl/goshawk_cmd_exec.v
+++ b/rtl/goshawk_cmd_exec.v
@@ -1,5 +1,6 @@
 // Ring command executor in the core domain, with the configuration and status
-// registers and the 256-bit staging register.
+// registers and the 256-bit staging register. Release 1.1 adds the command
+// clamp's enable, its limit and its sticky flag.
 // A synchronized request copies the ring's command, which then runs to
 // completion even if the request falls; the result word and the acknowledge
 // are written only while the request is still the one that was accepted.
@@ -18,6 +19,9 @@
     output wire [33:0]  result_word,
     input  wire         init_busy,
     output wire         adapt_enable,
+    output wire         clamp_enable,
+    output wire [14:0]  command_limit,
+    input  wire         command_clamp_event,
     output wire [15:0]  batch_length,
     output wire [15:0]  loading,
     output wire [89:0]  default_taps,
@@ -80,6 +84,7 @@
     localparam [7:0] REG_FRAME_ERROR_COUNT = 8'h0A;
     localparam [7:0] REG_BATCH_COUNT = 8'h0B;
     localparam [7:0] REG_SOLVER_PAIR = 8'h0C;
+    localparam [7:0] REG_COMMAND_LIMIT = 8'h0D;
 
     reg  [2:0]   state_q;
     reg  [47:0]  command_q;
@@ -98,6 +103,8 @@
     reg  [7:0]   mem_addr_q;
 
     reg          adapt_enable_q;
+    reg          clamp_enable_q;
+    reg  [14:0]  command_limit_q;
     reg  [15:0]  batch_length_q;
     reg  [15:0]  loading_q;
     reg  [17:0]  default_tap0_q;
@@ -110,6 +117,7 @@
     reg          input_dropped_q;
     reg          stats_overrun_q;
     reg          core_reset_seen_q;
+    reg          command_clamped_q;
     reg  [15:0]  fallback_count_q;
     reg  [15:0]  frame_error_count_q;
 
@@ -163,14 +171,14 @@
     assign result_allowed = request_sync & ~abandoned_q;
 
     // register read and decode
-    assign status_value = {init_busy, stats_busy, solver_busy, swap_armed, active_set, 4'd0, core_reset_seen_q, stats_overrun_q, input_dropped_q, frame_error_q};
+    assign status_value = {init_busy, stats_busy, solver_busy, swap_armed, active_set, 3'd0, command_clamped_q, core_reset_seen_q, stats_overrun_q, input_dropped_q, frame_error_q};
 
     always @(*) begin
         register_known = 1'b1;
         register_writable = 1'b1;
         register_value = 32'd0;
         case (address)
-            REG_CONTROL: register_value = {31'd0, adapt_enable_q};
+            REG_CONTROL: register_value = {30'd0, clamp_enable_q, adapt_enable_q};
             REG_BATCH_LENGTH: register_value = {16'd0, batch_length_q};
             REG_LOADING: register_value = {16'd0, loading_q};
             REG_DEFAULT_TAP0: register_value = {14'd0, default_tap0_q};
@@ -189,6 +197,7 @@
                 register_value = {24'd0, solver_pair};
                 register_writable = 1'b0;
             end
+            REG_COMMAND_LIMIT: register_value = {17'd0, command_limit_q};
             default: begin
                 register_known = 1'b0;
                 register_writable = 1'b0;
@@ -454,6 +463,8 @@
     always @(posedge clk) begin
         if (rst) begin
             adapt_enable_q <= 1'b0;
+            clamp_enable_q <= 1'b0;
+            command_limit_q <= 15'h7FFF;
             batch_length_q <= 16'h03FF;
             loading_q <= 16'h0100;
             default_tap0_q <= 18'h10000;
@@ -463,7 +474,11 @@
             default_tap4_q <= 18'h00000;
         end else if (register_write) begin
             case (address)
-                REG_CONTROL: adapt_enable_q <= data[0];
+                REG_CONTROL: begin
+                    adapt_enable_q <= data[0];
+                    clamp_enable_q <= data[1];
+                end
+                REG_COMMAND_LIMIT: command_limit_q <= data[14:0];
                 REG_BATCH_LENGTH: batch_length_q <= data[15:0];
                 REG_LOADING: loading_q <= data[15:0];
                 REG_DEFAULT_TAP0: default_tap0_q <= data[17:0];
@@ -485,6 +500,7 @@
             input_dropped_q <= 1'b0;
             stats_overrun_q <= 1'b0;
             core_reset_seen_q <= 1'b1;
+            command_clamped_q <= 1'b0;
         end else begin
             if (frame_error_beat | frame_error_writeback) begin
                 frame_error_q <= 1'b1;
@@ -507,6 +523,12 @@
             if (register_write & (address == REG_STATUS) & data[3]) begin
                 core_reset_seen_q <= 1'b0;
             end
+
+            if (command_clamp_event) begin
+                command_clamped_q <= 1'b1;
+            end else if (register_write & (address == REG_STATUS) & data[4]) begin
+                command_clamped_q <= 1'b0;
+            end
         end
     end
 
@@ -573,6 +595,8 @@
     assign acknowledge = acknowledge_q;
     assign result_word = result_q;
     assign adapt_enable = adapt_enable_q;
+    assign clamp_enable = clamp_enable_q;
+    assign command_limit = command_limit_q;
     assign batch_length = batch_length_q;
     assign loading = loading_q;
     assign default_taps = default_word;
diff -ruN a/rtl/goshawk_lane.v b/rtl/goshawk_lane.v
--- a/rtl/goshawk_lane.v
+++ b/rtl/goshawk_lane.v
@@ -1,11 +1,15 @@
 // One filter lane from the read register to the output register. It forms the POL
 // value from the residual and the command of two frames ago, multiplies the five
 // POL values by the mode's taps, sums the products exactly, rounds half up and
-// saturates to the 16-bit command.
+// saturates to the 16-bit command, which the clamp then limits to plus or minus
+// the command limit while the clamp is enabled (release 1.1).
 module goshawk_lane (
     input  wire         lane_clk,
     input  wire         rst,
     input  wire         output_load,
+    input  wire         clamp_enable,
+    input  wire [14:0]  clamp_limit,
+    output wire         clamp_event,
     input  wire [15:0]  residual,
     input  wire [127:0] history,
     input  wire [89:0]  taps,
@@ -117,6 +121,19 @@
         end
     end
 
+    // Command clamp (release 1.1)
+    // The limit L is 0 to 32767, so the range -L .. L is symmetric and above
+    // and below exclude each other. The clamped command is what the mirror
+    // applies, so it is also the command that the history keeps.
+    wire signed [16:0] command_value = {round_q[15], round_q};
+    wire signed [16:0] limit_value = {2'b00, clamp_limit};
+    wire        clamp_high = clamp_enable & (command_value > limit_value);
+    wire        clamp_low = clamp_enable & (command_value < -limit_value);
+    wire [15:0] limit_negative = ~{1'b0, clamp_limit} + 16'd1;
+    wire [15:0] clamped = clamp_high ? {1'b0, clamp_limit} : (clamp_low ? limit_negative : round_q);
+
+    assign clamp_event = output_load & (clamp_high | clamp_low);
+
     // E7 output register
     // It loads only with a valid beat because cmd_data must hold the last pair.
     reg [15:0] out_q;
@@ -125,7 +142,7 @@
         if (rst) begin
             out_q <= 16'd0;
         end else if (output_load) begin
-            out_q <= round_q;
+            out_q <= clamped;
         end
     end
 
diff -ruN a/rtl/goshawk_mfb.v b/rtl/goshawk_mfb.v
--- a/rtl/goshawk_mfb.v
+++ b/rtl/goshawk_mfb.v
@@ -246,10 +246,19 @@
         .gated_clk (lane_clk)
     );
 
+    // Command clamp (release 1.1): both lanes take one enable and one limit
+    wire        clamp_enable;
+    wire [14:0] command_limit;
+    wire        lane0_clamp_event;
+    wire        lane1_clamp_event;
+
     goshawk_lane u_lane0 (
         .lane_clk     (lane_clk),
         .rst          (rst),
         .output_load  (stage_valid[6]),
+        .clamp_enable (clamp_enable),
+        .clamp_limit  (command_limit),
+        .clamp_event  (lane0_clamp_event),
         .residual     (residual_e1[15:0]),
         .history      (read_history[127:0]),
         .taps         (taps_rdata[89:0]),
@@ -262,6 +271,9 @@
         .lane_clk     (lane_clk),
         .rst          (rst),
         .output_load  (stage_valid[6]),
+        .clamp_enable (clamp_enable),
+        .clamp_limit  (command_limit),
+        .clamp_event  (lane1_clamp_event),
         .residual     (residual_e1[31:16]),
         .history      (read_history[255:128]),
         .taps         (taps_rdata[179:90]),
@@ -434,6 +446,9 @@
         .result_word           (result_word),
         .init_busy             (init_busy),
         .adapt_enable          (adapt_enable),
+        .clamp_enable          (clamp_enable),
+        .command_limit         (command_limit),
+        .command_clamp_event   (lane0_clamp_event | lane1_clamp_event),
         .batch_length          (batch_length),
         .loading               (loading),
         .default_taps          (default_taps),
