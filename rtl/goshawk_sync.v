// Two-flop synchronizer
module goshawk_sync (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg sync_first_q;
    reg sync_second_q;

    always @(posedge clk) begin
        if (rst) begin
            sync_first_q <= 1'b0;
            sync_second_q <= 1'b0;
        end else begin
            sync_first_q <= d;
            sync_second_q <= sync_first_q;
        end
    end

    assign q = sync_second_q;

endmodule
