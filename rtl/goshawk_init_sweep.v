// Init sweep: zeros to history and accumulators, reset default taps to both sets
module goshawk_init_sweep (
    input  wire       clk,
    input  wire       rst,
    output wire       init_busy,
    output wire       init_write,
    output wire [7:0] init_addr
);

    reg       init_busy_q;
    reg       sweep_q;
    reg [7:0] word_q;

    // One idle cycle after reset, then 256 write cycles
    wire last_word = sweep_q & (&word_q);

    always @(posedge clk) begin
        if (rst) begin
            init_busy_q <= 1'b1;
            sweep_q <= 1'b0;
            word_q <= 8'd0;
        end else begin
            init_busy_q <= init_busy_q & ~last_word;
            sweep_q <= init_busy_q & ~last_word;
            if (sweep_q) begin
                word_q <= word_q + 8'd1;
            end
        end
    end

    assign init_busy = init_busy_q;
    assign init_write = sweep_q;
    assign init_addr = word_q;

endmodule
