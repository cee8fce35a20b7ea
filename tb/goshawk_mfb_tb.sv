`timescale 1ns/1ps

module goshawk_mfb_tb;

    // Case file operations
    localparam logic [7:0] OP_END          = 8'h00;
    localparam logic [7:0] OP_BEAT         = 8'h01;
    localparam logic [7:0] OP_IDLE         = 8'h02;
    localparam logic [7:0] OP_RING         = 8'h03;
    localparam logic [7:0] OP_EXPECT       = 8'h04;
    localparam logic [7:0] OP_WAIT_SOLVER  = 8'h05;
    localparam logic [7:0] OP_RESET_CORE   = 8'h06;
    localparam logic [7:0] OP_WAIT_IDLE    = 8'h07;
    localparam logic [7:0] OP_RING_ASYNC   = 8'h08;
    localparam logic [7:0] OP_RING_JOIN    = 8'h09;
    localparam logic [7:0] OP_RESET_RING   = 8'h0A;
    localparam logic [7:0] OP_MARKER       = 8'h0B;

    // Ring operations
    localparam logic [3:0] CMD_READ_REG    = 4'd1;
    localparam logic [3:0] CMD_WRITE_REG   = 4'd2;
    localparam logic [3:0] CMD_READ_STAGE  = 4'd3;
    localparam logic [3:0] CMD_WRITE_STAGE = 4'd4;
    localparam logic [3:0] CMD_READ_SRAM   = 4'd5;
    localparam logic [3:0] CMD_RELOAD      = 4'd7;
    localparam logic [3:0] CMD_SWAP        = 4'd8;

    localparam logic [3:0] TARGET_TAPS     = 4'd4;
    localparam logic [3:0] TARGET_ACC_LO   = 4'd5;
    localparam logic [3:0] TARGET_ACC_HI   = 4'd6;

    localparam logic [1:0] RESULT_OK       = 2'd0;
    localparam logic [1:0] RESULT_REFUSED  = 2'd1;
    localparam logic [1:0] RESULT_ABORTED  = 2'd3;

    // Registers
    localparam logic [7:0] REG_CONTROL           = 8'h00;
    localparam logic [7:0] REG_BATCH_LENGTH      = 8'h01;
    localparam logic [7:0] REG_LOADING           = 8'h02;
    localparam logic [7:0] REG_DEFAULT_TAP0      = 8'h03;
    localparam logic [7:0] REG_STATUS            = 8'h08;
    localparam logic [7:0] REG_FALLBACK_COUNT    = 8'h09;
    localparam logic [7:0] REG_FRAME_ERROR_COUNT = 8'h0A;
    localparam logic [7:0] REG_BATCH_COUNT       = 8'h0B;
    localparam logic [7:0] REG_SOLVER_PAIR       = 8'h0C;

    // STATUS bits
    localparam int FRAME_ERROR     = 0;
    localparam int INPUT_DROPPED   = 1;
    localparam int STATS_OVERRUN   = 2;
    localparam int CORE_RESET_SEEN = 3;
    localparam int ACTIVE_SET      = 8;
    localparam int SWAP_ARMED      = 9;
    localparam int SOLVER_BUSY     = 10;
    localparam int STATS_BUSY      = 11;
    localparam int INIT_BUSY       = 12;

    // Capture word bits
    localparam int RESULT_NEW      = 34;
    localparam int UPDATE_IGNORED  = 36;

    localparam logic [31:0] LOADING_RESET      = 32'h0000_0100;
    localparam logic [31:0] BATCH_LENGTH_RESET = 32'h0000_03FF;
    localparam logic [31:0] UNITY_TAP          = 32'h0001_0000;

    localparam int LATENCY        = 8;
    localparam int SLOT_COUNT     = 64;
    localparam int TAG_COUNT      = 1024;
    localparam int MAX_FRAMES     = 4096;
    localparam int SCENARIO_DEPTH = 65536;
    localparam int EXPECTED_DEPTH = 65536;

    // A reset acts within 3 cycles of its pin; one more cycle of margin
    localparam int RESET_ACT_CYCLES = 4;

    // Earliest command after a core reset: the sweep's 256 cycles plus the latency, less margin
    localparam int RESET_QUIET_CYCLES = 262;

    localparam int RING_FIRST_POLL_DELAY = 5;
    localparam int RING_POLL_LIMIT       = 200;
    localparam int STATUS_POLL_LIMIT     = 2000;

    localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

    // Ports
    logic        clk;
    logic        rst_n;
    logic        res_valid;
    logic        res_frame_start;
    logic [31:0] res_data;
    wire         cmd_valid;
    wire  [31:0] cmd_data;
    logic        ring_clk;
    logic        ring_rst_n;
    logic        ring_in;
    logic        ring_shift;
    logic        ring_capture;
    logic        ring_update;
    wire         ring_out;
    logic        scan_en;
    logic  [7:0] scan_in;
    wire   [7:0] scan_out;

    goshawk_mfb dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .res_valid       (res_valid),
        .res_frame_start (res_frame_start),
        .res_data        (res_data),
        .cmd_valid       (cmd_valid),
        .cmd_data        (cmd_data),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in         (ring_in),
        .ring_shift      (ring_shift),
        .ring_capture    (ring_capture),
        .ring_update     (ring_update),
        .ring_out        (ring_out),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Run settings
    string  test_name;
    int     seed;
    real    period_ns;
    int     period_ps;
    real    clk_high_ns;
    real    clk_low_ns;
    real    ring_high_ns;
    real    ring_low_ns;
    real    ring_phase_ns;
    real    watchdog_ns;
    logic [31:0] random_state;

    // Error accounting
    int     error_count;
    int     max_errors;

    // Cycle counts and reset tracking
    longint core_cycle;
    longint ring_cycle;
    bit     core_pin_low;
    bit     ring_pin_low;
    longint core_reset_fall;
    longint core_reset_rise;
    longint core_reset_window_end;
    longint quiet_from;
    longint quiet_until;
    bit     core_checks_enabled;
    bit     ring_checks_enabled;
    longint ring_reset_fall;
    longint residual_driven_cycle;
    logic [31:0] last_cmd_data;

    // Expected commands, one slot a beat cycle
    longint      slot_cycle    [SLOT_COUNT];
    logic [31:0] slot_data     [SLOT_COUNT];
    bit          slot_optional [SLOT_COUNT];
    bit          slot_seen     [SLOT_COUNT];
    int          slot_entry    [SLOT_COUNT];
    int          slot_tag      [SLOT_COUNT];
    int          slot_frame    [SLOT_COUNT];
    int          slot_line     [SLOT_COUNT];
    bit          tag_seen      [TAG_COUNT];
    longint      commands_seen;

    // Frame bookkeeping for the throughput figure
    int     frame_count;
    int     current_frame;
    longint last_beat_cycle;
    int     frame_beats         [MAX_FRAMES];
    bit     frame_gapped        [MAX_FRAMES];
    int     frame_commands      [MAX_FRAMES];
    longint frame_first_command [MAX_FRAMES];
    longint frame_last_command  [MAX_FRAMES];
    int     max_latency;

    // Case files
    logic [95:0] scenario [SCENARIO_DEPTH];
    logic [63:0] expected [EXPECTED_DEPTH];
    int          expected_hits     [EXPECTED_DEPTH];
    int          line_to_expected  [SCENARIO_DEPTH];
    int          expected_count;
    int          scenario_length;

    // Ring driver state
    longint      ring_driven_cycle;
    bit          ring_lock;
    bit          ring_update_ignored_seen;
    bit          async_busy;
    logic [63:0] async_command;
    logic  [1:0] async_code;
    logic [31:0] async_data;

    // Reference of the lanes for the directed runs
    logic signed [15:0] model_pol      [256][6];
    logic signed [15:0] model_cmd      [256][2];
    logic signed [17:0] model_taps     [2][5];
    logic signed [17:0] model_default  [5];
    logic        [47:0] model_acc      [256][7];
    logic        [47:0] model_products [256][7];
    bit                 model_active_set;
    bit                 model_swap_armed;

    // Error reporting

    function automatic void fail(input string message);
        error_count++;
        $display("BENCH FAIL: %s (cycle %0d, %0t)", message, core_cycle, $realtime);
        $error("%s", message);
        if (error_count >= max_errors)
            $finish;
    endfunction

    function automatic void note(input string message);
        $display("[%0t] %s", $realtime, message);
    endfunction

    // Pseudo-random numbers, the same sequence in every simulator

    function automatic logic [31:0] random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic logic [15:0] random_residual();
        case (random_below(4))
            0: return random_word()[15:0];
            1: return 16'(random_below(4001) - 2000);
            2: return 16'(random_below(401) - 200);
            default: return 16'(random_below(16001) - 8000);
        endcase
    endfunction

    // Settings and state at time zero

    task automatic read_settings();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 1;
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
        if (random_state == 0)
            random_state = 32'h1;

        // Whole picoseconds, so that the period is exact
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        clk_high_ns = real'(period_ps / 2) / 1000.0;
        clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;

        // Ring clock near 5 ns, with a period and phase that vary with the seed
        ring_high_ns = real'(2500 + seed % 4) / 1000.0;
        ring_low_ns = real'(2501 + (seed / 4) % 3) / 1000.0;
        ring_phase_ns = real'(100 + (seed * 1237) % 4800) / 1000.0;
        if (test_name == "handshake_reset")
            watchdog_ns = 3.0e6;
        else
            watchdog_ns = 1.0e6;
    endtask

    task automatic initialize_state();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        res_valid = 1'b0;
        res_frame_start = 1'b0;
        res_data = 32'h0;
        ring_in = 1'b0;
        ring_shift = 1'b0;
        ring_capture = 1'b0;
        ring_update = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h00;

        error_count = 0;
        max_errors = 1;
        core_cycle = 0;
        ring_cycle = 0;
        core_pin_low = 1'b1;
        ring_pin_low = 1'b1;
        core_reset_fall = 0;
        core_reset_rise = NEVER;
        core_reset_window_end = NEVER;
        quiet_from = RESET_ACT_CYCLES;
        quiet_until = NEVER;
        core_checks_enabled = 1'b0;
        ring_checks_enabled = 1'b0;
        ring_reset_fall = 0;
        residual_driven_cycle = -1;
        ring_driven_cycle = -1;
        last_cmd_data = 32'h0;

        for (int i = 0; i < SLOT_COUNT; i++) begin
            slot_cycle[i] = -1;
            slot_data[i] = 32'h0;
            slot_optional[i] = 1'b0;
            slot_seen[i] = 1'b0;
            slot_entry[i] = -1;
            slot_tag[i] = -1;
            slot_frame[i] = -1;
            slot_line[i] = -1;
        end
        for (int i = 0; i < TAG_COUNT; i++)
            tag_seen[i] = 1'b0;
        commands_seen = 0;

        frame_count = 0;
        current_frame = -1;
        last_beat_cycle = -1;
        for (int i = 0; i < MAX_FRAMES; i++) begin
            frame_beats[i] = 0;
            frame_gapped[i] = 1'b0;
            frame_commands[i] = 0;
            frame_first_command[i] = -1;
            frame_last_command[i] = -1;
        end
        max_latency = 0;

        expected_count = 0;
        scenario_length = 0;

        ring_lock = 1'b0;
        ring_update_ignored_seen = 1'b0;
        async_busy = 1'b0;
        async_command = 64'h0;
        async_code = 2'b00;
        async_data = 32'h0;

        model_reset();
        clk = 1'b0;
        ring_clk = 1'b0;
    endtask

    // Clocks and watchdog, started once the settings are read

    task automatic run_core_clock();
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    endtask

    task automatic run_ring_clock();
        #(ring_phase_ns);
        forever begin
            #(ring_low_ns) ring_clk = 1'b1;
            #(ring_high_ns) ring_clk = 1'b0;
        end
    endtask

    task automatic run_watchdog();
        while ($realtime < watchdog_ns)
            #1000.0;
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        $finish;
    endtask

    always @(posedge clk)
        core_cycle = core_cycle + 1;

    always @(posedge ring_clk)
        ring_cycle = ring_cycle + 1;

    // Command port checks, sampled in the middle of every cycle

    always @(negedge clk) begin
        if (!core_checks_enabled && core_pin_low && core_cycle >= core_reset_fall + RESET_ACT_CYCLES)
            core_checks_enabled = 1'b1;
        if (core_checks_enabled)
            check_command_port();
        last_cmd_data = cmd_data;
    end

    always @(negedge ring_clk) begin
        if (!ring_checks_enabled && ring_pin_low && ring_cycle >= ring_reset_fall + RESET_ACT_CYCLES)
            ring_checks_enabled = 1'b1;
        if (ring_checks_enabled && $isunknown(ring_out))
            fail("ring_out is unknown");
    end

    function automatic void check_command_port();
        longint beat_cycle;
        int     slot;
        bit     expected_here;
        bit     resetting;

        if ($isunknown({cmd_valid, cmd_data})) begin
            fail($sformatf("cmd_valid or cmd_data unknown: %b %h", cmd_valid, cmd_data));
            return;
        end

        resetting = core_pin_low || core_cycle <= core_reset_window_end;
        if (!cmd_valid && cmd_data !== last_cmd_data && !(resetting && cmd_data === 32'h0))
            fail($sformatf("cmd_data changed from %h to %h with cmd_valid low", last_cmd_data, cmd_data));
        if (core_cycle == core_reset_fall + RESET_ACT_CYCLES && cmd_data !== 32'h0)
            fail($sformatf("cmd_data is %h after the core reset, not zero", cmd_data));
        if (cmd_valid && core_cycle >= quiet_from && core_cycle <= quiet_until)
            fail("cmd_valid during a core reset or before the init sweep could end");

        beat_cycle = core_cycle - LATENCY;
        slot = int'(beat_cycle % SLOT_COUNT);
        expected_here = beat_cycle >= 0 && slot_cycle[slot] == beat_cycle;

        if (cmd_valid) begin
            if (!expected_here) begin
                fail($sformatf("unexpected command %h: no beat %0d cycles earlier should give one%s",
                               cmd_data, LATENCY, late_match_text(cmd_data)));
            end else if (cmd_data !== slot_data[slot]) begin
                fail($sformatf("command %h for the beat of line %0d, expected %h%s",
                               cmd_data, slot_line[slot], slot_data[slot], late_match_text(cmd_data)));
            end else begin
                slot_seen[slot] = 1'b1;
                commands_seen++;
                if (max_latency < LATENCY)
                    max_latency = LATENCY;
                if (slot_entry[slot] >= 0) begin
                    expected_hits[slot_entry[slot]]++;
                    if (expected_hits[slot_entry[slot]] > 1)
                        fail($sformatf("command of line %0d seen twice", slot_line[slot]));
                end
                if (slot_tag[slot] >= 0)
                    tag_seen[slot_tag[slot]] = 1'b1;
                if (slot_frame[slot] >= 0)
                    note_frame_command(slot_frame[slot]);
            end
        end else if (expected_here && !slot_optional[slot]) begin
            fail($sformatf("missing command %h for the beat of line %0d", slot_data[slot], slot_line[slot]));
        end
    endfunction

    // A command at the wrong distance still gives the latency figure its true value
    function automatic string late_match_text(input logic [31:0] data);
        longint candidate;
        int     slot;
        for (int distance = 1; distance < SLOT_COUNT; distance++) begin
            if (distance == LATENCY)
                continue;
            candidate = core_cycle - distance;
            if (candidate < 0)
                break;
            slot = int'(candidate % SLOT_COUNT);
            if (slot_cycle[slot] == candidate && !slot_seen[slot] && slot_data[slot] === data) begin
                slot_seen[slot] = 1'b1;
                if (max_latency < distance)
                    max_latency = distance;
                return $sformatf(" (matches the beat of line %0d, %0d cycles earlier)", slot_line[slot], distance);
            end
        end
        return "";
    endfunction

    function automatic void note_frame_command(input int frame);
        if (frame_first_command[frame] < 0)
            frame_first_command[frame] = core_cycle;
        frame_last_command[frame] = core_cycle;
        frame_commands[frame]++;
    endfunction

    // Residual port

    // A beat lasts one cycle: the port falls back to idle unless the next cycle is driven too
    always @(negedge clk) begin
        if (residual_driven_cycle != core_cycle) begin
            res_valid = 1'b0;
            res_frame_start = 1'b0;
            res_data = 32'h0;
        end
    end

    function automatic void note_beat(input bit valid, input bit frame_start);
        if (!valid)
            return;
        if (frame_start && frame_count < MAX_FRAMES) begin
            current_frame = frame_count;
            frame_count++;
        end else if (current_frame >= 0 && last_beat_cycle != core_cycle - 1) begin
            frame_gapped[current_frame] = 1'b1;
        end
        if (current_frame >= 0)
            frame_beats[current_frame]++;
        last_beat_cycle = core_cycle;
    endfunction

    task automatic drive_cycle(input bit valid, input bit frame_start, input logic [31:0] data);
        @(negedge clk);
        residual_driven_cycle = core_cycle;
        res_valid = valid;
        res_frame_start = frame_start;
        res_data = data;
        note_beat(valid, frame_start);
    endtask

    task automatic drive_idle(input int cycles);
        repeat (cycles)
            drive_cycle(1'b0, 1'b0, 32'h0);
    endtask

    function automatic void expect_command(input logic [31:0] data, input bit optional,
                                           input int entry, input int tag, input int line);
        int slot;
        slot = int'(core_cycle % SLOT_COUNT);
        slot_cycle[slot] = core_cycle;
        slot_data[slot] = data;
        slot_optional[slot] = optional;
        slot_seen[slot] = 1'b0;
        slot_entry[slot] = entry;
        slot_tag[slot] = tag;
        slot_frame[slot] = res_valid ? current_frame : -1;
        slot_line[slot] = line;
    endfunction

    // Commands of beats still in the pipeline when a reset starts may be lost
    function automatic void release_in_flight(input longint reset_cycle);
        for (int i = 0; i < SLOT_COUNT; i++)
            if (slot_cycle[i] >= reset_cycle - LATENCY - 1 && slot_cycle[i] <= reset_cycle)
                slot_optional[i] = 1'b1;
    endfunction

    // Resets

    task automatic core_reset(input int cycles, input bit beats_during_reset);
        @(negedge clk);
        rst_n = 1'b0;
        res_valid = 1'b0;
        res_frame_start = 1'b0;
        res_data = 32'h0;
        core_pin_low = 1'b1;
        core_reset_fall = core_cycle;
        core_reset_window_end = NEVER;
        quiet_from = core_cycle + RESET_ACT_CYCLES;
        quiet_until = NEVER;
        release_in_flight(core_cycle);
        model_reset();
        for (int i = 0; i < cycles; i++) begin
            if (beats_during_reset)
                drive_cycle(1'b1, random_below(4) == 0, random_word());
            else
                @(negedge clk);
        end
        rst_n = 1'b1;
        res_valid = 1'b0;
        res_frame_start = 1'b0;
        res_data = 32'h0;
        core_pin_low = 1'b0;
        core_reset_rise = core_cycle;
        core_reset_window_end = core_cycle + RESET_ACT_CYCLES - 1;
        quiet_until = core_cycle + RESET_QUIET_CYCLES;
    endtask

    // Returns at the falling edge before the first ring cycle after the reset has ended
    task automatic ring_reset(input int cycles);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_in = 1'b0;
        ring_shift = 1'b0;
        ring_capture = 1'b0;
        ring_update = 1'b0;
        ring_pin_low = 1'b1;
        ring_reset_fall = ring_cycle;
        repeat (cycles)
            @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_pin_low = 1'b0;
        repeat (RESET_ACT_CYCLES - 2)
            @(negedge ring_clk);
    endtask

    task automatic start_resets();
        core_pin_low = 1'b1;
        ring_pin_low = 1'b1;
        fork
            begin
                repeat (10)
                    @(negedge ring_clk);
                ring_rst_n = 1'b1;
                ring_pin_low = 1'b0;
                repeat (RESET_ACT_CYCLES - 2)
                    @(negedge ring_clk);
            end
            begin
                repeat (16)
                    @(negedge clk);
                rst_n = 1'b1;
                core_pin_low = 1'b0;
                core_reset_rise = core_cycle;
                core_reset_window_end = core_cycle + RESET_ACT_CYCLES - 1;
                quiet_until = core_cycle + RESET_QUIET_CYCLES;
            end
        join
    endtask

    // Ring node driver: inputs change on the falling edge, away from the sampling edge, and last one cycle

    always @(negedge ring_clk) begin
        if (ring_driven_cycle != ring_cycle) begin
            ring_in = 1'b0;
            ring_shift = 1'b0;
            ring_capture = 1'b0;
            ring_update = 1'b0;
        end
    end

    function automatic logic [63:0] ring_word(input logic [3:0] operation, input logic [3:0] target,
                                              input logic [7:0] address, input logic [31:0] data);
        return {16'h0000, operation, target, address, data};
    endfunction

    task automatic ring_step(input bit shift, input bit capture, input bit update, input bit data_in,
                             output logic data_out);
        @(negedge ring_clk);
        ring_driven_cycle = ring_cycle;
        data_out = ring_out;
        ring_shift = shift;
        ring_capture = capture;
        ring_update = update;
        ring_in = data_in;
    endtask

    task automatic ring_idle();
        logic unused;
        ring_step(1'b0, 1'b0, 1'b0, 1'b0, unused);
    endtask

    task automatic ring_update_step();
        logic unused;
        ring_step(1'b0, 1'b0, 1'b1, 1'b0, unused);
    endtask

    task automatic ring_capture_step();
        logic unused;
        ring_step(1'b0, 1'b1, 1'b0, 1'b0, unused);
    endtask

    // One shift a bit: the word goes in LSB first while SR[0] comes out
    task automatic ring_exchange(input logic [63:0] word_in, output logic [63:0] word_out);
        logic data_out;
        for (int i = 0; i < 64; i++) begin
            ring_step(1'b1, 1'b0, 1'b0, word_in[i], data_out);
            word_out[i] = data_out;
        end
    endtask

    task automatic ring_acquire();
        wait (!ring_lock);
        ring_lock = 1'b1;
    endtask

    task automatic ring_release();
        ring_lock = 1'b0;
    endtask

    function automatic void check_capture_word(input logic [63:0] word);
        if ($isunknown(word))
            fail($sformatf("capture word has unknown bits: %h", word));
        else if (word[63:37] != 0)
            fail($sformatf("capture word bits 63:37 not zero: %h", word));
        if (word[UPDATE_IGNORED])
            ring_update_ignored_seen = 1'b1;
    endfunction

    task automatic ring_read_capture(output logic [63:0] word);
        ring_capture_step();
        ring_exchange(64'h0, word);
        check_capture_word(word);
    endtask

    task automatic ring_poll(input int poll_limit, output logic [63:0] word);
        int polls;
        repeat (RING_FIRST_POLL_DELAY)
            ring_idle();
        polls = 0;
        forever begin
            ring_read_capture(word);
            if (word[RESULT_NEW])
                break;
            polls++;
            if (polls >= poll_limit) begin
                fail($sformatf("no result after %0d polls", polls));
                break;
            end
        end
    endtask

    task automatic ring_command(input logic [63:0] command, output logic [1:0] code, output logic [31:0] data);
        logic [63:0] unused;
        logic [63:0] word;
        ring_acquire();
        ring_update_ignored_seen = 1'b0;
        ring_exchange(command, unused);
        ring_update_step();
        ring_poll(RING_POLL_LIMIT, word);
        ring_release();
        if (ring_update_ignored_seen)
            fail($sformatf("update_ignored set for command %h", command));
        code = word[33:32];
        data = word[31:0];
    endtask

    // Register and staging helpers

    task automatic ring_expect(input logic [63:0] command, input logic [1:0] code_expected,
                               input logic [31:0] data_expected, input string what);
        logic [1:0]  code;
        logic [31:0] data;
        ring_command(command, code, data);
        if (code !== code_expected || data !== data_expected)
            fail($sformatf("%s: result %0d/%h, expected %0d/%h", what, code, data, code_expected, data_expected));
    endtask

    task automatic reg_read(input logic [7:0] index, output logic [31:0] value);
        logic [1:0] code;
        ring_command(ring_word(CMD_READ_REG, 4'd0, index, 32'h0), code, value);
        if (code !== RESULT_OK)
            fail($sformatf("READ_REG %h ended with code %0d", index, code));
    endtask

    task automatic reg_write(input logic [7:0] index, input logic [31:0] value);
        ring_expect(ring_word(CMD_WRITE_REG, 4'd0, index, value), RESULT_OK, 32'h0,
                    $sformatf("WRITE_REG %h", index));
        if (index >= REG_DEFAULT_TAP0 && index < REG_DEFAULT_TAP0 + 5)
            model_default[index - REG_DEFAULT_TAP0] = value[17:0];
    endtask

    task automatic reg_expect(input logic [7:0] index, input logic [31:0] value, input string what);
        logic [31:0] actual;
        reg_read(index, actual);
        if (actual !== value)
            fail($sformatf("%s: register %h reads %h, expected %h", what, index, actual, value));
    endtask

    task automatic stage_write(input int segment, input logic [31:0] value);
        ring_expect(ring_word(CMD_WRITE_STAGE, 4'd0, 8'(segment), value), RESULT_OK, 32'h0,
                    $sformatf("WRITE_STAGE %0d", segment));
    endtask

    task automatic stage_expect(input int segment, input logic [31:0] value, input string what);
        ring_expect(ring_word(CMD_READ_STAGE, 4'd0, 8'(segment), 32'h0), RESULT_OK, value,
                    $sformatf("%s: READ_STAGE %0d", what, segment));
    endtask

    task automatic poll_status(input logic [31:0] mask, output logic [31:0] status);
        int polls;
        polls = 0;
        forever begin
            reg_read(REG_STATUS, status);
            if ((status & mask) == 0)
                break;
            polls++;
            if (polls >= STATUS_POLL_LIMIT) begin
                fail($sformatf("STATUS stayed %h under mask %h for %0d polls", status, mask, polls));
                break;
            end
        end
    endtask

    task automatic wait_init_done();
        logic [31:0] status;
        poll_status(32'h1 << INIT_BUSY, status);
    endtask

    task automatic wait_stats_idle();
        logic [31:0] status;
        poll_status(32'h1 << STATS_BUSY, status);
    endtask

    // Reference of the lanes and the statistics, for full frames

    function automatic logic signed [15:0] saturate16(input longint value);
        if (value > 32767)
            return 16'sh7FFF;
        if (value < -32768)
            return 16'sh8000;
        return 16'(value);
    endfunction

    function automatic void model_reset();
        for (int m = 0; m < 256; m++) begin
            for (int j = 0; j < 6; j++)
                model_pol[m][j] = 16'sh0;
            model_cmd[m][0] = 16'sh0;
            model_cmd[m][1] = 16'sh0;
            for (int k = 0; k < 7; k++) begin
                model_acc[m][k] = 48'h0;
                model_products[m][k] = 48'h0;
            end
        end
        for (int s = 0; s < 2; s++)
            for (int j = 0; j < 5; j++)
                model_taps[s][j] = (j == 0) ? 18'sh10000 : 18'sh0;
        for (int j = 0; j < 5; j++)
            model_default[j] = (j == 0) ? 18'sh10000 : 18'sh0;
        model_active_set = 1'b0;
        model_swap_armed = 1'b0;
    endfunction

    function automatic void model_frame_start();
        if (model_swap_armed) begin
            model_active_set = !model_active_set;
            model_swap_armed = 1'b0;
        end
    endfunction

    function automatic logic [15:0] model_lane(input int mode, input logic signed [15:0] residual);
        longint pol;
        longint sum;
        logic signed [15:0] command;
        pol = saturate16(longint'(residual) + longint'(model_cmd[mode][1]));
        sum = longint'(model_taps[model_active_set][0]) * pol;
        for (int j = 1; j < 5; j++)
            sum += longint'(model_taps[model_active_set][j]) * longint'(model_pol[mode][j - 1]);
        command = saturate16((sum + 32768) >>> 16);

        model_products[mode][0] = 48'(pol * pol);
        for (int k = 1; k < 7; k++)
            model_products[mode][k] = 48'(pol * longint'(model_pol[mode][k - 1]));

        for (int j = 5; j > 0; j--)
            model_pol[mode][j] = model_pol[mode][j - 1];
        model_pol[mode][0] = 16'(pol);
        model_cmd[mode][1] = model_cmd[mode][0];
        model_cmd[mode][0] = command;
        return command;
    endfunction

    function automatic void model_complete_pass();
        for (int m = 0; m < 256; m++)
            for (int k = 0; k < 7; k++)
                model_acc[m][k] = model_acc[m][k] + model_products[m][k];
    endfunction

    function automatic void model_reload();
        for (int j = 0; j < 5; j++)
            model_taps[!model_active_set][j] = model_default[j];
    endfunction

    task automatic drive_model_beat(input int pair, input logic [15:0] residual0, input logic [15:0] residual1,
                                    input bit optional);
        logic [15:0] command0;
        logic [15:0] command1;
        if (pair == 0)
            model_frame_start();
        command0 = model_lane(2 * pair, residual0);
        command1 = model_lane(2 * pair + 1, residual1);
        drive_cycle(1'b1, pair == 0, {residual1, residual0});
        expect_command({command1, command0}, optional, -1, -1, pair);
    endtask

    task automatic drive_model_frame(input int beats, input int gap_percent);
        for (int pair = 0; pair < beats; pair++) begin
            while (random_below(100) < gap_percent)
                drive_cycle(1'b0, 1'b0, 32'h0);
            drive_model_beat(pair, random_residual(), random_residual(), 1'b0);
        end
    endtask

    // Case runs: interpret NAME.scn and check against NAME.exp

    task automatic load_case(input string name);
        string scenario_path;
        string expected_path;
        int    line;

        scenario_path = {"tests/cases/", name, ".scn"};
        expected_path = {"tests/cases/", name, ".exp"};
        for (int i = 0; i < SCENARIO_DEPTH; i++) begin
            scenario[i] = '1;
            line_to_expected[i] = -1;
        end
        for (int i = 0; i < EXPECTED_DEPTH; i++) begin
            expected[i] = '1;
            expected_hits[i] = 0;
        end
        $readmemh(scenario_path, scenario);
        $readmemh(expected_path, expected);

        scenario_length = 0;
        while (scenario_length < SCENARIO_DEPTH && scenario[scenario_length][95:88] !== 8'hFF
               && scenario[scenario_length][95:88] !== OP_END)
            scenario_length++;
        if (scenario_length >= SCENARIO_DEPTH || scenario[scenario_length][95:88] !== OP_END) begin
            fail($sformatf("%s has no END entry (missing, empty or unreadable)", scenario_path));
            return;
        end
        scenario_length++;

        expected_count = 0;
        while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== '1) begin
            line = int'(expected[expected_count][62:32]);
            if ($isunknown(expected[expected_count]) || line >= scenario_length
                || scenario[line][95:88] !== OP_BEAT)
                fail($sformatf("%s entry %0d names line %0d, which is no BEAT", expected_path,
                               expected_count, line));
            else if (line_to_expected[line] >= 0)
                fail($sformatf("%s names line %0d twice", expected_path, line));
            else
                line_to_expected[line] = expected_count;
            expected_count++;
        end
        note($sformatf("case %s: %0d entries, %0d expected commands", name, scenario_length, expected_count));
        watchdog_ns = $realtime + case_time_limit_ns();
    endtask

    // Generous bound on the case's length: a ring command takes about 1 us, a solver run about 130 us
    function automatic real case_time_limit_ns();
        real limit;
        limit = 100.0e3;
        for (int i = 0; i < scenario_length; i++) begin
            case (scenario[i][95:88])
                OP_BEAT: limit += 4.0 * period_ns;
                OP_IDLE: limit += 4.0 * period_ns * real'(scenario[i][87:64]);
                OP_RING, OP_RING_ASYNC, OP_RESET_CORE, OP_RESET_RING: limit += 10.0e3;
                OP_WAIT_SOLVER, OP_WAIT_IDLE: limit += 500.0e3;
                default: limit += 0.0;
            endcase
        end
        return limit;
    endfunction

    task automatic check_expect_entry(input int index, input logic [1:0] code, input logic [31:0] data,
                                      input string what);
        logic [95:0] entry;
        entry = scenario[index];
        if (entry[95:88] !== OP_EXPECT) begin
            fail($sformatf("line %0d: %s is not followed by an EXPECT", index - 1, what));
            return;
        end
        if (code !== entry[65:64])
            fail($sformatf("line %0d: %s %h ended with code %0d, expected %0d", index - 1, what,
                           scenario[index - 1][63:0], code, entry[65:64]));
        else if (!entry[72] && data !== entry[31:0])
            fail($sformatf("line %0d: %s %h returned %h, expected %h", index - 1, what,
                           scenario[index - 1][63:0], data, entry[31:0]));
    endtask

    task automatic wait_background();
        wait (!async_busy);
    endtask

    task automatic run_case(input string name);
        logic [95:0] entry;
        logic  [7:0] operation;
        logic [23:0] argument;
        logic [63:0] payload;
        logic  [1:0] code;
        logic [31:0] data;
        logic [31:0] status;
        int          index;
        int          async_line;

        load_case(name);
        if (error_count > 0)
            return;

        index = 0;
        async_line = -1;
        while (index < scenario_length) begin
            entry = scenario[index];
            operation = entry[95:88];
            argument = entry[87:64];
            payload = entry[63:0];

            if (operation == OP_END) begin
                break;
            end else if (operation == OP_BEAT) begin
                drive_cycle(argument[0], argument[1], payload[31:0]);
                if (line_to_expected[index] >= 0)
                    expect_command(expected[line_to_expected[index]][31:0], expected[line_to_expected[index]][63],
                                   line_to_expected[index], -1, index);
                index++;
            end else if (operation == OP_IDLE) begin
                drive_idle(int'(argument));
                index++;
            end else if (operation == OP_RING) begin
                wait_background();
                ring_command(payload, code, data);
                check_expect_entry(index + 1, code, data, "RING");
                index += 2;
            end else if (operation == OP_WAIT_SOLVER) begin
                wait_background();
                poll_status((32'h1 << SOLVER_BUSY) | (32'h1 << STATS_BUSY), status);
                index++;
            end else if (operation == OP_RESET_CORE) begin
                core_reset(int'(argument), 1'b0);
                index++;
            end else if (operation == OP_WAIT_IDLE) begin
                wait_background();
                poll_status((32'h1 << INIT_BUSY) | (32'h1 << SOLVER_BUSY) | (32'h1 << STATS_BUSY), status);
                index++;
            end else if (operation == OP_RING_ASYNC) begin
                wait_background();
                async_command = payload;
                async_line = index;
                async_busy = 1'b1;
                fork
                    begin
                        ring_command(async_command, async_code, async_data);
                        async_busy = 1'b0;
                    end
                join_none
                index++;
            end else if (operation == OP_RING_JOIN) begin
                if (async_line < 0)
                    fail($sformatf("line %0d: RING_JOIN without RING_ASYNC", index));
                wait_background();
                check_expect_entry(index + 1, async_code, async_data,
                                   $sformatf("RING_ASYNC of line %0d", async_line));
                async_line = -1;
                index += 2;
            end else if (operation == OP_RESET_RING) begin
                wait_background();
                ring_acquire();
                ring_reset(int'(argument));
                ring_release();
                index++;
            end else if (operation == OP_MARKER) begin
                index++;
            end else if (operation == OP_EXPECT) begin
                fail($sformatf("line %0d: EXPECT without a command before it", index));
                break;
            end else begin
                fail($sformatf("line %0d: unknown operation %h", index, operation));
                break;
            end
            if (error_count > 0)
                break;
        end

        if (async_line >= 0) begin
            wait_background();
            fail($sformatf("RING_ASYNC of line %0d never joined", async_line));
        end
        drive_idle(4 * LATENCY);

        for (int i = 0; i < expected_count; i++)
            if (!expected[i][63] && expected_hits[i] != 1)
                fail($sformatf("expected command of line %0d (%h) seen %0d times", int'(expected[i][62:32]),
                               expected[i][31:0], expected_hits[i]));
    endtask

    // Throughput and latency figures of the workload

    task automatic report_figures();
        longint frame_cycles;
        longint span;
        int     frames_measured;
        frame_cycles = 0;
        frames_measured = 0;
        for (int f = 0; f < frame_count && f < MAX_FRAMES; f++) begin
            if (frame_beats[f] == 128 && !frame_gapped[f] && frame_commands[f] == 128) begin
                span = frame_last_command[f] - frame_first_command[f] + 1;
                if (span > frame_cycles)
                    frame_cycles = span;
                frames_measured++;
            end
        end
        if (frames_measured == 0 || max_latency == 0) begin
            fail("no frame of 128 consecutive beats came through, so the figures can't be measured");
            return;
        end
        note($sformatf("%0d commands, %0d frames of 128 consecutive beats measured", commands_seen, frames_measured));
        $display("FIGURE latency_cycles %0d", max_latency);
        $display("FIGURE frame_cycles %0d", frame_cycles);
    endtask

    // Ring reset alone

    task automatic ring_reset_handshake_sweep();
        logic [63:0] unused;
        logic [63:0] word;
        logic [31:0] previous;
        logic [31:0] value;
        int          segment;
        int          executed;

        executed = 0;
        for (int offset = 0; offset < 12; offset++) begin
            segment = offset % 8;
            previous = random_word() | 32'h1;
            value = ~previous;
            stage_write(segment, previous);

            ring_acquire();
            ring_exchange(ring_word(CMD_WRITE_STAGE, 4'd0, 8'(segment), value), unused);
            ring_update_step();
            repeat (offset)
                ring_idle();
            ring_reset(8);

            // First ring cycle after the reset: a capture, or the next command straight away
            if (offset % 2 == 0) begin
                ring_capture_step();
                ring_exchange(ring_word(CMD_READ_STAGE, 4'd0, 8'(segment), 32'h0), word);
                if (word[63:36] != 0 || word[34:0] != 0)
                    fail($sformatf("capture word after a ring reset is %h, expected no result and zero data", word));
            end else begin
                ring_exchange(ring_word(CMD_READ_STAGE, 4'd0, 8'(segment), 32'h0), unused);
            end
            ring_update_ignored_seen = 1'b0;
            ring_update_step();
            ring_poll(RING_POLL_LIMIT, word);
            ring_release();

            if (word[33:32] !== RESULT_OK || (word[31:0] !== previous && word[31:0] !== value))
                fail($sformatf("ring reset %0d cycles after the update: READ_STAGE gave %0d/%h, expected %h or %h",
                               offset, word[33:32], word[31:0], previous, value));
            if (ring_update_ignored_seen)
                fail("update_ignored set after a ring reset");
            if (word[31:0] === value)
                executed++;
            stage_expect(segment, word[31:0], "staging after the command that followed a ring reset");
        end
        note($sformatf("ring reset across a handshake: %0d of 12 interrupted writes executed", executed));
    endtask

    task automatic check_acc_word(input int mode, input string what);
        logic [255:0] lags;
        ring_expect(ring_word(CMD_READ_SRAM, TARGET_ACC_LO, 8'(mode), 32'h0), RESULT_OK, 32'h0,
                    $sformatf("%s: READ_SRAM u_acc_lo %0d", what, mode));
        lags = {16'h0, model_acc[mode][4], model_acc[mode][3], model_acc[mode][2], model_acc[mode][1],
                model_acc[mode][0]};
        for (int segment = 0; segment < 8; segment++)
            stage_expect(segment, lags[32 * segment +: 32], $sformatf("%s: u_acc_lo %0d", what, mode));
        ring_expect(ring_word(CMD_READ_SRAM, TARGET_ACC_HI, 8'(mode), 32'h0), RESULT_OK, 32'h0,
                    $sformatf("%s: READ_SRAM u_acc_hi %0d", what, mode));
        lags = {160'h0, model_acc[mode][6], model_acc[mode][5]};
        for (int segment = 0; segment < 8; segment++)
            stage_expect(segment, lags[32 * segment +: 32], $sformatf("%s: u_acc_hi %0d", what, mode));
    endtask

    // A command that waits behind a statistics pass, a ring reset and a new command at once
    task automatic ring_reset_behind_pass(input int trial, input int mode, input int reset_delay);
        logic [63:0] unused;
        logic [63:0] word;
        logic [31:0] marker;
        logic [47:0] lag_before;
        logic [47:0] lag_after;

        marker = 32'hA5A5_0000 | 32'(trial);
        stage_write(0, marker);
        lag_before = model_acc[mode][0];

        ring_acquire();
        ring_exchange(ring_word(CMD_READ_SRAM, TARGET_ACC_LO, 8'(mode), 32'h0), unused);
        drive_model_frame(128, 0);
        drive_idle(60);
        lag_after = model_acc[mode][0] + model_products[mode][0];
        ring_update_step();
        repeat (reset_delay)
            ring_idle();
        ring_reset(8);
        ring_exchange(ring_word(CMD_READ_STAGE, 4'd0, 8'd0, 32'h0), unused);
        ring_update_ignored_seen = 1'b0;
        ring_update_step();
        ring_poll(RING_POLL_LIMIT, word);
        ring_release();

        if (word[33:32] !== RESULT_OK || (word[31:0] !== lag_before[31:0] && word[31:0] !== lag_after[31:0]))
            fail($sformatf("command after a ring reset behind a pass: %0d/%h, expected lag 0 of mode %0d (%h or %h)",
                           word[33:32], word[31:0], mode, lag_before[31:0], lag_after[31:0]));
        if (word[31:0] === marker)
            fail("the command behind the pass never ran");

        wait_stats_idle();
        model_complete_pass();
        reg_expect(REG_BATCH_COUNT, 32'(trial + 1), "completed passes");
    endtask

    task automatic update_while_busy();
        logic [63:0] unused;
        logic [63:0] word;
        int          polls;

        ring_acquire();
        ring_update_ignored_seen = 1'b0;
        ring_exchange(ring_word(CMD_READ_SRAM, TARGET_ACC_LO, 8'd3, 32'h0), unused);
        drive_model_frame(128, 0);
        drive_idle(60);
        ring_update_step();
        ring_exchange(ring_word(CMD_WRITE_REG, 4'd0, REG_LOADING, 32'h1234), unused);
        ring_update_step();
        ring_idle();
        ring_read_capture(word);
        if (!word[UPDATE_IGNORED])
            fail("an update during a command did not set update_ignored");
        polls = 0;
        while (!word[RESULT_NEW] && polls < RING_POLL_LIMIT) begin
            ring_read_capture(word);
            if (word[UPDATE_IGNORED])
                fail("update_ignored not cleared by the capture");
            polls++;
        end
        ring_release();
        if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h0)
            fail($sformatf("READ_SRAM behind a pass returned %0d/%h", word[33:32], word[31:0]));
        reg_expect(REG_LOADING, LOADING_RESET, "LOADING after an ignored update");
        wait_stats_idle();
        model_complete_pass();
    endtask

    function automatic logic [255:0] tap_word(input logic signed [17:0] even_taps [5],
                                              input logic signed [17:0] odd_taps [5]);
        logic [255:0] word;
        word = 256'h0;
        for (int j = 0; j < 5; j++) begin
            word[18 * j +: 18] = even_taps[j];
            word[90 + 18 * j +: 18] = odd_taps[j];
        end
        return word;
    endfunction

    task automatic check_tap_word(input int set, input int pair, input logic [255:0] word, input int segments,
                                  input string what);
        ring_expect(ring_word(CMD_READ_SRAM, TARGET_TAPS, 8'(128 * set + pair), 32'h0), RESULT_OK, 32'h0,
                    $sformatf("%s: READ_SRAM u_taps set %0d pair %0d", what, set, pair));
        for (int segment = 0; segment < segments; segment++)
            stage_expect(segment, word[32 * segment +: 32], $sformatf("%s: tap word %0d/%0d", what, set, pair));
    endtask

    // A RELOAD takes over a hundred cycles, so its handshake spans many ring cycles
    task automatic ring_reset_across_reload();
        logic [63:0] unused;
        logic [63:0] word;

        for (int offset = 0; offset < 36; offset++) begin
            reg_write(REG_DEFAULT_TAP0, 32'(random_below(1 << 18)));
            ring_acquire();
            ring_exchange(ring_word(CMD_RELOAD, 4'd0, 8'd0, 32'h0), unused);
            ring_update_step();
            repeat (offset)
                ring_idle();
            ring_reset(8);
            ring_exchange(ring_word(CMD_READ_REG, 4'd0, REG_LOADING, 32'h0), unused);
            ring_update_ignored_seen = 1'b0;
            ring_update_step();
            ring_poll(RING_POLL_LIMIT, word);
            ring_release();
            if (word[33:32] !== RESULT_OK || word[31:0] !== 32'h1357)
                fail($sformatf("ring reset %0d cycles into a RELOAD: the next command returned %0d/%h",
                               offset, word[33:32], word[31:0]));
            if (ring_update_ignored_seen)
                fail("update_ignored set after a ring reset");
            model_reload();
            check_tap_word(1, random_below(128), tap_word(model_taps[1], model_taps[1]), 1,
                           $sformatf("RELOAD cut by a ring reset after %0d cycles", offset));
        end
    endtask

    task automatic run_ring_reset();
        logic [31:0] status;

        reg_write(REG_LOADING, 32'h1357);
        reg_write(REG_STATUS, 32'h1 << CORE_RESET_SEEN);
        ring_reset_handshake_sweep();
        ring_reset_across_reload();
        reg_expect(REG_LOADING, 32'h1357, "configuration kept by a ring reset");
        reg_expect(REG_STATUS, 32'h0, "STATUS kept by a ring reset");

        reg_write(REG_LOADING, LOADING_RESET);
        reg_write(REG_CONTROL, 32'h1);
        ring_reset_behind_pass(0, 255, 1);
        ring_reset_behind_pass(1, 128, 3);
        ring_reset_behind_pass(2, 7, 6);
        check_acc_word(255, "lags after three passes");
        check_acc_word(6, "lags after three passes");

        update_while_busy();
        reg_expect(REG_BATCH_COUNT, 32'd4, "completed passes");
        reg_read(REG_STATUS, status);
        if (status[STATS_OVERRUN] || status[FRAME_ERROR] || status[INPUT_DROPPED])
            fail($sformatf("STATUS %h after ring resets and full frames", status));
        check_acc_word(3, "lags after four passes");
    endtask

    // Core reset across a handshake

    localparam int KIND_WRITE_REG   = 0;
    localparam int KIND_WRITE_STAGE = 1;
    localparam int KIND_READ_STAGE  = 2;

    task automatic handshake_with_reset(input int kind, input int offset, output logic [1:0] code,
                                        output logic [31:0] data);
        logic [63:0] unused;
        logic [63:0] word;
        logic [63:0] command;
        logic [31:0] value;
        int          segment;
        bit          reset_done;

        segment = (offset + kind) % 8;
        value = random_word() | 32'h0000_8001;
        case (kind)
            KIND_WRITE_REG: command = ring_word(CMD_WRITE_REG, 4'd0, REG_LOADING, {16'h0, value[15:0]});
            KIND_WRITE_STAGE: command = ring_word(CMD_WRITE_STAGE, 4'd0, 8'(segment), value);
            default: begin
                stage_write(segment, value);
                command = ring_word(CMD_READ_STAGE, 4'd0, 8'(segment), 32'h0);
            end
        endcase

        reset_done = 1'b0;
        ring_acquire();
        ring_exchange(command, unused);
        ring_update_step();
        fork
            begin
                @(posedge ring_clk);
                repeat (offset)
                    @(negedge clk);
                core_reset(8, 1'b0);
                reset_done = 1'b1;
            end
        join_none
        ring_poll(RING_POLL_LIMIT, word);
        wait (reset_done);
        ring_release();
        code = word[33:32];
        data = word[31:0];

        if (code === RESULT_OK) begin
            if (kind == KIND_READ_STAGE && data !== value)
                fail($sformatf("READ_STAGE across a core reset at %0d returned %h, expected %h", offset, data, value));
            if (kind != KIND_READ_STAGE && data !== 32'h0)
                fail($sformatf("write across a core reset at %0d returned data %h", offset, data));
        end else if (code !== RESULT_ABORTED) begin
            fail($sformatf("command across a core reset at %0d ended with code %0d", offset, code));
        end

        wait_init_done();
        reg_expect(REG_STATUS, 32'h1 << CORE_RESET_SEEN, "STATUS after a core reset");
        reg_write(REG_STATUS, 32'h1 << CORE_RESET_SEEN);
        reg_expect(REG_STATUS, 32'h0, "STATUS after clearing core_reset_seen");
        if (kind == KIND_WRITE_REG)
            reg_expect(REG_LOADING, LOADING_RESET, "LOADING after a core reset across its write");
        else if (kind == KIND_WRITE_STAGE) begin
            value = random_word();
            stage_write(segment, value);
            stage_expect(segment, value, "staging after a core reset");
        end
    endtask

    task automatic run_handshake_reset();
        logic [63:0] unused;
        logic [63:0] word;
        logic  [1:0] code;
        logic [31:0] data;
        int          aborted [3];
        int          completed [3];

        // Every clk offset across one handshake, then a few after it has settled
        for (int kind = KIND_WRITE_REG; kind <= KIND_READ_STAGE; kind++) begin
            aborted[kind] = 0;
            completed[kind] = 0;
            for (int offset = 0; offset < 40; offset++) begin
                handshake_with_reset(kind, offset, code, data);
                if (code === RESULT_ABORTED)
                    aborted[kind]++;
                else
                    completed[kind]++;
                // By then the ring has taken the result, whatever the clocks' phase
                if (offset >= 32 && code !== RESULT_OK)
                    fail($sformatf("core reset %0d cycles after the update aborted a finished command", offset));
            end
            note($sformatf("core reset across %s: %0d completed, %0d aborted",
                           kind == KIND_WRITE_REG ? "WRITE_REG" : kind == KIND_WRITE_STAGE ? "WRITE_STAGE" : "READ_STAGE",
                           completed[kind], aborted[kind]));
        end

        // Request raised while the core is held in reset
        ring_acquire();
        ring_exchange(ring_word(CMD_WRITE_REG, 4'd0, REG_LOADING, 32'h2222), unused);
        fork
            core_reset(16, 1'b0);
            begin
                repeat (2)
                    @(negedge clk);
                ring_update_step();
            end
        join
        ring_poll(RING_POLL_LIMIT, word);
        ring_release();
        if (word[33:32] !== RESULT_ABORTED)
            fail($sformatf("request held across a core reset ended with code %0d, expected ABORTED", word[33:32]));
        wait_init_done();
        reg_expect(REG_LOADING, LOADING_RESET, "LOADING after an aborted write");

        // Request raised in the sweep, after its fourth cycle
        ring_acquire();
        ring_exchange(ring_word(CMD_WRITE_REG, 4'd0, REG_LOADING, 32'h3333), unused);
        core_reset(8, 1'b0);
        repeat (100)
            @(negedge clk);
        ring_update_step();
        ring_poll(RING_POLL_LIMIT, word);
        ring_release();
        if (word[33:32] !== RESULT_OK)
            fail($sformatf("request raised during the init sweep ended with code %0d, expected OK", word[33:32]));
        reg_expect(REG_LOADING, 32'h3333, "LOADING written during the init sweep");
    endtask

    // Both resets

    task automatic random_configuration();
        reg_write(REG_LOADING, random_word() & 32'hFFFF);
        reg_write(REG_BATCH_LENGTH, 32'h8000 | (random_word() & 32'h7FFF));
        reg_write(REG_DEFAULT_TAP0, 32'h8000 + 32'(random_below(32768)));
        for (int j = 1; j < 5; j++)
            reg_write(REG_DEFAULT_TAP0 + 8'(j), 32'(random_below(16384) - 8192) & 32'h3FFFF);
        reg_write(REG_CONTROL, 32'(random_below(2)));
        if (random_below(2) == 1) begin
            ring_expect(ring_word(CMD_RELOAD, 4'd0, 8'd0, 32'h0), RESULT_OK, 32'h0, "RELOAD");
            model_reload();
            ring_expect(ring_word(CMD_SWAP, 4'd0, 8'd0, 32'h0), RESULT_OK, 32'h0, "SWAP");
            model_swap_armed = 1'b1;
        end
    endtask

    // A frame start every cycle from the first cycle after the core reset, so the first beat that the
    // core accepts marks the end of its sweep. Each beat is a one-beat frame of pair 0. A write-back
    // lands nine cycles after its beat, so the command field that the lanes read stays at the sweep's
    // zero for the first eighteen accepted frames, and with the reset taps each command equals its
    // residual. The probe is short enough that no more than eighteen are accepted.
    task automatic probe_after_core_reset(input int first_tag, output int first_accepted, output int accepted);
        logic [31:0] data;
        longint      rise;
        longint      first_cycle;
        int          length;

        rise = core_reset_rise;
        length = 270;
        for (int i = 0; i < length; i++)
            tag_seen[first_tag + i] = 1'b0;
        for (int i = 0; i < length; i++) begin
            data = random_word();
            drive_cycle(1'b1, 1'b1, data);
            if (i == 0)
                first_cycle = core_cycle;
            expect_command(data, 1'b1, -1, first_tag + i, -1);
        end
        drive_idle(2 * LATENCY);

        first_accepted = -1;
        accepted = 0;
        for (int i = 0; i < length; i++) begin
            if (tag_seen[first_tag + i]) begin
                if (first_accepted < 0)
                    first_accepted = i;
                accepted++;
            end else if (first_accepted >= 0) begin
                fail($sformatf("beat %0d after the core reset gave no command, though beat %0d did", i,
                               first_accepted));
            end
        end
        if (first_accepted < 0)
            fail("no beat after the core reset was accepted");
        else if (first_cycle + first_accepted < rise + 255 || first_cycle + first_accepted > rise + 269)
            fail($sformatf("first beat accepted %0d cycles after the reset pin rose, outside the sweep's bounds",
                           first_cycle + first_accepted - rise));
        else
            note($sformatf("first beat accepted %0d cycles after the reset pin rose",
                           first_cycle + first_accepted - rise));
    endtask

    // One-beat frames of zero residuals on a cleared history give zero commands
    task automatic saturate_frame_errors();
        for (int i = 0; i < 65540; i++) begin
            drive_cycle(1'b1, 1'b1, 32'h0);
            expect_command(32'h0, 1'b0, -1, -1, 0);
        end
        drive_idle(2 * LATENCY);
        reg_expect(REG_FRAME_ERROR_COUNT, 32'hFFFF, "FRAME_ERROR_COUNT after 65,539 short frames");
        reg_expect(REG_STATUS, (32'h1 << CORE_RESET_SEEN) | (32'h1 << FRAME_ERROR), "STATUS after short frames");
        for (int pair = 0; pair < 128; pair++)
            drive_model_beat(pair, 16'h0, 16'h0, 1'b0);
        drive_idle(2 * LATENCY);
    endtask

    task automatic run_both_resets();
        logic [63:0] unused;
        logic [63:0] word;
        logic [31:0] value;
        int          core_length;
        int          ring_length;
        int          core_delay;
        int          ring_delay;
        int          first_accepted;
        int          accepted;
        int          first_tag;

        first_tag = 0;
        for (int scenario_index = 0; scenario_index < 6; scenario_index++) begin
            case (scenario_index)
                0: begin core_length = 8;  ring_length = 8; core_delay = 0;  ring_delay = 0;  end
                1: begin core_length = 80; ring_length = 8; core_delay = 0;  ring_delay = 10; end
                2: begin core_length = 8;  ring_length = 8; core_delay = 20; ring_delay = 0;  end
                3: begin core_length = 8;  ring_length = 8; core_delay = 0;  ring_delay = 6;  end
                default: begin
                    core_length = 8 + random_below(33);
                    ring_length = 8 + random_below(5);
                    core_delay = random_below(31);
                    ring_delay = random_below(31);
                end
            endcase

            // Random start state; the first case also saturates FRAME_ERROR_COUNT
            if (scenario_index == 0)
                saturate_frame_errors();
            random_configuration();
            for (int f = random_below(3); f > 0; f--) begin
                drive_model_frame(128, random_below(20));
                drive_idle(random_below(40));
            end
            value = random_word() | 32'h1;
            ring_acquire();
            ring_exchange(ring_word(CMD_WRITE_REG, 4'd0, REG_DEFAULT_TAP0 + 8'd2, {14'h0, value[17:0]}), unused);
            fork
                drive_model_frame(1 + random_below(127), 10);
                begin
                    repeat (random_below(30))
                        ring_idle();
                    ring_update_step();
                    repeat (random_below(12))
                        ring_idle();
                end
            join
            note($sformatf("both resets, case %0d: core %0d cycles after %0d, ring %0d cycles after %0d",
                           scenario_index, core_length, core_delay, ring_length, ring_delay));

            // Resets, then an access in the first cycle after each one
            fork
                begin
                    repeat (core_delay)
                        @(negedge clk);
                    core_reset(core_length, scenario_index % 2 == 1);
                    repeat (RESET_ACT_CYCLES - 2)
                        drive_cycle(1'b0, 1'b0, 32'h0);
                    probe_after_core_reset(first_tag, first_accepted, accepted);
                end
                begin
                    repeat (ring_delay)
                        @(negedge clk);
                    ring_reset(ring_length);
                    if (scenario_index % 2 == 0) begin
                        ring_capture_step();
                        ring_exchange(ring_word(CMD_READ_REG, 4'd0, REG_LOADING, 32'h0), word);
                        if (word[63:36] != 0 || word[34:0] != 0)
                            fail($sformatf("capture word after a ring reset is %h", word));
                    end else begin
                        ring_exchange(ring_word(CMD_READ_REG, 4'd0, REG_LOADING, 32'h0), unused);
                    end
                    ring_update_ignored_seen = 1'b0;
                    ring_update_step();
                    ring_poll(RING_POLL_LIMIT, word);
                    ring_release();
                    if (word[33:32] !== RESULT_OK || word[31:0] !== LOADING_RESET)
                        fail($sformatf("first command after both resets returned %0d/%h", word[33:32], word[31:0]));
                end
            join
            first_tag += 270;
            if (first_tag + 270 > TAG_COUNT)
                first_tag = 0;

            // Core state after both resets
            reg_expect(REG_STATUS, (32'h1 << CORE_RESET_SEEN) | (32'h1 << INPUT_DROPPED)
                                   | (accepted > 1 ? 32'h1 << FRAME_ERROR : 32'h0), "STATUS after both resets");
            reg_expect(REG_FRAME_ERROR_COUNT, 32'(accepted > 0 ? accepted - 1 : 0), "short frames of the probe");
            reg_expect(REG_CONTROL, 32'h0, "CONTROL after both resets");
            reg_expect(REG_BATCH_LENGTH, BATCH_LENGTH_RESET, "BATCH_LENGTH after both resets");
            reg_expect(REG_LOADING, LOADING_RESET, "LOADING after both resets");
            reg_expect(REG_DEFAULT_TAP0, UNITY_TAP, "DEFAULT_TAP0 after both resets");
            for (int j = 1; j < 5; j++)
                reg_expect(REG_DEFAULT_TAP0 + 8'(j), 32'h0, "default tap after both resets");
            reg_expect(REG_FALLBACK_COUNT, 32'h0, "FALLBACK_COUNT after both resets");
            reg_expect(REG_BATCH_COUNT, 32'h0, "BATCH_COUNT after both resets");
            reg_expect(REG_SOLVER_PAIR, 32'h0, "SOLVER_PAIR after both resets");
            value = random_word();
            stage_write(5, value);
            stage_expect(5, value, "staging after both resets");

            // Back to a known history for the next case
            core_reset(8, 1'b0);
            drive_idle(RESET_ACT_CYCLES - 2);
            wait_init_done();
            drive_model_frame(128, 5);
            drive_idle(20);
        end
    endtask

    // A batch that completes around a RELOAD: the solver never starts while the RELOAD runs

    // Streaming frames after the pass, one idle cycle each, starve a RELOAD that is still writing.
    // A solver that started beside it would take every idle cycle, since its tap writes come first,
    // finish first and arm its swap, and the rest of the RELOAD would then land in the old active set.
    // The pass ends within 9 + 16 + 528 cycles of the last beat, so the stream starts just after.
    localparam int RELOAD_STREAM_START = 560;

    task automatic stream_until(ref bit done);
        while (!done) begin
            for (int pair = 0; pair < 128; pair++)
                drive_model_beat(pair, 16'h0, 16'h0, 1'b0);
            drive_idle(1);
        end
    endtask

    task automatic run_reload_solver();
        logic [63:0] unused;
        logic [63:0] word;
        logic [31:0] status;
        int          delay;
        int          accepted;
        int          refused;
        int          checked_pair;
        bit          reload_done;

        reg_write(REG_STATUS, 32'h1 << CORE_RESET_SEEN);
        reg_write(REG_DEFAULT_TAP0 + 8'd1, 32'h3F000);
        reg_write(REG_DEFAULT_TAP0 + 8'd2, 32'h00800);
        reg_write(REG_DEFAULT_TAP0 + 8'd4, 32'h3FFFF);
        reg_write(REG_BATCH_LENGTH, 32'h0);
        reg_write(REG_CONTROL, 32'h1);
        accepted = 0;
        refused = 0;

        for (int trial = 0; trial < 8; trial++) begin
            // Updates from well inside the pass to just after its end
            delay = 400 + 20 * trial;
            reg_write(REG_FALLBACK_COUNT, 32'h0);

            // New default taps each trial, so that the two sets never hold the same word
            reg_write(REG_DEFAULT_TAP0, 32'h0C000 + 32'h00400 * 32'(trial));

            // Zero residuals on a zero history leave every lag at zero, so every mode falls back
            ring_acquire();
            ring_exchange(ring_word(CMD_RELOAD, 4'd0, 8'd0, 32'h0), unused);
            for (int pair = 0; pair < 128; pair++)
                drive_model_beat(pair, 16'h0, 16'h0, 1'b0);
            reload_done = 1'b0;
            fork
                begin
                    drive_idle(RELOAD_STREAM_START);
                    stream_until(reload_done);
                end
                begin
                    repeat (delay)
                        @(negedge clk);
                    ring_update_step();
                    ring_poll(RING_POLL_LIMIT, word);
                    ring_release();
                    reload_done = 1'b1;
                end
            join
            if (word[33:32] === RESULT_OK)
                accepted++;
            else if (word[33:32] === RESULT_REFUSED)
                refused++;
            else
                fail($sformatf("RELOAD %0d cycles after a batch's last beat ended with code %0d", delay, word[33:32]));

            poll_status((32'h1 << SOLVER_BUSY) | (32'h1 << STATS_BUSY), status);
            model_reload();
            model_swap_armed = 1'b1;
            reg_expect(REG_STATUS, (32'h1 << SWAP_ARMED) | (32'(model_active_set) << ACTIVE_SET),
                       "STATUS after the solver run");
            reg_expect(REG_FALLBACK_COUNT, 32'd256, "modes that fell back");
            reg_expect(REG_SOLVER_PAIR, 32'd128, "tap words written by the solver");
            reg_expect(REG_BATCH_COUNT, 32'd0, "BATCH_COUNT after the solver run");
            checked_pair = random_below(128);
            check_tap_word(!model_active_set, checked_pair,
                           tap_word(model_taps[!model_active_set], model_taps[!model_active_set]), 8,
                           "shadow set after RELOAD and solver");
            check_tap_word(model_active_set, 127,
                           tap_word(model_taps[model_active_set], model_taps[model_active_set]), 8,
                           "active set after RELOAD and solver");
            check_tap_word(model_active_set, checked_pair,
                           tap_word(model_taps[model_active_set], model_taps[model_active_set]), 1,
                           "active set after RELOAD and solver");
            ring_expect(ring_word(CMD_RELOAD, 4'd0, 8'd0, 32'h0), RESULT_REFUSED, 32'h0, "RELOAD with a swap armed");
        end
        note($sformatf("RELOAD around a batch's completion: %0d executed, %0d refused", accepted, refused));

        // The new set from the first beat of the next frame
        reg_write(REG_CONTROL, 32'h0);
        drive_model_frame(128, 10);
        drive_idle(2 * LATENCY);
        reg_expect(REG_STATUS, 32'(model_active_set) << ACTIVE_SET, "STATUS after the swap");
    endtask

    // Run selection

    initial begin : main
        logic [31:0] status;

        initialize_state();
        read_settings();
        fork
            run_core_clock();
            run_ring_clock();
            run_watchdog();
        join_none
        note($sformatf("run %s, seed %0d, clk %0.3f ns, ring_clk %0.4f ns", test_name, seed,
                       clk_high_ns + clk_low_ns, ring_high_ns + ring_low_ns));

        start_resets();
        wait_init_done();
        reg_read(REG_STATUS, status);
        if (status !== (32'h1 << CORE_RESET_SEEN))
            fail($sformatf("STATUS after the first reset and init sweep is %h, expected 00000008", status));

        if (test_name == "workload" || test_name == "adapt" || test_name == "ring" || test_name == "short_frames"
            || test_name == "tap_writes" || test_name == "solver_limits" || test_name == "core_reset")
            run_case(test_name);
        else if (test_name == "ring_reset")
            run_ring_reset();
        else if (test_name == "handshake_reset")
            run_handshake_reset();
        else if (test_name == "both_resets")
            run_both_resets();
        else if (test_name == "reload_solver")
            run_reload_solver();
        else
            fail($sformatf("unknown run %s", test_name));

        drive_idle(4 * LATENCY);
        if (test_name == "workload" && error_count == 0)
            report_figures();
        if (error_count == 0) begin
            note($sformatf("%0d commands checked", commands_seen));
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    end

endmodule
