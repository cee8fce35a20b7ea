L90: DRC draws on release 1.5 and release 1.6
=============================================

Sign-off's DRC runs the kit's deck on a draw of 66 of the 330 windows of
release 1.5's die (a grid of 22 x 15, about 10 um each); ``--seed N`` draws
others. Release 1.5 had only the default draw of its sign-off (L87), and
release 1.6 changes metal in the control region. We ran the same draws on
both releases' GDS, so that every window that 1.6's changes touch and at
least as many windows as release 1.4's 197 were checked on each.

The seeds were chosen as for L72: runs of ``signoff run
signoff/goshawk_mfb-compact.toml --only drc --seed N -j 1`` for seeds 1 to
43 were stopped once their window files were cut, the place of each window
was read from its file, and the seeds were taken greedily by new windows
after the default draw. Seeds 37, 5, 25, 41, 13, 26, 32, 8 and 24 reach 201
windows; seed 1 was added on 1.6 for window (9, 5), which a net of the
change crosses. Each draw then ran to its end, ``--only drc --seed N -j 2``
with an ``--out`` of its own, two side by side, 21 to 30 minutes each. The
same seed reached the same windows on both releases.

.. list-table:: Draws on release 1.6's GDS (build/signoff/sh_drc_N)
   :header-rows: 1

   * - draw
     - drc
     - judged markers
     - markers in rules that stock blocks break
     - new windows
     - windows so far
   * - whole sign-off of L89 (no seed)
     - pass
     - 0
     - 33,057
     - 66
     - 66
   * - seed 37
     - pass
     - 0
     - 35,708
     - 42
     - 108
   * - seed 5
     - pass
     - 0
     - 33,620
     - 23
     - 131
   * - seed 25
     - pass
     - 0
     - 31,318
     - 15
     - 146
   * - seed 41
     - pass
     - 0
     - 31,836
     - 12
     - 158
   * - seed 13
     - pass
     - 0
     - 32,899
     - 10
     - 168
   * - seed 26
     - pass
     - 0
     - 32,406
     - 9
     - 177
   * - seed 32
     - pass
     - 0
     - 31,801
     - 9
     - 186
   * - seed 8
     - pass
     - 0
     - 31,176
     - 8
     - 194
   * - seed 24
     - pass
     - 0
     - 34,041
     - 7
     - 201
   * - seed 1
     - pass
     - 0
     - 30,246
     - 5
     - 206

.. list-table:: Draws on release 1.5's GDS (build/signoff/cp_drc_N)
   :header-rows: 1

   * - draw
     - drc
     - judged markers
     - markers in rules that stock blocks break
     - new windows
     - windows so far
   * - whole sign-off of L87 (no seed)
     - pass
     - 0
     - 33,044
     - 66
     - 66
   * - seeds 37, 5, 25, 41, 13, 26, 32, 8, 24
     - pass each
     - 0 each
     - 31,171 to 35,698
     - as on 1.6
     - 201
   * - seed 2
     - pass
     - 0
     - 34,082
     - 6
     - 207
   * - seed 39
     - pass
     - 0
     - 32,877
     - 6
     - 213
   * - seed 4
     - pass
     - 0
     - 34,113
     - 5
     - 218
   * - seed 7
     - pass
     - 0
     - 33,562
     - 4
     - 222
   * - seed 1
     - pass
     - 0
     - 30,227
     - 3
     - 225
   * - seed 9
     - pass
     - 0
     - 34,344
     - 3
     - 228
   * - seed 18
     - pass
     - 0
     - 32,710
     - 3
     - 231

So the deck has checked 206 windows of release 1.6 and 231 of release 1.5,
with no judged marker in any draw. On both, the windows of the draws that
the two share are the same 206. ``grade/drc_draws.py`` counts them and
reports FAIL on both, since its rule asks for three draws in a row that reach
no new window and we stopped before that. 124 windows of 1.6 and 99 of 1.5
were never checked: 79 that no probed seed reaches (77 under the SRAMs, two
in the channel between the history macros, none with more than 9 cells)
and, on 1.5, 20 reached only by probes that were not run to the end, among
them the only unchecked windows with much logic, (0, 1) with 103 cells and
(21, 0) with 74.

Release 1.5's final GDS was written again by ``make swaphold-final`` at the
start of this work, since its make target was older than the new checkout's
scripts. The DEF is byte for byte the same and the GDS differs only in the
dates of its header records; the default draw and the first probe read the
earlier file, every other draw the later one.

Release 1.6's differences from 1.5's GDS touch 16 windows (``make
swaphold-compare``), and all 16 were checked. ``eco/drc_windows.py``, which
takes every window that a net with new wires crosses, counts 35 and finds 34
checked:

.. code-block:: text

   drc_windows: window column 8 row 5 (net) unchecked
   drc_windows: FAIL, 34 of 35 windows of the ECO checked

Window (8, 5) lies on the route of ``_09325_``, a net that detailed routing
moved aside near the control region; its wires in that window are
unchanged, and none of the 43 probed seeds draws the window. It stays
unchecked. ``eco/drc_windows.py`` and ``grade/drc_draws.py`` now take the
grid from the die (22 x 15 here), which before this run was fixed at release
1.0's 23 x 16.
