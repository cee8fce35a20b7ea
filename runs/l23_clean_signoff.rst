L23: sign-off from a clean checkout
===================================

``make signoff`` ran in a fresh clone of commit fe595e5 with an empty build
folder. It rebuilt synthesis, the layout to GDS, the whole sign-off at SS, TT
and FF in both modes, and the project's own checks, in 15 minutes 25 seconds
at 8 threads. The layout equals L22's, so every figure is L22's.

Lines of the sign-off report::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  ir           2 of 2 items passed, 656 s
    PASS  gatesim      22 of 22 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=42.022 period_ns=0.943 setup_slack_ns=0.036969 hold_slack_ns=0.017384 ...
    SIGNOFF PASS goshawk_mfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the own sign-off::

    PASS scan_chain_0 870 flops
    PASS scan_chain_7 153 flops
    PASS xprop_cmd_valid 0 unknown in 11459 samples
    PASS starting_utilization 55.58% (cells 5417.4 um2 with scan flops, macros 13214.9 um2, core 224.100 x 149.580 um)
    PASS slvt_share 15.9% (6976 of 43836 cells)
    PASS clock_tree_clk_ss skew 72.0 ps; registers 6090, latency 180.2 to 206.8 ps, skew 26.6 ps; macros 7, latency 134.8 to 153.2 ps, skew 18.4 ps
    PASS slices 1192 registers, worst 0.000 um
    own sign-off: PASS, 0 of 23 items fail

The lock check compared the locked limits here, and the record check held the
figures to runs/signoff.csv, which L22 wrote. The DRC deck saw a sample of
the die, as in L22; the windows that no draw covered stay unchecked.
