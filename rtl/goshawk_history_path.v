// History read mux, beat pipeline and write-back delay line. The lane read of each
// beat picks one of the two history columns by its registered half, after the
// arbiter has picked the bank within each column, and the new history word of the
// pair is written into the other bank at E9. A write-back that meets a lane read on
// the same macro loses to it and is reported as a frame error.
// The last register of the delay line is the one write-data word of all four
// history macros: it carries the write-back word, the zeros of the init sweep or
// the staging word of a ring write.
module goshawk_history_path (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [6:0]   beat_pair,
    input  wire         beat_bank,
    input  wire         init_busy,
    input  wire         ring_write_req,
    input  wire [255:0] ring_wdata,
    input  wire [255:0] column_rdata_0,
    input  wire [255:0] column_rdata_1,
    output wire [255:0] read_history,
    output wire [6:1]   stage_valid,
    output wire         cmd_valid,
    input  wire [31:0]  lane0_tail,
    input  wire [31:0]  lane1_tail,
    input  wire [79:0]  lane0_pol,
    input  wire [79:0]  lane1_pol,
    input  wire [15:0]  lane0_command,
    input  wire [15:0]  lane1_command,
    output wire         writeback_req,
    output wire         writeback_bank,
    output wire [6:0]   writeback_pair,
    output wire [255:0] hist_wdata,
    output wire         hist_wdata_ring,
    output wire         frame_error_writeback,
    output wire         pass_trigger,
    output wire         pass_newer_bank
);

    reg [8:1]  valid_q;
    reg [55:0] pair_pipe_q;
    reg [7:0]  bank_pipe_q;
    reg        read_half_q;
    reg        wdata_ring_q;

    // Beat pipeline
    // The bank carried along is the write bank, the one the beat does not read.
    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 8'd0;
            pair_pipe_q <= 56'd0;
            bank_pipe_q <= 8'd0;
            read_half_q <= 1'b0;
        end else begin
            valid_q <= {valid_q[7:1], beat_valid};
            pair_pipe_q <= {pair_pipe_q[48:0], beat_pair};
            bank_pipe_q <= {bank_pipe_q[6:0], ~beat_bank};
            read_half_q <= beat_pair[6];
        end
    end

    assign stage_valid = valid_q[6:1];
    assign cmd_valid = valid_q[7];

    // Lane read mux, between the columns
    assign read_history = read_half_q ? column_rdata_1 : column_rdata_0;

    // Delay line clock gate
    wire line_enable = rst | (|valid_q[7:2]) | init_busy | ring_write_req;
    wire line_clk;

    goshawk_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (line_enable),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    // Write-back delay line
    reg [63:0]  tail_e3_q;
    reg [63:0]  tail_e4_q;
    reg [63:0]  tail_e5_q;
    reg [63:0]  tail_e6_q;
    reg [63:0]  tail_e7_q;
    reg [159:0] pol_e4_q;
    reg [159:0] pol_e5_q;
    reg [159:0] pol_e6_q;
    reg [159:0] pol_e7_q;
    reg [255:0] wdata_q;

    always @(posedge line_clk) begin
        if (rst) begin
            tail_e3_q <= 64'd0;
            tail_e4_q <= 64'd0;
            tail_e5_q <= 64'd0;
            tail_e6_q <= 64'd0;
            tail_e7_q <= 64'd0;
            pol_e4_q <= 160'd0;
            pol_e5_q <= 160'd0;
            pol_e6_q <= 160'd0;
            pol_e7_q <= 160'd0;
            wdata_q <= 256'd0;
        end else begin
            tail_e3_q <= {lane1_tail, lane0_tail};
            tail_e4_q <= tail_e3_q;
            tail_e5_q <= tail_e4_q;
            tail_e6_q <= tail_e5_q;
            tail_e7_q <= tail_e6_q;
            pol_e4_q <= {lane1_pol, lane0_pol};
            pol_e5_q <= pol_e4_q;
            pol_e6_q <= pol_e5_q;
            pol_e7_q <= pol_e6_q;
            if (valid_q[7]) begin
                wdata_q <= {tail_e7_q[63:48], lane1_command, tail_e7_q[47:32], pol_e7_q[159:80],
                            tail_e7_q[31:16], lane0_command, tail_e7_q[15:0], pol_e7_q[79:0]};
            end else if (init_busy) begin
                wdata_q <= 256'd0;
            end else begin
                wdata_q <= ring_wdata;
            end
        end
    end

    // Ring word held
    // Set for the cycle after the ring's word was loaded, which is never a cycle
    // of a write-back or of the init sweep. The staging register holds still
    // while its command waits, so the held word is the one that it requests.
    always @(posedge clk) begin
        if (rst) begin
            wdata_ring_q <= 1'b0;
        end else begin
            wdata_ring_q <= ring_write_req & ~valid_q[7] & ~init_busy;
        end
    end

    // Collision with the lane read
    wire writeback_valid = valid_q[8];
    wire lane_read_hit = beat_valid & (beat_bank == writeback_bank) & (beat_pair[6] == writeback_pair[6]);

    assign writeback_bank = bank_pipe_q[7];
    assign writeback_pair = pair_pipe_q[55:49];
    assign hist_wdata = wdata_q;
    assign hist_wdata_ring = wdata_ring_q;
    assign writeback_req = writeback_valid & ~lane_read_hit;
    assign frame_error_writeback = writeback_valid & lane_read_hit;
    assign pass_trigger = writeback_req & (writeback_pair == 7'd127);
    assign pass_newer_bank = writeback_bank;

endmodule
