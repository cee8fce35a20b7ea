// Ring command executor in the core domain, with the configuration and status
// registers and the 256-bit staging register.
// A synchronized request copies the ring's command, which then runs to
// completion even if the request falls; the result word and the acknowledge
// are written only while the request is still the one that was accepted.
// After a core reset the executor waits for the init sweep and answers a
// request that was already standing with ABORTED instead of running it.
module goshawk_cmd_exec (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         request,
    // Bits 63:48 of the command word are ignored.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0]  command_hold,
    // verilator lint_on UNUSEDSIGNAL
    output wire         acknowledge,
    output wire [33:0]  result_word,
    input  wire         init_busy,
    output wire         adapt_enable,
    output wire [15:0]  batch_length,
    output wire [15:0]  loading,
    output wire [89:0]  default_taps,
    input  wire         frame_error_beat,
    input  wire         frame_error_writeback,
    input  wire         input_dropped,
    input  wire         stats_overrun,
    input  wire         fallback,
    input  wire         active_set,
    input  wire         swap_armed,
    input  wire         solver_busy,
    input  wire         stats_busy,
    input  wire [16:0]  batch_count,
    input  wire [7:0]   solver_pair,
    output wire         reload_busy,
    output wire         swap_request,
    output wire         cmd_mem_req,
    output wire [2:0]   cmd_mem_target,
    output wire         cmd_mem_we,
    output wire [7:0]   cmd_mem_addr,
    output wire [255:0] cmd_mem_wdata,
    input  wire         cmd_mem_grant,
    input  wire [255:0] cmd_mem_rdata
);

    localparam [2:0] STATE_SWEEP = 3'd0;
    localparam [2:0] STATE_IDLE = 3'd1;
    localparam [2:0] STATE_EXECUTE = 3'd2;
    localparam [2:0] STATE_MEMORY = 3'd3;
    localparam [2:0] STATE_READ_DATA = 3'd4;
    localparam [2:0] STATE_RELOAD = 3'd5;
    localparam [2:0] STATE_RAISE = 3'd6;
    localparam [2:0] STATE_ANSWER = 3'd7;

    localparam [3:0] OP_NOP = 4'd0;
    localparam [3:0] OP_READ_REG = 4'd1;
    localparam [3:0] OP_WRITE_REG = 4'd2;
    localparam [3:0] OP_READ_STAGE = 4'd3;
    localparam [3:0] OP_WRITE_STAGE = 4'd4;
    localparam [3:0] OP_READ_SRAM = 4'd5;
    localparam [3:0] OP_WRITE_SRAM = 4'd6;
    localparam [3:0] OP_RELOAD = 4'd7;
    localparam [3:0] OP_SWAP = 4'd8;

    localparam [1:0] CODE_OK = 2'd0;
    localparam [1:0] CODE_REFUSED = 2'd1;
    localparam [1:0] CODE_ERROR = 2'd2;
    localparam [1:0] CODE_ABORTED = 2'd3;

    localparam [7:0] REG_CONTROL = 8'h00;
    localparam [7:0] REG_BATCH_LENGTH = 8'h01;
    localparam [7:0] REG_LOADING = 8'h02;
    localparam [7:0] REG_DEFAULT_TAP0 = 8'h03;
    localparam [7:0] REG_DEFAULT_TAP1 = 8'h04;
    localparam [7:0] REG_DEFAULT_TAP2 = 8'h05;
    localparam [7:0] REG_DEFAULT_TAP3 = 8'h06;
    localparam [7:0] REG_DEFAULT_TAP4 = 8'h07;
    localparam [7:0] REG_STATUS = 8'h08;
    localparam [7:0] REG_FALLBACK_COUNT = 8'h09;
    localparam [7:0] REG_FRAME_ERROR_COUNT = 8'h0A;
    localparam [7:0] REG_BATCH_COUNT = 8'h0B;
    localparam [7:0] REG_SOLVER_PAIR = 8'h0C;

    reg  [2:0]   state_q;
    reg  [47:0]  command_q;
    reg          abandoned_q;
    reg  [2:0]   sweep_count_q;
    reg          request_stale_q;
    reg          acknowledge_q;
    reg  [33:0]  result_q;
    reg          reload_busy_q;
    reg          swap_request_q;
    reg  [6:0]   reload_pair_q;

    reg          mem_req_q;
    reg          mem_we_q;
    reg  [2:0]   mem_target_q;
    reg  [7:0]   mem_addr_q;

    reg          adapt_enable_q;
    reg  [15:0]  batch_length_q;
    reg  [15:0]  loading_q;
    reg  [17:0]  default_tap0_q;
    reg  [17:0]  default_tap1_q;
    reg  [17:0]  default_tap2_q;
    reg  [17:0]  default_tap3_q;
    reg  [17:0]  default_tap4_q;

    reg          frame_error_q;
    reg          input_dropped_q;
    reg          stats_overrun_q;
    reg          core_reset_seen_q;
    reg  [15:0]  fallback_count_q;
    reg  [15:0]  frame_error_count_q;

    reg  [255:0] staging_q;

    wire         request_sync;
    wire         staging_clk;

    wire [3:0]   operation;
    wire [3:0]   target;
    wire [7:0]   address;
    wire [31:0]  data;

    reg          complete;
    reg  [1:0]   complete_code;
    reg  [31:0]  complete_data;
    reg          register_known;
    reg          register_writable;
    reg  [31:0]  register_value;

    wire         executing;
    wire         result_allowed;
    wire         sweep_over;
    wire         memory_access_valid;
    wire         reload_refused;
    wire         register_write;
    wire         stage_write;
    wire         stage_load;
    wire         staging_enable;
    wire [12:0]  status_value;
    wire [89:0]  default_word;
    wire [1:0]   frame_error_increment;
    wire [16:0]  frame_error_count_sum;
    wire [16:0]  fallback_count_sum;

    // request from the ring
    goshawk_sync u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (request),
        .q   (request_sync)
    );

    // command fields
    assign operation = command_q[47:44];
    assign target = command_q[43:40];
    assign address = command_q[39:32];
    assign data = command_q[31:0];

    assign executing = (state_q == STATE_EXECUTE) | (state_q == STATE_MEMORY) | (state_q == STATE_READ_DATA) | (state_q == STATE_RELOAD);
    assign result_allowed = request_sync & ~abandoned_q;

    // register read and decode
    assign status_value = {init_busy, stats_busy, solver_busy, swap_armed, active_set, 4'd0, core_reset_seen_q, stats_overrun_q, input_dropped_q, frame_error_q};

    always @(*) begin
        register_known = 1'b1;
        register_writable = 1'b1;
        register_value = 32'd0;
        case (address)
            REG_CONTROL: register_value = {31'd0, adapt_enable_q};
            REG_BATCH_LENGTH: register_value = {16'd0, batch_length_q};
            REG_LOADING: register_value = {16'd0, loading_q};
            REG_DEFAULT_TAP0: register_value = {14'd0, default_tap0_q};
            REG_DEFAULT_TAP1: register_value = {14'd0, default_tap1_q};
            REG_DEFAULT_TAP2: register_value = {14'd0, default_tap2_q};
            REG_DEFAULT_TAP3: register_value = {14'd0, default_tap3_q};
            REG_DEFAULT_TAP4: register_value = {14'd0, default_tap4_q};
            REG_STATUS: register_value = {19'd0, status_value};
            REG_FALLBACK_COUNT: register_value = {16'd0, fallback_count_q};
            REG_FRAME_ERROR_COUNT: register_value = {16'd0, frame_error_count_q};
            REG_BATCH_COUNT: begin
                register_value = {15'd0, batch_count};
                register_writable = 1'b0;
            end
            REG_SOLVER_PAIR: begin
                register_value = {24'd0, solver_pair};
                register_writable = 1'b0;
            end
            default: begin
                register_known = 1'b0;
                register_writable = 1'b0;
            end
        endcase
    end

    // SRAM target and word checks
    assign memory_access_valid = (target <= 4'd6) & ((target >= 4'd4) | (address <= 8'd63));
    assign reload_refused = solver_busy | swap_armed;

    // staging segment select
    // The segment is picked by explicit compares, because a variable
    // part-select of the 256-bit register reads as a shift with undefined
    // bits outside the word in some tools.
    reg [31:0]  staging_segment;
    reg [255:0] staging_next;
    integer     segment;

    always @(*) begin
        staging_segment = 32'd0;
        staging_next = staging_q;
        for (segment = 0; segment < 8; segment = segment + 1) begin
            if (address[2:0] == segment[2:0]) begin
                staging_segment = staging_q[32*segment +: 32];
                staging_next[32*segment +: 32] = data;
            end
        end
    end

    // completion of a command
    always @(*) begin
        complete = 1'b0;
        complete_code = CODE_OK;
        complete_data = 32'd0;
        case (state_q)
            STATE_EXECUTE: begin
                case (operation)
                    OP_NOP: begin
                        complete = 1'b1;
                    end
                    OP_READ_REG: begin
                        complete = 1'b1;
                        if (register_known) begin
                            complete_data = register_value;
                        end else begin
                            complete_code = CODE_ERROR;
                        end
                    end
                    OP_WRITE_REG: begin
                        complete = 1'b1;
                        if (!register_writable) begin
                            complete_code = CODE_ERROR;
                        end
                    end
                    OP_READ_STAGE: begin
                        complete = 1'b1;
                        if (address <= 8'd7) begin
                            complete_data = staging_segment;
                        end else begin
                            complete_code = CODE_ERROR;
                        end
                    end
                    OP_WRITE_STAGE: begin
                        complete = 1'b1;
                        if (address > 8'd7) begin
                            complete_code = CODE_ERROR;
                        end
                    end
                    OP_READ_SRAM, OP_WRITE_SRAM: begin
                        if (!memory_access_valid) begin
                            complete = 1'b1;
                            complete_code = CODE_ERROR;
                        end
                    end
                    OP_RELOAD: begin
                        if (reload_refused) begin
                            complete = 1'b1;
                            complete_code = CODE_REFUSED;
                        end
                    end
                    OP_SWAP: begin
                        complete = 1'b1;
                        if (solver_busy) begin
                            complete_code = CODE_REFUSED;
                        end
                    end
                    default: begin
                        complete = 1'b1;
                        complete_code = CODE_ERROR;
                    end
                endcase
            end
            STATE_MEMORY: begin
                complete = cmd_mem_grant & mem_we_q;
            end
            STATE_READ_DATA: begin
                complete = 1'b1;
            end
            STATE_RELOAD: begin
                complete = cmd_mem_grant & (reload_pair_q == 7'd127);
            end
            default: begin
                complete = 1'b0;
            end
        endcase
    end

    // A request counts as standing from before the reset when it is high in
    // the fourth sweep cycle and stays high to the end of the sweep. By then
    // the synchronizer, which was reset with the core, passes a request that
    // never fell.
    assign sweep_over = (sweep_count_q == 3'd4) & ~init_busy;

    always @(posedge clk) begin
        if (rst) begin
            sweep_count_q <= 3'd0;
            request_stale_q <= 1'b0;
        end else if (state_q == STATE_SWEEP) begin
            if (init_busy & (sweep_count_q != 3'd4)) begin
                sweep_count_q <= sweep_count_q + 3'd1;
            end

            if (init_busy & (sweep_count_q == 3'd3)) begin
                request_stale_q <= request_sync;
            end else begin
                request_stale_q <= request_stale_q & request_sync;
            end
        end
    end

    // command sequence
    always @(posedge clk) begin
        if (rst) begin
            state_q <= STATE_SWEEP;
            command_q <= 48'd0;
            abandoned_q <= 1'b0;
            acknowledge_q <= 1'b0;
            reload_busy_q <= 1'b0;
            swap_request_q <= 1'b0;
            reload_pair_q <= 7'd0;
            mem_req_q <= 1'b0;
            mem_we_q <= 1'b0;
            mem_target_q <= 3'd0;
            mem_addr_q <= 8'd0;
        end else begin
            swap_request_q <= 1'b0;

            if (executing & ~request_sync) begin
                abandoned_q <= 1'b1;
            end

            case (state_q)
                STATE_SWEEP: begin
                    if (sweep_over) begin
                        if (request_stale_q & request_sync) begin
                            state_q <= STATE_RAISE;
                        end else begin
                            state_q <= STATE_IDLE;
                        end
                    end
                end
                STATE_IDLE: begin
                    if (request_sync) begin
                        command_q <= command_hold[47:0];
                        abandoned_q <= 1'b0;
                        reload_busy_q <= (command_hold[47:44] == OP_RELOAD);
                        state_q <= STATE_EXECUTE;
                    end
                end
                STATE_EXECUTE: begin
                    if ((operation == OP_READ_SRAM) | (operation == OP_WRITE_SRAM)) begin
                        if (memory_access_valid) begin
                            mem_req_q <= 1'b1;
                            mem_we_q <= (operation == OP_WRITE_SRAM);
                            mem_target_q <= target[2:0];
                            mem_addr_q <= address;
                            state_q <= STATE_MEMORY;
                        end
                    end

                    if (operation == OP_RELOAD) begin
                        if (reload_refused) begin
                            reload_busy_q <= 1'b0;
                        end else begin
                            mem_req_q <= 1'b1;
                            mem_we_q <= 1'b1;
                            mem_target_q <= 3'd4;
                            mem_addr_q <= {~active_set, 7'd0};
                            reload_pair_q <= 7'd0;
                            state_q <= STATE_RELOAD;
                        end
                    end

                    if ((operation == OP_SWAP) & ~solver_busy) begin
                        swap_request_q <= 1'b1;
                    end
                end
                STATE_MEMORY: begin
                    if (cmd_mem_grant) begin
                        mem_req_q <= 1'b0;
                        if (!mem_we_q) begin
                            state_q <= STATE_READ_DATA;
                        end
                    end
                end
                STATE_RELOAD: begin
                    if (cmd_mem_grant) begin
                        reload_pair_q <= reload_pair_q + 7'd1;
                        mem_addr_q <= {~active_set, reload_pair_q + 7'd1};
                        if (reload_pair_q == 7'd127) begin
                            mem_req_q <= 1'b0;
                            reload_busy_q <= 1'b0;
                        end
                    end
                end
                STATE_RAISE: begin
                    if (request_sync) begin
                        acknowledge_q <= 1'b1;
                        state_q <= STATE_ANSWER;
                    end else begin
                        state_q <= STATE_IDLE;
                    end
                end
                STATE_ANSWER: begin
                    if (!request_sync) begin
                        acknowledge_q <= 1'b0;
                        state_q <= STATE_IDLE;
                    end
                end
                default: begin
                    state_q <= STATE_IDLE;
                end
            endcase

            // A command whose request fell while it ran ends without a result,
            // so that a late acknowledge is never taken for the next command.
            if (complete) begin
                if (result_allowed) begin
                    state_q <= STATE_RAISE;
                end else begin
                    state_q <= STATE_IDLE;
                end
            end
        end
    end

    // The result word has no reset, so a result that the ring is still
    // copying survives a core reset.
    always @(posedge clk) begin
        if (!rst) begin
            if ((state_q == STATE_SWEEP) & sweep_over & request_stale_q & request_sync) begin
                result_q <= {CODE_ABORTED, 32'd0};
            end else if (complete & result_allowed) begin
                result_q <= {complete_code, complete_data};
            end
        end
    end

    // configuration registers
    assign register_write = (state_q == STATE_EXECUTE) & (operation == OP_WRITE_REG) & register_writable;

    always @(posedge clk) begin
        if (rst) begin
            adapt_enable_q <= 1'b0;
            batch_length_q <= 16'h03FF;
            loading_q <= 16'h0100;
            default_tap0_q <= 18'h10000;
            default_tap1_q <= 18'h00000;
            default_tap2_q <= 18'h00000;
            default_tap3_q <= 18'h00000;
            default_tap4_q <= 18'h00000;
        end else if (register_write) begin
            case (address)
                REG_CONTROL: adapt_enable_q <= data[0];
                REG_BATCH_LENGTH: batch_length_q <= data[15:0];
                REG_LOADING: loading_q <= data[15:0];
                REG_DEFAULT_TAP0: default_tap0_q <= data[17:0];
                REG_DEFAULT_TAP1: default_tap1_q <= data[17:0];
                REG_DEFAULT_TAP2: default_tap2_q <= data[17:0];
                REG_DEFAULT_TAP3: default_tap3_q <= data[17:0];
                REG_DEFAULT_TAP4: default_tap4_q <= data[17:0];
                default: begin
                end
            endcase
        end
    end

    // Sticky flags. A set from the hardware wins over a write-one-to-clear in
    // the same cycle.
    always @(posedge clk) begin
        if (rst) begin
            frame_error_q <= 1'b0;
            input_dropped_q <= 1'b0;
            stats_overrun_q <= 1'b0;
            core_reset_seen_q <= 1'b1;
        end else begin
            if (frame_error_beat | frame_error_writeback) begin
                frame_error_q <= 1'b1;
            end else if (register_write & (address == REG_STATUS) & data[0]) begin
                frame_error_q <= 1'b0;
            end

            if (input_dropped) begin
                input_dropped_q <= 1'b1;
            end else if (register_write & (address == REG_STATUS) & data[1]) begin
                input_dropped_q <= 1'b0;
            end

            if (stats_overrun) begin
                stats_overrun_q <= 1'b1;
            end else if (register_write & (address == REG_STATUS) & data[2]) begin
                stats_overrun_q <= 1'b0;
            end

            if (register_write & (address == REG_STATUS) & data[3]) begin
                core_reset_seen_q <= 1'b0;
            end
        end
    end

    // Saturating counters. A clear wins over an increment in the same cycle.
    assign frame_error_increment = {1'b0, frame_error_beat} + {1'b0, frame_error_writeback};
    assign frame_error_count_sum = {1'b0, frame_error_count_q} + {15'd0, frame_error_increment};
    assign fallback_count_sum = {1'b0, fallback_count_q} + {16'd0, fallback};

    always @(posedge clk) begin
        if (rst) begin
            fallback_count_q <= 16'd0;
            frame_error_count_q <= 16'd0;
        end else begin
            if (register_write & (address == REG_FALLBACK_COUNT)) begin
                fallback_count_q <= 16'd0;
            end else if (fallback_count_sum[16]) begin
                fallback_count_q <= 16'hFFFF;
            end else begin
                fallback_count_q <= fallback_count_sum[15:0];
            end

            if (register_write & (address == REG_FRAME_ERROR_COUNT)) begin
                frame_error_count_q <= 16'd0;
            end else if (frame_error_count_sum[16]) begin
                frame_error_count_q <= 16'hFFFF;
            end else begin
                frame_error_count_q <= frame_error_count_sum[15:0];
            end
        end
    end

    // staging register
    assign stage_write = (state_q == STATE_EXECUTE) & (operation == OP_WRITE_STAGE) & (address <= 8'd7);
    assign stage_load = (state_q == STATE_READ_DATA);
    assign staging_enable = rst | stage_write | stage_load;

    goshawk_clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (staging_enable),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always @(posedge staging_clk) begin
        if (rst) begin
            staging_q <= 256'd0;
        end else if (stage_load) begin
            staging_q <= cmd_mem_rdata;
        end else if (stage_write) begin
            staging_q <= staging_next;
        end
    end

    // memory port
    assign default_word = {default_tap4_q, default_tap3_q, default_tap2_q, default_tap1_q, default_tap0_q};

    assign cmd_mem_req = mem_req_q;
    assign cmd_mem_we = mem_we_q;
    assign cmd_mem_target = mem_target_q;
    assign cmd_mem_addr = mem_addr_q;
    assign cmd_mem_wdata = reload_busy_q ? {76'd0, default_word, default_word} : staging_q;

    // outputs
    assign acknowledge = acknowledge_q;
    assign result_word = result_q;
    assign adapt_enable = adapt_enable_q;
    assign batch_length = batch_length_q;
    assign loading = loading_q;
    assign default_taps = default_word;
    assign reload_busy = reload_busy_q;
    assign swap_request = swap_request_q;

endmodule
