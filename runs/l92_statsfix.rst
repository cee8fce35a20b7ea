L92: release 1.7, the statistics mend wired from release 1.6's spares
====================================================================

Releases 1.0 to 1.6 lose a ring ``WRITE_SRAM`` to an accumulator macro that
the arbiter grants between a statistics pass's read of a mode and its write
of the same mode, and raise ``stats_busy`` for a cycle for a pass that a
frame start stopped before it started. ``eco/statsfix_rtl.patch`` mends both
over release 1.6's sources: the arbiter's ring take of ``u_acc_lo`` and
``u_acc_hi`` waits on ``stats_busy`` in place of the pass's requests, and a
start with the stop already set only sets the overrun. Release 1.6's bench
passed unchanged on the mended RTL before the new tests were written (all
12 runs, sign-off's bench, coverage and mutant groups).

``make statsfix-final`` takes release 1.6's final database (L89, rebuilt
byte for byte from an empty build folder before this run, DEF md5
``3ceaa839``), checks the
change list against release 1.6's final netlist
(``eco/statsfix_query.py``), runs ``flow/eco_metal.tcl`` with
``eco/statsfix_changes.tsv`` and the stock final report and GDS merge as
the variant ``statsfix``. The stage takes about a minute at 8 threads.

The change list
---------------

