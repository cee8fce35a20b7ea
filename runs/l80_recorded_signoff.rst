L80: release 1.4 signed off and recorded
========================================

``make spares-signoff SIGNOFF_ARGS=--record`` on the working tree with L78's
layout, which the make did not redo. 18 minutes 46 seconds at 8 threads:

.. code-block:: text

   PASS: 10 cases match
   PASS  frozen       4 of 4 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  bench        16 of 16 items passed, 479 s
   PASS  coverage     3 of 3 items passed, 550 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  ir           2 of 2 items passed, 952 s
   PASS  gatesim      24 of 24 items passed, 982 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 1113 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=23.131 period_ns=0.943 setup_slack_ns=0.066604 hold_slack_ns=0.016725
   SIGNOFF PASS goshawk_mfb-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are L78's (runs/l78_spares.rst): 23.131 mW, +66.6 ps of setup
at SS and +16.7 ps of hold at FF, latency 8 cycles and 128 cycles a frame on
the bench's ``workload`` run. The row of ``goshawk_mfb-spares`` in
runs/signoff.csv comes from this run. ``make spares-own-signoff`` passes 24
of 24 items on the same database.
