Sizing of the statistics unit
=============================

The statistics unit's multiplier count ``S`` is the block's sizing parameter
(1 to 4 useful, since the single-port accumulators hold a pass at two cycles a
mode from ``S = 4`` on). We synthesized the unit alone at each ``S`` at the SS
corner with the LVT and SLVT libraries and a 943 ps clock, and the whole block
at ``S = 4``.

.. list-table::
   :header-rows: 1

   * - ``S``
     - statistics unit cells
     - registers
     - cell area (um2)
     - pass (cycles)
   * - 1
     - 6,084
     - 1,404
     - 869.5
     - 256 x 7 = 1,792
   * - 2
     - 6,590
     - 1,404
     - 934.7
     - 256 x 4 = 1,024
   * - 3
     - 7,222
     - 1,405
     - 1,007.3
     - 256 x 3 = 768
   * - 4
     - 7,716
     - 1,405
     - 1,069.4
     - 256 x 2 = 512

The whole block at ``S = 4`` synthesized to 35,997 cells with 6,242
registers, grew to 38,779 cells at placement and to 44,967 after the clock tree
and its repairs (first placement run, see the run table). Every ``S`` leaves
the block under the plan's 50,000 placed cells, and ``S = 4`` comes nearest to
it while giving the shortest pass, so the RTL keeps ``STATS_MULTIPLIERS = 4``.
The planned size was later corrected to about 44,000 placed cells, from the
43,836 of L22, and the ceiling to 88,000.
The unit figures come from synthesis alone, with its own estimate of wires and
ports, and were not placed.
