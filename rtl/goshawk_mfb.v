// Goshawk-MFB top: reset synchronizers, macros and the units between them
module goshawk_mfb (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        res_valid,
    input  wire        res_frame_start,
    input  wire [31:0] res_data,
    output wire        cmd_valid,
    output wire [31:0] cmd_data,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_capture,
    input  wire        ring_update,
    output wire        ring_out,
    input  wire        scan_en,
    // The scan chains are stitched by the flow, so scan_in has no load in the RTL.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // Core reset
    // The synchronizer's own reset is tied off, since it is the source of the reset.
    // Its output drives the reset tree directly, with no further stage, to keep the
    // reset within three cycles of the pin.
    wire core_reset_sync;
    wire rst;

    goshawk_sync u_core_reset_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n),
        .q   (core_reset_sync)
    );

    assign rst = ~core_reset_sync;

    // Ring reset
    wire ring_reset_sync;
    wire ring_rst;

    goshawk_sync u_ring_reset_sync (
        .clk (ring_clk),
        .rst (1'b0),
        .d   (ring_rst_n),
        .q   (ring_reset_sync)
    );

    assign ring_rst = ~ring_reset_sync;

    // Macro buses
    wire [3:0]    hist_ce;
    wire [3:0]    hist_we;
    wire [23:0]   hist_addr;
    wire [255:0]  hist_wdata;
    wire [255:0]  hist_rdata_a0;
    wire [255:0]  hist_rdata_a1;
    wire [255:0]  hist_rdata_b0;
    wire [255:0]  hist_rdata_b1;
    wire          taps_ce;
    wire          taps_we;
    wire [7:0]    taps_addr;
    wire [255:0]  taps_wdata;
    wire [255:0]  taps_rdata;
    wire          acc_lo_ce;
    wire          acc_lo_we;
    wire [7:0]    acc_lo_addr;
    wire [255:0]  acc_lo_wdata;
    wire [255:0]  acc_lo_rdata;
    wire          acc_hi_ce;
    wire          acc_hi_we;
    wire [7:0]    acc_hi_addr;
    wire [127:0]  acc_hi_wdata;
    wire [127:0]  acc_hi_rdata;

    // History macros
    // All four take one write-data word; the arbitration never writes two different
    // words in one cycle.
    goshawk_sram_64x256 u_hist_a0 (
        .clk   (clk),
        .ce    (hist_ce[0]),
        .we    (hist_we[0]),
        .addr  (hist_addr[5:0]),
        .wdata (hist_wdata),
        .rdata (hist_rdata_a0)
    );

    goshawk_sram_64x256 u_hist_a1 (
        .clk   (clk),
        .ce    (hist_ce[1]),
        .we    (hist_we[1]),
        .addr  (hist_addr[11:6]),
        .wdata (hist_wdata),
        .rdata (hist_rdata_a1)
    );

    goshawk_sram_64x256 u_hist_b0 (
        .clk   (clk),
        .ce    (hist_ce[2]),
        .we    (hist_we[2]),
        .addr  (hist_addr[17:12]),
        .wdata (hist_wdata),
        .rdata (hist_rdata_b0)
    );

    goshawk_sram_64x256 u_hist_b1 (
        .clk   (clk),
        .ce    (hist_ce[3]),
        .we    (hist_we[3]),
        .addr  (hist_addr[23:18]),
        .wdata (hist_wdata),
        .rdata (hist_rdata_b1)
    );

    // Tap and accumulator macros
    goshawk_sram_256x256 u_taps (
        .clk   (clk),
        .ce    (taps_ce),
        .we    (taps_we),
        .addr  (taps_addr),
        .wdata (taps_wdata),
        .rdata (taps_rdata)
    );

    goshawk_sram_256x256 u_acc_lo (
        .clk   (clk),
        .ce    (acc_lo_ce),
        .we    (acc_lo_we),
        .addr  (acc_lo_addr),
        .wdata (acc_lo_wdata),
        .rdata (acc_lo_rdata)
    );

    goshawk_sram_256x128 u_acc_hi (
        .clk   (clk),
        .ce    (acc_hi_ce),
        .we    (acc_hi_we),
        .addr  (acc_hi_addr),
        .wdata (acc_hi_wdata),
        .rdata (acc_hi_rdata)
    );

    // Input stage
    wire        init_busy;
    wire        beat_valid;
    wire [6:0]  beat_pair;
    wire        beat_bank;
    wire        frame_start;
    wire [31:0] residual_e1;
    wire        frame_error_beat;
    wire        input_dropped;

    goshawk_input_stage u_input (
        .clk              (clk),
        .rst              (rst),
        .init_busy        (init_busy),
        .res_valid        (res_valid),
        .res_frame_start  (res_frame_start),
        .res_data         (res_data),
        .beat_valid       (beat_valid),
        .beat_pair        (beat_pair),
        .beat_bank        (beat_bank),
        .frame_start      (frame_start),
        .residual_e1      (residual_e1),
        .frame_error_beat (frame_error_beat),
        .input_dropped    (input_dropped)
    );

    // Ring memory port
    wire         cmd_mem_req;
    wire [2:0]   cmd_mem_target;
    wire         cmd_mem_we;
    wire [7:0]   cmd_mem_addr;
    wire [255:0] cmd_mem_wdata;
    wire         cmd_mem_grant;
    wire [255:0] cmd_mem_rdata;

    // History path
    wire [255:0] read_history;
    wire [6:1]   stage_valid;
    wire [31:0]  lane0_tail;
    wire [31:0]  lane1_tail;
    wire [79:0]  lane0_pol;
    wire [79:0]  lane1_pol;
    wire [15:0]  lane0_command;
    wire [15:0]  lane1_command;
    wire         writeback_req;
    wire         writeback_bank;
    wire [6:0]   writeback_pair;
    wire         hist_wdata_ring;
    wire         ring_write_req;
    wire [255:0] column_rdata_0;
    wire [255:0] column_rdata_1;
    wire         frame_error_writeback;
    wire         pass_trigger;
    wire         pass_newer_bank;

    goshawk_history_path u_history (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .beat_valid            (beat_valid),
        .beat_pair             (beat_pair),
        .beat_bank             (beat_bank),
        .init_busy             (init_busy),
        .ring_write_req        (ring_write_req),
        .ring_wdata            (cmd_mem_wdata),
        .column_rdata_0        (column_rdata_0),
        .column_rdata_1        (column_rdata_1),
        .read_history          (read_history),
        .stage_valid           (stage_valid),
        .cmd_valid             (cmd_valid),
        .lane0_tail            (lane0_tail),
        .lane1_tail            (lane1_tail),
        .lane0_pol             (lane0_pol),
        .lane1_pol             (lane1_pol),
        .lane0_command         (lane0_command),
        .lane1_command         (lane1_command),
        .writeback_req         (writeback_req),
        .writeback_bank        (writeback_bank),
        .writeback_pair        (writeback_pair),
        .hist_wdata            (hist_wdata),
        .hist_wdata_ring       (hist_wdata_ring),
        .frame_error_writeback (frame_error_writeback),
        .pass_trigger          (pass_trigger),
        .pass_newer_bank       (pass_newer_bank)
    );

    // Filter lanes
    // Lane pipeline clock gate
    // Both lanes share one gate, so that the two halves of cmd_data come from
    // registers on one clock; a simulator can misorder a port vector that is
    // driven from two gated clocks once the design is flattened.
    wire lane_enable = rst | (|stage_valid);
    wire lane_clk;

    goshawk_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (lane_enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    goshawk_lane u_lane0 (
        .lane_clk     (lane_clk),
        .rst          (rst),
        .output_load  (stage_valid[6]),
        .residual     (residual_e1[15:0]),
        .history      (read_history[127:0]),
        .taps         (taps_rdata[89:0]),
        .history_tail (lane0_tail),
        .history_pol  (lane0_pol),
        .command      (lane0_command)
    );

    goshawk_lane u_lane1 (
        .lane_clk     (lane_clk),
        .rst          (rst),
        .output_load  (stage_valid[6]),
        .residual     (residual_e1[31:16]),
        .history      (read_history[255:128]),
        .taps         (taps_rdata[179:90]),
        .history_tail (lane1_tail),
        .history_pol  (lane1_pol),
        .command      (lane1_command)
    );

    assign cmd_data = {lane1_command, lane0_command};

    // Tap control
    wire [7:0] lane_tap_addr;
    wire       active_set;
    wire       swap_armed;
    wire       swap_request;
    wire       reload_busy;
    wire       batch_complete;
    wire       solver_start;
    wire       solver_done;

    goshawk_tap_control u_taps_control (
        .clk            (clk),
        .rst            (rst),
        .frame_start    (frame_start),
        .beat_pair      (beat_pair),
        .solver_done    (solver_done),
        .swap_request   (swap_request),
        .batch_complete (batch_complete),
        .reload_busy    (reload_busy),
        .lane_tap_addr  (lane_tap_addr),
        .active_set     (active_set),
        .swap_armed     (swap_armed),
        .solver_start   (solver_start)
    );

    // Init sweep
    wire       init_write;
    wire [7:0] init_addr;

    goshawk_init_sweep u_init (
        .clk        (clk),
        .rst        (rst),
        .init_busy  (init_busy),
        .init_write (init_write),
        .init_addr  (init_addr)
    );

    // Statistics
    wire         adapt_enable;
    wire [15:0]  batch_length;
    wire         solver_busy;
    wire         stats_hist_req;
    wire [6:0]   stats_hist_pair;
    wire         stats_hist_newer_bank;
    wire         stats_hist_grant;
    wire [255:0] stats_hist_newer_rdata;
    wire [255:0] stats_hist_older_rdata;
    wire         stats_acc_req;
    wire         stats_acc_we;
    wire [7:0]   stats_acc_addr;
    wire [255:0] stats_acc_wdata_lo;
    wire [127:0] stats_acc_wdata_hi;
    wire         stats_acc_grant;
    wire         stats_busy;
    wire         stats_overrun;
    wire [16:0]  batch_count;

    goshawk_stats u_stats (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (scan_en),
        .adapt_enable           (adapt_enable),
        .batch_length           (batch_length),
        .pass_trigger           (pass_trigger),
        .pass_newer_bank        (pass_newer_bank),
        .frame_start            (frame_start),
        .solver_busy            (solver_busy),
        .solver_done            (solver_done),
        .stats_hist_req         (stats_hist_req),
        .stats_hist_pair        (stats_hist_pair),
        .stats_hist_newer_bank  (stats_hist_newer_bank),
        .stats_hist_grant       (stats_hist_grant),
        .stats_hist_newer_rdata (stats_hist_newer_rdata),
        .stats_hist_older_rdata (stats_hist_older_rdata),
        .stats_acc_req          (stats_acc_req),
        .stats_acc_we           (stats_acc_we),
        .stats_acc_addr         (stats_acc_addr),
        .stats_acc_wdata_lo     (stats_acc_wdata_lo),
        .stats_acc_wdata_hi     (stats_acc_wdata_hi),
        .stats_acc_grant        (stats_acc_grant),
        .acc_lo_rdata           (acc_lo_rdata),
        .acc_hi_rdata           (acc_hi_rdata),
        .stats_busy             (stats_busy),
        .stats_overrun          (stats_overrun),
        .batch_count            (batch_count),
        .solver_start           (batch_complete)
    );

    // Solver
    wire [15:0]  loading;
    wire [89:0]  default_taps;
    wire         solver_acc_req;
    wire         solver_acc_we;
    wire [7:0]   solver_acc_addr;
    wire [255:0] solver_acc_wdata_lo;
    wire [127:0] solver_acc_wdata_hi;
    wire         solver_acc_grant;
    wire         solver_tap_req;
    wire [7:0]   solver_tap_addr;
    wire [255:0] solver_tap_wdata;
    wire         solver_tap_grant;
    wire         fallback;
    wire [7:0]   solver_pair;

    goshawk_solver u_solver (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .start               (solver_start),
        .loading             (loading),
        .default_taps        (default_taps),
        .active_set          (active_set),
        .solver_acc_req      (solver_acc_req),
        .solver_acc_we       (solver_acc_we),
        .solver_acc_addr     (solver_acc_addr),
        .solver_acc_wdata_lo (solver_acc_wdata_lo),
        .solver_acc_wdata_hi (solver_acc_wdata_hi),
        .solver_acc_grant    (solver_acc_grant),
        .acc_lo_rdata        (acc_lo_rdata),
        .acc_hi_rdata        (acc_hi_rdata),
        .solver_tap_req      (solver_tap_req),
        .solver_tap_addr     (solver_tap_addr),
        .solver_tap_wdata    (solver_tap_wdata),
        .solver_tap_grant    (solver_tap_grant),
        .solver_busy         (solver_busy),
        .solver_done         (solver_done),
        .fallback            (fallback),
        .solver_pair         (solver_pair)
    );

    // Ring node
    wire [63:0] command_hold;
    wire        request;
    wire        acknowledge;
    wire [33:0] result_word;

    goshawk_ring_node u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .scan_en        (scan_en),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_capture   (ring_capture),
        .ring_update    (ring_update),
        .ring_out       (ring_out),
        .command_hold   (command_hold),
        .request        (request),
        .acknowledge    (acknowledge),
        .result_word    (result_word)
    );

    // Command executor
    goshawk_cmd_exec u_cmd (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .request               (request),
        .command_hold          (command_hold),
        .acknowledge           (acknowledge),
        .result_word           (result_word),
        .init_busy             (init_busy),
        .adapt_enable          (adapt_enable),
        .batch_length          (batch_length),
        .loading               (loading),
        .default_taps          (default_taps),
        .frame_error_beat      (frame_error_beat),
        .frame_error_writeback (frame_error_writeback),
        .input_dropped         (input_dropped),
        .stats_overrun         (stats_overrun),
        .fallback              (fallback),
        .active_set            (active_set),
        .swap_armed            (swap_armed),
        .solver_busy           (solver_busy),
        .stats_busy            (stats_busy),
        .batch_count           (batch_count),
        .solver_pair           (solver_pair),
        .reload_busy           (reload_busy),
        .swap_request          (swap_request),
        .cmd_mem_req           (cmd_mem_req),
        .cmd_mem_target        (cmd_mem_target),
        .cmd_mem_we            (cmd_mem_we),
        .cmd_mem_addr          (cmd_mem_addr),
        .cmd_mem_wdata         (cmd_mem_wdata),
        .cmd_mem_grant         (cmd_mem_grant),
        .cmd_mem_rdata         (cmd_mem_rdata)
    );

    // Memory arbiter
    goshawk_mem_arbiter u_arbiter (
        .clk                    (clk),
        .rst                    (rst),
        .beat_valid             (beat_valid),
        .beat_pair              (beat_pair),
        .beat_bank              (beat_bank),
        .lane_tap_addr          (lane_tap_addr),
        .writeback_req          (writeback_req),
        .writeback_bank         (writeback_bank),
        .writeback_pair         (writeback_pair),
        .init_write             (init_write),
        .init_addr              (init_addr),
        .stats_hist_req         (stats_hist_req),
        .stats_hist_pair        (stats_hist_pair),
        .stats_hist_newer_bank  (stats_hist_newer_bank),
        .stats_hist_grant       (stats_hist_grant),
        .stats_hist_newer_rdata (stats_hist_newer_rdata),
        .stats_hist_older_rdata (stats_hist_older_rdata),
        .stats_acc_req          (stats_acc_req),
        .stats_acc_we           (stats_acc_we),
        .stats_acc_addr         (stats_acc_addr),
        .stats_acc_wdata_lo     (stats_acc_wdata_lo),
        .stats_acc_wdata_hi     (stats_acc_wdata_hi),
        .stats_acc_grant        (stats_acc_grant),
        .solver_acc_req         (solver_acc_req),
        .solver_acc_we          (solver_acc_we),
        .solver_acc_addr        (solver_acc_addr),
        .solver_acc_wdata_lo    (solver_acc_wdata_lo),
        .solver_acc_wdata_hi    (solver_acc_wdata_hi),
        .solver_acc_grant       (solver_acc_grant),
        .solver_tap_req         (solver_tap_req),
        .solver_tap_addr        (solver_tap_addr),
        .solver_tap_wdata       (solver_tap_wdata),
        .solver_tap_grant       (solver_tap_grant),
        .cmd_mem_req            (cmd_mem_req),
        .cmd_mem_target         (cmd_mem_target),
        .cmd_mem_we             (cmd_mem_we),
        .cmd_mem_addr           (cmd_mem_addr),
        .cmd_mem_wdata          (cmd_mem_wdata),
        .cmd_mem_grant          (cmd_mem_grant),
        .cmd_mem_rdata          (cmd_mem_rdata),
        .hist_ce                (hist_ce),
        .hist_we                (hist_we),
        .hist_addr              (hist_addr),
        .ring_write_req         (ring_write_req),
        .hist_wdata_ring        (hist_wdata_ring),
        .hist_rdata_a0          (hist_rdata_a0),
        .hist_rdata_a1          (hist_rdata_a1),
        .hist_rdata_b0          (hist_rdata_b0),
        .hist_rdata_b1          (hist_rdata_b1),
        .column_rdata_0         (column_rdata_0),
        .column_rdata_1         (column_rdata_1),
        .taps_ce                (taps_ce),
        .taps_we                (taps_we),
        .taps_addr              (taps_addr),
        .taps_wdata             (taps_wdata),
        .taps_rdata             (taps_rdata),
        .acc_lo_ce              (acc_lo_ce),
        .acc_lo_we              (acc_lo_we),
        .acc_lo_addr            (acc_lo_addr),
        .acc_lo_wdata           (acc_lo_wdata),
        .acc_lo_rdata           (acc_lo_rdata),
        .acc_hi_ce              (acc_hi_ce),
        .acc_hi_we              (acc_hi_we),
        .acc_hi_addr            (acc_hi_addr),
        .acc_hi_wdata           (acc_hi_wdata),
        .acc_hi_rdata           (acc_hi_rdata)
    );

endmodule
