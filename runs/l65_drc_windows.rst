L65: DRC windows of the final layout
====================================

Sign-off's DRC of an ASAP7 die runs the kit's deck on a draw of its windows
of 10 um: 74 of the 368 windows of L65's 229.284 x 152.820 um die in each run.
``--seed N`` draws others. The windows are drawn mostly where the cells are,
so the band was soon covered and the windows over the SRAMs came seldom.

To choose the draws, we started ``signoff run signoff/goshawk_mfb.toml --only
drc --seed N`` for the seeds 1 to 47, let each cut its windows and stopped it
before the deck ran. None of these stopped runs checked anything. Each
window's place on the 10 um grid was read from its own window file, from the
cells and small shapes that it holds. The seeds were then run to the end in
the order in which they added the most windows, each with its own ``--out``
(build/signoff/drc_seedN), three side by side at 4 cores each, all on L65's
final GDS.

.. list-table::
   :header-rows: 1

   * - draw
     - drc
     - markers judged
     - markers in rules that stock blocks break
     - new windows
     - windows so far
   * - whole sign-off of L65 (no seed)
     - pass
     - 0
     - 41,511
     - 74
     - 74
   * - seed 26
     - pass
     - 0
     - 38,721
     - 45
     - 119
   * - seed 2
     - pass
     - 0
     - 39,421
     - 26
     - 145
   * - seed 39
     - pass
     - 0
     - 40,106
     - 18
     - 163
   * - seed 41
     - pass
     - 0
     - 40,770
     - 14
     - 177
   * - seed 8
     - pass
     - 0
     - 38,789
     - 11
     - 188
   * - seed 13
     - pass
     - 0
     - 39,304
     - 9
     - 197
   * - seed 7
     - pass
     - 0
     - 40,125
     - 7
     - 204
   * - seed 40
     - pass
     - 0
     - 40,891
     - 5
     - 209
   * - seed 15
     - pass
     - 0
     - 40,318
     - 4
     - 213
   * - seed 18
     - pass
     - 0
     - 39,631
     - 4
     - 217
   * - seed 33
     - pass
     - 0
     - 40,113
     - 4
     - 221
   * - seed 24
     - pass
     - 0
     - 41,126
     - 3
     - 224
   * - seed 30
     - pass
     - 0
     - 41,377
     - 3
     - 227
   * - seed 1
     - pass
     - 0
     - 39,591
     - 2
     - 229
   * - seed 3
     - pass
     - 0
     - 41,067
     - 2
     - 231
   * - seed 10
     - pass
     - 0
     - 43,270
     - 2
     - 233
   * - seed 12
     - pass
     - 0
     - 39,359
     - 2
     - 235
   * - seed 14
     - pass
     - 0
     - 41,699
     - 2
     - 237

Every draw passed with no marker in the rules that sign-off judges. The
other markers lie in the 14 rules that the kit's stock blocks break too,
which sign-off counts and does not judge. Two window files of seed 26 fell on
the same place of the grid, so one of its windows is placed on a neighbour of
its own; the count of windows reached may be 238.

The 19 draws reached 237 of the 368 windows; 131 stay unchecked. The map
gives each window by the y of its lower edge (um), west on the left, one
column for every 10 um; ``#`` was checked by at least one draw, ``.`` by
none.

.. code-block:: text

   150 .......................
   140 ..###......#..####.....
   130 ..##.##..###.#.#.#.....
   120 ..#####..#.#......##...
   110 ..#####..#.........##..
   100 ..###.##.###...#.##.###
    90 ..#####..#.#...#..#####
    80 ..#####..##....#.#.####
    70 ..##..##.###.###.#...##
    60 ########.##############
    50 ..#####################
    40 .######################
    30 ..#####################
    20 #.################.####
    10 ..#####################
     0 #.#################.###

The unchecked windows lie over the SRAMs (x = 0 to 20 um and 80 to 90 um over
the history macros, 120 to 150 um over the tap macro, 190 to 230 um over the
accumulators), in the top row (y = 150 to 152.8 um, the die's top margin) and
in a few windows of the west margin. Over the SRAMs the layout holds the grid's
M5 to M9 straps and signal wires on M5 to M7; the macros themselves are
abstracts. The stopped runs of the seeds 1 to 47 cut 262 windows in all. The
25 that the 19 draws leave out would take 25 more draws (seed 45 three
windows, the seeds 20, 23, 25, 29, 31, 32, 43, 44 and 46 two each, 15 more
seeds one each); they were not run for lack of time. No seed up to 47 reached
the other 106 windows.
