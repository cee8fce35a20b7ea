diff -ruN a/tb/goshawk_mfb_tb.sv b/tb/goshawk_mfb_tb.sv
--- a/tb/goshawk_mfb_tb.sv
+++ b/tb/goshawk_mfb_tb.sv
@@ -43,12 +43,14 @@
     localparam logic [7:0] REG_FRAME_ERROR_COUNT = 8'h0A;
     localparam logic [7:0] REG_BATCH_COUNT       = 8'h0B;
     localparam logic [7:0] REG_SOLVER_PAIR       = 8'h0C;
+    localparam logic [7:0] REG_COMMAND_LIMIT     = 8'h0D;
 
     // STATUS bits
     localparam int FRAME_ERROR     = 0;
     localparam int INPUT_DROPPED   = 1;
     localparam int STATS_OVERRUN   = 2;
     localparam int CORE_RESET_SEEN = 3;
+    localparam int COMMAND_CLAMPED = 4;
     localparam int ACTIVE_SET      = 8;
     localparam int SWAP_ARMED      = 9;
     localparam int SOLVER_BUSY     = 10;
@@ -63,6 +65,9 @@
     localparam logic [31:0] BATCH_LENGTH_RESET = 32'h0000_03FF;
     localparam logic [31:0] UNITY_TAP          = 32'h0001_0000;
 
+    // Generated cases of the patched sources, from the project root
+    localparam string CASE_DIRECTORY = "build/eco/src/tests/cases/";
+
     localparam int LATENCY        = 8;
     localparam int SLOT_COUNT     = 64;
     localparam int TAG_COUNT      = 1024;
@@ -159,6 +164,8 @@
     logic [31:0] slot_data     [SLOT_COUNT];
     bit          slot_optional [SLOT_COUNT];
     bit          slot_seen     [SLOT_COUNT];
+    bit          slot_has_alternative [SLOT_COUNT];
+    logic [31:0] slot_alternative     [SLOT_COUNT];
     int          slot_entry    [SLOT_COUNT];
     int          slot_tag      [SLOT_COUNT];
     int          slot_frame    [SLOT_COUNT];
@@ -182,6 +189,7 @@
     logic [63:0] expected [EXPECTED_DEPTH];
     int          expected_hits     [EXPECTED_DEPTH];
     int          line_to_expected  [SCENARIO_DEPTH];
+    int          line_to_alternative [SCENARIO_DEPTH];
     int          expected_count;
     int          scenario_length;
 
@@ -194,11 +202,38 @@
     logic  [1:0] async_code;
     logic [31:0] async_data;
 
+    // Ring edges as the core clock sees them: the first clk edge after the last update, whether a clk
+    // edge fell at the update itself, and the last clk edge at or before the last capture
+    realtime     last_clk_rise;
+    realtime     update_time;
+    longint      update_edge;
+    bit          update_coincident;
+    longint      capture_edge;
+
+    // Command pairs of a background clamp write that may have either setting
+    localparam int WINDOW_DEPTH = 4096;
+    localparam int SETTING_OLD  = 0;
+    localparam int SETTING_NEW  = 1;
+    localparam int SETTING_BOTH = 2;
+    longint      window_edge    [WINDOW_DEPTH];
+    int          window_setting [WINDOW_DEPTH];
+    int          window_count;
+    longint      window_last_beat;
+
+    // Edges from a write's update to the edge W at which it takes effect, one entry per window whose
+    // switch fell between two consecutive pairs
+    localparam int LATENCY_SAMPLES = 16;
+    longint      write_latency [LATENCY_SAMPLES];
+    int          write_latency_count;
+
     // Reference of the lanes for the directed runs
     logic signed [15:0] model_pol      [256][6];
     logic signed [15:0] model_cmd      [256][2];
     logic signed [17:0] model_taps     [2][5];
     logic signed [17:0] model_default  [5];
+    bit                 model_clamp_enable;
+    logic        [14:0] model_command_limit;
+    bit                 model_clamped;
     logic        [47:0] model_acc      [256][7];
     logic        [47:0] model_products [256][7];
     bit                 model_active_set;
@@ -306,6 +341,8 @@
             slot_data[i] = 32'h0;
             slot_optional[i] = 1'b0;
             slot_seen[i] = 1'b0;
