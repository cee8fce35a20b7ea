// Core reset and coverage of the SRAM gates, bound into goshawk_mfb
//
// A macro may take an edge at the first clk edge of a core reset, where the
// registers are cleared and a grant from before the reset still stands. From
// the second edge of the reset on, no macro may take one unless scan_en holds
// its gate open. The coverage lines tell how near to a reset and to other
// traffic the ring's accesses came.
module goshawk_sram_monitor (
    input logic       clk,
    input logic       scan_en,
    input logic       rst,
    input logic       ring_rst,
    input logic       init_busy,
    input logic [6:0] ce,
    input logic [6:0] we,
    input logic [6:0] macro_clk,
    input logic       cmd_mem_grant,
    input logic [2:0] cmd_mem_target,
    input logic       cmd_mem_we,
    input logic       beat_valid,
    input logic       frame_start,
    input logic       solver_tap_grant,
    input logic       solver_done,
    input logic       swap_request,
    input logic       swap_armed
);

    localparam int MACROS = 7;
    localparam int NEAR_RESET_CYCLES = 1000;
    localparam int NEVER = 1 << 30;

    string names [MACROS] = '{"u_hist_a0", "u_hist_a1", "u_hist_b0", "u_hist_b1", "u_taps", "u_acc_lo", "u_acc_hi"};

    int     edges [MACROS];
    logic   rst_before;
    logic   ring_rst_seen;
    logic   init_busy_before;
    longint cycle;
    longint core_reset_end;
    longint sweep_end;
    longint ring_reset_end;
    int     failures;

    // Ring accesses at the last edge, and ring reads followed by one edge without an access
    logic [6:0] ring_read_1;
    logic [6:0] ring_read_stop;
    logic [6:0] ring_write_1;
    logic       solver_tap_1;
    logic       solver_done_1;

    // Coverage
    int first_reset_edges [MACROS];
    int later_reset_edges [MACROS];
    int after_sweep_count [MACROS];
    int after_sweep_first [MACROS];
    int after_ring_reset_count [MACROS];
    int after_ring_reset_first [MACROS];
    int read_then_access [MACROS];
    int read_then_stop_then_access [MACROS];
    int write_then_access [MACROS];
    int solver_write_then_frame_start;
    int solver_last_write_then_frame_start;
    int arm_with_frame_start;
    int solver_done_with_frame_start;
    int swap_taken;

    initial begin
        cycle = 0;
        core_reset_end = -NEVER;
        sweep_end = -NEVER;
        ring_reset_end = -NEVER;
        failures = 0;
        ring_rst_seen = 1'b0;
        ring_read_1 = '0;
        ring_read_stop = '0;
        ring_write_1 = '0;
        solver_tap_1 = 1'b0;
        for (int m = 0; m < MACROS; m++) begin
            edges[m] = 0;
            first_reset_edges[m] = 0;
            later_reset_edges[m] = 0;
            after_sweep_count[m] = 0;
            after_sweep_first[m] = NEVER;
            after_ring_reset_count[m] = 0;
            after_ring_reset_first[m] = NEVER;
            read_then_access[m] = 0;
            read_then_stop_then_access[m] = 0;
            write_then_access[m] = 0;
        end
        solver_write_then_frame_start = 0;
        solver_last_write_then_frame_start = 0;
        arm_with_frame_start = 0;
        solver_done_with_frame_start = 0;
        swap_taken = 0;
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_edges
        always @(posedge macro_clk[m])
            if (clk && macro_clk[m] === 1'b1)
                edges[m]++;
    end

    // Edges in a core reset, judged at the negedge after the edge
    logic rst_at_edge;
    logic rst_at_previous_edge;
    logic scan_at_edge;
    always @(posedge clk) begin
        rst_at_previous_edge <= rst_at_edge;
        rst_at_edge <= rst;
        scan_at_edge <= scan_en;
    end

    always @(negedge clk) begin
        if (rst_at_edge === 1'b1 && scan_at_edge === 1'b0) begin
            for (int m = 0; m < MACROS; m++) begin
                if (edges[m] != 0 && rst_at_previous_edge !== 1'b1)
                    first_reset_edges[m]++;
                else if (edges[m] != 0) begin
                    later_reset_edges[m]++;
                    failures++;
                    if (failures <= 5)
                        $display("SRAM CHECK FAIL: %s clocked at an edge inside a core reset (%0t)", names[m], $realtime);
                end
            end
        end
        for (int m = 0; m < MACROS; m++)
            edges[m] = 0;
    end

    // Grants and their neighbours, one clk cycle at a time
    function automatic logic [6:0] ring_grants(input logic write);
        logic [6:0] grants;
        grants = '0;
        if (cmd_mem_grant === 1'b1 && cmd_mem_we === write && cmd_mem_target <= 3'd6)
            grants[cmd_mem_target] = 1'b1;
        return grants;
    endfunction

    always @(posedge clk) begin
        logic [6:0] reads;
        logic [6:0] writes;
        cycle++;
        reads = ring_grants(1'b0);
        writes = ring_grants(1'b1);

        if (rst_before === 1'b1 && rst === 1'b0)
            core_reset_end = cycle;
        if (init_busy_before === 1'b1 && init_busy === 1'b0)
            sweep_end = cycle;
        if (ring_rst === 1'b1)
            ring_rst_seen = 1'b1;
        else if (ring_rst_seen) begin
            ring_rst_seen = 1'b0;
            ring_reset_end = cycle;
        end

        for (int m = 0; m < MACROS; m++) begin
            if (reads[m] || writes[m]) begin
                if (cycle - sweep_end < NEAR_RESET_CYCLES) begin
                    after_sweep_count[m]++;
                    if (cycle - sweep_end < after_sweep_first[m])
                        after_sweep_first[m] = int'(cycle - sweep_end);
                    $display("SRAM EVENT ring %s of %s granted %0d cycles after init_busy fell (%0t)",
                             writes[m] ? "write" : "read", names[m], cycle - sweep_end, $realtime);
                end
                if (cycle - ring_reset_end < NEAR_RESET_CYCLES) begin
                    after_ring_reset_count[m]++;
                    if (cycle - ring_reset_end < after_ring_reset_first[m])
                        after_ring_reset_first[m] = int'(cycle - ring_reset_end);
                    $display("SRAM EVENT ring %s of %s granted %0d cycles after the ring reset ended (%0t)",
                             writes[m] ? "write" : "read", names[m], cycle - ring_reset_end, $realtime);
                end
            end
            if (ring_read_1[m] && ce[m] === 1'b1)
                read_then_access[m]++;
            if (ring_read_stop[m] && ce[m] === 1'b1)
                read_then_stop_then_access[m]++;
            if (ring_write_1[m] && ce[m] === 1'b1)
                write_then_access[m]++;
        end

        if (beat_valid === 1'b1 && frame_start === 1'b1) begin
            if (solver_tap_1)
                solver_write_then_frame_start++;
            if (solver_tap_1 && solver_done === 1'b1 && solver_done_1 !== 1'b1)
                solver_last_write_then_frame_start++;
            if (swap_request === 1'b1)
                arm_with_frame_start++;
            if (solver_done === 1'b1)
                solver_done_with_frame_start++;
            if (swap_armed === 1'b1)
                swap_taken++;
        end

        ring_read_stop <= ring_read_1 & ~ce;
        ring_read_1 <= reads;
        ring_write_1 <= writes;
        solver_tap_1 <= solver_tap_grant === 1'b1;
        solver_done_1 <= solver_done;
        rst_before <= rst;
        init_busy_before <= init_busy;
    end

    final begin
        for (int m = 0; m < MACROS; m++) begin
            $display("SRAM COVER %s first_reset_edge %0d", names[m], first_reset_edges[m]);
            $display("SRAM COVER %s later_reset_edge %0d", names[m], later_reset_edges[m]);
            $display("SRAM COVER %s ring_near_sweep_end %0d first %0d", names[m], after_sweep_count[m],
                     after_sweep_count[m] ? after_sweep_first[m] : -1);
            $display("SRAM COVER %s ring_near_ring_reset %0d first %0d", names[m], after_ring_reset_count[m],
                     after_ring_reset_count[m] ? after_ring_reset_first[m] : -1);
            $display("SRAM COVER %s ring_read_then_access %0d", names[m], read_then_access[m]);
            $display("SRAM COVER %s ring_read_stop_access %0d", names[m], read_then_stop_then_access[m]);
            $display("SRAM COVER %s ring_write_then_access %0d", names[m], write_then_access[m]);
        end
        $display("SRAM COVER solver_write_then_frame_start %0d", solver_write_then_frame_start);
        $display("SRAM COVER solver_last_write_then_frame_start %0d", solver_last_write_then_frame_start);
        $display("SRAM COVER arm_with_frame_start %0d", arm_with_frame_start);
        $display("SRAM COVER solver_done_with_frame_start %0d", solver_done_with_frame_start);
        $display("SRAM COVER swap_taken %0d", swap_taken);
        if (failures != 0)
            $error("SRAM CHECK FAIL: %0d macro edges inside core resets", failures);
    end

endmodule
