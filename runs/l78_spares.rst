L78: release 1.4, spare cell islands in release 1.3's layout
============================================================

Release 1.4 is release 1.3's RTL laid out afresh with 40 islands of 24
spare cells, placed by ``flow/spares.tcl`` after the first global placement
(``make spares-final`` in build/spares at 8 threads, about 2 minutes from
the RTL). Three layouts were made. The third is the release.

First layout: islands beside the strap columns
----------------------------------------------

The first islands stood in three rows of up to 4.374 um, which only just fit
between two strap columns of the band (4.79 um apart). The flops hung
behind the island's clock gate with its enable tied low and its test enable
on ``scan_en``. Global routing ended 5 tracks over on 5 gcell edges (1.3: 3
on 3), and every one of them was on a strap column right beside an island:
four at x = 132.24 um, y = 34.2 to 38.2 um, beside ``spare_lanes_2`` and
``spare_solver_1`` (x = 127.5 to 131.9 um), and one at x = 83.79 um beside
``spare_control_3``:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: ... net:spare_control_3_clock
   	comment: capacity:13 usage:14 congestion:1
   	bbox = (83.7900, 45.6000) - (84.3600, 46.1700) on Layer -

An island right beside a column puts its rows' wires across the column's
via stacks, where M2 to M4 are already narrow. The islands were rebuilt in
five rows of at most 2.862 um and kept 0.7 um from the strap columns and
channels.

Second layout: the flops behind held gates
------------------------------------------

Global routing then ended 1 track over on 1 edge (x = 131.67 um, y = 40.5
um, 1.7 um from the nearest island). The whole sign-off (``make
spares-signoff``) failed three checks:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 529 s
           fail endpoints/func: 39 endpoints are unconstrained: u_cmd.default_tap2_q[11]$_SDFFE_PP0P_/SI, ...
           fail endpoints/shift: 39 endpoints are unconstrained: ...
   ERROR equiv        5 of 6 items passed, 715 s
           error registers: 39 of 6306 registers' next states are undecided: spare_control_0_flop2, ...
   ERROR record       0 of 1 items passed, 0 s

The timer passes no edge through a gate whose enable is tied, so the spare
flops had no clock in either mode, the 39 scan links out of them into the
logic's flops were timed in no mode, and equivalence could not decide the
next state of the 39 spare flops that feed those links. The shift links out
of the spares would have gone to silicon unchecked. The flops were moved to
their region's free clock (``clk``, ``ring_clk`` for the ring node's
island), where the tree builder balances them like any register, and the
clock gate became a spare like the gates, every input tied. Power on the
workload was 23.019 mW there, with +55.1 ps of setup and +15.5 ps of hold.

Third layout: the release
-------------------------

With the islands where the second layout put them, global routing ends 9
tracks over on 9 gcell edges, each one track over with free tracks, and
detailed routing has no marker. Five are on the strap column at x = 83.8 um
in lane 1's rows, which carried release 1.3's overflow, one on the column at
x = 132.2 um 1.2 um east of ``spare_solver_1``, and three elsewhere, 3 to
18 um from the nearest island. The change from the second layout is the
tree and the repair that follow from 160 more sinks, not the islands, and
the router's extra iterations stop at nine edges after ten rounds whether
30 or 100 are allowed (tried once with ``GLOBAL_ROUTE_ARGS``, not kept). The
aim of no overflow is not met.

.. list-table:: Spares by region and kind (``make spares-check``)
   :header-rows: 1

   * - region
     - islands
     - flops
     - clock gates
     - INV
     - BUF
     - NAND2
     - NOR2
     - AO21, AO22, OA21
     - XOR2
     - ties (low, high)
   * - lanes
     - 9
     - 36
     - 9
     - 27
     - 18
     - 27
     - 27
     - 9 each
     - 18
     - 18, 9
   * - history path
     - 6
     - 24
     - 6
     - 18
     - 12
     - 18
     - 18
     - 6 each
     - 12
     - 12, 6
   * - statistics
     - 8
     - 32
     - 8
     - 24
     - 16
     - 24
     - 24
     - 8 each
     - 16
     - 16, 8
   * - solver
     - 12
     - 48
     - 12
     - 36
     - 24
     - 36
     - 36
     - 12 each
     - 24
     - 24, 12
   * - control
     - 4
     - 16
     - 4
     - 12
     - 8
     - 12
     - 12
     - 4 each
     - 8
     - 8, 4
   * - ring node
     - 1
     - 4
     - 1
     - 3
     - 2
     - 3
     - 3
     - 1 each
     - 2
     - 2, 1

