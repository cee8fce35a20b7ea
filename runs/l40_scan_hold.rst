L40 to L42: hold repair on the scan shift paths
===============================================

L40 is L22 rebuilt unchanged (``make final`` at 4 threads). Its repair after
the clock tree put in 5,609 hold buffers, 13% of the placed cells, and 5,536
of them lead to the SI pin of a scan flop:

.. code-block:: text

   [INFO RSZ-0046] Found 4553 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5609 hold buffers.

Cause
-----

To see the shift links as repair sees them, we ran the tree step in a copy of
the flow that writes the database just before ``repair_timing``, and timed
every link from QN of one flop to SI of the next at FF, with the 5% derates
and the 8 ps of hold uncertainty of the constraints. A typical link on one
leaf of the tree:

.. code-block:: text

    111.978   ^ u_input.res_data_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     30.879   v u_input.res_data_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      0.045   v u_input.res_data_q[1]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
    128.236   ^ u_input.res_data_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      8.000     clock uncertainty
    -16.060     clock reconvergence pessimism
      6.039     library hold time
     16.687     slack (MET)

Both flops hang on ``clknet_leaf_5_clk``, so pessimism removal gives back
everything above the leaf and the skew is 0.2 ps. The link still ends 3.3 ps
short of the 20 ps that repair keeps, because the clock-to-QN of a lightly
loaded ``SDFHx1`` (30.9 ps) does not cover the SI hold time (6.0 ps), the
uncertainty (8 ps) and the margin. Over all links:

.. list-table:: Shift links of L40 at FF, after the tree and before repair (means in ps)
   :header-rows: 1

   * - links
     - count
     - clock to QN
     - wire
     - SI hold
     - skew after pessimism removal
     - slack
     - below 20 ps
     - below 20 ps at zero skew
   * - on one leaf
     - 2,686
     - 34.2
     - 0.13
     - 5.9
     - 0.2
     - 20.2
     - 1,542
     - 1,513
   * - between two leaves
     - 3,549
     - 34.3
     - 0.18
     - 5.9
     - 8.9
     - 11.6
     - 3,060
     - 1,975
   * - all
     - 6,235
     - 34.2
     - 0.16
     - 5.9
     - 5.2
     - 15.3
     - 4,602
     - 3,488

Of the 4,602 links that miss the margin, 1,124 miss it only by the skew
between two leaves, whose pessimism removal stops where the branches part.
The other 3,488 miss it even at zero skew, by 3.1 ps at the median and
12.1 ps at most. The stitched order took no account of the tree, so 57% of
the links crossed from one leaf to another, and repair stacked 1.2 buffers on
each failing link on average (``BUFx2`` and ``BUFx4``, the smallest buffers
that the dont-use list leaves it).

So at the 20 ps margin one delay cell per link cannot be avoided for about
3,500 links. What can be avoided is the skew on the rest, the second and
third buffer, and the buffer's size and leakage.

Fix
---

``flow/scan_order.tcl`` runs after the SRAM clocks are hung and before
repair. It traces each chain from its ``scan_in`` port, groups its flops by
leaf net, orders the groups by their mean place in the stitched chain and each
group by nearest neighbour, keeping a synchronizer's stages together, and
rewires SI and the ``scan_out`` load. It writes ``scan_chains.tsv`` again.
Each link still short of the margin then gets one hold buffer of the kit,
``HB1xp67`` and larger only where that falls short. ``HB1xp67`` gives
14.6 ps at FF for 0.058 um2 and 274 nW, against 12.8 ps, 0.073 um2 and 732 nW
for ``BUFx2``. The flow's dont-use list keeps barring the ``*xp*`` cells for
repair.

On the new order (L41) 5,884 links share a leaf, and 3,716 still missed
20 ps, 3,489 of them at zero skew. Sign-off's hold then fell to +16.6 ps, on
a link from ``u_arbiter.column_bank_q[0]`` (leaf 3 of the free tree) to
``u_history.tail_e7_q[40]`` (a leaf behind the history line gate): it had
26.6 ps on the tree's placement estimate and lost 10 ps to sign-off's
extraction. Over the 351 links between two leaves the loss reached
10.4 ps, while 99% of the links on one leaf lost 3.2 ps at most. L42 sizes
the delay cell of a link between two leaves for 30 ps:

.. code-block:: text

   scan order: 3812 delay cells (3602 HB1xp67_ASAP7_75t_L, 121 HB2xp67_ASAP7_75t_L,
       68 HB3xp67_ASAP7_75t_L, 21 HB4xp67_ASAP7_75t_L), 1 of them short of their aim
   [INFO RSZ-0046] Found 174 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 225 hold buffers.

Of the hold buffers that repair still puts on scan inputs after the tree in
L42, 95 sit right after the launching flop, and 71 of those flops are among
the few that its setup pass swapped to SLVT, which takes about 5 ps from the
clock-to-QN.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - kept
   * - L40
     - none, L22 rebuilt (reference)
     -
   * - L41
     - chains ordered by leaf after the tree, one delay cell on each link
       short of 20 ps
     - no: sign-off hold +16.6 ps, below L22's +17.4 ps
   * - L42
     - L41 with the links between two leaves sized for 30 ps
     - yes

