// Checkers bound into the SRAM wrappers and the top

bind goshawk_sram_64x256 goshawk_sram_check #(
    .WORDS        (64),
    .ADDRESS_BITS (6),
    .DATA_BITS    (256)
) u_sram_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .macro_clk (u_macro.clk)
);

bind goshawk_sram_256x256 goshawk_sram_check #(
    .WORDS        (256),
    .ADDRESS_BITS (8),
    .DATA_BITS    (256)
) u_sram_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .macro_clk (u_macro.clk)
);

bind goshawk_sram_256x128 goshawk_sram_check #(
    .WORDS        (256),
    .ADDRESS_BITS (8),
    .DATA_BITS    (128)
) u_sram_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .macro_clk (u_macro.clk)
);

bind goshawk_mfb goshawk_sram_monitor u_sram_monitor (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst              (rst),
    .ring_rst         (ring_rst),
    .init_busy        (init_busy),
    .ce               ({acc_hi_ce, acc_lo_ce, taps_ce, hist_ce[3], hist_ce[2], hist_ce[1], hist_ce[0]}),
    .we               ({acc_hi_we, acc_lo_we, taps_we, hist_we[3], hist_we[2], hist_we[1], hist_we[0]}),
    .macro_clk        ({u_acc_hi.u_macro.clk, u_acc_lo.u_macro.clk, u_taps.u_macro.clk, u_hist_b1.u_macro.clk,
                        u_hist_b0.u_macro.clk, u_hist_a1.u_macro.clk, u_hist_a0.u_macro.clk}),
    .cmd_mem_grant    (cmd_mem_grant),
    .cmd_mem_target   (cmd_mem_target),
    .cmd_mem_we       (cmd_mem_we),
    .beat_valid       (beat_valid),
    .frame_start      (frame_start),
    .solver_tap_grant (solver_tap_grant),
    .solver_done      (solver_done),
    .swap_request     (swap_request),
    .swap_armed       (swap_armed)
);
