// Toeplitz solver. It visits the modes in pair order, reads and clears each
// mode's seven lags, loads lag 0, checks the lags and normalizes them with one
// common shift, then runs the Levinson recursion on one pipelined multiplier
// and one serial divider. Each pair's taps, or the default taps of a mode that
// falls back, go into the shadow tap set as one word.
module goshawk_solver (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         start,
    input  wire [15:0]  loading,
    input  wire [89:0]  default_taps,
    input  wire         active_set,
    output wire         solver_acc_req,
    output wire         solver_acc_we,
    output wire [7:0]   solver_acc_addr,
    output wire [255:0] solver_acc_wdata_lo,
    output wire [127:0] solver_acc_wdata_hi,
    input  wire         solver_acc_grant,
    // only the lag fields of the accumulator words are read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] acc_lo_rdata,
    input  wire [127:0] acc_hi_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         solver_tap_req,
    output wire [7:0]   solver_tap_addr,
    output wire [255:0] solver_tap_wdata,
    input  wire         solver_tap_grant,
    output wire         solver_busy,
    output wire         solver_done,
    output wire         fallback,
    output wire [7:0]   solver_pair
);

    localparam [4:0] STATE_IDLE = 5'd0;
    localparam [4:0] STATE_READ = 5'd1;
    localparam [4:0] STATE_CAPTURE = 5'd2;
    localparam [4:0] STATE_LOAD = 5'd3;
    localparam [4:0] STATE_LOAD_SUM = 5'd4;
    localparam [4:0] STATE_LAG_CHECK = 5'd5;
    localparam [4:0] STATE_NORMALIZE = 5'd6;
    localparam [4:0] STATE_SETUP = 5'd7;
    localparam [4:0] STATE_ACC_START = 5'd8;
    localparam [4:0] STATE_ACC_ISSUE = 5'd9;
    localparam [4:0] STATE_ACC_DRAIN = 5'd10;
    localparam [4:0] STATE_K_DIVIDE = 5'd11;
    localparam [4:0] STATE_A_ISSUE = 5'd12;
    localparam [4:0] STATE_E_ISSUE = 5'd13;
    localparam [4:0] STATE_A_DRAIN = 5'd14;
    localparam [4:0] STATE_G_START = 5'd15;
    localparam [4:0] STATE_G_ISSUE = 5'd16;
    localparam [4:0] STATE_G_DRAIN = 5'd17;
    localparam [4:0] STATE_MU_DIVIDE = 5'd18;
    localparam [4:0] STATE_H_ISSUE = 5'd19;
    localparam [4:0] STATE_H_DRAIN = 5'd20;
    localparam [4:0] STATE_OUTPUT = 5'd21;
    localparam [4:0] STATE_MODE_END = 5'd22;
    localparam [4:0] STATE_CLEAR_WAIT = 5'd23;
    localparam [4:0] STATE_FORM = 5'd24;
    localparam [4:0] STATE_WRITE = 5'd25;
    localparam [4:0] STATE_DONE = 5'd26;

    // write-back destinations of the product pipeline
    localparam [2:0] KIND_ACC = 3'd0;
    localparam [2:0] KIND_G = 3'd1;
    localparam [2:0] KIND_A = 3'd2;
    localparam [2:0] KIND_E = 3'd3;
    localparam [2:0] KIND_H = 3'd4;

    localparam [31:0] A0_VALUE = 32'h0800_0000;

    // control state
    reg [4:0] state_q;
    reg busy_q;
    reg done_q;
    reg fallback_pulse_q;
    reg [6:0] pair_q;
    reg mode_odd_q;
    reg [7:0] written_q;
    reg [3:0] step_q;
    reg [2:0] order_q;
    reg [2:0] index_q;
    reg fallback_q;
    reg fallback_even_q;
    reg acc_req_q;
    reg acc_we_q;
    reg [7:0] acc_addr_q;
    reg tap_req_q;
    reg [7:0] tap_addr_q;

    // datapath registers
    reg [15:0] loading_q;
    reg [48:0] lag0_q;
    reg [48:0] lag1_q;
    reg [48:0] lag2_q;
    reg [48:0] lag3_q;
    reg [48:0] lag4_q;
    reg [48:0] lag5_q;
    reg [48:0] lag6_q;
    reg [48:0] load_term_q;
    reg [39:0] sum_q;
    reg [31:0] error_q;
    reg [31:0] coefficient_q;
    reg [31:0] a1_q;
    reg [31:0] a2_q;
    reg [31:0] a3_q;
    reg [31:0] a4_q;
    reg [31:0] h0_q;
    reg [31:0] h1_q;
    reg [31:0] h2_q;
    reg [31:0] h3_q;
    reg [31:0] h4_q;
    reg [179:0] tap_word_q;
    reg [31:0] operand_x_q;
    reg [31:0] operand_y_q;
    reg [39:0] term_q;
    reg [3:0] pipe_valid_q;
    reg [2:0] operand_kind_q;
    reg [2:0] operand_index_q;
    reg [2:0] partial_kind_q;
    reg [2:0] partial_index_q;
    reg [2:0] product_kind_q;
    reg [2:0] product_index_q;
    reg [2:0] term_kind_q;
    reg [2:0] term_index_q;

    // datapath clock
    wire gated_clk;

    goshawk_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy_q | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // normalized lags
    wire [31:0] r0 = lag0_q[31:0];
    wire [31:0] r1 = lag1_q[31:0];
    wire [31:0] r2 = lag2_q[31:0];
    wire [31:0] r3 = lag3_q[31:0];
    wire [31:0] r4 = lag4_q[31:0];
    wire [31:0] r5 = lag5_q[31:0];
    wire [31:0] r6 = lag6_q[31:0];

    // Loading is a shift-and-add over the LOADING bits, low bit first. Each step
    // floors, and the nested floors give exactly (L0 * LOADING) >>> 16.
    wire [49:0] load_addend = loading_q[0] ? {lag0_q[48], lag0_q} : 50'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [49:0] load_sum = {load_term_q[48], load_term_q} + load_addend;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [48:0] loaded_lag0 = lag0_q + load_term_q;

    // lag check against the loaded lag 0
    reg [48:0] checked_lag;

    always @(*) begin
        case (step_q[2:0])
            3'd1: checked_lag = lag1_q;
            3'd2: checked_lag = lag2_q;
            3'd3: checked_lag = lag3_q;
            3'd4: checked_lag = lag4_q;
            3'd5: checked_lag = lag5_q;
            default: checked_lag = lag6_q;
        endcase
    end

    wire [49:0] negative_lag0 = 50'd0 - {lag0_q[48], lag0_q};
    wire lag0_not_positive = lag0_q[48] | (lag0_q == 49'd0);
    wire lag_above = $signed(checked_lag) > $signed(lag0_q);
    wire lag_below = $signed({checked_lag[48], checked_lag}) < $signed(negative_lag0);
    wire lag_check_fail = lag0_not_positive | lag_above | lag_below;

    // normalization direction
    wire lag0_too_large = |lag0_q[48:31];
    wire lag0_too_small = ~|lag0_q[48:30];

    // operand selection
    wire [2:0] mirror_index = order_q - index_q;
    reg [31:0] a_at_index;
    reg [31:0] h_at_index;
    reg [31:0] a_at_mirror;
    reg [31:0] r_at_mirror;
    reg [31:0] r_ahead;

    always @(*) begin
        case (index_q)
            3'd0: a_at_index = A0_VALUE;
            3'd1: a_at_index = a1_q;
            3'd2: a_at_index = a2_q;
            default: a_at_index = a3_q;
        endcase
    end

    always @(*) begin
        case (index_q)
            3'd0: h_at_index = h0_q;
            3'd1: h_at_index = h1_q;
            3'd2: h_at_index = h2_q;
            default: h_at_index = h3_q;
        endcase
    end

    always @(*) begin
        case (mirror_index)
            3'd0: a_at_mirror = A0_VALUE;
            3'd1: a_at_mirror = a1_q;
            3'd2: a_at_mirror = a2_q;
            3'd3: a_at_mirror = a3_q;
            default: a_at_mirror = a4_q;
        endcase
    end

    always @(*) begin
        case (mirror_index)
            3'd1: r_at_mirror = r1;
            3'd2: r_at_mirror = r2;
            3'd3: r_at_mirror = r3;
            default: r_at_mirror = r4;
        endcase
    end

    always @(*) begin
        case (order_q)
            3'd0: r_ahead = r2;
            3'd1: r_ahead = r3;
            3'd2: r_ahead = r4;
            3'd3: r_ahead = r5;
            default: r_ahead = r6;
        endcase
    end

    // product issue
    wire issue_acc = state_q == STATE_ACC_ISSUE;
    wire issue_a = state_q == STATE_A_ISSUE;
    wire issue_e = state_q == STATE_E_ISSUE;
    wire issue_g = state_q == STATE_G_ISSUE;
    wire issue_h = state_q == STATE_H_ISSUE;
    wire issue = issue_acc | issue_a | issue_e | issue_g | issue_h;

    reg [31:0] issue_x;
    reg [31:0] issue_y;
    reg [2:0] issue_kind;

    always @(*) begin
        if (issue_acc) begin
            issue_x = a_at_index;
            issue_y = r_at_mirror;
            issue_kind = KIND_ACC;
        end else if (issue_g) begin
            issue_x = h_at_index;
            issue_y = r_at_mirror;
            issue_kind = KIND_G;
        end else if (issue_e) begin
            issue_x = coefficient_q;
            issue_y = sum_q[31:0];
            issue_kind = KIND_E;
        end else if (issue_a) begin
            issue_x = coefficient_q;
            issue_y = a_at_mirror;
            issue_kind = KIND_A;
        end else begin
            issue_x = coefficient_q;
            issue_y = a_at_mirror;
            issue_kind = KIND_H;
        end
    end

    // multiplier
    wire [63:0] product;

    goshawk_solver_multiplier u_multiplier (
        .clk       (gated_clk),
        .rst       (rst),
        .operand_x (operand_x_q),
        .operand_y (operand_y_q),
        .product   (product)
    );

    // rounding half away from zero by 2^27 or 2^31
    wire product_round_31 = (product_kind_q == KIND_A) | (product_kind_q == KIND_E);
    wire [63:0] round_half = product_round_31 ? 64'h0000_0000_4000_0000 : 64'h0000_0000_0400_0000;
    wire [63:0] round_bias = round_half - {63'd0, product[63]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] biased_product = product + round_bias;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [39:0] rounded_term = product_round_31 ? {{7{biased_product[63]}}, biased_product[63:31]} : {{3{biased_product[63]}}, biased_product[63:27]};

    // write-back
    wire writeback_valid = pipe_valid_q[3];
    wire [2:0] writeback_kind = term_kind_q;
    wire [2:0] writeback_index = term_index_q;
    reg [31:0] a_at_writeback;
    reg [31:0] h_at_writeback;
    reg [39:0] writeback_base;

    always @(*) begin
        case (writeback_index)
            3'd1: a_at_writeback = a1_q;
            3'd2: a_at_writeback = a2_q;
            3'd3: a_at_writeback = a3_q;
            default: a_at_writeback = a4_q;
        endcase
    end

    always @(*) begin
        case (writeback_index)
            3'd0: h_at_writeback = h0_q;
            3'd1: h_at_writeback = h1_q;
            3'd2: h_at_writeback = h2_q;
            3'd3: h_at_writeback = h3_q;
            default: h_at_writeback = h4_q;
        endcase
    end

    always @(*) begin
        case (writeback_kind)
            KIND_A: writeback_base = {{8{a_at_writeback[31]}}, a_at_writeback};
            KIND_E: writeback_base = {{8{error_q[31]}}, error_q};
            KIND_H: writeback_base = {{8{h_at_writeback[31]}}, h_at_writeback};
            default: writeback_base = sum_q;
        endcase
    end

    wire [39:0] writeback_result = (writeback_kind == KIND_G) ? writeback_base - term_q : writeback_base + term_q;
    wire writeback_fits = (&writeback_result[39:31]) | (~|writeback_result[39:31]);
    wire error_not_positive = writeback_result[39] | (writeback_result == 40'd0);
    wire writeback_coefficient = (writeback_kind == KIND_A) | (writeback_kind == KIND_H);
    wire writeback_fail = writeback_valid & ((writeback_coefficient & ~writeback_fits) | ((writeback_kind == KIND_E) & error_not_positive));
    wire pipeline_empty = ~|pipe_valid_q;

    // divider (E is positive whenever a divide starts, so its sign bit is left off)
    wire divider_start = ((state_q == STATE_ACC_DRAIN) | (state_q == STATE_G_DRAIN)) & pipeline_empty;
    wire divider_done;
    wire divider_overflow;
    wire [31:0] divider_quotient;

    goshawk_solver_divider u_divider (
        .clk         (gated_clk),
        .rst         (rst),
        .start       (divider_start),
        .fraction_31 (state_q == STATE_ACC_DRAIN),
        .numerator   (sum_q),
        .denominator (error_q[30:0]),
        .done        (divider_done),
        .overflow    (divider_overflow),
        .quotient    (divider_quotient)
    );

    // output rounding by 2^11 and range check
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] h0_biased = {h0_q[31], h0_q} + {22'd0, ~h0_q[31], {10{h0_q[31]}}};
    wire [32:0] h1_biased = {h1_q[31], h1_q} + {22'd0, ~h1_q[31], {10{h1_q[31]}}};
    wire [32:0] h2_biased = {h2_q[31], h2_q} + {22'd0, ~h2_q[31], {10{h2_q[31]}}};
    wire [32:0] h3_biased = {h3_q[31], h3_q} + {22'd0, ~h3_q[31], {10{h3_q[31]}}};
    wire [32:0] h4_biased = {h4_q[31], h4_q} + {22'd0, ~h4_q[31], {10{h4_q[31]}}};
    /* verilator lint_on UNUSEDSIGNAL */
    wire tap0_fits = (&h0_biased[32:28]) | (~|h0_biased[32:28]);
    wire tap1_fits = (&h1_biased[32:28]) | (~|h1_biased[32:28]);
    wire tap2_fits = (&h2_biased[32:28]) | (~|h2_biased[32:28]);
    wire tap3_fits = (&h3_biased[32:28]) | (~|h3_biased[32:28]);
    wire tap4_fits = (&h4_biased[32:28]) | (~|h4_biased[32:28]);
    wire taps_fit = tap0_fits & tap1_fits & tap2_fits & tap3_fits & tap4_fits;
    wire [89:0] mode_taps = {h4_biased[28:11], h3_biased[28:11], h2_biased[28:11], h1_biased[28:11], h0_biased[28:11]};

    // sequencing
    wire read_granted = acc_req_q & ~acc_we_q & solver_acc_grant;
    wire tap_granted = tap_req_q & solver_tap_grant;

    always @(posedge clk) begin
        if (rst) begin
            state_q <= STATE_IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b0;
            fallback_pulse_q <= 1'b0;
            pair_q <= 7'd0;
            mode_odd_q <= 1'b0;
            written_q <= 8'd0;
            step_q <= 4'd0;
            order_q <= 3'd0;
            index_q <= 3'd0;
            fallback_q <= 1'b0;
            fallback_even_q <= 1'b0;
            acc_req_q <= 1'b0;
            acc_we_q <= 1'b0;
            acc_addr_q <= 8'd0;
            tap_req_q <= 1'b0;
            tap_addr_q <= 8'd0;
        end else begin
            done_q <= 1'b0;
            fallback_pulse_q <= 1'b0;

            // lag read, then clear
            if (acc_req_q & solver_acc_grant) begin
                if (acc_we_q) begin
                    acc_req_q <= 1'b0;
                    acc_we_q <= 1'b0;
                end else begin
                    acc_we_q <= 1'b1;
                end
            end

            if (writeback_fail) begin
                fallback_q <= 1'b1;
            end

            case (state_q)
                STATE_IDLE: begin
                    if (start) begin
                        busy_q <= 1'b1;
                        pair_q <= 7'd0;
                        mode_odd_q <= 1'b0;
                        written_q <= 8'd0;
                        acc_req_q <= 1'b1;
                        acc_addr_q <= 8'd0;
                        state_q <= STATE_READ;
                    end
                end

                STATE_READ: begin
                    if (read_granted) begin
                        state_q <= STATE_CAPTURE;
                    end
                end

                STATE_CAPTURE: begin
                    fallback_q <= 1'b0;
                    step_q <= 4'd0;
                    state_q <= STATE_LOAD;
                end

                STATE_LOAD: begin
                    step_q <= step_q + 4'd1;
                    if (step_q == 4'd15) begin
                        state_q <= STATE_LOAD_SUM;
                    end
                end

                STATE_LOAD_SUM: begin
                    step_q <= 4'd1;
                    state_q <= STATE_LAG_CHECK;
                end

                STATE_LAG_CHECK: begin
                    step_q <= step_q + 4'd1;
                    if (lag_check_fail) begin
                        fallback_q <= 1'b1;
                        state_q <= STATE_MODE_END;
                    end else if (step_q == 4'd6) begin
                        state_q <= STATE_NORMALIZE;
                    end
                end

                STATE_NORMALIZE: begin
                    if (~lag0_too_large & ~lag0_too_small) begin
                        state_q <= STATE_SETUP;
                    end
                end

                STATE_SETUP: begin
                    order_q <= 3'd0;
                    state_q <= STATE_G_START;
                end

                STATE_ACC_START: begin
                    index_q <= 3'd0;
                    state_q <= STATE_ACC_ISSUE;
                end

                STATE_ACC_ISSUE: begin
                    index_q <= index_q + 3'd1;
                    if (index_q == order_q - 3'd1) begin
                        state_q <= STATE_ACC_DRAIN;
                    end
                end

                STATE_ACC_DRAIN: begin
                    if (pipeline_empty) begin
                        state_q <= STATE_K_DIVIDE;
                    end
                end

                STATE_K_DIVIDE: begin
                    if (divider_done) begin
                        index_q <= 3'd1;
                        if (divider_overflow) begin
                            fallback_q <= 1'b1;
                            state_q <= STATE_MODE_END;
                        end else begin
                            state_q <= STATE_A_ISSUE;
                        end
                    end
                end

                STATE_A_ISSUE: begin
                    index_q <= index_q + 3'd1;
                    if (index_q == order_q) begin
                        state_q <= STATE_E_ISSUE;
                    end
                end

                STATE_E_ISSUE: begin
                    state_q <= STATE_A_DRAIN;
                end

                STATE_A_DRAIN: begin
                    if (pipeline_empty) begin
                        if (fallback_q) begin
                            state_q <= STATE_MODE_END;
                        end else begin
                            state_q <= STATE_G_START;
                        end
                    end
                end

                STATE_G_START: begin
                    index_q <= 3'd0;
                    if (order_q == 3'd0) begin
                        state_q <= STATE_G_DRAIN;
                    end else begin
                        state_q <= STATE_G_ISSUE;
                    end
                end

                STATE_G_ISSUE: begin
                    index_q <= index_q + 3'd1;
                    if (index_q == order_q - 3'd1) begin
                        state_q <= STATE_G_DRAIN;
                    end
                end

                STATE_G_DRAIN: begin
                    if (pipeline_empty) begin
                        state_q <= STATE_MU_DIVIDE;
                    end
                end

                STATE_MU_DIVIDE: begin
                    if (divider_done) begin
                        index_q <= 3'd0;
                        if (divider_overflow) begin
                            fallback_q <= 1'b1;
                            state_q <= STATE_MODE_END;
                        end else begin
                            state_q <= STATE_H_ISSUE;
                        end
                    end
                end

                STATE_H_ISSUE: begin
                    index_q <= index_q + 3'd1;
                    if (index_q == order_q) begin
                        state_q <= STATE_H_DRAIN;
                    end
                end

                STATE_H_DRAIN: begin
                    if (pipeline_empty) begin
                        if (fallback_q) begin
                            state_q <= STATE_MODE_END;
                        end else if (order_q == 3'd4) begin
                            state_q <= STATE_OUTPUT;
                        end else begin
                            order_q <= order_q + 3'd1;
                            state_q <= STATE_ACC_START;
                        end
                    end
                end

                STATE_OUTPUT: begin
                    if (~taps_fit) begin
                        fallback_q <= 1'b1;
                    end
                    state_q <= STATE_MODE_END;
                end

                STATE_MODE_END: begin
                    fallback_pulse_q <= fallback_q;
                    if (~mode_odd_q) begin
                        fallback_even_q <= fallback_q;
                    end
                    state_q <= STATE_CLEAR_WAIT;
                end

                // the next read, the tap word and the end of the run all wait for this mode's clear
                STATE_CLEAR_WAIT: begin
                    if (~acc_req_q) begin
                        if (mode_odd_q) begin
                            state_q <= STATE_FORM;
                        end else begin
                            mode_odd_q <= 1'b1;
                            acc_req_q <= 1'b1;
                            acc_addr_q <= {pair_q, 1'b1};
                            state_q <= STATE_READ;
                        end
                    end
                end

                STATE_FORM: begin
                    tap_req_q <= 1'b1;
                    tap_addr_q <= {~active_set, pair_q};
                    state_q <= STATE_WRITE;
                end

                STATE_WRITE: begin
                    if (tap_granted) begin
                        tap_req_q <= 1'b0;
                        written_q <= written_q + 8'd1;
                        if (pair_q == 7'd127) begin
                            done_q <= 1'b1;
                            state_q <= STATE_DONE;
                        end else begin
                            pair_q <= pair_q + 7'd1;
                            mode_odd_q <= 1'b0;
                            acc_req_q <= 1'b1;
                            acc_addr_q <= {pair_q + 7'd1, 1'b0};
                            state_q <= STATE_READ;
                        end
                    end
                end

                // busy stays up for the cycle of the done pulse, so it overlaps the armed swap
                default: begin
                    busy_q <= 1'b0;
                    state_q <= STATE_IDLE;
                end
            endcase
        end
    end

    // lag registers
    always @(posedge gated_clk) begin
        if (rst) begin
            loading_q <= 16'd0;
            lag0_q <= 49'd0;
            lag1_q <= 49'd0;
            lag2_q <= 49'd0;
            lag3_q <= 49'd0;
            lag4_q <= 49'd0;
            lag5_q <= 49'd0;
            lag6_q <= 49'd0;
            load_term_q <= 49'd0;
        end else begin
            if (read_granted) begin
                loading_q <= loading;
            end

            if (state_q == STATE_CAPTURE) begin
                lag0_q <= {acc_lo_rdata[47], acc_lo_rdata[47:0]};
                lag1_q <= {acc_lo_rdata[95], acc_lo_rdata[95:48]};
                lag2_q <= {acc_lo_rdata[143], acc_lo_rdata[143:96]};
                lag3_q <= {acc_lo_rdata[191], acc_lo_rdata[191:144]};
                lag4_q <= {acc_lo_rdata[239], acc_lo_rdata[239:192]};
                lag5_q <= {acc_hi_rdata[47], acc_hi_rdata[47:0]};
                lag6_q <= {acc_hi_rdata[95], acc_hi_rdata[95:48]};
                load_term_q <= 49'd0;
            end

            if (state_q == STATE_LOAD) begin
                load_term_q <= load_sum[49:1];
                loading_q <= {1'b0, loading_q[15:1]};
            end

            if (state_q == STATE_LOAD_SUM) begin
                lag0_q <= loaded_lag0;
            end

            if (state_q == STATE_NORMALIZE) begin
                if (lag0_too_large) begin
                    lag0_q <= {lag0_q[48], lag0_q[48:1]};
                    lag1_q <= {lag1_q[48], lag1_q[48:1]};
                    lag2_q <= {lag2_q[48], lag2_q[48:1]};
                    lag3_q <= {lag3_q[48], lag3_q[48:1]};
                    lag4_q <= {lag4_q[48], lag4_q[48:1]};
                    lag5_q <= {lag5_q[48], lag5_q[48:1]};
                    lag6_q <= {lag6_q[48], lag6_q[48:1]};
                end else if (lag0_too_small) begin
                    lag0_q <= {lag0_q[47:0], 1'b0};
                    lag1_q <= {lag1_q[47:0], 1'b0};
                    lag2_q <= {lag2_q[47:0], 1'b0};
                    lag3_q <= {lag3_q[47:0], 1'b0};
                    lag4_q <= {lag4_q[47:0], 1'b0};
                    lag5_q <= {lag5_q[47:0], 1'b0};
                    lag6_q <= {lag6_q[47:0], 1'b0};
                end
            end
        end
    end

    // product pipeline
    always @(posedge gated_clk) begin
        if (rst) begin
            operand_x_q <= 32'd0;
            operand_y_q <= 32'd0;
            term_q <= 40'd0;
            pipe_valid_q <= 4'd0;
            operand_kind_q <= KIND_ACC;
            operand_index_q <= 3'd0;
            partial_kind_q <= KIND_ACC;
            partial_index_q <= 3'd0;
            product_kind_q <= KIND_ACC;
            product_index_q <= 3'd0;
            term_kind_q <= KIND_ACC;
            term_index_q <= 3'd0;
        end else begin
            if (issue) begin
                operand_x_q <= issue_x;
                operand_y_q <= issue_y;
            end
            term_q <= rounded_term;
            pipe_valid_q <= {pipe_valid_q[2:0], issue};
            operand_kind_q <= issue_kind;
            operand_index_q <= index_q;
            partial_kind_q <= operand_kind_q;
            partial_index_q <= operand_index_q;
            product_kind_q <= partial_kind_q;
            product_index_q <= partial_index_q;
            term_kind_q <= product_kind_q;
            term_index_q <= product_index_q;
        end
    end

    // recursion registers
    always @(posedge gated_clk) begin
        if (rst) begin
            sum_q <= 40'd0;
            error_q <= 32'd0;
            coefficient_q <= 32'd0;
            a1_q <= 32'd0;
            a2_q <= 32'd0;
            a3_q <= 32'd0;
            a4_q <= 32'd0;
            h0_q <= 32'd0;
            h1_q <= 32'd0;
            h2_q <= 32'd0;
            h3_q <= 32'd0;
            h4_q <= 32'd0;
        end else begin
            if (state_q == STATE_SETUP) begin
                error_q <= r0;
                a1_q <= 32'd0;
                a2_q <= 32'd0;
                a3_q <= 32'd0;
                a4_q <= 32'd0;
                h0_q <= 32'd0;
                h1_q <= 32'd0;
                h2_q <= 32'd0;
                h3_q <= 32'd0;
                h4_q <= 32'd0;
            end

            if (state_q == STATE_ACC_START) begin
                sum_q <= 40'd0;
            end

            if (state_q == STATE_G_START) begin
                sum_q <= {{8{r_ahead[31]}}, r_ahead};
            end

            if (divider_done & (state_q == STATE_K_DIVIDE)) begin
                coefficient_q <= 32'd0 - divider_quotient;
            end

            if (divider_done & (state_q == STATE_MU_DIVIDE)) begin
                coefficient_q <= divider_quotient;
            end

            // The a' group issues all of its products before the first write-back
            // lands, so every multiplicand it reads is still the old a.
            if (writeback_valid) begin
                case (writeback_kind)
                    KIND_A: begin
                        case (writeback_index)
                            3'd1: a1_q <= writeback_result[31:0];
                            3'd2: a2_q <= writeback_result[31:0];
                            3'd3: a3_q <= writeback_result[31:0];
                            default: a4_q <= writeback_result[31:0];
                        endcase
                    end
                    KIND_E: begin
                        error_q <= writeback_result[31:0];
                    end
                    KIND_H: begin
                        case (writeback_index)
                            3'd0: h0_q <= writeback_result[31:0];
                            3'd1: h1_q <= writeback_result[31:0];
                            3'd2: h2_q <= writeback_result[31:0];
                            3'd3: h3_q <= writeback_result[31:0];
                            default: h4_q <= writeback_result[31:0];
                        endcase
                    end
                    default: begin
                        sum_q <= writeback_result;
                    end
                endcase
            end
        end
    end

    // tap word
    always @(posedge gated_clk) begin
        if (rst) begin
            tap_word_q <= 180'd0;
        end else begin
            if ((state_q == STATE_OUTPUT) & ~mode_odd_q) begin
                tap_word_q[89:0] <= mode_taps;
            end

            if ((state_q == STATE_OUTPUT) & mode_odd_q) begin
                tap_word_q[179:90] <= mode_taps;
            end

            // default taps are taken as the word is formed
            if ((state_q == STATE_FORM) & fallback_even_q) begin
                tap_word_q[89:0] <= default_taps;
            end

            if ((state_q == STATE_FORM) & fallback_q) begin
                tap_word_q[179:90] <= default_taps;
            end
        end
    end

    assign solver_acc_req = acc_req_q;
    assign solver_acc_we = acc_we_q;
    assign solver_acc_addr = acc_addr_q;
    assign solver_acc_wdata_lo = 256'd0;
    assign solver_acc_wdata_hi = 128'd0;
    assign solver_tap_req = tap_req_q;
    assign solver_tap_addr = tap_addr_q;
    assign solver_tap_wdata = {76'd0, tap_word_q};
    assign solver_busy = busy_q;
    assign solver_done = done_q;
    assign fallback = fallback_pulse_q;
    assign solver_pair = written_q;

endmodule
