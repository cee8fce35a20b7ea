L66: release sign-off from a clean checkout
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
ee19399 with an empty build folder, beside the lock folder, at 8 threads. It
rebuilt synthesis, the layout to GDS, the whole sign-off with the release
bars, at SS, TT and FF in both modes, and the project's own checks, in 16
minutes 44 seconds. The final DEF equals L65's byte for byte, and the GDS
equals L65's record for record but for the dates in its library and structure
headers, so every layout figure is L65's and the DRC windows of L65 hold for it.

Lines of the sign-off report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  routing      6 of 6 items passed, 349 s
    PASS  ir           2 of 2 items passed, 632 s
    PASS  gatesim      22 of 22 items passed, 648 s
    PASS  drc          3 of 3 items passed, 808 s
    PASS  mutants      2 of 2 items passed, 882 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=35039 ... cell_area_um2=6074.6 wire_length_um=5.7312e+05 power_mw=42.051 period_ns=0.943 setup_slack_ns=0.05055 hold_slack_ns=0.018168 ...
    SIGNOFF PASS goshawk_mfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the own sign-off::

    PASS scan_chain_0 870 flops
    PASS scan_chain_7 153 flops
    PASS xprop_cmd_data 0 unknown in 11459 samples
    PASS die_aspect 1.5004 (229.284 x 152.820 um, 35039.2 um2)
    PASS slvt_share 21.2% (9175 of 43316 cells)
    PASS clock_tree_clk_ss skew 72.2 ps; registers 6090, latency 175.0 to 204.8 ps, skew 29.8 ps; macros 7, latency 132.6 to 153.5 ps, skew 20.9 ps
    PASS slices 1192 registers, worst 0.000 um
    own sign-off: PASS, 0 of 24 items fail

``make views`` in the same clone built every hand-off view from the final
database and its check passed (``views: PASS, 0 faults``); ``make
views-check-faults`` caught all thirteen damaged copies. The lock check
compared the locked limits, the record check held the figures to
runs/signoff.csv, which L65 wrote, and the release bars found nothing open.
The DRC deck saw its own draw of 74 windows; the 19 draws of L65 reached 237
of the 368 (runs/l65_drc_windows.rst).
