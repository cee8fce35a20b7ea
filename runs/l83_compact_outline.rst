L83 to L87: the compact die of release 1.5
==========================================

Release 1.5 places release 1.4's netlist and spare islands on the largest
3:2 die within 31,500 um2, 217.188 x 144.720 um (31,431 um2, starting
utilization 62.6%), with the macro arrangement of doc/floorplan.rst, Release
1.5. The outline stayed the same through these runs. What changed between
them is the M5 grid and the fixes of the floorplan's review (doc/
design_review.rst, Release 1.5). All ran at 8 threads. The pictures are
written by ``make compact-floorplan-picture`` from the global-routing
database with the router's congestion report (purple: edges over their
capacity, yellow: placement blockages).

L83: release 1.4's grid
-----------------------

The first layout kept release 1.4's M5 pairs every 5.4 um and a 14 um
accumulator channel. At global routing after the tree and repair, 18
tracks were over on 18 edges, all in the rows where lane 0's block of slice
columns meets lane 1's, and all on or beside strap columns:

::

    [INFO GRT-9038] Overflow of the first routes: 59427 tracks on 12563 gcell edges, 3941 edges short of tracks.
    [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (124.3, 38.8) (126.5, 41.0) um: 115% of what detailed routing can fill; 3.1% of the die is above 100%.

Edges over (x, y in um): 110.0 and 110.6 at 21.7, 78.1 at 22.8, 28.5 and
30.2, 110.0 at 22.8, 106.0 at 27.9, 29.1 and 33.1, 52.4 at 29.6, 51.9 at
30.8, 108.3 and 110.6 at 30.2, 124.8 at 31.4, 32.5 and 33.1, 124.3 at 34.8,
126.5 at 35.9. The pairs stood at 78.4, 105.4 and 110.8 um. The worst setup
path on placement estimates was a lane multiplier
(``u_lane0.operand_pol_q[2]`` to ``product_q[22]``, +37.3 ps).

.. figure:: l83_global_route.png
   :width: 100%

   L83 at global routing.

L84: pairs every 10.8 um, first strap 0.3 um in
-----------------------------------------------

The cause was the rails' via stacks under every pair, which take M2 to M4
tracks of every row across the band's horizontal read traffic, as in
releases 1.3 and 1.4. The pairs were spaced 10.8 um apart, which gives back
every other column of stacks, at the old phase. Global routing ended 2 on 2,
both at x = 124.3 um in lane 1 (y 30.2 and 30.8), east of the operand block
where the multipliers pile against its 50% edge, and on no strap column.
The run went on to GDS with 0 markers and to sign-off, which gave 29 passed
and failed only ``record`` (no row for the new configuration yet): setup
+41.0 ps at SS (``u_solver.operand_y_q[19]`` to the solver multiplier's
``low_high_q[23]``), hold +6.0 ps at FF (``u_stats.g_sum[0].sum_slot_q[38]``
to ``u_acc_lo``'s ``wd_in[38]``), 23.182 mW. The flow's ECO read +14.2 ps of
hold and repaired nothing, since its margin was 5 ps. The floorplan was then
reviewed on L84's databases.

.. figure:: l84_global_route.png
   :width: 100%

   L84 at global routing.

L85 and L86: the reviewed floorplan, both phases of the pairs
-------------------------------------------------------------

The review's fixes went in together: the accumulator channel 14.5 um, the
tap read columns centred on their mouth, south pins clear of pairs and thin
rows under the pairs up to the north edge. Whether the pairs should keep the
old phase (L85, first strap 0.3 um into the core) or the other one (L86,
5.7 um) was decided at global routing:

.. list-table::
   :header-rows: 1

   * - run
     - edges over (x, y in um)
     - tightest area
     - worst setup on placement estimates
   * - L85, 0.3 um
     - 3 on 3: 116.3 at 30.8 and 40.5, 79.2 at 38.8 (0.6 um east of the
       pair at 78.3 um)
     - (124.3, 31.9), 115%
     - +32.5 ps, ``u_stats.mode_q[0]`` to ``product_slot_q[31]``
   * - L86, 5.7 um
     - 2 on 2: 123.1 and 124.3 at 33.1
     - (123.1, 28.5), 117%
     - +38.0 ps, ``u_solver.operand_y_q[17]`` to ``high_high_q[27]``

L86 has fewer edges over, and none on or beside a pair, so the grid takes
its phase. Both are near none; what is left is the lane 1 multiplier area
east of its operand block, which every run since L83 shows as the tightest.

.. figure:: l85_global_route.png
   :width: 100%

   L85 at global routing.

.. figure:: l86_global_route.png
   :width: 100%

   L86 at global routing.

L87: the release layout
-----------------------

L87 is L86 taken to GDS with the ECO's hold margin raised to 20 ps for this
configuration, since L84's sign-off read 8 ps less hold than the flow's
extraction. The ECO found +11.7 ps of hold and repaired it to +22.9 ps, with
setup +46.2 ps and 0 markers after its incremental route. ``make
compact-signoff SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS goshawk_mfb-compact:
29 passed`` and wrote the row of runs/signoff.csv:

::

    figures: bench_latency_cycles=8 bench_frame_cycles=128 synth_cells=35223 die_area_um2=31431 core_area_um2=30025 cell_area_um2=6326.8 wire_length_um=5.9992e+05 power_mw=23.119 period_ns=0.943 setup_slack_ns=0.059678 hold_slack_ns=0.021889 ...
    SIGNOFF PASS goshawk_mfb-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.4 (L78, L80) against release 1.5 (L87)
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - die
     - 229.284 x 152.820 um, 35,039 um2
     - 217.188 x 144.720 um, 31,431 um2 (-10.3%)
   * - starting utilization, netlist with scan flops and macros (with
       spares)
     - 55.7% (56.1%)
     - 62.1% (62.6%)
   * - placed utilization, cells and macros over the core
     - 58.0%
     - 65.1%
   * - global-routing overflow
     - 9 on 9
     - 2 on 2
   * - setup slack, ``func``, SS / TT / FF
     - +66.6 / +304.4 / +355.0 ps
     - +59.7 / +293.6 / +402.0 ps
   * - hold slack, SS / TT / FF
     - +44.6 / +27.5 / +16.7 ps
     - +49.3 / +31.6 / +21.9 ps
   * - SRAM gate enables, setup SS / TT / FF
     - +145.5 / +353.9 / +465.2 ps
     - +130.2 / +342.1 / +454.1 ps
   * - SRAM gate enables, hold SS / TT / FF
     - +292.5 / +203.8 / +154.1 ps
     - +321.9 / +229.5 / +169.4 ps
   * - power on the workload, TT
     - 23.131 mW
     - 23.119 mW
   * - static drop, VDD / VSS
     - 0.373% / 0.36%
     - 1.171% / 0.788%
   * - SLVT share
     - 15.3% (6,731 of 44,028)
     - 20.6% (9,393 of 45,643)
   * - placed cells
     - 44,028
     - 45,643
   * - wire length (sign-off)
     - 579,557 um
     - 599,916 um
   * - ``clk`` latency to the registers at SS (own check), and their
       spread
     - 196.1 to 230.5 ps, 34.3 ps
     - 175.2 to 207.9 ps, 32.6 ps
   * - ``clk`` latency to the registers at FF, and their spread
     - 118.2 to 143.9 ps, 25.7 ps
     - 111.5 to 133.9 ps, 22.4 ps
   * - ``clk`` insertion in the SS model, late / early
     - 209.6 / 140.8 ps
     - 192.6 / 130.1 ps

The worst setup path at SS is a lane 1 multiplier (``u_lane1.operand_pol_q[51]``
to ``product_q[131]``); the worst hold at FF is a scan link in the history
path (``u_history.pol_e7_q[138]`` to ``pol_e6_q[127]``). The drop rose
threefold: the worst VDD point (8.2 mV at 119.5, 25.7 um) is where the
seven SRAM clock tap buffers stand beside the tree's root, 3.4 um from the
nearest pair, whose rails are now fed every 10.8 um. It stays within the
2% limit but is the highest of any release. The SLVT share rose with the
denser placement. The clock tree is 17 ps shorter on the smaller die.

Every island is 0.85 um or more from an M5 strap (read on the final
database). ``make compact-own-signoff`` passes 24 of 24 items (starting
utilization 62.15% against 62.6% within one point, chains 895, 895, 895,
894, 895, 895, 894 and 157). Checked on bad input: the target check fails
the compact database against 56%, and the floorplan check fails it against
release 1.4's settings (outline, utilization, ``u_acc_lo`` MY).

Releases 1.0 to 1.4 and the metal-only trial were rebuilt with the changed
scripts and give DEFs equal to their released ones byte for byte (md5
466d252c, 328ecb76, 5b069160, 4809c138, 5f6e55d3, a79d0d4c).

Not run: DRC beyond sign-off's default draw, which checked 66 of the die's
330 windows with 0 judged markers (33,044 markers in 14 rules that stock
blocks break, not judged). L83's worst paths beyond the first were not
kept.
