diff -ruN a/tb/goshawk_mfb_tb.sv b/tb/goshawk_mfb_tb.sv
--- a/tb/goshawk_mfb_tb.sv
+++ b/tb/goshawk_mfb_tb.sv
@@ -17,6 +17,7 @@
     localparam logic [7:0] OP_MARKER       = 8'h0B;
     localparam logic [7:0] OP_RING_TIMED   = 8'h0C;
     localparam logic [7:0] OP_RING_CUT     = 8'h0D;
+    localparam logic [7:0] OP_RING_PLACED  = 8'h0E;
 
     // Ring operations
     localparam logic [3:0] CMD_READ_REG    = 4'd1;
@@ -68,7 +69,7 @@
     localparam logic [31:0] UNITY_TAP          = 32'h0001_0000;
 
     // Generated cases of the patched sources, from the project root
-    localparam string CASE_DIRECTORY = "build/swaphold/src/tests/cases/";
+    localparam string CASE_DIRECTORY = "build/statsfix/src/tests/cases/";
 
     localparam int LATENCY        = 8;
     localparam int SLOT_COUNT     = 64;
@@ -217,6 +218,14 @@
     int          timed_offset;
     int          timed_count;
 
+    // Placed command: the clk edge at which the executor copies it, and the last ring edge's time
+    longint      placed_edge;
+    int          placed_count;
+    realtime     last_ring_rise;
+
+    // Which of its two values each segment of the word read last gave, so that one word takes one outcome
+    int          two_value_choice;
+
     // Ring edges as the core clock sees them: the first clk edge after the last update, whether a clk
     // edge fell at the update itself, and the last clk edge at or before the last capture
     realtime     last_clk_rise;
@@ -408,6 +417,10 @@
         timed_edge = -1;
         timed_offset = 0;
         timed_count = 0;
+        placed_edge = -1;
+        placed_count = 0;
+        last_ring_rise = 0.0;
+        two_value_choice = -1;
 
         last_clk_rise = 0.0;
         update_time = 0.0;
@@ -452,8 +465,10 @@
         last_clk_rise = $realtime;
     end
 
-    always @(posedge ring_clk)
+    always @(posedge ring_clk) begin
         ring_cycle = ring_cycle + 1;
+        last_ring_rise = $realtime;
+    end
 
     // Read the core cycle 1 ps after the ring edge, once a clk edge at the same time has been counted
     always @(posedge ring_clk) begin
@@ -1059,12 +1074,17 @@
     // Generous bound on the case's length: a ring command takes about 1 us, a solver run about 130 us
     function automatic real case_time_limit_ns();
         real limit;
+        int  offset;
         limit = 100.0e3;
         for (int i = 0; i < scenario_length; i++) begin
             case (scenario[i][95:88])
                 OP_BEAT: limit += 4.0 * period_ns;
                 OP_IDLE: limit += 4.0 * period_ns * real'(scenario[i][87:64]);
                 OP_RING, OP_RING_ASYNC, OP_RING_TIMED, OP_RING_CUT, OP_RESET_CORE, OP_RESET_RING: limit += 10.0e3;
+                OP_RING_PLACED: begin
+                    offset = int'($signed(scenario[i][87:64]));
+                    limit += 10.0e3 + 4.0 * period_ns * real'(offset < 0 ? -offset : offset);
+                end
                 OP_WAIT_SOLVER, OP_WAIT_IDLE: limit += 500.0e3;
                 default: limit += 0.0;
             endcase
@@ -1083,6 +1103,18 @@
         if (code !== entry[65:64])
             fail($sformatf("line %0d: %s %h ended with code %0d, expected %0d", index - 1, what,
                            scenario[index - 1][63:0], code, entry[65:64]));
+        else if (entry[73] && data !== entry[31:0] && data !== entry[63:32])
+            fail($sformatf("line %0d: %s %h returned %h, expected %h or %h", index - 1, what,
+                           scenario[index - 1][63:0], data, entry[31:0], entry[63:32]));
+        else if (entry[73] && two_value_choice >= 0 && (data === entry[31:0] ? 0 : 1) != two_value_choice)
+            fail($sformatf("line %0d: %s %h returned %h, the %s of its two values, after the %s for the same word",
+                           index - 1, what, scenario[index - 1][63:0], data, data === entry[31:0] ? "first" : "second",
+                           two_value_choice == 0 ? "first" : "second"));
+        else if (entry[73]) begin
+            two_value_choice = data === entry[31:0] ? 0 : 1;
+            note($sformatf("line %0d: %s returned %h, the %s of its two values", index - 1, what, data,
+                           two_value_choice == 0 ? "first" : "second"));
+        end
         else if (!entry[72] && data !== entry[31:0])
             fail($sformatf("line %0d: %s %h returned %h, expected %h", index - 1, what,
                            scenario[index - 1][63:0], data, entry[31:0]));
