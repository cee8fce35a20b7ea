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

DRC draws
---------

Beside the record and the release run, the deck ran to its end on release
1.4's GDS on seeds 51, 41, 26, 40, 2 and 39, each with its own ``--out``
(``signoff run signoff/goshawk_mfb-spares.toml --only drc --seed N``), 20 to
23 minutes each at 2 threads. ``grade/drc_draws.py`` counts the windows that
they and the default draw of this run reached:

.. code-block:: text

   drc_draws: build/signoff/goshawk_mfb-spares/drc reached 74 windows, 74 new, 74 so far
   drc_draws: build/signoff/sp-drc-51/drc reached 74 windows, 43 new, 117 so far
   drc_draws: build/signoff/sp-drc-41/drc reached 74 windows, 28 new, 145 so far
   drc_draws: build/signoff/sp-drc-26/drc reached 74 windows, 21 new, 166 so far
   drc_draws: build/signoff/sp-drc-40/drc reached 74 windows, 10 new, 176 so far
   drc_draws: build/signoff/sp-drc-2/drc reached 74 windows, 12 new, 188 so far
   drc_draws: build/signoff/sp-drc-39/drc reached 74 windows, 9 new, 197 so far

Every draw passed with 0 judged markers (39,771 to 43,403 markers in the 14
or 15 rules that stock blocks break, not judged). 171 of the 368 windows
are unchecked on release 1.4, most of them over the SRAMs and in the top
margin, as for the earlier releases. The trial's layout had the default
draw only (L79).
