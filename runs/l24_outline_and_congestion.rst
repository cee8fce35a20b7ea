L24 to L65: the 3:2 die and global-routing overflow
===================================================

The die
-------

The core frozen with the RTL is 224.100 x 149.580 um (1.498:1), but with
2.16 um all round the die was 228.420 x 153.900 um (1.484:1), and the die is
the outline that the chip places. The margins are now a pair of rows (1.62 um)
at the top and bottom, which keeps the rows and the M2 tracks in phase, and
2.592 um at the sides, the multiple of 0.108 um (sites and M3 tracks) that
brings the ratio nearest 3:2. ``flow/outline.tcl`` keeps the frozen core and
derives only the margins.

.. list-table::
   :header-rows: 1

   * - figure
     - L22
     - L24 on
   * - core (um)
     - 224.100 x 149.580, origin (2.160, 2.160)
     - 224.100 x 149.580, origin (2.592, 1.620)
   * - die (um)
     - 228.420 x 153.900 (1.4842:1)
     - 229.284 x 152.820 (1.5004:1)
   * - die area
     - 35,153.8 um2
     - 35,039.2 um2 (goal 35,160 at most)

The floorplan check of CI and the project's target check now hold the die to
3:2 within 0.5%, as they hold the core. Both were run on L22's final database
with the new scripts and failed there:

.. code-block:: text

   floorplan: FAIL die is 228.420 x 153.900 um (1.4842:1), not 3:2
   FAIL die_aspect 1.4842 (228.420 x 153.900 um, 35153.8 um2) outside 1.5 +-0.5%

The fault run's damaged database now has a narrower die as well, so that
``die_aspect`` is among the items that it must fail. Pins moved with the die
edges and the slice slots with the core.

Where the overflow sat
----------------------

With the new outline alone, the flow's own placement (L24) ended 3 tracks
over on 3 gcell edges, against 6 on 6 in L22. The placer draws its start
anew with ``-random_seed``, and other draws of the same settings ended 4 to 35
tracks over (L27), so from here each setting was judged over three or six
draws at 4 threads, at global route. The flow's own draw is draw 1.

The congestion reports put the edges in lane 1's rows (y = 35 to 55 um)
between the history mouth and the operand columns, at x = 91.8, 104.9, 123.7
and 131.7 um. Each of these x is one of the grid's M5 strap pairs. Below each
pair the rails reach M5 through a via stack in every row, and the stacks take
the M2 to M4 tracks of that row across the column. The final congestion table
had the overflow on M2 and M4 alone, none on M6. Moving the straps moved the
overflow with them: with the strap offset 2.7 um larger (L30) the edges sat at
91.8, 112.9, 118.6, 124.3, 129.4 and 135.1 um, the new strap columns.

The horizontal demand is highest there because the upper rows of the band
carry most of the traffic between the macros. Counting the nets whose
horizontal routes cross x = 100 um and x = 132.5 um in lane 1's rows (L27,
draw 2), the largest group is the accumulators' read data on its way west to
the ring's staging register (about 200 and 250 nets), then the statistics
unit's operand, product and sum buses, the write data to the macros and the
lanes' own operands. The tap read data are 40 to 70 of the 800 to 1,000. At
x = 100 um the routes in lane 0's rows were half as dense as in lane 1's.

Runs
----

