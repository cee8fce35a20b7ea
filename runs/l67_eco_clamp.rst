L67: release 1.1, the command clamp as an ECO on L65
=====================================================

Release 1.1 adds the command clamp (specification, Command clamp) to the
final database of release 1.0 (run L65) as a functional ECO, built by
``make eco-final`` as doc/eco.rst describes. Every figure here is from L67,
the ECO of the commit that carries this record, unless a row names another
run. L65's own database is rebuilt first and is equal to L65's byte for byte.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on this checkout rebuilt 1.0 from
synthesis (its DEF equal to L65's byte for byte) and the ECO, and ran both
sign-offs and both sets of the project's own checks in 28 minutes 14
seconds::

    SIGNOFF PASS goshawk_mfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own sign-off: PASS, 0 of 24 items fail
    SIGNOFF PASS goshawk_mfb-clamp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own sign-off: PASS, 0 of 24 items fail

The record check wrote the ECO's figures to runs/signoff.csv. The ECO's
figures: 43,620 placed cells (21.2% SLVT), 42.09 mW at TT (L65 42.05),
0.87% static drop, setup +50.6 ps, hold +18.3 ps, mean clock arrival 188.9
ps at SS and 120.7 ps at FF (L65 188.5 and 120.5), coverage 98.7% of lines
and 97.8% of branches, mutants 29 of 30 and 19 of 20.

Expected and measured size
--------------------------

The patch logic, synthesized alone with the block's settings, is 263 cells:
the 17 flops of ``clamp_enable``, ``COMMAND_LIMIT`` and ``command_clamped``,
two compares of each lane's command against ``L`` and ``-L`` with the
select of 16 bits (about 80 cells a lane), the negated limit, the write
decode and reset logic of the new flops, the read terms and the code mask.
On top of that we expected buffers on the nets that cross the band: the
limit, the enable and the flag join the executor (x = 35 to 80 um) and both
lanes' output columns (x = 200 to 225 um), about 150 um, which takes one or
two buffers a net at the repair's slew limit, about 30 for these 17 nets.
The 17 new flops make 34 new scan links, and the flow's scan order put a
delay cell on 61% of its links (3,825 of 6,235), which gave about 21.

.. list-table::
   :header-rows: 1

   * - cells
     - expected
     - L67
   * - patch logic (17 flops)
     - 263
     - 263
   * - buffers on new nets
     - about 30
     - 31
   * - delay cells on new scan links
     - about 21
     - 10
   * - added in all (sign-off's ``cells_added``, goal 500 at most)
     - about 315
     - 304
   * - moved, removed, resized (goal for moved: 0)
     - 0
     - 0, 0, 0

Sign-off's frozen check compares L67 with L65's final DEF and finds no change
of ports, pin shapes, pin order, outline or placement; 450 nets are routed
anew (``nets_rerouted``): the 304 new nets and 146 nets of 1.0, those whose
pins changed and their neighbours that the router moved. Four of them are
clock leaves: the three that took the 17 new flops and one leaf of the lane
clock. Fewer new links than expected missed the hold margin on placement
estimates and took a delay cell: 10 of 34.

Cause and fix of the one loss on the way
-----------------------------------------

The first complete build gave sign-off +16.5 ps of hold against L65's
+18.2 ps, on a scan link of 1.0 (``u_history.wdata_q[83]`` to
``u_history.tail_e6_q[43]``) that the patch never touches. The buffer repair
after placement had buffered the history write-data net behind it, which is
clean on its routed wires but not on placement estimates, and had shrunk
its driver from INVx4 to INVx1, so the flop's QN net switched faster. The
patch stage now holds every 1.0 cell and every net that the patch leaves
alone through repair; the repair then sized and buffered new cells alone,
and hold came back to +18.3 ps.

Two connection faults were also caught by sign-off's equivalence check
before the first complete build: the new flops' QN pins had been moved onto
their scan links instead of joining them (65 registers differed), and the
read terms lacked the core reset, under which the result word holds (16
registers differed).

Timing
------

Sign-off's slack check of the ECO (SS, TT and FF, both modes), against
L65's whole sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - L65
     - L67
   * - setup, worst of all corners and modes
     - +50.6 ps (solver multiplier)
     - +50.6 ps (the same path)
   * - hold, worst (FF)
     - +18.2 ps (``u_history.pol_e4_q[62]`` scan input)
     - +18.3 ps (the same path)
   * - output registers (E7), setup at SS
     - +321.0 ps
     - +128.9 ps, from ``COMMAND_LIMIT`` through the clamp
   * - result word, setup at SS
     - +167.6 ps
     - +106.5 ps
   * - new registers, setup at SS and hold at FF
     - none
     - +213.5 ps and +37.9 ps
   * - output registers (E7), hold at FF
     - +30.9 ps
     - +41.7 ps
   * - new scan links, hold at FF
     - none
     - +30.9 ps

The rows below the first two come from ``make eco-paths`` (eco/report_paths.tcl)
on each run's last whole sign-off extraction. The clamp costs the output
registers 192 ps of their slack at SS and leaves them 78 ps above the
block's worst path, so no setup repair was needed. The ECO's timing round
(flow/eco_clamp_repair.tcl) found setup at +43.4 ps and hold at +18.7 ps on
its own extraction, above its margins of 20 ps and 5 ps, and changed
nothing.

Routing
-------

The ECO routes incrementally: the global router rerouted 404 nets and
reported no overflow on them, but its congestion report counts only the nets
that it routes, not the wires of 1.0 around them, so it is no measure of the
die. For a figure that compares with L65's, ``make eco-congestion`` takes
the wires off both final databases and routes each in full with the flow's
layer reserves:

.. list-table::
   :header-rows: 1

   * - global route
     - L65
     - L67
   * - the flow's own route of the placement after the tree
     - 11 tracks on 11 edges
     - not run (incremental)
   * - full route of the final placement (``make eco-congestion``)
     - 20 tracks on 19 edges
     - 4 tracks on 4 edges

The full route of the final placement differs from run to run of the router
by more than the ECO can explain (L65's own final placement reads 20 on 19
where the flow read 11 on 11), so we read these figures as no added
overflow, not as a gain. Detailed routing of the ECO ended with no marker,
and so did the timing round's.

DRC windows
-----------

Sign-off's DRC runs the kit's deck on 74 of the die's 368 windows (a grid of
23 by 16, about 10 um) in each draw. The ECO's cells and rerouted nets lie in
84 windows, all in the band of logic along the south edge. We cut the
windows of the default draw and of seeds 1 to 39 in runs that we stopped
before the deck ran (none of them checked anything), chose the seeds that
added the most of the 84 windows, and ran those to the end, each with its
own ``--out`` (build/signoff/eco_drc_seedN), three side by side at 3
cores each. ``eco/drc_windows.py`` reads each window's place from its GDS
and passes once all 84 are checked.

.. list-table::
   :header-rows: 1

   * - draw
     - drc
     - markers judged
     - markers in rules that stock blocks break
     - ECO windows in the draw
     - new ECO windows
     - ECO windows so far
   * - whole sign-off (no seed)
     - pass
     - 0
     - 41,912
     - 43
     - 43
     - 43
   * - seed 37
     - pass
     - 0
     - 42,713
     - 36
     - 21
     - 64
   * - seed 21
     - pass
     - 0
     - 41,097
     - 41
     - 9
     - 73
   * - seed 5
     - pass
     - 0
     - 41,085
     - 42
     - 4
     - 77
   * - seed 2
     - pass
     - 0
     - 39,893
     - 38
     - 3
     - 80
   * - seed 9
     - pass
     - 0
     - 42,203
     - 45
     - 2
     - 82
   * - seed 15
     - pass
     - 0
     - 40,482
     - 36
     - 1
     - 83
   * - seed 26
     - pass
     - 0
     - 39,138
     - 36
     - 1
     - 84

Views
-----

``make views`` builds the ECO's views beside 1.0's (build/eco/views) and the
views check passes on them. The ECO's LEF is equal to L65's byte for byte.
``eco/compare_liberty.py`` compares the timing models arc by arc: they have
the same pins and arcs; the clock's insertion moves by up to 10.2 ps at SS
(4.3 ps at FF), and ``scan_out[5]`` by up to 34.2 ps at SS, since chain 5
ends on a lane-0 round register whose QN net now also drives the clamp.
Every other arc moves by less than 11 ps.

Not done
--------

* No formal comparison of the ECO netlist with 1.0's with ``clamp_enable``
  held at 0 (review C13); the clamp-off behaviour rests on the eleven 1.0
  runs, which pass on the patched RTL and in sign-off's gate-level runs.
* No ATPG, for 1.0 or 1.1 (review C12).
* The SRAM views stay typical only, as in 1.0.
