L4 to L22: global-routing overflow in the south band
====================================================

After L2 (new RTL, bank gap, SRAM clocks hung) global routing still ended
878 tracks over the router's derated capacity on 812 gcell edges, although
detailed routing of the same database closed with no marker. The router's
final table put the overflow on the horizontal layers alone:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              549141        114833           20.91%             2 /  0 / 285
   M4              569624        205496           36.08%             3 /  0 / 478
   M6              548880        164404           29.95%             2 /  0 / 288

The congestion map (flow picture with the router's report) showed it at two
places: under the mouth of the history channel, at the lower west corner of
``u_hist_b1``, and from x = 100 to 110 um over the whole band, where the
tap read columns stand. Both carry the read data east through the band: the
history data from the columns at the history mouth, the tap data from the
tap mouth, every bit of both on its way to the operand columns at 112.6 um.
The placer had packed the rows there to its density of 60%.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks on edges)
     - kept
   * - L2
     - none (reference)
     - 878 on 812
     -
   * - L4
     - soft blockages of 40% density under the history mouth (16 um deep)
       and from 30 um east of it to the tap macro's west edge
     - 347 on 336
     - yes
   * - L5
     - L4 with the second area widened west to the history mouth and east
       past the operand columns
     - 855 on 786
     - no: the cells went to the history read columns, which overflowed
   * - L6
     - L4 with 12% of M4 and M6 held back for detailed routing, in place of
       25%
     - 27 on 27
     - yes
   * - L7
     - L6 with 100 rounds of congestion repair in place of 30
     - 27 on 27
     - no: no gain
   * - L8
     - L6 with the operand columns two cell widths apart
     - 55 on 55
     - no: the same places, and more of them
   * - L11
     - L6 with the second area carried over the operand columns, to 12 um
       east of the tap macro's west edge
     - 18 on 18
     - no: the overflow moved to the area's new east edge, hold repair on
       global-routing wires took 501 buffers in place of 174, and setup
       after the tree fell from +29.4 to +22.2 ps
   * - L13
     - L6 with the placer's density at 0.50 in place of 0.60
     - 50 on 50
     - no: setup after the tree fell to +7.2 ps
   * - L15
     - L6 with the odd slice columns on the rows between the even columns'
       registers
     - 59 on 59
     - no: the overflow went between the two areas
   * - L19
     - L6 with a soft blockage over each lane's block of operand columns
     - 6 on 6
     - yes
   * - L20
     - L19 with the same over every block of several columns
     - 16 on 16
     - no: the cells went above the blocks, under the tap macro
   * - L21
     - L19 with the same over the tap read columns too
     - 15 on 15
     - no: the overflow went to the history mouth's east edge

L4 also cut the hold buffers that repair added on global-routing wires from
1,240 (L2) to 171, since fewer cells stood on the short hold paths of the
band.

The M4 and M6 share rests on L2: with 878 tracks over the capacity that 25%
left, every short edge still had free tracks, and its detailed route closed
with no marker. M2, crowded by the cells' pins, and the vertical layers,
which carry little overflow, keep the platform's 25%.

The operand columns
-------------------

L6 still ended 27 tracks over, and the congestion report put 20 of them on
the second operand column of lane 1 (x = 115.1 um, y = 37 to 60 um). The
layout picture showed why: the placer had filled the one-cell gaps between
the four operand columns with flops and logic, so that every wire into the
operand block or out of it crossed a wall of pins. The read data of both
lanes end in those columns. A soft blockage over each lane's operand block
(L19) keeps the placer out and leaves the gaps to repair buffers, which the
hold repair after the tree needs there. The same blockage over other column
blocks (L20, L21) moved the cells and the overflow elsewhere.

.. list-table::
   :header-rows: 1

   * - figure
     - L12
     - L22 (L19 to GDS)
   * - overflow
     - 27 on 27
     - 6 on 6
   * - setup WNS after the tree, placement estimates
     - +29.4 ps
     - +23.2 ps
   * - setup / hold on the routed block, flow's extraction
     - +18.8 / +17.6 ps
     - +26.4 / +12.6 ps
   * - detailed-routing markers
     - 0
     - 0
   * - hold buffers after the tree and at global routing
     - 5,117 and 174
     - 5,609 and 152

What is left
------------

L22 ends 6 tracks over on 6 gcell edges, 3 on M2, 2 on M4 and one on M3.
The congestion report puts 4 of them on the second tap read column
(x = 104.3 um, y = 38 to 50 um), one at x = 93.5 um and one at
x = 142.5 um. Each edge has free tracks, and detailed routing
closed with no marker; sign-off's routing, DRC and LVS pass on it. The
overflow is not zero, which the flow's target asks, and it stays open. The
tap read columns are the next place to work on, with a blockage that does
not push their cells onto the history mouth as L21's did.
