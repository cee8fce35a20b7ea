L70: global routing overflow of the speed grade
===============================================

L69's global route ended 6 tracks over the flow's reserves on 6 gcell edges,
against 11 on 11 for 1.0. Every edge is one track over and keeps free tracks,
and the detailed router finished with no marker. We read where they are:

.. code-block:: text

   capacity:13 usage:14   (56.43, 29.07) - (57.00, 29.64)
   capacity:22 usage:23   (56.43, 35.34) - (57.00, 35.91)
   capacity:20 usage:21   (132.81, 36.48) - (133.38, 37.05)
   capacity:23 usage:23   (57.57, 37.62) - (58.14, 38.19)
   capacity:19 usage:20   (105.45, 43.89) - (106.02, 44.46)
   capacity:20 usage:21   (65.55, 56.43) - (66.12, 57.00)   vertical

All but the last are horizontal, in lane 1's rows, and all but one lie on the
column of an M5 strap pair (56.89, 67.69, 105.49, 132.49 um), where the
rails' via stacks take M2 to M4 tracks in every row: those gcells have 13 to
22 tracks against about 27 elsewhere. They sit where lane 1's read data leave
the history read columns (47 to 53 um) and the tap read columns (105 to 108
um) for the operand columns. The final congestion table put the overflow on
M2 (3), M3 (2) and M4 (3), with M5 to M7 clean and 25% of all tracks used.

Three changes were tried, each in a folder of its own at 8 threads from the
floorplan on, and judged at global routing:

.. list-table::
   :header-rows: 1

   * - run
     - change, and why
     - overflow after repair
   * - L69
     - none (release 1.0's settings)
     - 6 on 6
   * - L70a
     - the read column blocks kept at 30% with a 4 um edge at 50%, as the
       operand blocks are, to thin the cells where the read data turn east
     - 7 on 7, moved east of the new edge (67.3 um) and of the operand
       block (133.4 um); setup +43.4 ps at GDS
   * - L70b
     - rows under the strap pairs kept thin 0.45 um either side in place of
       0.15, to take cell pins off the gcells that the via stacks narrow
     - 13 on 13
   * - L70c
     - placement density 0.55 in place of 0.60, to spread the band
     - 34 on 34

None was better than L69. Each moved the crowded gcells to the next strap
column rather than removing them, and the spread placement (L70c) pushed
cells into the channel mouths. Since the edges are each one track over with
free tracks left, and detailed routing and DRC are clean, the speed grade
keeps L69's placement, and none of these settings stays in the flow (the
scripts were set back, and L69's layout was rebuilt from them byte for byte).
The aim stays open: the cause is the rails' via stacks under the M5 pairs
across lane 1's read traffic, which only a change of the grid or of the
band's layout would remove, and the chip's grid pins must stay as they are.
