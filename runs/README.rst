Layout runs
===========

Each layout run of goshawk_mfb from synthesis or a later stage, in order.
Setup and hold are the flow's own figures at the last stage that the run
timed: after the clock tree and its repair on placement estimates (tree,
global route), or on the flow's extraction of the routed block (GDS), at SS
for setup and at SS and FF for hold. Overflow is the global router's, in
tracks over its derated capacity and on how many gcell edges. Markers are
the detailed router's at the end of its route. Area is the design area with
the macros; cells are the placed cells without taps and fill. A dash is a
figure that the run did not reach or that was not counted.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 8 6 8 12 6 8 8

   * - run
     - change
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - markers
     - area (um2)
     - cells
   * - L1
     - detailed route of the previous placement run's database, banks
       abutted (its record)
     - detailed route
     - -
     - -
     - -
     - 909 on 868
     - 4
     - 19,797
     - -
   * - L2
     - RTL with the shared history write bus; 0.48 um between the banks;
       SRAM clock pins off the tree and hung on it after
       (record of L2 and L3)
     - detailed route
     - +18.4
     - 0
     - +20.0
     - 878 on 812
     - 0
     - 19,763
     - -
   * - L3
     - SRAM clocks through two buffers, aim corrected by each try
     - tree
     - +34.8
     - 0
     - +20.0
     - -
     - -
     - -
     - -
   * - L4
     - rows under the history mouth and around the tap read columns at 40%
       (record of L4 to L22)
     - global route
     - +29.4
     - 0
     - +20.0
     - 347 on 336
     - -
     - 19,535
     - -
   * - L5
     - L4's second area widened to a corridor; not kept
     - global route
     - +21.5
     - 0
     - +20.0
     - 855 on 786
     - -
     - 19,571
     - -
   * - L6
     - 12% of M4 and M6 held back for detailed routing, in place of 25%
     - global route
     - +29.4
     - 0
     - +20.0
     - 27 on 27
     - -
     - 19,549
     - -
   * - L7
     - 100 rounds of congestion repair; not kept
     - global route
     - +29.4
     - 0
     - +20.0
     - 27 on 27
     - -
     - 19,549
     - -
   * - L8
     - operand columns two cell widths apart; not kept
     - global route
     - +31.2
     - 0
     - +20.0
     - 55 on 55
     - -
     - 19,541
     - -
   * - L9
     - first GDS; the ECO's timing saw no wires, and its repair resized the
       whole die (record of L9 to L22)
     - GDS
     - -
     - -
     - -
     - 27 on 27
     - 0
     - 19,423
     - -
   * - L10
     - ECO timed on extracted wires, repairing failing paths alone; final
       DEF without placement blockages
     - GDS, whole sign-off
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L11
     - L4's second area carried over the operand columns; not kept
     - global route
     - +22.2
     - 0
     - +20.0
     - 18 on 18
     - -
     - 19,593
     - -
   * - L12
     - L10 again from the floorplan; recorded sign-off
     - GDS, whole sign-off
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L13
     - placement density 0.50 in place of 0.60; not kept
     - global route
     - +7.2
     - 0
     - +20.0
     - 50 on 50
     - -
     - -
     - -
   * - L14
     - L12 rebuilt after L13
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L15
     - odd slice columns on the rows between the even ones; not kept
     - global route
     - +21.0
     - 0
     - +20.0
     - 59 on 59
     - -
     - -
     - -
   * - L16
     - L12 rebuilt after L15
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L17
     - a clean copy of the working tree, ``make final`` from synthesis
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L18
     - L12 rebuilt from the tree after comment edits in the hooks
     - GDS
     - +18.8
     - 0
     - +17.6
     - 27 on 27
     - 0
     - 19,549
     - 43,598
   * - L19
     - soft blockage over each lane's operand columns, whose gaps the
       placer had filled (record of L4 to L22)
     - global route
     - +23.2
     - 0
     - +20.0
     - 6 on 6
     - -
     - 19,560
     - -
   * - L20
     - the same over every block of several columns; not kept
     - global route
     - +23.5
     - 0
     - +20.0
     - 16 on 16
     - -
     - 19,568
     - -
   * - L21
     - the same over the operand and tap read columns; not kept
     - global route
     - +19.6
     - 0
     - +20.0
     - 15 on 15
     - -
     - 19,627
     - -
   * - L22
     - L19 to GDS; recorded sign-off
     - GDS, whole sign-off
     - +26.4
     - 0
     - +12.6
     - 6 on 6
     - 0
     - 19,560
     - 43,836
   * - L23
     - ``make signoff`` in a clean clone of commit fe595e5
       (`l23_clean_signoff.rst`)
     - GDS, whole sign-off
     - +26.4
     - 0
     - +12.6
     - 6 on 6
     - 0
     - 19,560
     - 43,836

L12 repeats L10 from the floorplan on, at 8 threads, with the tree's options
moved into the tools' make include: its final DEF is equal to L10's byte for
byte, and so are those of L14 and L16, which rebuilt L12 after the trials L13
and L15, and of L18. L17 built the block from synthesis to GDS in a clean copy
of the working tree in 1 minute 47 seconds; its netlist had the same 35,183
cells and 6,243 registers as L2's, its DEF was equal to L12's byte for byte
and its GDS to L18's shape for shape. L2 to L22 share L2's netlist.

The final layout is L22. Sign-off's own timing of it, on its extraction at all
three corners and in both modes, gives +37.0 ps of setup slack and +17.4 ps of
hold; that of L10 and L12 gave +27.3 ps of setup slack and +17.6 ps of hold.
