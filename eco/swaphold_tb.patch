diff -ruN a/tb/goshawk_mfb_tb.sv b/tb/goshawk_mfb_tb.sv
--- a/tb/goshawk_mfb_tb.sv
+++ b/tb/goshawk_mfb_tb.sv
@@ -15,6 +15,8 @@
     localparam logic [7:0] OP_RING_JOIN    = 8'h09;
     localparam logic [7:0] OP_RESET_RING   = 8'h0A;
     localparam logic [7:0] OP_MARKER       = 8'h0B;
+    localparam logic [7:0] OP_RING_TIMED   = 8'h0C;
+    localparam logic [7:0] OP_RING_CUT     = 8'h0D;
 
     // Ring operations
     localparam logic [3:0] CMD_READ_REG    = 4'd1;
@@ -66,7 +68,7 @@
     localparam logic [31:0] UNITY_TAP          = 32'h0001_0000;
 
     // Generated cases of the patched sources, from the project root
-    localparam string CASE_DIRECTORY = "build/lowpower/src/tests/cases/";
+    localparam string CASE_DIRECTORY = "build/swaphold/src/tests/cases/";
 
     localparam int LATENCY        = 8;
     localparam int SLOT_COUNT     = 64;
@@ -87,6 +89,10 @@
 
     localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
 
+    // A timed update is sampled by a ring edge at least this far from every clk edge, so that the first
+    // synchronizer stage takes the request at the next clk edge without a race
+    localparam real TIMED_CLEARANCE_NS = 0.15;
+
     // Ports
     logic        clk;
     logic        rst_n;
@@ -139,6 +145,8 @@
     real    ring_low_ns;
     real    ring_phase_ns;
     real    watchdog_ns;
+    int     timed_write_edges;
+    int     release_nop;
     logic [31:0] random_state;
 
     // Error accounting
@@ -204,6 +212,11 @@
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
@@ -297,6 +310,14 @@
         // flops would shift instead.
         if (!$value$plusargs("scan_en=%d", scan_level))
             scan_level = 0;
+
+        // Edges from S, the clk edge at which the request synchronizer's first stage takes a request, to the
+        // edge at which a register write takes effect
+        if (!$value$plusargs("timed_write_edges=%d", timed_write_edges))
+            timed_write_edges = 3;
+        if (!$value$plusargs("release_nop=%d", release_nop))
+            release_nop = 1;
+
         random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
         if (random_state == 0)
             random_state = 32'h1;
@@ -384,6 +405,9 @@
         async_command = 64'h0;
         async_code = 2'b00;
         async_data = 32'h0;
+        timed_edge = -1;
+        timed_offset = 0;
+        timed_count = 0;
 
         last_clk_rise = 0.0;
         update_time = 0.0;
@@ -1040,7 +1064,7 @@
             case (scenario[i][95:88])
                 OP_BEAT: limit += 4.0 * period_ns;
                 OP_IDLE: limit += 4.0 * period_ns * real'(scenario[i][87:64]);
-                OP_RING, OP_RING_ASYNC, OP_RESET_CORE, OP_RESET_RING: limit += 10.0e3;
+                OP_RING, OP_RING_ASYNC, OP_RING_TIMED, OP_RING_CUT, OP_RESET_CORE, OP_RESET_RING: limit += 10.0e3;
                 OP_WAIT_SOLVER, OP_WAIT_IDLE: limit += 500.0e3;
                 default: limit += 0.0;
             endcase
@@ -1071,6 +1095,85 @@
         wait (!async_busy);
     endtask
 
+    // Timed command: a CONTROL write or a SWAP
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
+    // The frame start that a timed command is placed against. The port idles up to the edge before timed_edge.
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
@@ -1119,6 +1222,7 @@
         logic  [1:0] code;
         logic [31:0] data;
         logic [31:0] status;
+        logic [63:0] unused;
         int          index;
         int          async_line;
 
