L75: via stacks left out under strap pairs in lane 1's rows
============================================================

L70 traced the speed grade's overflow to the M5 strap pairs, where the rails
reach M5 through a stack of cuts and pads (``VIA23``, an M3 pad, ``VIA34``,
``VIA45``) in every row and so narrow M2 to M4. The edges lay in lane 1's
rows, where its read data leave the history read columns (47 to 53 um) and
the tap read columns (105 to 108 um) for the operand columns, and three
placement changes only moved them. L74 has 3 edges over, two of them on the
strap column at x = 83.9 um in the same rows.

We made one attempt in the grid. A script run after the grid was built
removed the stacks, but kept the M5 straps, under every second strap pair
(M5 straps of odd index from the west) in the window x = 45 to 140 um, y =
28.35 to 55.08 um, which is lane 1's rows from the history read columns to
past the tap read columns. The rails in that window are then fed every 10.8
um in place of 5.4, through M1 and M2 followpins. The M6 to M9 grid and the
supply pins are untouched. The run is L74's flow with only this change, in
its own folder at 8 threads, judged at global routing:

.. code-block:: text

   pdn_gaps: 3600 cuts and pads removed under 18 strap columns
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - overflow after repair
     - edges
     - setup after the tree (ps)
   * - L74
     - release 1.0's
     - 3 on 3
     - (83.79, 30.78), (83.79, 47.31) horizontal; (37.05, 88.35) vertical
     - +38.6
   * - L75
     - stacks out under 18 strap columns of lane 1's rows
     - 4 on 4
     - (84.93, 33.06), (84.93, 38.76), (84.93, 42.75), (65.55, 56.43)
     - +40.2

With the stacks gone the edges no longer sit on a strap column: three moved
1 um east, next to the kept column at 83.9 um, onto gcells of full capacity,
and one to the same place as in L70 (65.55, 56.43). The read traffic itself
fills those gcells, so the stacks were not the only cause. The tree also
changed: the registers' mean arrival fell by about 13 ps and the SRAM clock
picks ended up to 33 ps late from the root net. Since the overflow did not
go, the change is not kept and IR drop was not measured for it. The script
is not in the repository; its steps are those above.

The aim of no overflow stays open. Every edge of L74 is one track over with
free tracks left, and detailed routing closes with no marker.
