// Control outputs after both resets, from an unknown start

// Nothing here gives a register or memory word a start value: four-state
// simulation starts them all unknown, and only the resets and the init sweep
// may make the outputs known.
`timescale 1ns/1ps

module reset_xprop_tb;

    localparam realtime CLK_PERIOD = 0.943;
    localparam realtime RING_PERIOD = 5.0;
    localparam realtime RING_PHASE = 1.3;
    localparam int RESET_CYCLES = 8;
    // A reset acts within 3 cycles of the pin falling; two more for margin
    localparam int CHECK_FROM_CYCLE = 5;
    localparam int FRAMES = 3;
    // A statistics pass takes 512 cycles and at most 16 more
    localparam int STATS_IDLE_CYCLES = 600;
    localparam int POLL_LIMIT = 40;
    localparam realtime WATCHDOG_NS = 200000.0;

    localparam logic [3:0] NOP = 4'd0;
    localparam logic [3:0] READ_REG = 4'd1;
    localparam logic [3:0] WRITE_REG = 4'd2;
    localparam logic [3:0] READ_STAGE = 4'd3;
    localparam logic [3:0] WRITE_STAGE = 4'd4;
    localparam logic [3:0] READ_SRAM = 4'd5;
    localparam logic [7:0] CONTROL = 8'h00;
    localparam logic [7:0] STATUS = 8'h08;
    localparam logic [7:0] BATCH_COUNT = 8'h0B;
    localparam int INIT_BUSY = 12;
    localparam int RESULT_NEW = 34;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        res_valid = 1'b0;
    logic        res_frame_start = 1'b0;
    logic [31:0] res_data = 32'h0;
    logic        ring_in = 1'b0;
    logic        ring_shift = 1'b0;
    logic        ring_capture = 1'b0;
    logic        ring_update = 1'b0;
    wire         cmd_valid;
    wire  [31:0] cmd_data;
    wire         ring_out;
    wire  [7:0]  scan_out;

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
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Monitors

    int core_cycle = 0;
    int ring_cycle = 0;
    int commands_done = 0;
    int commands_not_ok = 0;
    int command_pairs = 0;
    bit init_done = 1'b0;
    string outputs [4] = '{"cmd_valid", "cmd_data", "ring_out", "scan_out"};
    int unknown [4] = '{0, 0, 0, 0};
    int first_unknown [4] = '{0, 0, 0, 0};
    int samples [4] = '{0, 0, 0, 0};

    always @(posedge clk)
        core_cycle++;

    always @(posedge ring_clk)
        ring_cycle++;

    function automatic void sample(int index, bit is_unknown, int cycle, string value);
        samples[index]++;
        if (!is_unknown)
            return;
        if (unknown[index] == 0) begin
            first_unknown[index] = cycle;
            $display("%0.3f ns: %s is %s in cycle %0d after the reset pin fell",
                     $realtime, outputs[index], value, cycle);
        end
        unknown[index]++;
    endfunction

    always @(negedge clk) begin
        if (core_cycle >= CHECK_FROM_CYCLE) begin
            sample(0, $isunknown(cmd_valid), core_cycle, $sformatf("%b", cmd_valid));
            sample(1, $isunknown(cmd_data), core_cycle, $sformatf("%h", cmd_data));
            sample(3, $isunknown(scan_out), core_cycle, $sformatf("%b", scan_out));
            if (cmd_valid === 1'b1)
                command_pairs++;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_cycle >= CHECK_FROM_CYCLE)
            sample(2, $isunknown(ring_out), ring_cycle, $sformatf("%b", ring_out));
    end

    // Ring driver: inputs change on the falling edge and last one cycle

    task automatic ring_step(input bit shift, input bit capture, input bit update, input bit data_in,
                             output logic data_out);
        @(negedge ring_clk);
        data_out = ring_out;
        ring_shift = shift;
        ring_capture = capture;
        ring_update = update;
        ring_in = data_in;
    endtask

    task automatic ring_exchange(input logic [63:0] word_in, output logic [63:0] word_out);
        for (int i = 0; i < 64; i++)
            ring_step(1'b1, 1'b0, 1'b0, word_in[i], word_out[i]);
    endtask

    task automatic ring_command(input logic [3:0] operation, input logic [3:0] target, input logic [7:0] address,
                                input logic [31:0] data, output logic [31:0] result);
        logic [63:0] word;
        logic        unused;
        ring_exchange({16'h0, operation, target, address, data}, word);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0, unused);
        for (int poll = 0; poll < POLL_LIMIT; poll++) begin
            ring_step(1'b0, 1'b1, 1'b0, 1'b0, unused);
            ring_exchange(64'h0, word);
            if (word[RESULT_NEW] === 1'b1)
                break;
        end
        ring_step(1'b0, 1'b0, 1'b0, 1'b0, unused);
        commands_done++;
        if (word[RESULT_NEW] !== 1'b1 || word[33:32] !== 2'd0) begin
            commands_not_ok++;
            $display("%0.3f ns: ring command %0d/%h/%h ended with capture word %h",
                     $realtime, operation, target, address, word);
        end
        result = word[31:0];
    endtask

    // Residual driver

    task automatic drive_frame(input int frame);
        for (int pair = 0; pair < 128; pair++) begin
            @(negedge clk);
            res_valid = 1'b1;
            res_frame_start = (pair == 0);
            res_data = {16'(frame * 977 + pair * 31), 16'(pair * 613 - frame * 211)};
        end
        @(negedge clk);
        res_valid = 1'b0;
        res_frame_start = 1'b0;
        res_data = 32'h0;
    endtask

    // Sequence

    initial begin
        logic [31:0] value;
        int failures;

        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk) rst_n = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge ring_clk);
                @(negedge ring_clk) ring_rst_n = 1'b1;
            end
        join

        // Init sweep: the status reads back until init_busy falls
        value = 32'hFFFF_FFFF;
        for (int poll = 0; poll < POLL_LIMIT && value[INIT_BUSY] !== 1'b0; poll++)
            ring_command(READ_REG, 4'd0, STATUS, 32'h0, value);
        init_done = value[INIT_BUSY] === 1'b0;
        ring_command(WRITE_REG, 4'd0, CONTROL, 32'h1, value);

        // Frames with statistics passes, ring traffic beside them
        fork
            for (int frame = 0; frame < FRAMES; frame++) begin
                drive_frame(frame);
                repeat (STATS_IDLE_CYCLES) @(negedge clk);
            end
            begin
                ring_command(WRITE_STAGE, 4'd0, 8'd1, 32'hA5C3_0F96, value);
                ring_command(READ_STAGE, 4'd0, 8'd1, 32'h0, value);
                ring_command(READ_SRAM, 4'd4, 8'd3, 32'h0, value);
                ring_command(READ_STAGE, 4'd0, 8'd0, 32'h0, value);
                ring_command(READ_SRAM, 4'd0, 8'd5, 32'h0, value);
                ring_command(READ_STAGE, 4'd0, 8'd7, 32'h0, value);
                ring_command(NOP, 4'd0, 8'd0, 32'h0, value);
            end
        join
        ring_command(READ_REG, 4'd0, BATCH_COUNT, 32'h0, value);
        $display("BATCH_COUNT %0d after %0d frames", value, FRAMES);
        ring_command(READ_REG, 4'd0, STATUS, 32'h0, value);
        $display("STATUS %h", value);

        failures = 0;
        for (int index = 0; index < 4; index++) begin
            if (unknown[index] == 0) begin
                $display("PASS xprop_%s 0 unknown in %0d samples", outputs[index], samples[index]);
            end else begin
                failures++;
                $display("FAIL xprop_%s %0d unknown in %0d samples, the first in cycle %0d after the reset pin fell",
                         outputs[index], unknown[index], samples[index], first_unknown[index]);
            end
        end
        if (init_done && command_pairs == FRAMES * 128 && commands_not_ok == 0) begin
            $display("PASS xprop_stimulus %0d command pairs, %0d ring commands, %0d core cycles",
                     command_pairs, commands_done, core_cycle);
        end else begin
            failures++;
            $display("FAIL xprop_stimulus %0d command pairs of %0d, %0d of %0d ring commands not OK, init sweep %s",
                     command_pairs, FRAMES * 128, commands_not_ok, commands_done, init_done ? "done" : "not done");
        end
        if (failures != 0)
            $error("%0d items fail", failures);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("FAIL xprop_stimulus - no end within %0.0f ns", WATCHDOG_NS);
        $error("watchdog");
        $finish;
    end

endmodule
