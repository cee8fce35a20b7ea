// Residual input register and frame checks. The pins are sampled into the input
// register with no logic in front, and the accept decision is made from that
// register, so the lane reads, every arbiter and the status see one accepted-beat
// valid. The pair counter, the first-frame flag and the history bank state live here.
module goshawk_input_stage (
    input  wire        clk,
    input  wire        rst,
    input  wire        init_busy,
    input  wire        res_valid,
    input  wire        res_frame_start,
    input  wire [31:0] res_data,
    output wire        beat_valid,
    output wire [6:0]  beat_pair,
    output wire        beat_bank,
    output wire        frame_start,
    output wire [31:0] residual_e1,
    output wire        frame_error_beat,
    output wire        input_dropped
);

    reg        res_valid_q;
    reg        res_frame_start_q;
    reg [31:0] res_data_q;
    reg        started_q;
    reg [7:0]  pair_count_q;
    reg        frame_bank_q;
    reg [31:0] residual_e1_q;
    reg        frame_error_beat_q;
    reg        input_dropped_q;

    // Input register
    always @(posedge clk) begin
        if (rst) begin
            res_valid_q <= 1'b0;
            res_frame_start_q <= 1'b0;
            res_data_q <= 32'd0;
        end else begin
            res_valid_q <= res_valid;
            res_frame_start_q <= res_frame_start;
            res_data_q <= res_data;
        end
    end

    // Frame checks
    wire start_beat = res_valid_q & res_frame_start_q;
    wire plain_beat = res_valid_q & ~res_frame_start_q;
    wire frame_complete = pair_count_q[7];
    wire extra_beat = plain_beat & started_q & frame_complete;
    wire short_frame = start_beat & started_q & ~frame_complete;

    assign beat_valid = ~init_busy & (start_beat | (plain_beat & started_q & ~frame_complete));
    assign frame_start = ~init_busy & start_beat;
    assign beat_pair = res_frame_start_q ? 7'd0 : pair_count_q[6:0];
    assign beat_bank = res_frame_start_q ? ~frame_bank_q : frame_bank_q;

    // Pair counter and bank
    // The bank register resets to B so that the first frame start after the init
    // sweep flips it to A, the bank that the first frame reads.
    always @(posedge clk) begin
        if (rst) begin
            started_q <= 1'b0;
            pair_count_q <= 8'd0;
            frame_bank_q <= 1'b1;
        end else if (beat_valid) begin
            started_q <= 1'b1;
            pair_count_q <= {1'b0, beat_pair} + 8'd1;
            frame_bank_q <= beat_bank;
        end
    end

    // Residual to E1
    always @(posedge clk) begin
        if (rst) begin
            residual_e1_q <= 32'd0;
        end else if (beat_valid) begin
            residual_e1_q <= res_data_q;
        end
    end

    // Status pulses
    always @(posedge clk) begin
        if (rst) begin
            frame_error_beat_q <= 1'b0;
            input_dropped_q <= 1'b0;
        end else begin
            frame_error_beat_q <= ~init_busy & (extra_beat | short_frame);
            input_dropped_q <= res_valid_q & (init_busy | (~res_frame_start_q & ~started_q));
        end
    end

    assign residual_e1 = residual_e1_q;
    assign frame_error_beat = frame_error_beat_q;
    assign input_dropped = input_dropped_q;

endmodule
