L72: DRC windows of the speed grade
===================================

Sign-off's DRC of the die runs the kit's deck on a draw of 74 of its 368
windows of about 10 um, mostly where the cells are; ``--seed N`` draws
others. On L69's final GDS we drew until three draws in a row reached no new
window, taking the seeds in order after the whole sign-off's own draw.

Each seed was started as ``signoff run signoff/goshawk_mfb-1150.toml --only
drc --seed N -j 1 --out build/signoff/g1150_probe_N`` and stopped once its 74
window files were cut, before the deck ran. The place of each window on the
23 x 16 grid was read from the window file (``grade/drc_draws.py --keep``
writes it to windows.tsv), and the window files were then deleted.

Seeds 67, 68 and 69 were the first three in a row to reach no new window.
By then the whole sign-off's draw and seeds 1 to 69 had reached 304 windows,
and 64 were never reached: 51 lie under the SRAMs (over the history macros,
the tap macro and the accumulator macros) and 13 are in the margins and the
channels, with 0 to 17 cells each. The rule is a weak one here, though. We
went on to seed 120, and those 51 seeds reached 30 more windows, one or two
at a time, so that 34 remained unreached:

.. code-block:: text

   column,row  contents
   1,2 (11 cells)  10,10 (2 cells)  10,12 (4 cells)  19,0 (3 cells)
   22,1 (17 cells)  21,0  22,15                          (margins, no cells)
   0,11  1,11  7,9  7,11  7,15  8,7  9,9  9,10  9,15     (under the history macros)
   12,10  13,10  13,12  14,8  14,9  18,7 to 18,15        (under the 256x256 macros)
   20,8  20,13  21,13  21,14                             (under the accumulator macro)

``python3 grade/drc_draws.py FINAL.def SRAM.lef ... FOLDER ...`` gives these
figures from the folders, in the order given; with the draws up to seed 69 it
passes (the last three reached nothing new), with those up to 120 it fails.
It was seen to fail on the first four draws alone.

The deck itself checks only the windows of a draw that runs to its end. The
whole sign-off of L69 and of L71 ran it on its own draw: no judged marker,
40,521 markers in the 13 rules that stock blocks break too. After it, the deck
ran to its end on eight more draws, in that order, with ``--only drc --seed N
-j 2`` and an ``--out`` each, 19 to 25 minutes a draw, two side by side:

.. list-table::
   :header-rows: 1

   * - draw
     - drc
     - markers judged
     - markers in rules that stock blocks break
     - new windows
     - windows checked so far
   * - whole sign-off of L71 (no seed)
     - pass
     - 0
     - 40,521
     - 74
     - 74
   * - seed 51
     - pass
     - 0
     - 39,234
     - 48
     - 122
   * - seed 41
     - pass
     - 0
     - 39,462
     - 29
     - 151
   * - seed 26
     - pass
     - 0
     - 38,756
     - 19
     - 170
   * - seed 40
     - pass
     - 0
     - 40,422
     - 13
     - 183
   * - seed 2
     - pass
     - 0
     - 39,782
     - 10
     - 193
   * - seed 39
     - pass
     - 0
     - 39,400
     - 10
     - 203
   * - seed 13
     - pass
     - 0
     - 38,221
     - 8
     - 211
   * - seed 49
     - pass
     - 0
     - 40,397
     - 8
     - 219

Each full draw reached the same windows as its stopped run. So the deck has
checked 219 of the 368 windows with no judged marker; 85 of the 304 windows
that the draws up to seed 69 reached were cut but not checked, and 34 were
never reached by 120 draws. The next seeds by new windows are 7, 48, 33, 59,
9, 45, 53 and 65.