@@ -1156,7 +1188,7 @@
     // The frame start that a timed command is placed against. The port idles up to the edge before timed_edge.
     task automatic drive_timed_beat(input bit valid, input bit frame_start, input logic [31:0] data, input int line);
         if (!valid || !frame_start)
-            fail($sformatf("line %0d: the entry after a RING_TIMED is not a frame start", line));
+            fail($sformatf("line %0d: the entry after a RING_TIMED or RING_PLACED is not a frame start", line));
         forever begin
             @(negedge clk);
             if (core_cycle >= timed_edge - 1)
@@ -1169,9 +1201,86 @@
         res_frame_start = frame_start;
         res_data = data;
         note_beat(valid, frame_start);
-        note($sformatf("line %0d: frame start sampled at edge %0d, S + %0d + (%0d), with S = %0d", line, timed_edge,
-                       timed_write_edges, timed_offset, update_edge));
+        if (placed_edge >= 0)
+            note($sformatf("line %0d: frame start sampled at edge %0d, placed command copied at edge %0d", line,
+                           timed_edge, placed_edge));
+        else
+            note($sformatf("line %0d: frame start sampled at edge %0d, S + %0d + (%0d), with S = %0d", line,
+                           timed_edge, timed_write_edges, timed_offset, update_edge));
         timed_edge = -1;
