diff -ruN a/tb/goshawk_mfb_tb.sv b/tb/goshawk_mfb_tb.sv
--- a/tb/goshawk_mfb_tb.sv
+++ b/tb/goshawk_mfb_tb.sv
@@ -15,6 +15,7 @@
     localparam logic [7:0] OP_RING_JOIN    = 8'h09;
     localparam logic [7:0] OP_RESET_RING   = 8'h0A;
     localparam logic [7:0] OP_MARKER       = 8'h0B;
+    localparam logic [7:0] OP_RING_TIMED   = 8'h0C;
 
     // Ring operations
     localparam logic [3:0] CMD_READ_REG    = 4'd1;
@@ -66,7 +67,7 @@
     localparam logic [31:0] UNITY_TAP          = 32'h0001_0000;
 
     // Generated cases of the patched sources, from the project root
-    localparam string CASE_DIRECTORY = "build/lowpower/src/tests/cases/";
+    localparam string CASE_DIRECTORY = "build/swaphold/src/tests/cases/";
 
     localparam int LATENCY        = 8;
     localparam int SLOT_COUNT     = 64;
@@ -87,6 +88,10 @@
 
     localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
 
+    // A timed update is sampled by a ring edge at least this far from every clk edge, so that the first
+    // synchronizer stage takes the request at the next clk edge without a race
+    localparam real TIMED_CLEARANCE_NS = 0.15;
+
     // Ports
     logic        clk;
     logic        rst_n;
@@ -139,6 +144,7 @@
     real    ring_low_ns;
     real    ring_phase_ns;
     real    watchdog_ns;
+    int     timed_write_edges;
     logic [31:0] random_state;
 
     // Error accounting
@@ -204,6 +210,11 @@
     logic  [1:0] async_code;
     logic [31:0] async_data;
 
+    // Timed write: the clk edge at which the next beat, a frame start, must be sampled
+    longint      timed_edge;
+    int          timed_offset;
+    int          timed_count;
+
     // Ring edges as the core clock sees them: the first clk edge after the last update, whether a clk
     // edge fell at the update itself, and the last clk edge at or before the last capture
     realtime     last_clk_rise;
@@ -297,6 +308,12 @@
         // flops would shift instead.
         if (!$value$plusargs("scan_en=%d", scan_level))
             scan_level = 0;
+
+        // Edges from S, the clk edge at which the request synchronizer's first stage takes a request, to the
+        // edge at which a register write takes effect
+        if (!$value$plusargs("timed_write_edges=%d", timed_write_edges))
+            timed_write_edges = 3;
+
         random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
         if (random_state == 0)
             random_state = 32'h1;
@@ -384,6 +401,9 @@
         async_command = 64'h0;
         async_code = 2'b00;
         async_data = 32'h0;
+        timed_edge = -1;
+        timed_offset = 0;
+        timed_count = 0;
 
         last_clk_rise = 0.0;
         update_time = 0.0;
@@ -1040,7 +1060,7 @@
             case (scenario[i][95:88])
                 OP_BEAT: limit += 4.0 * period_ns;
                 OP_IDLE: limit += 4.0 * period_ns * real'(scenario[i][87:64]);
-                OP_RING, OP_RING_ASYNC, OP_RESET_CORE, OP_RESET_RING: limit += 10.0e3;
+                OP_RING, OP_RING_ASYNC, OP_RING_TIMED, OP_RESET_CORE, OP_RESET_RING: limit += 10.0e3;
                 OP_WAIT_SOLVER, OP_WAIT_IDLE: limit += 500.0e3;
                 default: limit += 0.0;
             endcase
@@ -1071,6 +1091,85 @@
         wait (!async_busy);
     endtask
 