.. list-table:: Power on the workload at 943 ps, TT (mW)
   :header-rows: 1

   * - group
     - release 1.3 (L74)
     - release 1.4
   * - clock
     - 0.874
     - 1.089
   * - sequential
     - 1.177
     - 1.367
   * - combinational
     - 0.588
     - 0.528
   * - macro (18.5 of it fixed)
     - 20.147
     - 20.147
   * - total
     - 22.785
     - 23.131
   * - of it internal / switching / leakage
     - 2.305 / 0.894 / 1.086
     - 2.626 / 0.969 / 1.036
   * - of it the 960 spares (from sign-off's per-cell power)
     -
     - 0.2099, of it leakage 0.0013

The spare flops' clock pins take 0.2084 mW and their leakage 0.0004 mW; the
800 other spares leak 0.0009 mW. Leakage falls as a whole since only 15.3%
of the cells are SLVT (1.3: 25.1%).

.. list-table:: Sign-off's slack (ps) and the project's reading of the SRAM
   gates' enables on sign-off's extraction (``make spares-paths``)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, whole block, ``func``
     - +66.6
     - +304.4
     - +355.0
   * - hold, whole block, both modes
     - +44.6
     - +27.5
     - +16.7
   * - setup at the SRAM gates' enables
     - +145.5
     - +353.9
     - +465.2
   * - hold at the SRAM gates' enables
     - +292.5
     - +203.8
     - +154.1

The worst setup path is again the statistics unit's multiplier
(``u_stats.mode_q[0]`` to ``product_slot_q[27]``), and the worst hold path a
residual input (``res_data[5]``). Shift has +664.5 ps of setup at SS.

``spares/report_paths.tcl`` reads release 1.3's final layout on L76's
extraction as +142.0, +350.2 and +464.4 ps of setup and +285.6, +197.8 and
+146.5 ps of hold at the gates' enables (SS, TT, FF). Its hold figures equal
those of L74's record within 0.1 ps, but its setup figures are 28.7 to 37.8
ps below L74's +170.7, +384.2 and +502.2 ps, which were read by a script
that is not in the repository, on other paths (``u_input.started_q`` there,
``u_stats.mode_q[3]`` to ``u_acc_hi``'s gate here). The figures of this
script stand for both releases.

Other figures: 44,028 placed cells (1.3: 42,487), 6,731 of them SLVT
(15.3%), cell area 6,234 um2 at 58.4%; static drop 0.373% on VDD and 0.36%
on VSS (1.3: 0.654% and 0.649%). Chains of 895, 895, 895, 894, 895, 895 and
894 flops and 157 on ``ring_clk``; ``scan_out[0]``, ``[1]``, ``[2]``,
``[4]``, ``[5]`` and ``[7]`` give inverted data. The clk tree spreads 23.8
ps at SS (sign-off's skew; 1.3: 18.1). Mutants 29 of 30 and 19 of 20,
coverage 98.66% of lines and 97.76% of branches, as release 1.3's. DRC on
the default draw: 0 judged markers (43,403 in the rules that stock blocks
break, not judged). ``make spares-check`` passes on the final database and
``make spares-check-faults`` catches its seven planted faults. The views
check passes, the LEF is equal to 1.1's byte for byte, and ``make
spares-views-check-faults`` fails on every damaged copy.

Release 1.0, 1.1, 1.2 and 1.3 rebuilt from the changed flow make file and
tree script with the same DEFs (md5 466d252c, 328ecb76, 5b069160 and
4809c138), at 4 threads.
