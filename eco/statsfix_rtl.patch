diff -ruN a/rtl/goshawk_mem_arbiter.v b/rtl/goshawk_mem_arbiter.v
--- a/rtl/goshawk_mem_arbiter.v
+++ b/rtl/goshawk_mem_arbiter.v
@@ -39,6 +39,7 @@
     input  wire [255:0] stats_acc_wdata_lo,
     input  wire [127:0] stats_acc_wdata_hi,
     output wire         stats_acc_grant,
+    input  wire         stats_busy,
 
     // solver
     input  wire         solver_acc_req,
@@ -165,9 +166,12 @@
     // Accumulator macros
     // The statistics unit and the solver never run together, so their fixed order
     // here only settles a case that does not occur.
+    // A pass reads a word one step before it writes the word back, with idle
+    // cycles between, so the ring waits for the whole pass rather than for its
+    // requests alone. The solver holds its request from a read to its clear.
     wire cmd_acc_lo_req = cmd_mem_req & (cmd_mem_target == TARGET_ACC_LO);
     wire cmd_acc_hi_req = cmd_mem_req & (cmd_mem_target == TARGET_ACC_HI);
-    wire acc_free = ~init_write & ~stats_acc_req & ~solver_acc_req;
+    wire acc_free = ~init_write & ~stats_busy & ~solver_acc_req;
     wire cmd_acc_lo_take = cmd_acc_lo_req & acc_free;
     wire cmd_acc_hi_take = cmd_acc_hi_req & acc_free;
 
diff -ruN a/rtl/goshawk_mfb.v b/rtl/goshawk_mfb.v
--- a/rtl/goshawk_mfb.v
+++ b/rtl/goshawk_mfb.v
@@ -509,6 +509,7 @@
         .stats_acc_wdata_lo     (stats_acc_wdata_lo),
         .stats_acc_wdata_hi     (stats_acc_wdata_hi),
         .stats_acc_grant        (stats_acc_grant),
+        .stats_busy             (stats_busy),
         .solver_acc_req         (solver_acc_req),
         .solver_acc_we          (solver_acc_we),
         .solver_acc_addr        (solver_acc_addr),
diff -ruN a/rtl/goshawk_stats.v b/rtl/goshawk_stats.v
--- a/rtl/goshawk_stats.v
+++ b/rtl/goshawk_stats.v
@@ -90,6 +90,7 @@
 
     wire         datapath_clk;
     wire         start;
+    wire         start_stopped;
     wire         main;
     wire         load_slot;
     wire         hist_slot;
@@ -126,6 +127,10 @@
         end
     end
 
+    // A frame start accepted before the pair-127 write-back stops the pass
+    // before it starts, so the start only flags the overrun and stays idle.
+    assign start_stopped = frame_start | (recent_frame_start_q != 4'd0);
+
     // schedule decode
     assign main = (prologue_q == 2'd3);
     assign mode_limit = {pairs_fetched_q, 1'b0};
@@ -170,8 +175,9 @@
             overrun_q <= 1'b0;
 
             if (start) begin
-                running_q <= 1'b1;
-                stop_q <= frame_start | (recent_frame_start_q != 4'd0);
+                running_q <= ~start_stopped;
+                stop_q <= start_stopped;
+                overrun_q <= start_stopped;
                 newer_bank_q <= pass_newer_bank;
                 prologue_q <= 2'd0;
                 phase_q <= 3'd0;
