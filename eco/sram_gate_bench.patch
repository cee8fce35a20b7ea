diff -ruN a/tb/goshawk_mfb_tb.sv b/tb/goshawk_mfb_tb.sv
--- a/tb/goshawk_mfb_tb.sv
+++ b/tb/goshawk_mfb_tb.sv
@@ -66,7 +66,7 @@
     localparam logic [31:0] UNITY_TAP          = 32'h0001_0000;
 
     // Generated cases of the patched sources, from the project root
-    localparam string CASE_DIRECTORY = "build/eco/src/tests/cases/";
+    localparam string CASE_DIRECTORY = "build/lowpower/src/tests/cases/";
 
     localparam int LATENCY        = 8;
     localparam int SLOT_COUNT     = 64;
@@ -128,6 +128,8 @@
 
     // Run settings
     string  test_name;
+    string  then_name;
+    int     scan_level;
     int     seed;
     real    period_ns;
     int     period_ps;
@@ -286,6 +288,15 @@
             period_ns = 0.943;
         if (!$value$plusargs("max_errors=%d", max_errors))
             max_errors = 1;
+
+        // A second run after the first, in the same simulation
+        if (!$value$plusargs("then=%s", then_name))
+            then_name = "";
+
+        // scan_en held at this level for the whole run. Only RTL runs may raise it: a netlist with scan
+        // flops would shift instead.
+        if (!$value$plusargs("scan_en=%d", scan_level))
+            scan_level = 0;
         random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
         if (random_state == 0)
             random_state = 32'h1;
@@ -2132,6 +2143,624 @@
         run_clear_sweep();
     endtask
 