@@ -1134,10 +1238,18 @@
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
@@ -1177,6 +1289,11 @@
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
@@ -1196,6 +1313,15 @@
                 ring_reset(int'(argument));
                 ring_release();
                 index++;
+            end else if (operation == OP_RING_CUT) begin
+                wait_background();
+                ring_acquire();
+                ring_exchange(payload, unused);
+                if (argument[8])
+                    ring_update_step();
+                ring_reset(int'(argument[7:0]));
+                ring_release();
+                index++;
             end else if (operation == OP_MARKER) begin
                 index++;
             end else if (operation == OP_EXPECT) begin
@@ -2761,6 +2887,307 @@
         gate_solver_beside_frame_starts();
     endtask
 
+    // Held swap run (release 1.6): the generated case, with commands timed against frame starts, then the
+    // directed release runs
+
+    task automatic run_swap_hold();
+        run_case("swap_hold");
+        if (error_count == 0)
+            note($sformatf("swap_hold: %0d timed commands, S + %0d as a write's edge", timed_count, timed_write_edges));
+        if (error_count == 0)
+            run_swap_release();
+    endtask
+
+    // Release of a held swap: timing at the ports that the model does not give
+
+    localparam logic [31:0] QUARTER_TAP        = 32'h0000_4000;
+    localparam logic [31:0] QUARTER_SCALE_PAIR = 32'h2000_2000;
+    localparam int          RELEASE_PASS_GAP   = 620;
+    localparam real         RELEASE_LIMIT_NS   = 1.0e6;
+
+    // The arm of a solver run in which every mode falls back, at 23 cycles a mode with no lane read in the
+    // way, is searched between these distances from the frame start that took the held swap
+    localparam int          ARM_FLOOR_CYCLES   = 23 * 256;
+    localparam int          ARM_SEARCH_LOW     = 5632;
+    localparam int          ARM_SEARCH_HIGH    = 6144;
+
+    // A write placed before an edge takes effect within this many edges before it. Shifting the command
+    // in takes 64 ring cycles, about 340 clk cycles, and is started this far ahead.
+    localparam int          SET_WINDOW_EDGES   = 24;
+    localparam int          SET_SHIFT_CYCLES   = 400;
+
+    localparam int          READ_BEHIND_MODE   = 77;
+
+    // Both sets unity after the sweep, half taps reloaded into set 1 and the quarter taps left as the
+    // defaults. A frame of zeros on the cleared history completes a batch of one frame with every lag at
+    // zero while a held swap is armed, so the batch waits and its run will fall back to the quarter taps.
+    task automatic release_setup(input bit checked);
+        core_reset(8, 1'b0);
+        drive_idle(RESET_ACT_CYCLES - 2);
+        wait_init_done();
+        reg_write(REG_DEFAULT_TAP0, HALF_TAP);
+        ring_expect(ring_word(CMD_RELOAD, 4'd0, 8'd0, 32'h0), RESULT_OK, 32'h0, "RELOAD of the half taps");
+        reg_write(REG_DEFAULT_TAP0, QUARTER_TAP);
+        reg_write(REG_BATCH_LENGTH, 32'h0);
+        reg_write(REG_CONTROL, 32'h5);
+        ring_expect(ring_word(CMD_SWAP, 4'd0, 8'd0, 32'h0), RESULT_OK, 32'h0, "SWAP under the hold");
+        for (int pair = 0; pair < 128; pair++) begin
+            drive_cycle(1'b1, pair == 0, 32'h0);
+            expect_command(32'h0, 1'b0, -1, -1, -1);
+        end
+        drive_idle(RELEASE_PASS_GAP);
+        if (checked) begin
+            reg_expect(REG_BATCH_COUNT, 32'd1, "batch completed under the held swap");
+            reg_expect(REG_STATUS, (32'h1 << SWAP_ARMED) | (32'h1 << CORE_RESET_SEEN),
+                       "STATUS with the batch waiting on the held swap");
+        end
+    endtask
+
+    // The release: hold and adaptation cleared, then a one-beat frame that takes the swap (half taps).
+    // Gives the edge that sampled its beat.
+    task automatic release_frame(output longint frame_edge);
+        reg_write(REG_CONTROL, 32'h0);
+        drive_cycle(1'b1, 1'b1, FULL_SCALE_PAIR);
+        expect_command(HALF_SCALE_PAIR, 1'b0, -1, -1, -1);
+        frame_edge = core_cycle + 1;
+    endtask
+
+    // A one-beat frame sampled at the given edge, which keeps the half taps or takes the solver's quarter
+    // taps. Its command is logged as a window pair: old setting for half taps, new for quarter taps.
+    task automatic release_probe(input longint probe_edge, output bit taken);
+        if (core_cycle >= probe_edge - 1)
+            fail($sformatf("probe for edge %0d driven too late, at cycle %0d", probe_edge, core_cycle));
+        forever begin
+            @(negedge clk);
+            if (core_cycle >= probe_edge - 1)
+                break;
+        end
+        window_count = 0;
+        residual_driven_cycle = core_cycle;
+        res_valid = 1'b1;
+        res_frame_start = 1'b1;
+        res_data = FULL_SCALE_PAIR;
+        note_beat(1'b1, 1'b1);
+        expect_command(HALF_SCALE_PAIR, 1'b0, -1, -1, -1);
+        expect_alternative(QUARTER_SCALE_PAIR);
+        drive_idle(LATENCY + 1);
+        if (window_count != 1)
+            fail($sformatf("probe at edge %0d: %0d commands logged", probe_edge, window_count));
+        taken = window_count == 1 && window_setting[0] == SETTING_NEW;
+    endtask
+
+    // The solver's swap, armed and not yet taken, is taken by the next one-beat frame unless held.
+    // solver_busy may fall a cycle or two before swap_armed rises, so an unarmed poll result is read again.
+    task automatic release_after_run(input bit held);
+        logic [31:0] status;
+        poll_status(32'h1 << SOLVER_BUSY, status);
+        if (!status[SWAP_ARMED])
+            reg_read(REG_STATUS, status);
+        if (status[ACTIVE_SET] !== 1'b1 || status[SWAP_ARMED] !== 1'b1)
+            fail($sformatf("STATUS %h after the run: the half taps with the solver's swap armed expected", status));
+        if (held) begin
+            reg_expect(REG_SOLVER_PAIR, 32'd128, "tap words written by the run");
+            reg_expect(REG_FALLBACK_COUNT, 32'd256, "modes that fell back");
+        end
+        drive_cycle(1'b1, 1'b1, FULL_SCALE_PAIR);
+        expect_command(held ? HALF_SCALE_PAIR : QUARTER_SCALE_PAIR, 1'b0, -1, -1, -1);
+        drive_idle(LATENCY + 1);
+    endtask
+
+    task automatic release_trial(input int distance, input bit checked, output bit taken);
+        longint      frame_edge;
+        logic [31:0] status;
+        release_setup(checked);
+        release_frame(frame_edge);
+        release_probe(frame_edge + distance, taken);
+        if (!taken)
+            release_after_run(1'b0);
+        if (checked) begin
+            reg_read(REG_STATUS, status);
+            if (status[ACTIVE_SET] !== 1'b0 || status[SWAP_ARMED] !== 1'b0 || status[SOLVER_BUSY] !== 1'b0)
+                fail($sformatf("STATUS %h after the trial at distance %0d: the quarter taps expected", status, distance));
+        end
+        note($sformatf("release trial: frame start %0d cycles after the release %s the solver's swap", distance,
+                       taken ? "takes" : "does not take"));
+    endtask
+
+    // Bisection over trials: a frame start takes the swap exactly when it is sampled at or after the edge
+    // that raises swap_armed, and a probe that comes before it can delay no tap write of the run but one
+    // in its own cycle, whose arm falls after the probe anyway
+    task automatic release_arm_search(output int arm);
+        int low;
+        int high;
+        int distance;
+        bit taken;
+        low = ARM_SEARCH_LOW - 1;
+        high = ARM_SEARCH_HIGH;
+        while (high - low > 1 && error_count == 0) begin
+            distance = (low + high) / 2;
+            release_trial(distance, low < ARM_SEARCH_LOW && high >= ARM_SEARCH_HIGH, taken);
+            if (taken)
+                high = distance;
+            else
+                low = distance;
+        end
+        arm = high;
+        if (error_count > 0)
+            return;
+        if (low < ARM_SEARCH_LOW || high >= ARM_SEARCH_HIGH)
+            fail($sformatf("the solver's swap did not arm between %0d and %0d cycles after the release",
+                           ARM_SEARCH_LOW, ARM_SEARCH_HIGH));
+        note($sformatf("release: the solver's swap armed %0d cycles after the frame start that took the held swap",
+                       arm));
+        if (arm < ARM_FLOOR_CYCLES)
+            fail($sformatf("the solver's swap armed %0d cycles after the release, before the %0d of a run that falls back",
+                           arm, ARM_FLOOR_CYCLES));
+    endtask
+
+    // Raises the update of a command at the first ring edge clear of the clk edges from which the write
+    // takes effect no earlier than SET_WINDOW_EDGES before target_edge, and gives the edge at which it does
+    task automatic timed_update_before(input logic [63:0] command, input longint target_edge,
+                                       output longint effect_edge);
+        logic [63:0] unused;
+        logic [63:0] word;
+        realtime     ring_edge;
+        longint      first_after;
+        while (core_cycle < target_edge - SET_WINDOW_EDGES - SET_SHIFT_CYCLES)
+            @(negedge ring_clk);
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(command, unused);
+        forever begin
+            @(negedge ring_clk);
+            ring_driven_cycle = ring_cycle;
+            ring_shift = 1'b0;
+            ring_capture = 1'b0;
+            ring_in = 1'b0;
+            ring_edge = $realtime + ring_low_ns;
+            first_after = core_cycle + longint'($floor((ring_edge - last_clk_rise) / (real'(period_ps) / 1000.0))) + 1;
+            ring_update = clear_of_clk_edges(ring_edge)
+                          && first_after + timed_write_edges >= target_edge - SET_WINDOW_EDGES;
+            if (ring_update)
+                break;
+        end
+        @(posedge ring_clk);
+        #0.002;
+        effect_edge = update_edge + timed_write_edges;
+        ring_poll(RING_POLL_LIMIT, word);
+        ring_release();
+        if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h0 || ring_update_ignored_seen)
+            fail($sformatf("timed command %h ended with %0d/%h", command, word[33:32], word[31:0]));
+        if (update_coincident || effect_edge >= target_edge || effect_edge < target_edge - SET_WINDOW_EDGES)
+            fail($sformatf("timed command %h takes effect at edge %0d, not in the %0d edges before %0d", command,
+                           effect_edge, SET_WINDOW_EDGES, target_edge));
+    endtask
+
+    // The hold set again by a write that takes effect shortly before the arm. The frame start sampled at
+    // the arm's own edge, which took the swap with the hold clear, keeps the half taps, and so do two more
+    // frame starts until the clear.
+    task automatic release_hold_again(input int arm);
+        longint      frame_edge;
+        longint      effect_edge;
+        logic [31:0] status;
+        bit          taken;
+        release_setup(1'b1);
+        release_frame(frame_edge);
+        fork
+            timed_update_before(ring_word(CMD_WRITE_REG, 4'd0, REG_CONTROL, 32'h4), frame_edge + arm, effect_edge);
+            release_probe(frame_edge + arm, taken);
+        join
+        if (taken)
+            fail("the solver's swap was taken with the hold set again before its arm");
+        release_after_run(1'b1);
+        for (int i = 0; i < 2; i++) begin
+            drive_idle(20);
+            drive_cycle(1'b1, 1'b1, FULL_SCALE_PAIR);
+            expect_command(HALF_SCALE_PAIR, 1'b0, -1, -1, -1);
+        end
+        drive_idle(LATENCY + 1);
+        reg_read(REG_STATUS, status);
+        if (status[ACTIVE_SET] !== 1'b1 || status[SWAP_ARMED] !== 1'b1)
+            fail($sformatf("STATUS %h with the solver's swap held", status));
+        reg_expect(REG_CONTROL, 32'h4, "CONTROL with the hold set again");
+        reg_write(REG_CONTROL, 32'h0);
+        drive_cycle(1'b1, 1'b1, FULL_SCALE_PAIR);
+        expect_command(QUARTER_SCALE_PAIR, 1'b0, -1, -1, -1);
+        drive_idle(LATENCY + 1);
+        note($sformatf("release: the hold set again took effect %0d edges before the arm and held the swap",
+                       frame_edge + arm - effect_edge));
+    endtask
+
+    // A READ_SRAM of the accumulators waits behind the statistics pass of a full frame when a ring reset
+    // cuts its handshake. One NOP is completed after it, and the clear then timed against a frame start
+    // lands at S + 3 as after any update. +release_nop=0 leaves the NOP out, and the clear then executes
+    // behind the read, too late for the frame start of offset 0.
+    task automatic release_after_ring_reset();
+        logic [63:0] unused;
+        logic [63:0] word;
+        logic [31:0] status;
+        bit          active;
+        gate_fresh_start();
+        reg_write(REG_DEFAULT_TAP0, HALF_TAP);
+        ring_expect(ring_word(CMD_RELOAD, 4'd0, 8'd0, 32'h0), RESULT_OK, 32'h0, "RELOAD of the half taps");
+        active = 1'b0;
+        for (int offset = 0; offset >= -1; offset--) begin
+            reg_write(REG_CONTROL, 32'h5);
+            ring_expect(ring_word(CMD_SWAP, 4'd0, 8'd0, 32'h0), RESULT_OK, 32'h0, "SWAP under the hold");
+
+            ring_acquire();
+            ring_exchange(ring_word(CMD_READ_SRAM, TARGET_ACC_LO, 8'(READ_BEHIND_MODE), 32'h0), unused);
+            for (int pair = 0; pair < 128; pair++) begin
+                drive_cycle(1'b1, pair == 0, FULL_SCALE_PAIR);
+                expect_command(active ? HALF_SCALE_PAIR : FULL_SCALE_PAIR, 1'b0, -1, -1, -1);
+            end
+            drive_idle(60);
+            ring_update_step();
+            ring_idle();
+            ring_reset(8);
+            if (release_nop != 0) begin
+                ring_exchange(64'h0, unused);
+                ring_update_ignored_seen = 1'b0;
+                ring_update_step();
+                ring_poll(RING_POLL_LIMIT, word);
+                if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h0 || ring_update_ignored_seen)
+                    fail($sformatf("NOP after a ring reset behind a pass ended with %0d/%h", word[33:32], word[31:0]));
+            end
+            ring_release();
+
+            start_timed_write(ring_word(CMD_WRITE_REG, 4'd0, REG_CONTROL, 32'h1), offset, -1);
+            drive_timed_beat(1'b1, 1'b1, FULL_SCALE_PAIR, -1);
+            if (offset < 0) begin
+                expect_command(active ? HALF_SCALE_PAIR : FULL_SCALE_PAIR, 1'b0, -1, -1, -1);
+                drive_idle(20);
+                drive_cycle(1'b1, 1'b1, FULL_SCALE_PAIR);
+            end
+            active = !active;
+            expect_command(active ? HALF_SCALE_PAIR : FULL_SCALE_PAIR, 1'b0, -1, -1, -1);
+            drive_idle(LATENCY + 1);
+            wait_background();
+            if (async_code !== RESULT_OK || async_data !== 32'h0)
+                fail($sformatf("timed clear after a ring reset ended with %0d/%h", async_code, async_data));
+            reg_read(REG_STATUS, status);
+            if (status[ACTIVE_SET] !== active || status[SWAP_ARMED] !== 1'b0)
+                fail($sformatf("STATUS %h after the timed clear of offset %0d", status, offset));
+            reg_expect(REG_CONTROL, 32'h1, "CONTROL after the timed clear");
+        end
+        if (release_nop != 0)
+            note($sformatf("release after a ring reset behind a pass, with a NOP first: clears timed at S + %0d",
+                           timed_write_edges));
+        else
+            note($sformatf("release after a ring reset behind a pass, without a NOP: clears timed at S + %0d",
+                           timed_write_edges));
+    endtask
+
+    task automatic run_swap_release();
+        int arm;
+        watchdog_ns = $realtime + RELEASE_LIMIT_NS;
+        release_arm_search(arm);
+        if (error_count == 0)
+            release_hold_again(arm);
+        if (error_count == 0)
+            release_after_ring_reset();
+    endtask
+
     // Run selection
 
     initial begin : main
@@ -2786,6 +3213,10 @@
         if (test_name == "workload" || test_name == "adapt" || test_name == "ring" || test_name == "short_frames"
             || test_name == "tap_writes" || test_name == "solver_limits" || test_name == "core_reset")
             run_case(test_name);
+        else if (test_name == "swap_hold")
+            run_swap_hold();
+        else if (test_name == "swap_release")
+            run_swap_release();
         else if (test_name == "ring_reset")
             run_ring_reset();
         else if (test_name == "handshake_reset")
@@ -2804,7 +3235,11 @@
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
 
