// Fixed-priority arbitration for the seven macros and routing of their read data.
// Lane reads and write-backs take their macro without a request, since the input
// stage and the history path already decide them. Every other requester is granted
// in the same cycle only when no lane read, no write-back and no higher requester
// uses the macro, and it waits with its request held otherwise.
// The four history macros share one registered write-data word and, within each
// column, one read bus, so two history writes in a cycle must carry the same word
// and two reads in a cycle must sit in different columns or form the statistics
// read of both banks of one half.
module goshawk_mem_arbiter (
    input  wire         clk,
    input  wire         rst,

    // lane reads
    input  wire         beat_valid,
    input  wire [6:0]   beat_pair,
    input  wire         beat_bank,
    input  wire [7:0]   lane_tap_addr,

    // write-back
    input  wire         writeback_req,
    input  wire         writeback_bank,
    input  wire [6:0]   writeback_pair,

    // init sweep
    input  wire         init_write,
    input  wire [7:0]   init_addr,

    // statistics
    input  wire         stats_hist_req,
    input  wire [6:0]   stats_hist_pair,
    input  wire         stats_hist_newer_bank,
    output wire         stats_hist_grant,
    output reg  [255:0] stats_hist_newer_rdata,
    output reg  [255:0] stats_hist_older_rdata,
    input  wire         stats_acc_req,
    input  wire         stats_acc_we,
    input  wire [7:0]   stats_acc_addr,
    input  wire [255:0] stats_acc_wdata_lo,
    input  wire [127:0] stats_acc_wdata_hi,
    output wire         stats_acc_grant,

    // solver
    input  wire         solver_acc_req,
    input  wire         solver_acc_we,
    input  wire [7:0]   solver_acc_addr,
    input  wire [255:0] solver_acc_wdata_lo,
    input  wire [127:0] solver_acc_wdata_hi,
    output wire         solver_acc_grant,
    input  wire         solver_tap_req,
    input  wire [7:0]   solver_tap_addr,
    input  wire [255:0] solver_tap_wdata,
    output wire         solver_tap_grant,

    // ring and reload
    input  wire         cmd_mem_req,
    input  wire [2:0]   cmd_mem_target,
    input  wire         cmd_mem_we,
    input  wire [7:0]   cmd_mem_addr,
    input  wire [255:0] cmd_mem_wdata,
    output wire         cmd_mem_grant,
    output reg  [255:0] cmd_mem_rdata,

    // macros
    output wire [3:0]   hist_ce,
    output wire [3:0]   hist_we,
    output wire [23:0]  hist_addr,
    output wire         ring_write_req,
    input  wire         hist_wdata_ring,
    input  wire [255:0] hist_rdata_a0,
    input  wire [255:0] hist_rdata_a1,
    input  wire [255:0] hist_rdata_b0,
    input  wire [255:0] hist_rdata_b1,
    output wire [255:0] column_rdata_0,
    output wire [255:0] column_rdata_1,
    output wire         taps_ce,
    output wire         taps_we,
    output wire [7:0]   taps_addr,
    output wire [255:0] taps_wdata,
    input  wire [255:0] taps_rdata,
    output wire         acc_lo_ce,
    output wire         acc_lo_we,
    output wire [7:0]   acc_lo_addr,
    output wire [255:0] acc_lo_wdata,
    input  wire [255:0] acc_lo_rdata,
    output wire         acc_hi_ce,
    output wire         acc_hi_we,
    output wire [7:0]   acc_hi_addr,
    output wire [127:0] acc_hi_wdata,
    input  wire [127:0] acc_hi_rdata
);

    // Reset default taps: tap 0 = 1.0 for both modes of the pair
    localparam [255:0] INIT_TAPS = {76'd0, 72'd0, 18'h10000, 72'd0, 18'h10000};

    localparam [2:0] TARGET_TAPS = 3'd4;
    localparam [2:0] TARGET_ACC_LO = 3'd5;
    localparam [2:0] TARGET_ACC_HI = 3'd6;

    // History macros, index {bank, half}: a0, a1, b0, b1
    // A column holds both banks of one half: a0 and b0, or a1 and b1.
    wire [1:0] lane_column_hit = {beat_valid & beat_pair[6], beat_valid & ~beat_pair[6]};
    wire [1:0] stats_column_take = {stats_hist_grant & stats_hist_pair[6], stats_hist_grant & ~stats_hist_pair[6]};
    wire [3:0] lane_hist_hit;
    wire [3:0] writeback_hit;
    wire [3:0] stats_hit;
    wire [3:0] stats_take;
    wire [3:0] cmd_hist_take;
    wire [3:0] cmd_hist_free;
    wire [3:0] hist_busy;

    // Ring writes
    // A ring write waits until the write-data word holds the staging word, which
    // excludes every cycle of a write-back or of the init sweep.
    assign ring_write_req = cmd_mem_req & cmd_mem_we & ~cmd_mem_target[2];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_hist
            wire bank = (m >= 2);
            wire half = (m % 2 == 1);

            assign lane_hist_hit[m] = beat_valid & (beat_bank == bank) & (beat_pair[6] == half);
            assign writeback_hit[m] = writeback_req & (writeback_bank == bank) & (writeback_pair[6] == half);
            assign hist_busy[m] = lane_hist_hit[m] | writeback_hit[m];
            assign stats_hit[m] = stats_hist_req & (stats_hist_pair[6] == half);
            assign stats_take[m] = stats_hist_grant & (stats_hist_pair[6] == half);
            // A ring read also yields to a lane read of the other bank, which holds
            // the column's read bus.
            assign cmd_hist_free[m] = cmd_mem_we ? hist_wdata_ring : ~lane_column_hit[m % 2];
            assign cmd_hist_take[m] = cmd_mem_req & (cmd_mem_target == {1'b0, bank, half})
                                    & ~hist_busy[m] & ~init_write & ~stats_hit[m] & cmd_hist_free[m];

            assign hist_ce[m] = hist_busy[m] | init_write | stats_take[m] | cmd_hist_take[m];
            assign hist_we[m] = writeback_hit[m] | init_write | (cmd_hist_take[m] & cmd_mem_we);
            assign hist_addr[6*m +: 6] = ({6{lane_hist_hit[m]}} & beat_pair[5:0])
                                       | ({6{writeback_hit[m]}} & writeback_pair[5:0])
                                       | ({6{init_write}} & init_addr[5:0])
                                       | ({6{stats_take[m]}} & stats_hist_pair[5:0])
                                       | ({6{cmd_hist_take[m]}} & cmd_mem_addr[5:0]);
        end
    endgenerate

    // The statistics read needs both banks of its half at once.
    wire stats_half_busy = stats_hist_pair[6] ? (hist_busy[1] | hist_busy[3]) : (hist_busy[0] | hist_busy[2]);

    assign stats_hist_grant = stats_hist_req & ~init_write & ~stats_half_busy;

    // Tap macro
    wire cmd_taps_req = cmd_mem_req & (cmd_mem_target == TARGET_TAPS);
    wire taps_free = ~beat_valid & ~init_write;
    wire cmd_taps_take = cmd_taps_req & taps_free & ~solver_tap_req;

    assign solver_tap_grant = solver_tap_req & taps_free;
    assign taps_ce = beat_valid | init_write | solver_tap_grant | cmd_taps_take;
    assign taps_we = init_write | solver_tap_grant | (cmd_taps_take & cmd_mem_we);
    assign taps_addr = ({8{beat_valid}} & lane_tap_addr)
                     | ({8{init_write}} & init_addr)
                     | ({8{solver_tap_grant}} & solver_tap_addr)
                     | ({8{cmd_taps_take}} & cmd_mem_addr);
    assign taps_wdata = ({256{init_write}} & INIT_TAPS)
                      | ({256{solver_tap_grant}} & solver_tap_wdata)
                      | ({256{cmd_taps_take}} & cmd_mem_wdata);

    // Accumulator macros
    // The statistics unit and the solver never run together, so their fixed order
    // here only settles a case that does not occur.
    wire cmd_acc_lo_req = cmd_mem_req & (cmd_mem_target == TARGET_ACC_LO);
    wire cmd_acc_hi_req = cmd_mem_req & (cmd_mem_target == TARGET_ACC_HI);
    wire acc_free = ~init_write & ~stats_acc_req & ~solver_acc_req;
    wire cmd_acc_lo_take = cmd_acc_lo_req & acc_free;
    wire cmd_acc_hi_take = cmd_acc_hi_req & acc_free;

    assign stats_acc_grant = stats_acc_req & ~init_write;
    assign solver_acc_grant = solver_acc_req & ~init_write & ~stats_acc_req;

    assign acc_lo_ce = init_write | stats_acc_grant | solver_acc_grant | cmd_acc_lo_take;
    assign acc_lo_we = init_write | (stats_acc_grant & stats_acc_we) | (solver_acc_grant & solver_acc_we) | (cmd_acc_lo_take & cmd_mem_we);
    assign acc_lo_addr = ({8{init_write}} & init_addr)
                       | ({8{stats_acc_grant}} & stats_acc_addr)
                       | ({8{solver_acc_grant}} & solver_acc_addr)
                       | ({8{cmd_acc_lo_take}} & cmd_mem_addr);
    assign acc_lo_wdata = ({256{stats_acc_grant}} & stats_acc_wdata_lo)
                        | ({256{solver_acc_grant}} & solver_acc_wdata_lo)
                        | ({256{cmd_acc_lo_take}} & cmd_mem_wdata);

    assign acc_hi_ce = init_write | stats_acc_grant | solver_acc_grant | cmd_acc_hi_take;
    assign acc_hi_we = init_write | (stats_acc_grant & stats_acc_we) | (solver_acc_grant & solver_acc_we) | (cmd_acc_hi_take & cmd_mem_we);
    assign acc_hi_addr = ({8{init_write}} & init_addr)
                       | ({8{stats_acc_grant}} & stats_acc_addr)
                       | ({8{solver_acc_grant}} & solver_acc_addr)
                       | ({8{cmd_acc_hi_take}} & cmd_mem_addr);
    assign acc_hi_wdata = ({128{stats_acc_grant}} & stats_acc_wdata_hi)
                        | ({128{solver_acc_grant}} & solver_acc_wdata_hi)
                        | ({128{cmd_acc_hi_take}} & cmd_mem_wdata[127:0]);

    assign cmd_mem_grant = (|cmd_hist_take) | cmd_taps_take | cmd_acc_lo_take | cmd_acc_hi_take;

    // Read data routing
    // The selects are sampled every cycle, so the value taken at a granted edge
    // steers the data of that read in the next cycle. A column's bank select
    // follows the one read that the arbitration allows on it.
    reg [1:0] column_bank_q;
    reg       stats_half_q;
    reg [2:0] cmd_select_q;

    wire [1:0] column_bank;

    assign column_bank[0] = lane_column_hit[0] ? beat_bank
                          : stats_column_take[0] ? stats_hist_newer_bank
                          : cmd_mem_target[1];
    assign column_bank[1] = lane_column_hit[1] ? beat_bank
                          : stats_column_take[1] ? stats_hist_newer_bank
                          : cmd_mem_target[1];

    always @(posedge clk) begin
        if (rst) begin
            column_bank_q <= 2'd0;
            stats_half_q <= 1'b0;
            cmd_select_q <= 3'd0;
        end else begin
            column_bank_q <= column_bank;
            stats_half_q <= stats_hist_pair[6];
            cmd_select_q <= cmd_mem_target;
        end
    end

    // Column read buses
    assign column_rdata_0 = column_bank_q[0] ? hist_rdata_b0 : hist_rdata_a0;
    assign column_rdata_1 = column_bank_q[1] ? hist_rdata_b1 : hist_rdata_a1;

    // Statistics read
    // The older word is the other bank of the column; only its pol[n-6] fields
    // have a load.
    wire [255:0] column_older_0 = column_bank_q[0] ? hist_rdata_a0 : hist_rdata_b0;
    wire [255:0] column_older_1 = column_bank_q[1] ? hist_rdata_a1 : hist_rdata_b1;

    always @(*) begin
        if (stats_half_q) begin
            stats_hist_newer_rdata = column_rdata_1;
            stats_hist_older_rdata = column_older_1;
        end else begin
            stats_hist_newer_rdata = column_rdata_0;
            stats_hist_older_rdata = column_older_0;
        end
    end

    // Ring read
    always @(*) begin
        case (cmd_select_q)
            3'd0: cmd_mem_rdata = column_rdata_0;
            3'd1: cmd_mem_rdata = column_rdata_1;
            3'd2: cmd_mem_rdata = column_rdata_0;
            3'd3: cmd_mem_rdata = column_rdata_1;
            3'd4: cmd_mem_rdata = taps_rdata;
            3'd5: cmd_mem_rdata = acc_lo_rdata;
            default: cmd_mem_rdata = {128'd0, acc_hi_rdata};
        endcase
    end

endmodule
