// Statistics unit: adds the seven lag products pol[n] * pol[n-k] of every mode
// into its 48-bit accumulators after each frame.
// A pass reads the newer and older history words of one pair at a time and
// runs a fixed schedule in which every mode takes PERIOD steps: the multipliers
// fill the product register one group a step while the accumulator macros
// alternate between the read of one mode and the write of the one before.
// A step advances only when all of its memory accesses are granted, so a
// refused grant stalls the whole schedule and nothing needs to be replayed.
module goshawk_stats #(
    parameter STATS_MULTIPLIERS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         adapt_enable,
    input  wire [15:0]  batch_length,
    input  wire         pass_trigger,
    input  wire         pass_newer_bank,
    input  wire         frame_start,
    input  wire         solver_busy,
    input  wire         solver_done,
    output wire         stats_hist_req,
    output wire [6:0]   stats_hist_pair,
    output wire         stats_hist_newer_bank,
    input  wire         stats_hist_grant,
    // Only the POL fields of the history words and the lag fields of the
    // accumulator words are read.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [255:0] stats_hist_newer_rdata,
    input  wire [255:0] stats_hist_older_rdata,
    // verilator lint_on UNUSEDSIGNAL
    output wire         stats_acc_req,
    output wire         stats_acc_we,
    output wire [7:0]   stats_acc_addr,
    output wire [255:0] stats_acc_wdata_lo,
    output wire [127:0] stats_acc_wdata_hi,
    input  wire         stats_acc_grant,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [255:0] acc_lo_rdata,
    input  wire [127:0] acc_hi_rdata,
    // verilator lint_on UNUSEDSIGNAL
    output wire         stats_busy,
    output wire         stats_overrun,
    output wire [16:0]  batch_count,
    output wire         solver_start
);

    localparam MULTIPLIERS = STATS_MULTIPLIERS;
    localparam GROUPS = (7 + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam PERIOD = (GROUPS < 2) ? 2 : GROUPS;
    localparam LAST_PHASE_VALUE = PERIOD - 1;
    localparam READ_PHASE_VALUE = PERIOD - 2;
    localparam [2:0] LAST_PHASE = LAST_PHASE_VALUE[2:0];
    localparam [2:0] READ_PHASE = READ_PHASE_VALUE[2:0];

    // The write of mode m-1 goes one phase later at PERIOD = 3, where phase 1
    // is the read of mode m.
    localparam [2:0] WRITE_PHASE = (PERIOD == 3) ? 3'd2 : 3'd1;

    // A frame start up to this many cycles before the trigger belongs to the
    // next frame, whose write-backs already overwrite the older words.
    localparam [3:0] FRAME_START_WINDOW = 4'd12;

    // pass control
    reg          running_q;
    reg          stop_q;
    reg          newer_bank_q;
    reg  [1:0]   prologue_q;
    reg  [2:0]   phase_q;
    reg  [8:0]   mode_q;
    reg  [7:0]   write_mode_q;
    reg  [7:0]   pairs_fetched_q;
    reg          hist_done_q;
    reg          acc_done_q;
    reg          hist_capture_q;
    reg          acc_capture_q;
    reg  [3:0]   recent_frame_start_q;

    // batch control
    reg  [16:0]  batch_count_q;
    reg          batch_check_q;
    reg          batch_full_q;
    reg          solver_start_q;
    reg          overrun_q;

    // datapath, on the gated clock
    reg  [223:0] fetch_q;
    reg  [223:0] operand_q;
    reg  [335:0] acc_q;

    wire         datapath_clk;
    wire         start;
    wire         main;
    wire         load_slot;
    wire         hist_slot;
    wire         hist_due;
    wire         read_due;
    wire         write_due;
    wire         hist_request;
    wire         acc_request;
    wire         advance;
    wire [8:0]   mode_limit;
    wire         all_fetched;
    wire         pass_done;
    wire         empty_done;
    wire [111:0] operand_mode;
    wire [15:0]  pol_now;
    wire [223:0] product_all;
    wire [335:0] sum_all;

    reg  [16*MULTIPLIERS-1:0] multiplier_lag;
    wire [32*MULTIPLIERS-1:0] multiplier_product;

    integer lag_index;

    // pass start and stop
    assign start = pass_trigger & adapt_enable & ~batch_full_q & ~solver_busy & ~running_q & ~batch_check_q;

    always @(posedge clk) begin
        if (rst) begin
            recent_frame_start_q <= 4'd0;
        end else if (frame_start) begin
            recent_frame_start_q <= FRAME_START_WINDOW;
        end else if (recent_frame_start_q != 4'd0) begin
            recent_frame_start_q <= recent_frame_start_q - 4'd1;
        end
    end

    // schedule decode
    assign main = (prologue_q == 2'd3);
    assign mode_limit = {pairs_fetched_q, 1'b0};
    assign all_fetched = (pairs_fetched_q == 8'd128);

    // The operand register takes a pair in the last phase of an odd mode. The
    // next pair is read one mode later, never in the step of that load: a read
    // granted in a stalled step lands before the step completes and would
    // otherwise overwrite the fetch register before the load has taken it.
    assign load_slot = (prologue_q == 2'd2) | (main & (phase_q == LAST_PHASE) & mode_q[0]);
    assign hist_slot = (prologue_q == 2'd0) | (main & (phase_q == LAST_PHASE) & ~mode_q[0]);
    assign hist_due = running_q & hist_slot & ~all_fetched & ~stop_q;
    assign read_due = running_q & main & (phase_q == READ_PHASE) & (mode_q < mode_limit);
    assign write_due = running_q & main & (phase_q == WRITE_PHASE) & (mode_q != 9'd0) & (mode_q <= mode_limit);

    // An access granted in a stalled step is not repeated.
    assign hist_request = hist_due & ~hist_done_q;
    assign acc_request = (read_due | write_due) & ~acc_done_q;
    assign advance = running_q & ~(hist_request & ~stats_hist_grant) & ~(acc_request & ~stats_acc_grant);

    assign pass_done = advance & write_due & (mode_q == mode_limit) & (stop_q | all_fetched);
    assign empty_done = running_q & stop_q & (pairs_fetched_q == 8'd0);

    always @(posedge clk) begin
        if (rst) begin
            running_q <= 1'b0;
            stop_q <= 1'b0;
            newer_bank_q <= 1'b0;
            prologue_q <= 2'd0;
            phase_q <= 3'd0;
            mode_q <= 9'd0;
            write_mode_q <= 8'd0;
            pairs_fetched_q <= 8'd0;
            hist_done_q <= 1'b0;
            acc_done_q <= 1'b0;
            hist_capture_q <= 1'b0;
            acc_capture_q <= 1'b0;
            overrun_q <= 1'b0;
        end else begin
            hist_capture_q <= hist_request & stats_hist_grant;
            acc_capture_q <= read_due & ~acc_done_q & stats_acc_grant;
            overrun_q <= 1'b0;

            if (start) begin
                running_q <= 1'b1;
                stop_q <= frame_start | (recent_frame_start_q != 4'd0);
                newer_bank_q <= pass_newer_bank;
                prologue_q <= 2'd0;
                phase_q <= 3'd0;
                mode_q <= 9'd0;
                pairs_fetched_q <= 8'd0;
                hist_done_q <= 1'b0;
                acc_done_q <= 1'b0;
            end else if (running_q) begin
                if (frame_start) begin
                    stop_q <= 1'b1;
                end

                if (hist_request & stats_hist_grant) begin
                    pairs_fetched_q <= pairs_fetched_q + 8'd1;
                end

                if (advance) begin
                    hist_done_q <= 1'b0;
                    acc_done_q <= 1'b0;
                end else begin
                    if (hist_request & stats_hist_grant) begin
                        hist_done_q <= 1'b1;
                    end
                    if (acc_request & stats_acc_grant) begin
                        acc_done_q <= 1'b1;
                    end
                end

                if (advance & ~main) begin
                    prologue_q <= prologue_q + 2'd1;
                end

                if (advance & main) begin
                    if (phase_q == LAST_PHASE) begin
                        phase_q <= 3'd0;
                        mode_q <= mode_q + 9'd1;
                    end else begin
                        phase_q <= phase_q + 3'd1;
                    end
                end

                if (advance & main & (phase_q == 3'd0)) begin
                    write_mode_q <= mode_q[7:0] - 8'd1;
                end

                if (pass_done | empty_done) begin
                    running_q <= 1'b0;
                    overrun_q <= stop_q;
                end
            end
        end
    end

    // batch count and solver start
    always @(posedge clk) begin
        if (rst) begin
            batch_count_q <= 17'd0;
            batch_check_q <= 1'b0;
            batch_full_q <= 1'b0;
            solver_start_q <= 1'b0;
        end else begin
            batch_check_q <= pass_done & ~stop_q;
            solver_start_q <= 1'b0;

            if (solver_done) begin
                batch_count_q <= 17'd0;
                batch_full_q <= 1'b0;
            end else if (pass_done & ~stop_q) begin
                batch_count_q <= batch_count_q + 17'd1;
            end

            if (batch_check_q & (batch_count_q > {1'b0, batch_length})) begin
                solver_start_q <= 1'b1;
                batch_full_q <= 1'b1;
            end
        end
    end

    // datapath clock gate
    goshawk_clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (running_q | rst),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // history capture, pol[n..n-5] newer and pol[n-6] older per mode
    always @(posedge datapath_clk) begin
        if (rst) begin
            fetch_q <= 224'd0;
        end else if (hist_capture_q) begin
            fetch_q <= {stats_hist_older_rdata[223:208], stats_hist_newer_rdata[223:128], stats_hist_older_rdata[95:80], stats_hist_newer_rdata[95:0]};
        end
    end

    // operand register
    always @(posedge datapath_clk) begin
        if (rst) begin
            operand_q <= 224'd0;
        end else if (advance & load_slot) begin
            operand_q <= fetch_q;
        end
    end

    assign operand_mode = mode_q[0] ? operand_q[223:112] : operand_q[111:0];
    assign pol_now = operand_mode[15:0];

    // lag operand of each multiplier for the current group
    always @(*) begin
        multiplier_lag = {16*MULTIPLIERS{1'b0}};
        for (lag_index = 0; lag_index < 7; lag_index = lag_index + 1) begin
            if ({29'd0, phase_q} == lag_index / MULTIPLIERS) begin
                multiplier_lag[16*(lag_index%MULTIPLIERS) +: 16] = operand_mode[16*lag_index +: 16];
            end
        end
    end

    // multipliers
    genvar multiplier;
    generate
        for (multiplier = 0; multiplier < MULTIPLIERS; multiplier = multiplier + 1) begin : g_multiplier
            assign multiplier_product[32*multiplier +: 32] = $signed(pol_now) * $signed(multiplier_lag[16*multiplier +: 16]);
        end
    endgenerate

    // product register, one slot per lag
    genvar lag;
    generate
        for (lag = 0; lag < 7; lag = lag + 1) begin : g_product
            localparam SLOT_PHASE_VALUE = lag / MULTIPLIERS;
            localparam [2:0] SLOT_PHASE = SLOT_PHASE_VALUE[2:0];
            localparam SLOT_MULTIPLIER = lag % MULTIPLIERS;

            reg [31:0] product_slot_q;

            always @(posedge datapath_clk) begin
                if (rst) begin
                    product_slot_q <= 32'd0;
                end else if (advance & main & (phase_q == SLOT_PHASE)) begin
                    product_slot_q <= multiplier_product[32*SLOT_MULTIPLIER +: 32];
                end
            end

            assign product_all[32*lag +: 32] = product_slot_q;
        end
    endgenerate

    // accumulator capture
    always @(posedge datapath_clk) begin
        if (rst) begin
            acc_q <= 336'd0;
        end else if (acc_capture_q) begin
            acc_q <= {acc_hi_rdata[95:0], acc_lo_rdata[239:0]};
        end
    end

    // 48-bit accumulate, wrapping
    generate
        for (lag = 0; lag < 7; lag = lag + 1) begin : g_sum
            reg [47:0] sum_slot_q;

            always @(posedge datapath_clk) begin
                if (rst) begin
                    sum_slot_q <= 48'd0;
                end else if (advance & main & (phase_q == 3'd0)) begin
                    sum_slot_q <= acc_q[48*lag +: 48] + {{16{product_all[32*lag+31]}}, product_all[32*lag +: 32]};
                end
            end

            assign sum_all[48*lag +: 48] = sum_slot_q;
        end
    endgenerate

    // memory requests
    assign stats_hist_req = hist_request;
    assign stats_hist_pair = pairs_fetched_q[6:0];
    assign stats_hist_newer_bank = newer_bank_q;

    assign stats_acc_req = acc_request;
    assign stats_acc_we = write_due;
    assign stats_acc_addr = write_due ? write_mode_q : mode_q[7:0];
    assign stats_acc_wdata_lo = {16'd0, sum_all[239:0]};
    assign stats_acc_wdata_hi = {32'd0, sum_all[335:240]};

    // status
    assign stats_busy = running_q;
    assign stats_overrun = overrun_q;
    assign batch_count = batch_count_q;
    assign solver_start = solver_start_q;

endmodule