+    // Timed register write
+
+    function automatic bit clear_of_clk_edges(input realtime ring_edge);
+        real period;
+        real phase;
+        period = real'(period_ps) / 1000.0;
+        phase = (ring_edge - last_clk_rise) - period * $floor((ring_edge - last_clk_rise) / period);
+        return phase >= TIMED_CLEARANCE_NS && period - phase >= TIMED_CLEARANCE_NS;
+    endfunction
+
+    // The command is shifted in with the residual port idle, and the update is raised at the first ring
+    // cycle whose sampling edge is clear of the clk edges. S is then the first clk edge after that ring
+    // edge, and the next beat is due at edge S + timed_write_edges + offset. The command ends in the
+    // background like a RING_ASYNC.
+    task automatic start_timed_write(input logic [63:0] command, input int offset, input int line);
+        logic [63:0] unused;
+        logic [63:0] word;
+
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(command, unused);
+        forever begin
+            @(negedge ring_clk);
+            ring_driven_cycle = ring_cycle;
+            ring_shift = 1'b0;
+            ring_capture = 1'b0;
+            ring_in = 1'b0;
+            ring_update = clear_of_clk_edges($realtime + ring_low_ns);
+            if (ring_update)
+                break;
+        end
+        @(posedge ring_clk);
+        #0.002;
+        if (update_coincident)
+            fail($sformatf("line %0d: a clk edge fell at the timed update's ring edge", line));
+        timed_edge = update_edge + longint'(timed_write_edges) + longint'(offset);
+        timed_offset = offset;
+        timed_count++;
+        if (timed_edge <= core_cycle + 1)
+            fail($sformatf("line %0d: the frame start cannot be sampled at edge %0d any more", line, timed_edge));
+
+        async_command = command;
+        async_busy = 1'b1;
+        window_count = 0;
+        window_last_beat = -1;
+        fork
+            begin
+                ring_poll(RING_POLL_LIMIT, word);
+                ring_release();
+                if (ring_update_ignored_seen)
+                    fail($sformatf("update_ignored set for command %h", command));
+                async_code = word[33:32];
+                async_data = word[31:0];
+                async_busy = 1'b0;
+            end
+        join_none
+    endtask
+
+    // The frame start that a timed write is placed against. The port idles up to the edge before timed_edge.
+    task automatic drive_timed_beat(input bit valid, input bit frame_start, input logic [31:0] data, input int line);
+        if (!valid || !frame_start)
+            fail($sformatf("line %0d: the entry after a RING_TIMED is not a frame start", line));
+        forever begin
+            @(negedge clk);
+            if (core_cycle >= timed_edge - 1)
+                break;
+        end
+        if (core_cycle != timed_edge - 1)
+            fail($sformatf("line %0d: frame start driven for edge %0d, not %0d", line, core_cycle + 1, timed_edge));
+        residual_driven_cycle = core_cycle;
+        res_valid = valid;
+        res_frame_start = frame_start;
+        res_data = data;
+        note_beat(valid, frame_start);
+        note($sformatf("line %0d: frame start sampled at edge %0d, S + %0d + (%0d), with S = %0d", line, timed_edge,
+                       timed_write_edges, timed_offset, update_edge));
+        timed_edge = -1;
+    endtask
+
     // A background clamp write, once its last window pair is out. Pairs loaded up to the second edge of
     // the core's synchronizer after the update keep the old setting, pairs loaded after the capture that
     // returned the result have the new one, and the setting changes once.
@@ -1134,10 +1233,18 @@
             argument = entry[87:64];
             payload = entry[63:0];
 
+            if (timed_edge >= 0 && operation != OP_BEAT) begin
+                fail($sformatf("line %0d: a RING_TIMED is not followed by a BEAT", index - 1));
+                break;
+            end
+
             if (operation == OP_END) begin
                 break;
             end else if (operation == OP_BEAT) begin
-                drive_cycle(argument[0], argument[1], payload[31:0]);
+                if (timed_edge >= 0)
+                    drive_timed_beat(argument[0], argument[1], payload[31:0], index);
+                else
+                    drive_cycle(argument[0], argument[1], payload[31:0]);
                 if (line_to_expected[index] >= 0)
                     expect_command(expected[line_to_expected[index]][31:0], expected[line_to_expected[index]][63],
                                    line_to_expected[index], -1, index);
@@ -1177,6 +1284,11 @@
                     end
                 join_none
                 index++;
+            end else if (operation == OP_RING_TIMED) begin
+                wait_background();
+                async_line = index;
+                start_timed_write(payload, int'($signed(argument[7:0])), index);
+                index++;
             end else if (operation == OP_RING_JOIN) begin
                 if (async_line < 0)
                     fail($sformatf("line %0d: RING_JOIN without RING_ASYNC", index));
@@ -2761,6 +2873,14 @@
         gate_solver_beside_frame_starts();
     endtask
 
+    // Held swap run (release 1.6): the generated case, with CONTROL writes timed against frame starts
+
+    task automatic run_swap_hold();
+        run_case("swap_hold");
+        if (error_count == 0)
+            note($sformatf("swap_hold: %0d timed writes, S + %0d as the write's edge", timed_count, timed_write_edges));
+    endtask
+
     // Run selection
 
     initial begin : main
@@ -2786,6 +2906,8 @@
         if (test_name == "workload" || test_name == "adapt" || test_name == "ring" || test_name == "short_frames"
             || test_name == "tap_writes" || test_name == "solver_limits" || test_name == "core_reset")
             run_case(test_name);
+        else if (test_name == "swap_hold")
+            run_swap_hold();
         else if (test_name == "ring_reset")
             run_ring_reset();
         else if (test_name == "handshake_reset")
@@ -2804,7 +2926,11 @@
             note($sformatf("run %s follows", then_name));
             if (then_name == "sram_gate")
                 run_sram_gate();
-            else
+            else if (then_name == "swap_hold") begin
+                core_reset(8, 1'b0);
+                drive_idle(RESET_ACT_CYCLES - 2);
+                run_swap_hold();
+            end else
                 fail($sformatf("unknown run %s", then_name));
         end
 