.. list-table::
   :header-rows: 1

   * - figure
     - L40
     - L41
     - L42
   * - hold buffers of repair after the tree (4_1_cts.log)
     - 5,609
     - 201
     - 225
   * - delay cells after the tree
     - none
     - 3,742
     - 3,812
   * - hold buffers of repair at global routing (5_1_grt.log)
     - 152
     - 130
     - 98
   * - hold cells in the final database, and their area
     - 5,761, 449.7 um2
     - 4,073, 245.7 um2
     - 4,135, 252.7 um2
   * - standard-cell area with taps (final report)
     - 6,344.8 um2
     - 6,160.1 um2
     - 6,155.2 um2
   * - placed cells without taps and fill
     - 43,836
     - 42,727
     - 42,546
   * - standard-cell leakage at SS / TT (final database, flow's activity)
     - 0.789 / 0.106 mW
     - 0.733 mW / -
     - 0.756 / 0.102 mW
   * - setup WNS after the tree (placement estimates)
     - +23.2 ps
     - +26.0 ps
     - +19.6 ps
   * - setup / hold on the routed block (flow's extraction)
     - +26.4 / +12.6 ps
     - +21.0 / +14.0 ps
     - +30.5 / +13.0 ps
   * - sign-off setup / hold (slack and electrical checks)
     - +37.0 / +17.4 ps
     - +28.4 / +16.6 ps
     - +41.5 / +17.7 ps
   * - global-routing overflow
     - 6 on 6
     - 16 on 16
     - 13 on 13
   * - detailed-routing markers
     - 0
     - 0
     - 0
   * - chain lengths
     - 7 x 870, 153
     - 7 x 870, 153
     - 7 x 870, 153

The standard-cell area is the final report's (``6_report``), with the 4,808
taps. Leakage is the sum over the standard cells of ``report_power`` on the
final database and its SPEF, at SS as the final report has it and at TT with
the TT libraries loaded instead. The L40 sign-off figures come from a copy of
the commit's tree whose final database equals L40's byte for byte. A rebuild
of L42 from the tree at commit 032960f gave its final DEF again byte for
byte.

On L42 the scan shift simulation (``make scan-shift`` on ``6_final.odb``)
flushes all eight chains at their recorded lengths, fails chain 3 when one of
its links is cut, and the project's own sign-off passes 23 of 23 items. The
slice check passes after the tree, after routing and on the final database.
The order script stops with an error on a chain that forks, on one that loses
a flop and on a synchronizer whose second stage does not follow its first;
each was tried once on a damaged copy of the placed database.

What is left
------------

Sign-off's hold of L42, +17.7 ps, is 0.3 ps above L22's. Its worst path is
now a link on one leaf (``u_lane0.round_q[14]`` to ``round_q[10]``) without a
delay cell, which had 20.8 ps on the placement estimate after repair and lost
3.2 ps to sign-off's extraction. Six of the 6,243 scan inputs read below
19 ps at FF, against 9 in L40.

Setup after the tree fell by 3.6 ps in L42, while the routed and sign-off
figures rose. The setup figures move by several ps from run to run with any
change to the tree stage. In L40 global routing found +8.6 ps and its repair
resized 2,491 cells, in L41 it found +15.6 ps and changed nothing, and L41
ended 5.4 ps below L40 on the routed block. L42 found +8.3 ps, resized 8,814
cells and ended 4.1 ps above L40. No run was made to tell the
scan change from that spread.

Global routing ends with 13 tracks over on 13 edges in L42, against 6 on 6,
although its total wire length fell from 649,461 to 645,429 um. Where the new overflow
lies was not looked at. Detailed routing still closes with no marker.

The final report's dynamic power rose from 93.9 to 102 mW at SS. It comes
from the default activity on ``scan_en``, which the timer passes to every
flop through its scan input, so it depends on the chain order: with
``scan_en`` held at 0 by its activity, the standard cells of L40 and L42 draw
9.30 and 9.22 mW. The dynamic figures are not compared.

Not run on L42: the whole sign-off (only its slack and electrical checks),
and the equivalence check, which proves the placed netlist from before the
tree. The first link of each chain, from the port buffer, is left to repair,
and one link between two leaves stays short of 30 ps even with ``HB4xp67``.
The flops on one leaf were not ordered by clock arrival, since their
arrivals differ by -1.2 to +1.8 ps at FF (L40).

In the final layout
-------------------

L65 keeps this scan order and its delay cells, with the floorplan changes of
L24 to L65 and setup repaired to 20 ps. Its final database holds 3,825 delay
cells (226.9 um2, 3,641 of them ``HB1xp67``) and 390 hold buffers (30.5 um2),
4,215 hold cells and 257.4 um2 against L22's 5,761 cells and 449.7 um2. The
chains keep 7 x 870 and 153 flops, the scan shift run of the project's own
sign-off flushes all eight on L65's netlist, and sign-off's hold is +18.2 ps.
Sign-off gives L65's leakage as 1.06 mW at TT with the SRAMs; L22's was not
recorded, so the leakage before and after is L40's and L42's above.