+            slot_has_alternative[i] = 1'b0;
+            slot_alternative[i] = 32'h0;
             slot_entry[i] = -1;
             slot_tag[i] = -1;
             slot_frame[i] = -1;
@@ -337,6 +374,15 @@
         async_code = 2'b00;
         async_data = 32'h0;
 
+        last_clk_rise = 0.0;
+        update_time = 0.0;
+        update_edge = -1;
+        update_coincident = 1'b0;
+        capture_edge = -1;
+        window_count = 0;
+        window_last_beat = -1;
+        write_latency_count = 0;
+
         model_reset();
         clk = 1'b0;
         ring_clk = 1'b0;
@@ -366,12 +412,31 @@
         $finish;
     endtask
 
-    always @(posedge clk)
+    always @(posedge clk) begin
         core_cycle = core_cycle + 1;
+        last_clk_rise = $realtime;
+    end
 
     always @(posedge ring_clk)
         ring_cycle = ring_cycle + 1;
 
+    // Read the core cycle 1 ps after the ring edge, once a clk edge at the same time has been counted
+    always @(posedge ring_clk) begin
+        if (ring_update) begin
+            update_time = $realtime;
+            #0.001;
+            update_edge = core_cycle + 1;
+            update_coincident = last_clk_rise == update_time;
+        end
+    end
+
+    always @(posedge ring_clk) begin
+        if (ring_capture) begin
+            #0.001;
+            capture_edge = core_cycle;
+        end
+    end
+
     // Command port checks, sampled in the middle of every cycle
 
     always @(negedge clk) begin
@@ -416,10 +481,16 @@
             if (!expected_here) begin
                 fail($sformatf("unexpected command %h: no beat %0d cycles earlier should give one%s",
                                cmd_data, LATENCY, late_match_text(cmd_data)));
-            end else if (cmd_data !== slot_data[slot]) begin
+            end else if (cmd_data !== slot_data[slot] && slot_has_alternative[slot]
+                         && cmd_data !== slot_alternative[slot]) begin
+                fail($sformatf("command %h for the beat of line %0d, expected %h with the old clamp setting or %h with the new",
+                               cmd_data, slot_line[slot], slot_data[slot], slot_alternative[slot]));
+            end else if (cmd_data !== slot_data[slot] && !slot_has_alternative[slot]) begin
                 fail($sformatf("command %h for the beat of line %0d, expected %h%s",
                                cmd_data, slot_line[slot], slot_data[slot], late_match_text(cmd_data)));
             end else begin
+                if (slot_has_alternative[slot])
+                    note_window_pair(cmd_data === slot_data[slot], cmd_data === slot_alternative[slot]);
                 slot_seen[slot] = 1'b1;
                 commands_seen++;
                 if (max_latency < LATENCY)
@@ -460,6 +531,17 @@
         return "";
     endfunction
 
+    function automatic void note_window_pair(input bit old_setting, input bit new_setting);
+        if (window_count >= WINDOW_DEPTH) begin
+            fail("more window pairs than the testbench holds");
+            return;
+        end
+        window_edge[window_count] = core_cycle;
+        window_setting[window_count] = old_setting && new_setting ? SETTING_BOTH
+                                       : new_setting ? SETTING_NEW : SETTING_OLD;
+        window_count++;
+    endfunction
+
     function automatic void note_frame_command(input int frame);
         if (frame_first_command[frame] < 0)
             frame_first_command[frame] = core_cycle;
@@ -514,12 +596,22 @@
         slot_data[slot] = data;
         slot_optional[slot] = optional;
         slot_seen[slot] = 1'b0;
+        slot_has_alternative[slot] = 1'b0;
         slot_entry[slot] = entry;
         slot_tag[slot] = tag;
         slot_frame[slot] = res_valid ? current_frame : -1;
         slot_line[slot] = line;
     endfunction
 
+    // The same beat's command under the new setting of a background clamp write
+    function automatic void expect_alternative(input logic [31:0] data);
+        int slot;
+        slot = int'(core_cycle % SLOT_COUNT);
+        slot_alternative[slot] = data;
+        slot_has_alternative[slot] = 1'b1;
+        window_last_beat = core_cycle;
+    endfunction
+
     // Commands of beats still in the pipeline when a reset starts may be lost
     function automatic void release_in_flight(input longint reset_cycle);
         for (int i = 0; i < SLOT_COUNT; i++)
