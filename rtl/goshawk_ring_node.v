// Register ring node in the ring_clk domain.
// A 64-bit shift register takes the command word serially and hands it to the
// core on a four-phase request and acknowledge pair, then carries the result
// and the node's flags back out through the capture word.
module goshawk_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_capture,
    input  wire        ring_update,
    output wire        ring_out,
    output wire [63:0] command_hold,
    output wire        request,
    input  wire        acknowledge,
    input  wire [33:0] result_word
);

    reg  [63:0] shift_q;
    reg  [63:0] command_hold_q;
    reg         request_q;
    reg  [33:0] result_q;
    reg         result_new_q;
    reg         update_ignored_q;

    wire        acknowledge_sync;
    wire        busy;
    wire        update_accept;
    wire        result_arrive;
    wire [63:0] capture_word;

    // acknowledge from the core
    goshawk_sync u_acknowledge_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    assign busy = request_q | acknowledge_sync;
    assign update_accept = ring_update & ~busy;
    assign result_arrive = request_q & acknowledge_sync;

    assign capture_word = {27'd0, update_ignored_q, busy, result_new_q, result_q};

    // shift register
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            shift_q <= 64'd0;
        end else if (ring_capture) begin
            shift_q <= capture_word;
        end else if (ring_shift) begin
            shift_q <= {ring_in, shift_q[63:1]};
        end
    end

    // The holding register has no reset, so a command that the core is
    // copying stays intact even when a ring reset drops the request.
    always @(posedge ring_clk) begin
        if (update_accept & ~ring_rst) begin
            command_hold_q <= shift_q;
        end
    end

    // request and result
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            request_q <= 1'b0;
            result_q <= 34'd0;
        end else if (update_accept) begin
            request_q <= 1'b1;
        end else if (result_arrive) begin
            request_q <= 1'b0;
            result_q <= result_word;
        end
    end

    // capture flags
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            result_new_q <= 1'b0;
            update_ignored_q <= 1'b0;
        end else begin
            if (result_arrive) begin
                result_new_q <= 1'b1;
            end else if (ring_capture) begin
                result_new_q <= 1'b0;
            end

            if (ring_update & busy) begin
                update_ignored_q <= 1'b1;
            end else if (ring_capture) begin
                update_ignored_q <= 1'b0;
            end
        end
    end

    assign ring_out = shift_q[0];
    assign command_hold = command_hold_q;
    assign request = request_q;

endmodule
