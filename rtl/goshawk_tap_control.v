// Active tap set, swap and the lane tap address. A swap armed by the solver or the
// ring is applied by the first accepted frame start, and that beat already reads
// the new set. The solver start from the statistics unit is held back while a
// reload owns the shadow set or a swap is armed.
module goshawk_tap_control (
    input  wire       clk,
    input  wire       rst,
    input  wire       frame_start,
    input  wire [6:0] beat_pair,
    input  wire       solver_done,
    input  wire       swap_request,
    input  wire       batch_complete,
    input  wire       reload_busy,
    output wire [7:0] lane_tap_addr,
    output wire       active_set,
    output wire       swap_armed,
    output wire       solver_start
);

    reg active_set_q;
    reg swap_armed_q;
    reg start_pending_q;

    // Swap at frame start
    wire swap_apply = frame_start & swap_armed_q;
    wire read_set = active_set_q ^ swap_apply;

    assign lane_tap_addr = {read_set, beat_pair};

    // An arm that arrives with the applying frame start stays armed for the next one.
    always @(posedge clk) begin
        if (rst) begin
            active_set_q <= 1'b0;
            swap_armed_q <= 1'b0;
        end else begin
            active_set_q <= read_set;
            swap_armed_q <= solver_done | swap_request | (swap_armed_q & ~frame_start);
        end
    end

    // Solver start hold
    // An armed swap would flip the active set in the middle of the run and split
    // the solved words over both sets, so the start waits for it to be taken.
    wire start_wanted = batch_complete | start_pending_q;
    wire start_held = reload_busy | swap_armed_q;

    always @(posedge clk) begin
        if (rst) begin
            start_pending_q <= 1'b0;
        end else begin
            start_pending_q <= start_wanted & start_held;
        end
    end

    assign solver_start = start_wanted & ~start_held;
    assign active_set = active_set_q;
    assign swap_armed = swap_armed_q;

endmodule