@@ -730,6 +822,10 @@
                     $sformatf("WRITE_REG %h", index));
         if (index >= REG_DEFAULT_TAP0 && index < REG_DEFAULT_TAP0 + 5)
             model_default[index - REG_DEFAULT_TAP0] = value[17:0];
+        if (index == REG_CONTROL)
+            model_clamp_enable = value[1];
+        if (index == REG_COMMAND_LIMIT)
+            model_command_limit = value[14:0];
     endtask
 
     task automatic reg_expect(input logic [7:0] index, input logic [31:0] value, input string what);
@@ -802,6 +898,9 @@
             model_default[j] = (j == 0) ? 18'sh10000 : 18'sh0;
         model_active_set = 1'b0;
         model_swap_armed = 1'b0;
+        model_clamp_enable = 1'b0;
+        model_command_limit = 15'h7FFF;
+        model_clamped = 1'b0;
     endfunction
 
     function automatic void model_frame_start();
@@ -820,6 +919,12 @@
         for (int j = 1; j < 5; j++)
             sum += longint'(model_taps[model_active_set][j]) * longint'(model_pol[mode][j - 1]);
         command = saturate16((sum + 32768) >>> 16);
+        model_clamped = 1'b0;
+        if (model_clamp_enable && (int'(command) > int'(model_command_limit)
+                                   || int'(command) < -int'(model_command_limit))) begin
+            model_clamped = 1'b1;
+            command = command > 0 ? 16'(model_command_limit) : 16'(-int'(model_command_limit));
+        end
 
         model_products[mode][0] = 48'(pol * pol);
         for (int k = 1; k < 7; k++)
@@ -871,11 +976,12 @@
         string expected_path;
         int    line;
 
-        scenario_path = {"tests/cases/", name, ".scn"};
-        expected_path = {"tests/cases/", name, ".exp"};
+        scenario_path = {CASE_DIRECTORY, name, ".scn"};
+        expected_path = {CASE_DIRECTORY, name, ".exp"};
         for (int i = 0; i < SCENARIO_DEPTH; i++) begin
             scenario[i] = '1;
             line_to_expected[i] = -1;
+            line_to_alternative[i] = -1;
         end
         for (int i = 0; i < EXPECTED_DEPTH; i++) begin
             expected[i] = '1;
@@ -896,11 +1002,15 @@
 
         expected_count = 0;
         while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== '1) begin
-            line = int'(expected[expected_count][62:32]);
+            line = int'(expected[expected_count][61:32]);
             if ($isunknown(expected[expected_count]) || line >= scenario_length
                 || scenario[line][95:88] !== OP_BEAT)
                 fail($sformatf("%s entry %0d names line %0d, which is no BEAT", expected_path,
                                expected_count, line));
+            else if (expected[expected_count][62] && (line_to_expected[line] < 0 || line_to_alternative[line] >= 0))
+                fail($sformatf("%s has an alternative for line %0d without its command, or two", expected_path, line));
+            else if (expected[expected_count][62])
+                line_to_alternative[line] = expected_count;
             else if (line_to_expected[line] >= 0)
                 fail($sformatf("%s names line %0d twice", expected_path, line));
             else
@@ -941,12 +1051,55 @@
         else if (!entry[72] && data !== entry[31:0])
             fail($sformatf("line %0d: %s %h returned %h, expected %h", index - 1, what,
                            scenario[index - 1][63:0], data, entry[31:0]));
+        else if ((data & entry[63:32]) != 32'h0)
+            fail($sformatf("line %0d: %s %h returned %h, which has bits of %h set", index - 1, what,
+                           scenario[index - 1][63:0], data, entry[63:32]));
     endtask
 
     task automatic wait_background();
         wait (!async_busy);
     endtask
 
+    // A background clamp write, once its last window pair is out. Pairs loaded up to the second edge of
+    // the core's synchronizer after the update keep the old setting, pairs loaded after the capture that
+    // returned the result have the new one, and the setting changes once.
+    function automatic void check_window(input int async_line);
+        longint first_new;
+        longint last_old;
+        longint request_edge;
+
+        first_new = NEVER;
+        last_old = -1;
+        request_edge = update_coincident ? update_edge - 1 : update_edge;
+        for (int i = 0; i < window_count; i++) begin
+            if (window_setting[i] == SETTING_NEW) begin
+                if (window_edge[i] <= request_edge + 1)
+                    fail($sformatf("RING_ASYNC of line %0d: pair loaded at edge %0d has the new setting, but the request reached the core at edge %0d",
+                                   async_line, window_edge[i], request_edge));
+                if (first_new == NEVER)
+                    first_new = window_edge[i];
+            end else if (window_setting[i] == SETTING_OLD) begin
+                if (first_new != NEVER)
+                    fail($sformatf("RING_ASYNC of line %0d: pair loaded at edge %0d has the old setting after the new one at edge %0d",
+                                   async_line, window_edge[i], first_new));
+                else if (window_edge[i] > capture_edge)
+                    fail($sformatf("RING_ASYNC of line %0d: pair loaded at edge %0d has the old setting after the result was captured at edge %0d",
+                                   async_line, window_edge[i], capture_edge));
+                last_old = window_edge[i];
+            end
+        end
+
+        // Between two consecutive pairs the switch fixes W as the edge of the last old pair
+        if (first_new != NEVER && last_old == first_new - 1 && !update_coincident) begin
+            if (write_latency_count < LATENCY_SAMPLES)
+                write_latency[write_latency_count++] = last_old - update_edge;
+            note($sformatf("RING_ASYNC of line %0d: new setting from the pair loaded at edge %0d, W = update + %0d",
+                           async_line, first_new, last_old - update_edge));
+        end else begin
+            note($sformatf("RING_ASYNC of line %0d: switch not between two consecutive pairs of its window", async_line));
+        end
+    endfunction
+
     task automatic run_case(input string name);
         logic [95:0] entry;
         logic  [7:0] operation;
@@ -977,6 +1130,8 @@
                 if (line_to_expected[index] >= 0)
                     expect_command(expected[line_to_expected[index]][31:0], expected[line_to_expected[index]][63],
                                    line_to_expected[index], -1, index);
+                if (line_to_alternative[index] >= 0)
+                    expect_alternative(expected[line_to_alternative[index]][31:0]);
                 index++;
             end else if (operation == OP_IDLE) begin
                 drive_idle(int'(argument));
@@ -1002,6 +1157,8 @@
                 async_command = payload;
                 async_line = index;
                 async_busy = 1'b1;
+                window_count = 0;
+                window_last_beat = -1;
                 fork
                     begin
                         ring_command(async_command, async_code, async_data);
@@ -1015,6 +1172,11 @@
                 wait_background();
                 check_expect_entry(index + 1, async_code, async_data,
                                    $sformatf("RING_ASYNC of line %0d", async_line));
+                if (window_last_beat >= 0) begin
+                    while (core_cycle <= window_last_beat + LATENCY)
+                        drive_idle(1);
+                    check_window(async_line);
+                end
                 async_line = -1;
                 index += 2;
             end else if (operation == OP_RESET_RING) begin
@@ -1043,7 +1205,7 @@
         drive_idle(4 * LATENCY);
 
         for (int i = 0; i < expected_count; i++)
-            if (!expected[i][63] && expected_hits[i] != 1)
+            if (!expected[i][63] && !expected[i][62] && expected_hits[i] != 1)
                 fail($sformatf("expected command of line %0d (%h) seen %0d times", int'(expected[i][62:32]),
                                expected[i][31:0], expected_hits[i]));
     endtask
@@ -1695,6 +1857,281 @@
         reg_expect(REG_STATUS, 32'(model_active_set) << ACTIVE_SET, "STATUS after the swap");
     endtask
 
+    // Clamp run: the generated case, clamp writes around the init sweep, then the flag's clear against a
+    // clamped command at the write's edge
+
+    localparam int TAIL_LIMIT         = 1000;
+    localparam int CLEAR_UPDATE_DELAY = 6;
+    localparam int CLEAR_TRIALS       = 24;
+
+    // With unity taps the residual cancels the command of two frames ago, so each command is its
+    // clamped target
+    task automatic drive_clamp_beat(input int pair, input bit clamped, output bit any_clamped);
+        int          target [2];
+        logic [15:0] residual [2];
+        logic [15:0] command [2];
+
+        if (pair == 0)
+            model_frame_start();
+        for (int side = 0; side < 2; side++) begin
+            if (clamped)
+                target[side] = (TAIL_LIMIT + 1 + random_below(20000)) * (random_below(2) == 1 ? 1 : -1);
+            else
+                target[side] = random_below(2 * TAIL_LIMIT + 1) - TAIL_LIMIT;
+            residual[side] = 16'(target[side] - int'(model_cmd[2 * pair + side][1]));
+        end
+        any_clamped = 1'b0;
+        for (int side = 0; side < 2; side++) begin
+            command[side] = model_lane(2 * pair + side, residual[side]);
+            any_clamped |= model_clamped;
+        end
+        drive_cycle(1'b1, pair == 0, {residual[1], residual[0]});
+        expect_command({command[1], command[0]}, 1'b0, -1, -1, pair);
+    endtask
+
+    task automatic drive_clamp_frame(input int clamped_pairs, output longint last_clamped_edge);
+        bit clamped;
+        last_clamped_edge = -1;
+        for (int pair = 0; pair < 128; pair++) begin
+            drive_clamp_beat(pair, pair < clamped_pairs, clamped);
+            if (clamped)
+                last_clamped_edge = core_cycle + LATENCY;
+        end
+    endtask
+
+    task automatic clamp_ring_reset();
+        longint unused;
+        drive_clamp_frame(128, unused);
+        drive_idle(2 * LATENCY);
+        ring_acquire();
+        ring_reset(8);
+        ring_release();
+        reg_expect(REG_CONTROL, 32'h2, "CONTROL after a ring reset");
+        reg_expect(REG_COMMAND_LIMIT, 32'(TAIL_LIMIT), "COMMAND_LIMIT after a ring reset");
+        reg_expect(REG_STATUS, 32'h1 << COMMAND_CLAMPED, "STATUS after a ring reset");
+    endtask
+
+    // A frame whose first pairs are clamped, with a STATUS write that clears the flag in mid-frame.
+    // offset is the output load edge of the last clamped pair less the predicted W. A set at W wins
+    // over the clear, so the flag must read set exactly when offset >= 0.
+    task automatic clear_trial(input int clamped_pairs, output longint offset, output bit judged);
+        logic [63:0] unused;
+        logic [63:0] word;
+        logic [31:0] status;
+        longint      last_clamped_edge;
+        longint      write_edge;
+        longint      early;
+        bit          coincident;
+
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(ring_word(CMD_WRITE_REG, 4'd0, REG_STATUS, 32'h1 << COMMAND_CLAMPED), unused);
+        fork
+            drive_clamp_frame(clamped_pairs, last_clamped_edge);
+            begin
+                repeat (CLEAR_UPDATE_DELAY)
+                    ring_idle();
+                ring_update_step();
+                ring_poll(RING_POLL_LIMIT, word);
+                ring_release();
+            end
+        join
+        if (word[33:32] !== RESULT_OK || ring_update_ignored_seen)
+            fail($sformatf("STATUS clear in mid-frame ended with code %0d", word[33:32]));
+        write_edge = update_edge + write_latency[0];
+        coincident = update_coincident;
+        drive_idle(2 * LATENCY);
+        reg_read(REG_STATUS, status);
+
+        // A clk edge at the update itself may or may not have been the synchronizer's first
+        offset = last_clamped_edge - write_edge;
+        early = coincident ? offset + 1 : offset;
+        judged = (offset >= 0) == (early >= 0);
+        if (judged && status !== (32'(offset >= 0) << COMMAND_CLAMPED))
+            fail($sformatf("STATUS %h after a clear at edge %0d with the last clamped pair at edge %0d",
+                           status, write_edge, last_clamped_edge));
+        else if (!judged && (status & ~(32'h1 << COMMAND_CLAMPED)) != 0)
+            fail($sformatf("STATUS %h after a clear in mid-frame", status));
+    endtask
+
+    // Each trial aims at the offset among -1, 0 and +1 that has been judged least, from the phase of the
+    // two clocks in the trial before, until each has been judged twice
+    task automatic run_clear_sweep();
+        int     reached [3];
+        int     clamped_pairs;
+        int     target;
+        longint offset;
+        bit     judged;
+
+        // An update 6 ring cycles into the frame takes effect near pair 40
+        reached = '{0, 0, 0};
+        clamped_pairs = 40;
+        for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+            clear_trial(clamped_pairs, offset, judged);
+            if (judged && offset >= -1 && offset <= 1)
+                reached[int'(offset) + 1]++;
+            if (judged)
+                note($sformatf("clear trial %0d: %0d clamped pairs, last one %0d edges from W", trial, clamped_pairs,
+                               offset));
+            else
+                note($sformatf("clear trial %0d: %0d clamped pairs, not judged since a clk edge fell at the update",
+                               trial, clamped_pairs));
+            if (reached[0] >= 2 && reached[1] >= 2 && reached[2] >= 2)
+                break;
+
+            target = 0;
+            for (int candidate = -1; candidate <= 1; candidate++)
+                if (reached[candidate + 1] < reached[target + 1])
+                    target = candidate;
+            clamped_pairs += target - int'(offset);
+            if (clamped_pairs < 1)
+                clamped_pairs = 1;
+            if (clamped_pairs > 120)
+                clamped_pairs = 120;
+        end
+        if (reached[0] == 0 || reached[1] == 0 || reached[2] == 0)
+            fail($sformatf("clear sweep judged %0d, %0d and %0d trials at offsets -1, 0 and +1; each needs one",
+                           reached[0], reached[1], reached[2]));
+    endtask
+
+    // A clamp write whose request reaches the core inside the init sweep, after its fourth cycle, waits
+    // for the sweep to end. Beats during the sweep are dropped meanwhile and set no flag.
+    localparam int SWEEP_UPDATE_DELAY = 100;
+    localparam int SWEEP_BEATS        = 200;
+
+    task automatic clamp_write_in_sweep(input logic [7:0] index, input logic [31:0] value);
+        logic [63:0] unused;
+        logic [63:0] word;
+
+        ring_acquire();
+        ring_update_ignored_seen = 1'b0;
+        ring_exchange(ring_word(CMD_WRITE_REG, 4'd0, index, value), unused);
+        core_reset(8, 1'b0);
+        fork
+            for (int i = 0; i < SWEEP_BEATS; i++)
+                drive_cycle(1'b1, i % 32 == 0, 32'hB1E0_4E20);
+            begin
+                repeat (SWEEP_UPDATE_DELAY)
+                    @(negedge clk);
+                ring_update_step();
+                ring_poll(RING_POLL_LIMIT, word);
+                ring_release();
+            end
+        join
+        if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h0 || ring_update_ignored_seen)
+            fail($sformatf("WRITE_REG %h raised during the init sweep ended with %0d/%h", index, word[33:32],
+                           word[31:0]));
+        if (index == REG_CONTROL)
+            model_clamp_enable = value[1];
+        if (index == REG_COMMAND_LIMIT)
+            model_command_limit = value[14:0];
+
+        wait_init_done();
+        reg_expect(REG_STATUS, (32'h1 << CORE_RESET_SEEN) | (32'h1 << INPUT_DROPPED),
+                   "STATUS after beats in the sweep");
+        reg_write(REG_STATUS, (32'h1 << CORE_RESET_SEEN) | (32'h1 << INPUT_DROPPED));
+    endtask
+
+    // The history is zero after the reset and the taps are unity, so each command is its residual
+    // clamped. Only the first pair goes beyond the limit.
+    task automatic drive_first_frame(input logic [31:0] first_pair);
+        logic [15:0] residual [2];
+        for (int pair = 0; pair < 128; pair++) begin
+            if (pair == 0)
+                residual = '{first_pair[15:0], first_pair[31:16]};
+            else
+                residual = '{16'(random_below(1001) - 500), 16'(random_below(1001) - 500)};
+            drive_model_beat(pair, residual[0], residual[1], 1'b0);
+        end
+        drive_idle(2 * LATENCY);
+    endtask
+
+    // A result word already captured keeps its value when the flag is set after it
+    task automatic recapture_status(input logic [31:0] status);
+        logic [63:0] word;
+        ring_acquire();
+        for (int i = 0; i < 2; i++) begin
+            ring_read_capture(word);
+            if (word[RESULT_NEW] || word[33:32] !== RESULT_OK || word[31:0] !== status)
+                fail($sformatf("capture %0d without an update reads %h, expected %h with result_new clear", i + 1,
+                               word[35:0], status));
+        end
+        ring_release();
+    endtask
+
+    // A request already standing when the core reset ends is answered ABORTED, also for COMMAND_LIMIT,
+    // whose ERROR of release 1.0 became OK by clearing the code's high bit
+    task automatic clamp_write_aborted();
+        logic [63:0] unused;
+        logic [63:0] word;
+
+        ring_acquire();
+        ring_exchange(ring_word(CMD_WRITE_REG, 4'd0, REG_COMMAND_LIMIT, 32'h0000_0123), unused);
+        fork
+            core_reset(16, 1'b0);
+            begin
+                repeat (2)
+                    @(negedge clk);
+                ring_update_step();
+            end
+        join
+        ring_poll(RING_POLL_LIMIT, word);
+        ring_release();
+        if (word[33:32] !== RESULT_ABORTED)
+            fail($sformatf("WRITE_REG %h held across a core reset ended with code %0d, expected ABORTED",
+                           REG_COMMAND_LIMIT, word[33:32]));
+        wait_init_done();
+        reg_expect(REG_COMMAND_LIMIT, 32'h0000_7FFF, "COMMAND_LIMIT after an aborted write");
+    endtask
+
+    task automatic run_sweep_writes();
+        logic [31:0] status;
+
+        // Enable written during the sweep, limit at its reset value: -32768 leaves as -32767
+        clamp_write_in_sweep(REG_CONTROL, 32'h2);
+        reg_expect(REG_CONTROL, 32'h2, "CONTROL written during the init sweep");
+        reg_read(REG_STATUS, status);
+        drive_first_frame({16'h8000, 16'h7FFF});
+        recapture_status(status);
+        reg_expect(REG_STATUS, 32'h1 << COMMAND_CLAMPED, "STATUS after a clamped first pair");
+
+        // Limit written during the sweep, the clamp turned on after it
+        clamp_write_in_sweep(REG_COMMAND_LIMIT, 32'h0000_03E8);
+        reg_expect(REG_COMMAND_LIMIT, 32'h0000_03E8, "COMMAND_LIMIT written during the init sweep");
+        reg_write(REG_CONTROL, 32'h2);
+        drive_first_frame({16'(-5000), 16'(5000)});
+        reg_expect(REG_STATUS, 32'h1 << COMMAND_CLAMPED, "STATUS after a clamped first pair");
+
+        clamp_write_aborted();
+    endtask
+
+    task automatic run_clamp();
+        run_case("clamp");
+        if (error_count > 0)
+            return;
+        if (write_latency_count == 0) begin
+            fail("no write window of the case located its switch, so W of the clear sweep is unknown");
+            return;
+        end
+        for (int i = 1; i < write_latency_count; i++)
+            if (write_latency[i] != write_latency[0])
+                fail($sformatf("clamp writes took effect %0d and %0d edges after their updates",
+                               write_latency[0], write_latency[i]));
+        watchdog_ns = $realtime + 500.0e3;
+        run_sweep_writes();
+
+        // Every register write takes effect at the edge that ends its execute cycle, so the sweep's
+        // STATUS write is taken to act as many edges after its update as the case's clamp writes did
+        core_reset(8, 1'b0);
+        drive_idle(RESET_ACT_CYCLES - 2);
+        wait_init_done();
+        reg_write(REG_STATUS, 32'h1 << CORE_RESET_SEEN);
+        reg_write(REG_COMMAND_LIMIT, 32'(TAIL_LIMIT));
+        reg_write(REG_CONTROL, 32'h2);
+        clamp_ring_reset();
+        run_clear_sweep();
+    endtask
+
     // Run selection
 
     initial begin : main
@@ -1727,6 +2164,8 @@
             run_both_resets();
         else if (test_name == "reload_solver")
             run_reload_solver();
+        else if (test_name == "clamp")
+            run_clamp();
         else
             fail($sformatf("unknown run %s", test_name));
 
