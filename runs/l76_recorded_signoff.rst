L76: release 1.3 signed off and recorded
========================================

``make lowpower-signoff SIGNOFF_ARGS=--record`` on the working tree with
release 1.3's tests in (eco/sram_gate_cases.patch, eco/sram_gate_bench.patch)
and L74's layout, which the make did not redo, since the patched RTL kept its
content. 19 minutes 7 seconds at 8 threads:

.. code-block:: text

   PASS: 10 cases match
   PASS  slack        36 of 36 items passed, 157 s
   PASS  bench        16 of 16 items passed, 387 s
   PASS  coverage     3 of 3 items passed, 648 s
   PASS  power        4 of 4 items passed, 730 s
   PASS  gatesim      24 of 24 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1141 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=22.785 period_ns=0.943 setup_slack_ns=0.057904 hold_slack_ns=0.018824
   SIGNOFF PASS goshawk_mfb-lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are L74's: 22.785 mW, +57.9 ps of setup at SS and +18.8 ps of
hold at FF. Coverage is 98.66% of lines and 97.76% of branches, and the
mutants 29 of 30 and 19 of 20, with release 1.1's two survivors (the
statistics unit's redundant ``~solver_busy`` term and the lane gate's scan
enable inverted, which the report names by the net alias
``u_acc_hi.u_clock_gate.scan_en``). The row of ``goshawk_mfb-lowpower`` in
runs/signoff.csv comes from this run.

DRC draws
---------

Beside the record, the deck ran to its end on release 1.3's GDS on the
default draw (L74) and on seeds 51, 41, 26, 40, 2, 39, 13 and 49, each with its own
``--out`` (``signoff run signoff/goshawk_mfb-lowpower.toml --only drc --seed
N``). ``grade/drc_draws.py`` counts the windows that they reached:

.. code-block:: text

   drc_draws: build/signoff/lp-full1/drc reached 74 windows, 74 new, 74 so far
   drc_draws: build/signoff/lp-drc-51/drc reached 74 windows, 44 new, 118 so far
   drc_draws: build/signoff/lp-drc-41/drc reached 74 windows, 29 new, 147 so far
   drc_draws: build/signoff/lp-drc-26/drc reached 74 windows, 19 new, 166 so far
   drc_draws: build/signoff/lp-drc-40/drc reached 74 windows, 11 new, 177 so far
   drc_draws: build/signoff/lp-drc-2/drc reached 74 windows, 13 new, 190 so far
   drc_draws: build/signoff/lp-drc-39/drc reached 74 windows, 9 new, 199 so far
   drc_draws: build/signoff/lp-drc-13/drc reached 74 windows, 9 new, 208 so far
   drc_draws: build/signoff/lp-drc-49/drc reached 74 windows, 7 new, 215 so far

Every draw had 0 judged markers (38,217 to 41,135 markers in the 13 rules
that stock blocks break, not judged). 153 of the 368 windows are unchecked
on release 1.3, most of them over the SRAMs and in the top margin, as for
the earlier releases.