Overflow is tracks over the derated capacity on how many edges, after the
repairs of the global-routing step; setup is the flow's WNS after the tree on
placement estimates, for draw 1.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 10

   * - run
     - change
     - overflow, draws 1 to 3 (to 6)
     - setup (ps)
   * - L24
     - the 3:2 die
     - 3 on 3
     - +27.4
   * - L25
     - tap read registers on the rows of their operand registers
     - 37 on 37
     - +20.7
   * - L26
     - placer's congestion relief aiming at 90% of capacity
     - 12 on 12
     - +27.8
   * - L27
     - L24 over six draws
     - 3, 24, 20, 4, 35 on 34, 13
     - +27.4
   * - L28
     - probe: hold repair without margin (not a design setting)
     - 10 on 9, 29, 47 (hold buffers 376 to 1,031)
     - +27.5
   * - L29
     - M5 strap pitch 10.8 um
     - 16, 16, 29
     - +33.1
   * - L30
     - M5 straps offset by 2.7 um
     - 23, 18, 52 (on the new columns)
     - +29.7
   * - L31
     - VDD and VSS M5 straps 2.7 um apart
     - 17, 33, 31
     - +27.1
   * - L32
     - 50% over the hot stretch of lane 1
     - 32, 69 on 68, 27
     - +10.4
   * - L33
     - M6 strap pitch 10.8 um
     - 4, 43 on 41, 37 on 36
     - +24.5
   * - L34
     - staging register held in lane 0's rows
     - 6, 40, 16
     - +22.3
   * - L35
     - 100 rounds of congestion repair (draw 2)
     - 24 (the router stops at the same round)
     - +17.4
   * - L36
     - tap mouth area only up to the band top (draw 2)
     - 47
     - +20.4
   * - L37
     - operand blocks at 30% density in place of none
     - 9, 7, 4, 31, 7, 8
     - +24.1
   * - L38
     - no channel mouth areas (draw 2)
     - 124 on 121
     - +25.8
   * - L39
     - each slice column moved clear of the strap pairs
     - 10, 16, 35
     - +26.7
   * - L43
     - L37 with the placer aiming at 90%
     - 19, 20 on 19, 24 on 23
     - +23.3
   * - L44
     - L37 with one site of padding on every cell
     - 48, 36, 7
     - +24.7
   * - L45
     - L37 with the tap read columns clear of the straps
     - 8, 10, 12
     - +13.3
   * - L46
     - L24 with the scan order of L42 (merged)
     - 15 on 14, 19, 17 on 16
     - +23.0
   * - L47
     - L46 with L45's changes; draw 1 stopped in the scan order script
       (a buffered link), rerun after its fix
     - 53, 13 on 12, 16 on 15
     - +23.6
   * - L48
     - L46 with the operand blocks at 30%
     - 16, 11, 12
     - +20.2
   * - L49
     - nets wider than 40 um held to M5 to M7
     - 989 on 976, 11, 18 on 17
     - +23.0
   * - L50
     - L48 with 50% edges beside the thin areas
     - 15, 8 on 7, 12
     - +20.9
   * - L51
     - L48 with the rows under each strap pair at 20%
     - 9 on 8, 5, 4
     - +16.9
   * - L52
     - the same at 0%
     - 13 on 12, 9, 4 on 3
     - +26.5
   * - L53
     - L51 without L48's change
     - 12, 4, 6 on 5
     - +22.8
   * - L54
     - L51 with each slice column moved clear of the straps
     - 20, 4, 15 on 14
     - +19.4
   * - L55
     - L51 with the history mouth area 10 um past the channel
     - 2, 8, 3
     - +25.9
   * - L56
     - L55 with the slice columns at half the strap pitch
     - 12, 10, 11 on 10
     - +18.8
   * - L57
     - L55 as committed, six draws
     - 8, 6, 1, 15, 4, 6
     - +22.1
   * - L58
     - L57 with each slice column clear of the straps
     - 3, 9 on 8, 3, 3, 9, 8
     - +22.4
   * - L59
     - L58 with the tap read columns in the east half of the tap mouth
     - 5, 0, 4, 3, 8, 10
     - +18.3
   * - L60
     - L59 with the rows above lane 1's operand block at 40%
     - 7, 5, 3, 2, 3, 7
     - +29.1
   * - L61
     - L60 with the placer's density at 0.55
     - 5, 1, 5, 13, 15, 32 on 30
     - +18.0
   * - L62
     - L60 with 50% edges beside the thin areas
     - 5, 3, 2, 4, 5, 5 on 4
     - +19.9
   * - L63
     - L62 without the M2 rails, draws 1 to 3; L62 with the router's timing
       weights off, draws 4 to 6
     - 4, 2, 6; 3, 3, 2
     - +23.1
   * - L64
     - L62 as committed, the flow's draw at 8 threads, to GDS
     - 5 on 5
     - +19.9
   * - L65
     - L64 with setup repaired to 20 ps after the tree, to GDS
     - 11 on 11
     - +39.8

L37, L51 and L55 to L62 were kept: the operand blocks at 30% with a 50% edge
east of them, the rows under every M5 strap pair at 20%, no slice column
under a pair, the tap read columns in the east half of the tap mouth, the
history mouth's area 10 um past the channel, a 40% area above lane 1's
operand block and a 50% edge west of the tap mouth's area. Over six draws
the overflow fell from 3 to 35 edges (L27) or 14 to 19 with the new scan
order (L46) to 2 to 5 (L62). The other changes were undone. L28 was a probe:
hold buffers are not the cause. Only one draw of one setting (L59, draw 2)
ended with no overflow.

L64, the flow's own draw of L62, routed clean but read +16.2 ps of setup on
the flow's extraction and +24.0 ps in sign-off's timing, on the statistics
unit's multiplier paths, against +37.0 ps in L22. L65 repairs setup to 20 ps
after the tree. That bought +50.6 ps in sign-off, and the larger cells left
11 tracks over on 11 edges.

.. list-table::
   :header-rows: 1

   * - figure
     - L22
     - L46 (L24 with L42's scan order)
     - L65
   * - overflow at the flow's 12% on M4 and M6
     - 6 on 6
     - 15 on 14
     - 11 on 11
   * - overflow at the platform's 25% (``make congestion-margin``)
     - -
     - -
     - 115 on 113
   * - setup after the tree, placement estimates
     - +23.2 ps
     - +23.0 ps
     - +39.8 ps
   * - routed setup / hold, flow's extraction
     - +26.4 / +12.6 ps
     - -
     - +43.3 / +18.7 ps
   * - sign-off setup / hold
     - +37.0 / +17.4 ps
     - -
     - +50.6 / +18.2 ps
   * - detailed-routing markers
     - 0
     - -
     - 0

What is left
------------

L65 ends 11 tracks over on 11 edges. Six of them are on the strap column at
x = 132.2 um in lane 1's rows (y = 42.7 to 46.2 um), where the statistics
unit's product slots sit, two at the corners of the history mouth (x = 36.5
and 65.6 um, y = 56.4 um), one at x = 72.4 um. Every edge keeps free tracks,
and detailed routing ends with no marker, but the overflow is not zero. It
stays open: the traffic between the macros runs through the upper band, and
none of the placement and grid settings above took the last few edges away
in every draw. At the platform's 25% the same placement is 115 tracks over on
113 edges, which is the block's congestion margin: it needs the 12% share on
M4 and M6.

Detailed routing was started from L65 with the overflow above, so that the
hand-off goes on from the best routed database. Left untried: moving
macros, which would change the frozen floorplan's macro row, and a staging
register split by source, which is an RTL change.