+        placed_edge = -1;
+    endtask
+
+    // Placed command: the executor copies it at clk edge F + offset, F being the edge that samples the next
+    // beat, a frame start, and S + 2 being the edge of the copy. The ring edge for the update is worked out
+    // ahead from the two clocks' periods: the first one clear of the clk edges that leaves the frame start
+    // at least three edges away. With a positive offset the update goes out while the frame streams, so it
+    // is raised from a process of its own, which then polls for the result in the background.
+    task automatic start_placed_command(input logic [63:0] command, input int offset, input int line);
+        logic [63:0] unused;
+        logic [63:0] word;
+        longint      clk_period;
+        longint      ring_period;
+        longint      now;
+        longint      clk_rise;
+        longint      ring_rise;
+        longint      ring_edge;
+        longint      first_edge;
+        int          rises;
+
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(command, unused);
+        @(negedge clk);
+        #0.001;
+        clk_period = longint'(period_ps);
+        ring_period = longint'($rtoi((ring_low_ns + ring_high_ns) * 1000.0 + 0.5));
+        now = longint'($rtoi($realtime * 1000.0 + 0.5));
+        clk_rise = longint'($rtoi(last_clk_rise * 1000.0 + 0.5));
+        ring_rise = longint'($rtoi(last_ring_rise * 1000.0 + 0.5));
+        rises = 0;
+        forever begin
+            rises++;
+            ring_edge = ring_rise + longint'(rises) * ring_period;
+            first_edge = longint'(core_cycle) + (ring_edge - clk_rise) / clk_period + 1;
+            if (ring_edge - longint'($rtoi(ring_low_ns * 1000.0 + 0.5)) > now
+                && (ring_edge - clk_rise) % clk_period >= longint'($rtoi(TIMED_CLEARANCE_NS * 1000.0))
+                && clk_period - (ring_edge - clk_rise) % clk_period >= longint'($rtoi(TIMED_CLEARANCE_NS * 1000.0))
+                && first_edge + 2 - longint'(offset) >= core_cycle + 3)
+                break;
+        end
+        placed_edge = first_edge + 2;
+        timed_edge = placed_edge - longint'(offset);
+        placed_count++;
+
+        async_command = command;
+        async_busy = 1'b1;
+        window_count = 0;
+        window_last_beat = -1;
+        fork
+            begin
+                repeat (rises - 1)
+                    @(posedge ring_clk);
+                @(negedge ring_clk);
+                ring_driven_cycle = ring_cycle;
+                ring_shift = 1'b0;
+                ring_capture = 1'b0;
+                ring_in = 1'b0;
+                ring_update = 1'b1;
+                @(posedge ring_clk);
+                #0.002;
+                if (update_coincident || update_edge != first_edge)
+                    fail($sformatf("line %0d: the placed update reached the core at edge %0d, not %0d", line,
+                                   update_edge, first_edge));
+                ring_poll(RING_POLL_LIMIT, word);
+                ring_release();
+                if (ring_update_ignored_seen)
+                    fail($sformatf("update_ignored set for command %h", command));
+                async_code = word[33:32];
+                async_data = word[31:0];
+                async_busy = 1'b0;
+            end
+        join_none
     endtask
 
     // A background clamp write, once its last window pair is out. Pairs loaded up to the second edge of
@@ -1239,7 +1348,7 @@
             payload = entry[63:0];
 
             if (timed_edge >= 0 && operation != OP_BEAT) begin
-                fail($sformatf("line %0d: a RING_TIMED is not followed by a BEAT", index - 1));
+                fail($sformatf("line %0d: a RING_TIMED or RING_PLACED is not followed by a BEAT", index - 1));
                 break;
             end
 
@@ -1261,6 +1370,8 @@
                 index++;
             end else if (operation == OP_RING) begin
                 wait_background();
+                if (payload[47:44] != CMD_WRITE_STAGE && payload[47:44] != CMD_READ_STAGE)
+                    two_value_choice = -1;
                 ring_command(payload, code, data);
                 check_expect_entry(index + 1, code, data, "RING");
                 index += 2;
@@ -1294,12 +1405,19 @@
                 async_line = index;
                 start_timed_write(payload, int'($signed(argument[7:0])), index);
                 index++;
+            end else if (operation == OP_RING_PLACED) begin
+                wait_background();
+                two_value_choice = -1;
+                async_line = index;
+                start_placed_command(payload, int'($signed(argument)), index);
+                index++;
             end else if (operation == OP_RING_JOIN) begin
                 if (async_line < 0)
                     fail($sformatf("line %0d: RING_JOIN without RING_ASYNC", index));
                 wait_background();
                 check_expect_entry(index + 1, async_code, async_data,
-                                   $sformatf("RING_ASYNC of line %0d", async_line));
+                                   $sformatf("%s of line %0d", scenario[async_line][95:88] == OP_RING_PLACED
+                                             ? "RING_PLACED" : "RING_ASYNC", async_line));
                 if (window_last_beat >= 0) begin
                     while (core_cycle <= window_last_beat + LATENCY)
                         drive_idle(1);
@@ -1340,6 +1458,8 @@
             fail($sformatf("RING_ASYNC of line %0d never joined", async_line));
         end
         drive_idle(4 * LATENCY);
+        if (placed_count > 0)
+            note($sformatf("case %s: %0d placed commands", name, placed_count));
 
         for (int i = 0; i < expected_count; i++)
             if (!expected[i][63] && !expected[i][62] && expected_hits[i] != 1)
@@ -2531,7 +2651,7 @@
         int           delay;
         int           lead;
 
-        // The pass takes every cycle of both macros once it runs, so the ring read lands before its first
+        // The ring read waits for the whole pass once it runs, so it lands before the pass's first
         // accumulator access or after its last. An update leaves only at a ring edge, about every 5.3 clk
         // cycles, so the idle cycles before the frame move it against the ring clock to put one idle cycle, or
         // none, between the ring's read and the pass's first.
@@ -3211,7 +3331,8 @@
             fail($sformatf("STATUS after the first reset and init sweep is %h, expected 00000008", status));
 
         if (test_name == "workload" || test_name == "adapt" || test_name == "ring" || test_name == "short_frames"
-            || test_name == "tap_writes" || test_name == "solver_limits" || test_name == "core_reset")
+            || test_name == "tap_writes" || test_name == "solver_limits" || test_name == "core_reset"
+            || test_name == "ring_behind_pass" || test_name == "unstarted_pass")
             run_case(test_name);
         else if (test_name == "swap_hold")
             run_swap_hold();
@@ -3239,6 +3360,10 @@
                 core_reset(8, 1'b0);
                 drive_idle(RESET_ACT_CYCLES - 2);
                 run_swap_hold();
+            end else if (then_name == "ring_behind_pass" || then_name == "unstarted_pass") begin
+                core_reset(8, 1'b0);
+                drive_idle(RESET_ACT_CYCLES - 2);
+                run_case(then_name);
             end else
                 fail($sformatf("unknown run %s", then_name));
         end