+    // SRAM gate run (release 1.3): the generated case after a core reset, then ring accesses beside lane and
+    // pass traffic, first accesses after each kind of reset, and swaps beside frame starts. The macros' clocks
+    // are not visible at the ports, so each test checks what the access left in the staging register or in
+    // the commands.
+
+    localparam logic [3:0]  CMD_WRITE_SRAM      = 4'd6;
+    localparam logic [31:0] HALF_TAP            = 32'h0000_8000;
+    localparam logic [31:0] FULL_SCALE_PAIR     = 32'h7FFF_7FFF;
+    localparam logic [31:0] HALF_SCALE_PAIR     = 32'h4000_4000;
+    localparam real         GATE_LIMIT_NS       = 4.0e6;
+    localparam int          OVERLAP_CORE_CYCLES = 250;
+    localparam int          SOLVER_SURE_FRAMES  = 129;
+    localparam int          SOLVER_FRAME_LIMIT  = 2000;
+    localparam int          ACC_TRIALS          = 26;
+
+    int gate_frames;
+
+    function automatic logic [255:0] random_wide();
+        logic [255:0] word;
+        for (int i = 0; i < 8; i++)
+            word[32 * i +: 32] = random_word();
+        return word;
+    endfunction
+
+    function automatic int macro_segments(input logic [3:0] target);
+        return target == TARGET_ACC_HI ? 4 : 8;
+    endfunction
+
+    function automatic string macro_name(input logic [3:0] target);
+        case (target)
+            4'd0: return "u_hist_a0";
+            4'd1: return "u_hist_a1";
+            4'd2: return "u_hist_b0";
+            4'd3: return "u_hist_b1";
+            4'd4: return "u_taps";
+            4'd5: return "u_acc_lo";
+            default: return "u_acc_hi";
+        endcase
+    endfunction
+
+    // History word of a pair as the last full frame wrote it, from the lane reference
+    function automatic logic [255:0] model_history_word(input int pair);
+        logic [255:0] word;
+        int           mode;
+        for (int side = 0; side < 2; side++) begin
+            mode = 2 * pair + side;
+            word[128 * side +: 128] = {model_cmd[mode][1], model_cmd[mode][0], model_pol[mode][5], model_pol[mode][4],
+                                       model_pol[mode][3], model_pol[mode][2], model_pol[mode][1], model_pol[mode][0]};
+        end
+        return word;
+    endfunction
+
+    task automatic stage_word(input logic [255:0] word, input int segments);
+        for (int segment = 0; segment < segments; segment++)
+            stage_write(segment, word[32 * segment +: 32]);
+    endtask
+
+    task automatic expect_stage_word(input logic [255:0] word, input int segments, input string what);
+        for (int segment = 0; segment < segments; segment++)
+            stage_expect(segment, word[32 * segment +: 32], what);
+    endtask
+
+    task automatic read_stage_word(input int segments, output logic [255:0] word);
+        logic [1:0]  code;
+        logic [31:0] data;
+        word = 256'h0;
+        for (int segment = 0; segment < segments; segment++) begin
+            ring_command(ring_word(CMD_READ_STAGE, 4'd0, 8'(segment), 32'h0), code, data);
+            if (code !== RESULT_OK)
+                fail($sformatf("READ_STAGE %0d ended with code %0d", segment, code));
+            word[32 * segment +: 32] = data;
+        end
+    endtask
+
+    task automatic sram_write(input logic [3:0] target, input int address, input logic [255:0] word);
+        stage_word(word, macro_segments(target));
+        ring_expect(ring_word(CMD_WRITE_SRAM, target, 8'(address), 32'h0), RESULT_OK, 32'h0,
+                    $sformatf("WRITE_SRAM %s %0d", macro_name(target), address));
+    endtask
+
+    task automatic sram_expect(input logic [3:0] target, input int address, input logic [255:0] word, input string what);
+        ring_expect(ring_word(CMD_READ_SRAM, target, 8'(address), 32'h0), RESULT_OK, 32'h0,
+                    $sformatf("%s: READ_SRAM %s %0d", what, macro_name(target), address));
+        expect_stage_word(word, macro_segments(target), $sformatf("%s: %s %0d", what, macro_name(target), address));
+    endtask
+
+    task automatic gate_fresh_start();
+        core_reset(8, 1'b0);
+        drive_idle(RESET_ACT_CYCLES - 2);
+        wait_init_done();
+        reg_write(REG_STATUS, 32'h1 << CORE_RESET_SEEN);
+        gate_frames = 0;
+    endtask
+
+    // Ring access in a gap of a frame
+
+    // The command is shifted in before the frame and its update sent after pair update_after, so that its
+    // request reaches the arbiter while the lanes hold its macro. The access then takes the first of the gap
+    // idle cycles after pair gap_after, and the macro's next access is the lane read of pair gap_after + 1:
+    // in the very next cycle for a gap of 1, after one cycle with the clock stopped for a gap of 2.
+    task automatic ring_in_gap(input logic [63:0] command, input int gap_after, input int gap, input int update_after,
+                               input string what);
+        logic [63:0] unused;
+        logic [63:0] word;
+        bit          update_due;
+
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(command, unused);
+        update_due = 1'b0;
+        fork
+            begin
+                for (int pair = 0; pair < 128; pair++) begin
+                    if (pair == gap_after + 1)
+                        drive_idle(gap);
+                    drive_model_beat(pair, random_residual(), random_residual(), 1'b0);
+                    if (pair == update_after)
+                        update_due = 1'b1;
+                end
+                gate_frames++;
+            end
+            begin
+                wait (update_due);
+                ring_update_step();
+                ring_poll(RING_POLL_LIMIT, word);
+                ring_release();
+            end
+        join
+        drive_idle(2 * LATENCY);
+        if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h0 || ring_update_ignored_seen)
+            fail($sformatf("%s: ended with %0d/%h", what, word[33:32], word[31:0]));
+    endtask
+
+    task automatic gate_taps_in_gaps();
+        logic [255:0] words [2];
+        string        what;
+
+        // Shadow words only, so that the lanes keep the reference's taps
+        for (int gap = 1; gap <= 2; gap++) begin
+            for (int i = 0; i < 2; i++) begin
+                words[i] = random_wide();
+                sram_write(TARGET_TAPS, 228 + i, words[i]);
+            end
+            what = $sformatf("READ_SRAM u_taps in a gap of %0d", gap);
+            ring_in_gap(ring_word(CMD_READ_SRAM, TARGET_TAPS, 8'd228, 32'h0), 60, gap, 2, what);
+            expect_stage_word(words[0], 8, what);
+
+            words[1] = random_wide();
+            stage_word(words[1], 8);
+            what = $sformatf("WRITE_SRAM u_taps in a gap of %0d", gap);
+            ring_in_gap(ring_word(CMD_WRITE_SRAM, TARGET_TAPS, 8'd229, 32'h0), 90, gap, 2, what);
+            sram_expect(TARGET_TAPS, 228, words[0], what);
+            sram_expect(TARGET_TAPS, 229, words[1], what);
+        end
+    endtask
+
+    // A frame reads the bank that the one before it wrote whole, so its words are the reference's state
+    // before the frame. The read takes the column only in a gap of the lanes' reads of that column.
+    task automatic gate_history_in_gaps();
+        logic [255:0] expected;
+        logic [3:0]   target;
+        int           pair;
+        string        what;
+
+        for (int gap = 1; gap <= 2; gap++) begin
+            for (int half = 0; half < 2; half++) begin
+                for (int frame = 0; frame < 2; frame++) begin
+                    target = 4'(2 * (gate_frames % 2) + half);
+                    pair = half == 1 ? 120 : 50;
+                    expected = model_history_word(pair);
+                    what = $sformatf("READ_SRAM %s in a gap of %0d", macro_name(target), gap);
+                    ring_in_gap(ring_word(CMD_READ_SRAM, target, 8'(pair % 64), 32'h0), half == 1 ? 110 : 40, gap,
+                                half == 1 ? 66 : 2, what);
+                    expect_stage_word(expected, 8, what);
+                end
+            end
+        end
+    endtask
+
+    // A ring read of the bank that the frame writes must wait in the gap too, where a write-back holds the
+    // macro, and then for the lanes to leave the column. It reads the frame's own word of the pair.
+    task automatic gate_history_read_of_write_bank();
+        logic [3:0] target;
+        int         half;
+        int         pair;
+        string      what;
+
+        for (int read = 0; read < 4; read++) begin
+            half = read / 2;
+            target = 4'(2 * (1 - gate_frames % 2) + half);
+            pair = half == 1 ? 84 : 20;
+            what = $sformatf("READ_SRAM %s, written by the frame, in a gap", macro_name(target));
+            ring_in_gap(ring_word(CMD_READ_SRAM, target, 8'(pair % 64), 32'h0), half == 1 ? 110 : 40, 1,
+                        half == 1 ? 66 : 2, what);
+            expect_stage_word(model_history_word(pair), 8, what);
+        end
+    endtask
+
+    // A ring write to the bank that the frame writes: its word reaches the shared write-data register in the
+    // cycle that a gap leaves free of write-backs, it is written in the next, and the write-back of pair
+    // gap_after + 1 follows in the very next cycle. The pair written lies before the gap, so that its own
+    // write-back has already landed and the ring's word stays. Bank B is written by the first frame after a
+    // reset and bank A by the second. The reference no longer knows the bank afterwards, so each write ends
+    // with a core reset.
+    task automatic gate_history_write_in_gap();
+        logic [255:0] word;
+        logic [3:0]   target;
+        int           half;
+        int           pair;
+        string        what;
+
+        for (int written = 0; written < 4; written++) begin
+            half = written % 2;
+            if (written >= 2) begin
+                drive_model_frame(128, 0);
+                gate_frames++;
+            end
+            target = 4'(2 * (1 - gate_frames % 2) + half);
+            pair = half == 1 ? 100 : 30;
+            word = random_wide();
+            stage_word(word, 8);
+            what = $sformatf("WRITE_SRAM %s in a gap", macro_name(target));
+            ring_in_gap(ring_word(CMD_WRITE_SRAM, target, 8'(pair % 64), 32'h0), half == 1 ? 110 : 40, 1,
+                        half == 1 ? 66 : 2, what);
+            sram_expect(target, pair % 64, word, what);
+            gate_fresh_start();
+        end
+    endtask
+
+    // A ring write to a history macro that the lanes leave alone for now: the shared write-data register
+    // takes a write-back word in every cycle of the stream, so the ring's word can load, and the write land,
+    // only after the frame's last beat. The half-1 macros are free in the frame's first half and the half-0
+    // macros after pair 72.
+    task automatic gate_history_write_beside_write_backs();
+        logic [255:0] word;
+        logic [3:0]   target;
+        string        what;
+
+        for (int written = 0; written < 4; written++) begin
+            target = 4'(written);
+            word = random_wide();
+            stage_word(word, 8);
+            what = $sformatf("WRITE_SRAM %s beside write-backs", macro_name(target));
+            ring_in_gap(ring_word(CMD_WRITE_SRAM, target, 8'd20, 32'h0), 128, 0, target[0] ? 2 : 80, what);
+            sram_expect(target, 20, word, what);
+            gate_fresh_start();
+        end
+    endtask
+
+    // The statistics pass reads and writes both accumulator macros, and a ring read behind it takes the
+    // cycles between. The word read is the mode's lags from before or after the pass.
+    task automatic gate_accumulators_behind_pass();
+        logic [63:0]  unused;
+        logic [63:0]  word;
+        logic [255:0] lags_before;
+        logic [255:0] lags_after;
+        logic [255:0] staged;
+        logic [3:0]   target;
+        int           mode;
+        int           delay;
+        int           lead;
+
+        // The pass takes every cycle of both macros once it runs, so the ring read lands before its first
+        // accumulator access or after its last. An update leaves only at a ring edge, about every 5.3 clk
+        // cycles, so the idle cycles before the frame move it against the ring clock to put one idle cycle, or
+        // none, between the ring's read and the pass's first.
+        reg_write(REG_CONTROL, 32'h1);
+        for (int trial = 0; trial < ACC_TRIALS; trial++) begin
+            target = trial % 2 == 0 ? TARGET_ACC_LO : TARGET_ACC_HI;
+            mode = (37 * trial + 7) % 256;
+            lead = (trial / 2) % 6;
+            delay = trial < ACC_TRIALS - 2 ? 3 * (trial / 12) : 300 * (trial - ACC_TRIALS + 3);
+
+            ring_acquire();
+            ring_update_ignored_seen = 1'b0;
+            ring_exchange(ring_word(CMD_READ_SRAM, target, 8'(mode), 32'h0), unused);
+            drive_idle(lead);
+            drive_model_frame(128, 0);
+            gate_frames++;
+            drive_idle(delay);
+            lags_before = 256'h0;
+            lags_after = 256'h0;
+            for (int k = 0; k < 7; k++) begin
+                if ((target == TARGET_ACC_LO) == (k < 5)) begin
+                    lags_before[48 * (k % 5) +: 48] = model_acc[mode][k];
+                    lags_after[48 * (k % 5) +: 48] = model_acc[mode][k] + model_products[mode][k];
+                end
+            end
+            ring_update_step();
+            ring_poll(RING_POLL_LIMIT, word);
+            ring_release();
+            if (word[33:32] !== RESULT_OK || ring_update_ignored_seen)
+                fail($sformatf("READ_SRAM %s behind a pass ended with code %0d", macro_name(target), word[33:32]));
+            wait_stats_idle();
+            model_complete_pass();
+            read_stage_word(macro_segments(target), staged);
+            if (staged !== lags_before && staged !== lags_after)
+                fail($sformatf("READ_SRAM %s %0d behind a pass: %h, expected %h or %h", macro_name(target), mode,
+                               staged, lags_before, lags_after));
+        end
+        reg_write(REG_CONTROL, 32'h0);
+        reg_expect(REG_BATCH_COUNT, 32'(ACC_TRIALS), "passes behind the ring reads");
+        reg_expect(REG_STATUS, 32'h0, "STATUS after the ring reads beside lane and pass traffic");
+    endtask
+
+    // First access after a reset
+
+    // What each macro holds after the init sweep, and what a ring access leaves behind after it: the
+    // staging register is cleared by the core reset, so a WRITE_SRAM writes zero
+    function automatic logic [255:0] swept_word(input logic [3:0] target);
+        return target == TARGET_TAPS ? tap_word(model_taps[0], model_taps[0]) : 256'h0;
+    endfunction
+
+    function automatic int gate_address(input logic [3:0] target);
+        if (target == TARGET_TAPS)
+            return 128 + random_below(128);
+        return target < TARGET_TAPS ? random_below(64) : random_below(256);
+    endfunction
+
+    task automatic check_after_core_reset(input logic [63:0] word, input logic [3:0] target, input int address,
+                                          input bit write, input string what);
+        if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h0 || ring_update_ignored_seen)
+            fail($sformatf("%s: %s %s %0d ended with %0d/%h", what, write ? "WRITE_SRAM" : "READ_SRAM",
+                           macro_name(target), address, word[33:32], word[31:0]));
+        wait_init_done();
+        if (write)
+            sram_expect(target, address, 256'h0, what);
+        else
+            expect_stage_word(swept_word(target), macro_segments(target), what);
+    endtask
+
+    // The command is shifted in before the reset and its update sent in the sweep, after its fourth cycle,
+    // so that it runs as the sweep ends: the core takes no command earlier
+    task automatic first_after_core_reset(input logic [3:0] target, input bit write);
+        logic [63:0] unused;
+        logic [63:0] word;
+        int          address;
+
+        address = gate_address(target);
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(ring_word(write ? CMD_WRITE_SRAM : CMD_READ_SRAM, target, 8'(address), 32'h0), unused);
+        core_reset(8, 1'b0);
+        repeat (SWEEP_UPDATE_DELAY)
+            @(negedge clk);
+        ring_update_step();
+        ring_poll(RING_POLL_LIMIT, word);
+        ring_release();
+        check_after_core_reset(word, target, address, write, "first access after a core reset");
+    endtask
+
+    // After a ring reset the node is empty, so the earliest update is in the 65th ring cycle, after 64 shifts.
+    // The staging register and the macros are kept.
+    task automatic first_after_ring_reset(input logic [3:0] target, input bit write);
+        logic [63:0]  unused;
+        logic [63:0]  word;
+        logic [255:0] held;
+        logic [255:0] staged;
+        int           address;
+        string        what;
+
+        address = gate_address(target);
+        held = random_wide();
+        staged = random_wide();
+        sram_write(target, address, held);
+        stage_word(staged, macro_segments(target));
+        what = $sformatf("first %s after a ring reset", write ? "WRITE_SRAM" : "READ_SRAM");
+
+        ring_acquire();
+        ring_reset(8);
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(ring_word(write ? CMD_WRITE_SRAM : CMD_READ_SRAM, target, 8'(address), 32'h0), unused);
+        ring_update_step();
+        ring_poll(RING_POLL_LIMIT, word);
+        ring_release();
+        if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h0 || ring_update_ignored_seen)
+            fail($sformatf("%s: %s %0d ended with %0d/%h", what, macro_name(target), address, word[33:32], word[31:0]));
+
+        if (write) begin
+            stage_write(0, ~staged[31:0]);
+            sram_expect(target, address, staged, what);
+        end else begin
+            expect_stage_word(held, macro_segments(target), what);
+        end
+    endtask
+
+    // Both resets at once: the ring's update comes about 65 ring cycles after its reset, after the sweep.
+    // Overlapping: the ring is released first and the core held 250 cycles, so the update falls inside
+    // the sweep and the access runs as the sweep ends.
+    task automatic first_after_both_resets(input logic [3:0] target, input bit write, input bit overlapping);
+        logic [63:0] unused;
+        logic [63:0] word;
+        int          address;
+
+        address = gate_address(target);
+        ring_acquire();
+        fork
+            core_reset(overlapping ? OVERLAP_CORE_CYCLES : 8, 1'b0);
+            begin
+                ring_reset(8);
+                ring_update_ignored_seen = 1'b0;
+                ring_exchange(ring_word(write ? CMD_WRITE_SRAM : CMD_READ_SRAM, target, 8'(address), 32'h0), unused);
+                ring_update_step();
+            end
+        join
+        ring_poll(RING_POLL_LIMIT, word);
+        ring_release();
+        check_after_core_reset(word, target, address, write,
+                               overlapping ? "first access after overlapping resets" : "first access after both resets");
+    endtask
+
+    task automatic gate_first_access_after_resets();
+        for (int target = 0; target < 7; target++) begin
+            for (int write = 0; write < 2; write++) begin
+                first_after_core_reset(4'(target), write[0]);
+                first_after_ring_reset(4'(target), write[0]);
+                first_after_both_resets(4'(target), write[0], 1'b0);
+                first_after_both_resets(4'(target), write[0], 1'b1);
+            end
+        end
+        gate_fresh_start();
+    endtask
+
+    // Swaps beside frame starts
+
+    // With unity or half taps in tap 0 alone and every residual at +32767, every POL value saturates
+    // whatever the history holds, so a command shows only the tap set that its frame read: 7FFF for unity,
+    // 4000 for a half. Window pairs take either; the testbench notes which, and each frame must keep one set
+    // and the sets change once.
+    task automatic expect_set_pair(input bit window, input logic [31:0] old_pair, input logic [31:0] new_pair);
+        expect_command(old_pair, 1'b0, -1, -1, -1);
+        if (window)
+            expect_alternative(new_pair);
+    endtask
+
+    task automatic check_set_window(input longint frame_cycles [$], input string what);
+        int     frame;
+        int     frame_setting;
+        int     changes;
+        int     last_setting;
+        longint beat_cycle;
+
+        frame = -1;
+        changes = 0;
+        last_setting = SETTING_OLD;
+        frame_setting = -1;
+        for (int i = 0; i < window_count; i++) begin
+            beat_cycle = window_edge[i] - LATENCY;
+            while (frame + 1 < frame_cycles.size() && frame_cycles[frame + 1] <= beat_cycle) begin
+                frame++;
+                frame_setting = -1;
+            end
+            if (window_setting[i] == SETTING_BOTH)
+                fail($sformatf("%s: a pair matches both tap sets", what));
+            else if (frame_setting >= 0 && window_setting[i] != frame_setting)
+                fail($sformatf("%s: frame %0d changes tap set at the pair of cycle %0d", what, frame, beat_cycle));
+            frame_setting = window_setting[i];
+            if (window_setting[i] != last_setting) begin
+                changes++;
+                last_setting = window_setting[i];
+            end
+        end
+        if (changes != 1)
+            fail($sformatf("%s: the tap set changed %0d times in the window, not once", what, changes));
+    endtask
+
+    // One-beat frames in every cycle, while a SWAP is sent: its arm meets a frame start in the same cycle,
+    // and the frame start of the next cycle takes it
+    task automatic gate_swap_in_frame_starts();
+        logic [63:0]  unused;
+        logic [63:0]  word;
+        logic [255:0] half_taps;
+        logic [255:0] upper;
+        logic signed [17:0] half [5];
+        longint       frame_cycles [$];
+        bit           window;
+        bit           done;
+        logic [31:0]  status;
+
+        for (int j = 0; j < 5; j++)
+            half[j] = j == 0 ? 18'sh08000 : 18'sh0;
+        upper = random_wide();
+        half_taps = tap_word(half, half);
+        half_taps[255:180] = upper[75:0];
+        sram_write(TARGET_TAPS, 128, half_taps);
+
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(ring_word(CMD_SWAP, 4'd0, 8'd0, 32'h0), unused);
+        window_count = 0;
+        window = 1'b0;
+        done = 1'b0;
+        fork
+            begin
+                while (!done) begin
+                    drive_cycle(1'b1, 1'b1, FULL_SCALE_PAIR);
+                    frame_cycles.push_back(core_cycle);
+                    expect_set_pair(window, FULL_SCALE_PAIR, HALF_SCALE_PAIR);
+                end
+                for (int i = 0; i < 16; i++) begin
+                    drive_cycle(1'b1, 1'b1, FULL_SCALE_PAIR);
+                    expect_command(HALF_SCALE_PAIR, 1'b0, -1, -1, -1);
+                end
+            end
+            begin
+                repeat (20)
+                    ring_idle();
+                window = 1'b1;
+                ring_update_step();
+                ring_poll(RING_POLL_LIMIT, word);
+                ring_release();
+                done = 1'b1;
+            end
+        join
+        drive_idle(2 * LATENCY);
+        if (word[33:32] !== RESULT_OK || ring_update_ignored_seen)
+            fail($sformatf("SWAP among frame starts ended with code %0d", word[33:32]));
+        check_set_window(frame_cycles, "SWAP among frame starts");
+        reg_read(REG_STATUS, status);
+        if (status[ACTIVE_SET] !== 1'b1 || status[SWAP_ARMED] !== 1'b0 || status[FRAME_ERROR] !== 1'b1)
+            fail($sformatf("STATUS %h after a SWAP among one-beat frames", status));
+        gate_fresh_start();
+    endtask
+
+    // The solver's tap writes can only take the one idle cycle between frames of consecutive beats, so its
+    // last write is followed at once by a frame start. A swap armed before the batch completes holds the
+    // solver until a frame start takes it, which ties the start of the run to the first frame streamed.
+    // The frames up to the 129th certainly read the set swapped in (unity), and the set that the solver
+    // fills (half taps) comes in once, at a frame start, after the last write.
+    task automatic gate_solver_beside_frame_starts();
+        logic [63:0] unused;
+        logic [63:0] word;
+        logic [31:0] status;
+        longint      frame_cycles [$];
+        int          frames;
+        bit          flipped;
+        bit          stream_done;
+
+        reg_write(REG_DEFAULT_TAP0, HALF_TAP);
+        reg_write(REG_BATCH_LENGTH, 32'h0);
+        reg_write(REG_CONTROL, 32'h1);
+
+        // One frame of zeros on a cleared history: every lag stays zero and every mode falls back
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(ring_word(CMD_SWAP, 4'd0, 8'd0, 32'h0), unused);
+        for (int pair = 0; pair < 128; pair++)
+            drive_model_beat(pair, 16'h0, 16'h0, 1'b0);
+        ring_update_step();
+        ring_poll(RING_POLL_LIMIT, word);
+        ring_release();
+        if (word[33:32] !== RESULT_OK)
+            fail($sformatf("SWAP before the batch completes ended with code %0d", word[33:32]));
+        drive_idle(RELOAD_STREAM_START);
+        reg_write(REG_CONTROL, 32'h0);
+        reg_expect(REG_STATUS, 32'h1 << SWAP_ARMED, "STATUS with the solver held by the armed swap");
+
+        window_count = 0;
+        frames = 0;
+        flipped = 1'b0;
+        stream_done = 1'b0;
+        fork
+            begin
+                while (!flipped && frames < SOLVER_FRAME_LIMIT) begin
+                    for (int pair = 0; pair < 128; pair++) begin
+                        drive_cycle(1'b1, pair == 0, FULL_SCALE_PAIR);
+                        if (pair == 0)
+                            frame_cycles.push_back(core_cycle);
+                        expect_set_pair(frames >= SOLVER_SURE_FRAMES, FULL_SCALE_PAIR, HALF_SCALE_PAIR);
+                    end
+                    drive_idle(1);
+                    frames++;
+                end
+                for (int pair = 0; pair < 128; pair++) begin
+                    drive_cycle(1'b1, pair == 0, FULL_SCALE_PAIR);
+                    expect_command(HALF_SCALE_PAIR, 1'b0, -1, -1, -1);
+                end
+                stream_done = 1'b1;
+            end
+            begin
+                while (!flipped && !stream_done) begin
+                    reg_read(REG_STATUS, status);
+                    flipped = status[ACTIVE_SET] === 1'b0 && status[SWAP_ARMED] === 1'b0 && status[SOLVER_BUSY] === 1'b0;
+                end
+            end
+        join
+        drive_idle(2 * LATENCY);
+        if (!flipped)
+            fail($sformatf("the solver's set was not taken within %0d frames", SOLVER_FRAME_LIMIT));
+        check_set_window(frame_cycles, "solver run beside frame starts");
+        note($sformatf("solver run beside frame starts: set taken after %0d frames", frames));
+        reg_expect(REG_FALLBACK_COUNT, 32'd256, "modes that fell back");
+        reg_expect(REG_SOLVER_PAIR, 32'd128, "tap words written by the solver");
+        reg_read(REG_STATUS, status);
+        if (status[ACTIVE_SET] !== 1'b0 || status[SWAP_ARMED] !== 1'b0 || status[SOLVER_BUSY] !== 1'b0)
+            fail($sformatf("STATUS %h after the solver's set was taken", status));
+        gate_fresh_start();
+    endtask
+
+    task automatic run_sram_gate();
+        core_reset(8, 1'b0);
+        drive_idle(RESET_ACT_CYCLES - 2);
+        run_case("sram_gate");
+        if (error_count > 0)
+            return;
+        watchdog_ns = $realtime + GATE_LIMIT_NS;
+        gate_fresh_start();
+        gate_taps_in_gaps();
+        gate_history_in_gaps();
+        gate_history_read_of_write_bank();
+        gate_history_write_in_gap();
+        gate_history_write_beside_write_backs();
+        gate_accumulators_behind_pass();
+        gate_first_access_after_resets();
+        gate_swap_in_frame_starts();
+        gate_solver_beside_frame_starts();
+    endtask
+
     // Run selection
 
     initial begin : main
@@ -2139,13 +2768,14 @@
 
         initialize_state();
         read_settings();
+        scan_en = 1'(scan_level);
         fork
             run_core_clock();
             run_ring_clock();
             run_watchdog();
         join_none
-        note($sformatf("run %s, seed %0d, clk %0.3f ns, ring_clk %0.4f ns", test_name, seed,
-                       clk_high_ns + clk_low_ns, ring_high_ns + ring_low_ns));
+        note($sformatf("run %s, seed %0d, clk %0.3f ns, ring_clk %0.4f ns, scan_en %0d", test_name, seed,
+                       clk_high_ns + clk_low_ns, ring_high_ns + ring_low_ns, scan_en));
 
         start_resets();
         wait_init_done();
@@ -2169,6 +2799,15 @@
         else
             fail($sformatf("unknown run %s", test_name));
 
+        if (then_name != "" && error_count == 0) begin
+            drive_idle(4 * LATENCY);
+            note($sformatf("run %s follows", then_name));
+            if (then_name == "sram_gate")
+                run_sram_gate();
+            else
+                fail($sformatf("unknown run %s", then_name));
+        end
+
         drive_idle(4 * LATENCY);
         if (test_name == "workload" && error_count == 0)
             report_figures();