The first list took the ring wait as a NAND2 of ``_08105_``'s complement
(the OR3 of the sweep, the solver's request and the statistics request) and
NOT running. Equivalence passed, but setup at SS failed by 16.8 ps on
``u_stats.mode_q[0]`` to ``u_acc_lo.u_macro/wd_in[72]``: the path runs
through the statistics request's cone, ``_08105_``, the inverter and the new
NAND2 into the ring's take and its buffer tree to the write data. Since the
request implies running, the take needs only the three registers, so the
second list forms sweep OR solver request OR running from the registers
with a NOR2 and a NAND2. That list was kept:

.. code-block:: text

   eco_metal: ring_others_low on spare_statistics_0_nor22 (nor2, island spare_statistics_0, 14.5 um from _39746_)
   eco_metal: ring_waits on spare_statistics_0_nand22 (nand2, island spare_statistics_0, 15.4 um from _39746_)
   eco_metal: stopped_overrun on spare_statistics_1_ao210 (ao21, island spare_statistics_1, 10.6 um from u_stats.overrun_q)
   eco_metal: stopped_or_reset on spare_statistics_0_ao210 (ao21, island spare_statistics_0, 12.2 um from _68363_)
   eco_metal: stopped_idle on spare_statistics_0_inv0 (inv, island spare_statistics_0, 10.2 um from _68363_)
   eco_metal: 5 spares used, 16 nets routed again

The 16 nets are the five new ones, the nine existing nets that gained or
lost a pin (the sweep, the solver's request, NOT running, ``_08105_``, the
start, the stop condition, the overrun's old next state, a reset copy and
the reset complement on the OA331) and the tie nets of the two islands. The
incremental global route laid 462 um of wire and detailed routing ended
with no marker. Sign-off counts 17 nets whose wires differ from release
1.6's DEF. ``eco/statsfix_query.py`` was seen to fail on a list with one
source and one pin wrong, and on one with a source of the wrong polarity.

Paths through the new logic
---------------------------

``make statsfix-paths`` on release 1.6's database with the extraction of a
slack run of L89's layout and on release 1.7's with its sign-off's
extraction, in ``func``; worst slack in ps
(build/statsfix/reports/paths.txt):

.. list-table::
   :header-rows: 1

   * - path
     - 1.6 SS setup
     - 1.7 SS setup
     - 1.6 FF hold
     - 1.7 FF hold
   * - ``running_q`` D
     - +309.4
     - +250.8
     - +53.6
     - +53.5
   * - ``overrun_q`` D
     - +335.4
     - +283.1
     - +48.0
     - +69.7
   * - ``stop_q`` D
     - +395.9
     - +338.1
     - +67.3
     - +79.4
   * - ring take of ``u_acc_lo`` (``_39746_``)
     - +92.9
     - +155.3
     - +112.2
     - +112.2
   * - ring take of ``u_acc_hi`` (``_39748_``)
     - +122.9
     - +184.0
     - +107.4
     - +107.4
   * - any input of ``u_acc_lo``
     - +92.9
     - +95.2
     - +25.6
     - +25.6
   * - any input of ``u_acc_hi``
     - +91.0
     - +90.7
     - +28.5
     - +28.5
   * - through the NOR2 and NAND2 (ring wait)
     - -
     - +155.3
     - -
     - +129.8
   * - through the AO21 and inverter (running's next state)
     - -
     - +250.8
     - -
     - +93.0
   * - through the AO21 (overrun's next state)
     - -
     - +283.1
     - -
     - +69.7

The ring's take now starts at three registers and gained 61 ps at SS. The
start and the stop condition now also reach the running and overrun flops
through the new gates, 58 ps slower than before and 250 ps clear. No path
of the new logic is near the block's worst.

Sign-off
--------

``make statsfix-signoff SIGNOFF_ARGS=--record`` (35 minutes at 8 threads,
beside the project's own sign-off) signed the layout off and wrote its row
of runs/signoff.csv:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 154 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  bench        16 of 16 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  gatesim      24 of 24 items passed, 1975 s
   PASS  mutants      2 of 2 items passed, 2104 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=23.119 period_ns=0.943 setup_slack_ns=0.059696 hold_slack_ns=0.021889 ...
   SIGNOFF PASS goshawk_mfb-statsfix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.7 (L92) against release 1.6 (L89)
   :header-rows: 1

   * - figure
     - 1.6
     - 1.7
   * - setup slack, ``func``, SS / TT / FF (ps)
     - +59.7 / +293.6 / +402.1
     - +59.7 / +293.5 / +402.0
   * - hold slack, ``func``, FF / TT / SS (ps)
     - +21.9 / +31.6 / +49.3
     - +21.9 / +31.6 / +49.3
   * - power on the workload at TT
     - 23.120 mW
     - 23.119 mW
   * - static IR drop, VDD / VSS
     - 1.171% / 0.788%
     - 1.171% / 0.788%
   * - placed cells, added, removed, resized, moved
     - 45,643
     - 45,643; 0, 0, 0, 0
   * - wire length, vias
     - 600,182 um, 533,233
     - 600,317 um, 533,336
   * - detailed routing markers, router's violations
     - 0
     - 0
   * - DRC, default draw
     - 66 of 330 windows, 0 judged (33,057 markers in stock rules)
     - 66 of 330 windows, 0 judged (33,063 markers in stock rules)
   * - bench, coverage
     - 12 runs, 98.66% / 97.76%
     - 12 runs, 99.24% / 98.69%
   * - mutants of the draw, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (release 1.1's two survivors)

Sign-off's gatesim ran all twelve runs, the two new ones among them, on the
synthesized and the final netlist from four starts each. An earlier run of
the bench, coverage and mutant groups, before the tests of stops after 8 to
10 idle cycles, left a third control mutant alive (``pairs_fetched_q ==
8'd0`` stuck at 0 in ``empty_done``): with the mend a stopped start no
longer reaches that term, so a test that starts a pass which a frame start
stops before its first fetch was added, and it catches the mutant.

``make statsfix-own-signoff`` passes 24 of 24 items. ``make
statsfix-views`` passes with a LEF equal to release 1.5's byte for byte.
The GDS differs from release 1.6's on the same 12 of 42 layers as 1.6's did
from 1.5's (M2 to M7, V1 to V6), touching 14 DRC windows (``make
statsfix-compare``), and ``eco/drc_windows.py`` counts 15 windows that the
17 nets cross.

DRC draws
---------

The default draw of the sign-off checks 7 of the 15 windows. Probes of the
16 seeds of L90 (stopped once their windows were cut) showed that seeds 13
and 37 reach the other 8. Both draws ran to the end with ``--only drc
--seed N -j 2`` (18 and 21 minutes) and passed with no judged marker (32,903
and 35,709 markers in the stock rules). With the default draw of the
sign-off, all 15 windows of the change are checked:

.. code-block:: text

   drc_windows: 0 cells added, 17 nets routed anew, 15 of 330 windows hold them
   drc_windows: build/signoff/goshawk_mfb-statsfix/drc checked 66 windows, 7 of them the ECO's, 7 not seen before
   drc_windows: build/signoff/sf_drc_37/drc checked 66 windows, 10 of them the ECO's, 7 not seen before
   drc_windows: build/signoff/sf_drc_13/drc checked 66 windows, 11 of them the ECO's, 1 not seen before
   drc_windows: PASS, 15 of 15 windows of the ECO checked

The rest of the die was not drawn again for 1.7; its other windows are
release 1.6's, which L90 checked on 206 of 330.
