L1: detailed routing trial, history banks abutted
================================================

The first detailed route of the block ran on the database of the placement
run before this one: the RTL before the shared history write bus, the clock
tree and repair as in the floorplan chapter, and global routing at 909 tracks
over the router's derated capacity on 868 gcell edges. Detailed routing closed
all but four markers, every one of them on M4 where bank A meets bank B:

.. code-block:: text

   violation type: Metal Spacing   net:_06499_ net:VSS              (35.314, 104.976) - (35.365, 105.000) M4
   violation type: Metal Spacing   net:_06499_ inst:u_hist_b0.u_macro (35.365, 104.928) - (35.410, 104.976) M4
   violation type: Metal Spacing   net:_06755_ inst:u_hist_b1.u_macro (65.394, 104.928) - (65.430, 104.976) M4
   violation type: Short           net:_06499_ inst:u_hist_a0.u_macro (35.365, 104.976) - (35.410, 105.000) M4

Cause
-----

The two nets are ``rd_out[0]`` of ``u_hist_a0`` and ``u_hist_a1``. The
lowest pin of a 64x256 macro sits 48 nm above its lower edge, so with bank A
set directly on bank B that pin lies one track above bank B's M4
obstruction, and its wire can't leave on M4 without breaking the spacing to
the obstruction or to the supply bar beside it. The router's congestion had
no part in it: everywhere else the route closed.

Fix
---

Bank B moves down by ten M4 tracks (0.48 um, ``bank_gap`` in the floorplan
figures), which the south band gives up. The band keeps its 99 rows a lane,
since it had 0.9 of a row to spare.

.. list-table::
   :header-rows: 1

   * - run
     - bank gap
     - router markers at the end
   * - L1
     - none
     - 4, all at the bank abutment
   * - L2
     - 0.48 um
     - 0

L2 also carries the new RTL, so its global-routing figures are not
comparable with L1's; the markers are, since their cause was geometric.
