Goshawk-MFB floorplan
=====================

Goshawk-MFB is laid out as one flat hard macro with seven SRAM macros along
its north edge and the two filter lanes in a band along its south edge. Data
enters on the west edge, runs east through the lanes and leaves on the east
edge. The history macros sit in the north-west corner above the read
registers, and the tap and accumulator macros stand in one row east of them.
Clock, resets, the register ring and the scan ports are on the south edge.

The scripts that build it are in flow/: ``plan.tcl`` holds the figures below,
``macros.tcl`` places the macros and the channel blockages, ``pins.tcl`` the
pins, ``pdn.tcl`` the power grid and ``slices.tcl`` the lane registers. They
find the macros and registers by their instance names.

Outline
-------

The core was derived at the RTL freeze from the synthesized netlist of that
time at 56% starting utilization and 3:2. Every flop is counted at the area
of the scan flop that replaces it, and the macros at their LEF size.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells, with scan flops (35,891 cells, 6,242 flops)
     - 5,532.8 um2
   * - macros (four 33.25 x 46.8, two 33.25 x 84, one 16.72 x 84)
     - 13,214.9 um2
   * - core area at 56%
     - (5,532.8 + 13,214.9) / 0.56 = 33,478 um2
   * - core width, sqrt(1.5 x 33,478) on the 0.054 um site
     - 224.100 um (4,150 sites)
   * - core height, width / 1.5 on an even number of 0.27 um rows
     - 149.580 um (554 rows)

The die is the outline that the chip places, so it is 3:2 too. Its margins
stay on the grids that the core's corner needs: a pair of rows (0.54 um) at
the top and bottom, so that the rows and the M2 tracks keep their phase, and
0.108 um (two sites, three M3 tracks) at the sides.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - top and bottom margin, the smallest row pair multiple of at least 1.5 um
     - 3 x 0.54 = 1.620 um
   * - die height
     - 149.580 + 2 x 1.620 = 152.820 um
   * - side margin, nearest 0.108 um multiple to (1.5 x 152.820 - 224.100) / 2
     - 24 x 0.108 = 2.592 um
   * - die width
     - 224.100 + 2 x 2.592 = 229.284 um
   * - die
     - 229.284 x 152.820 um (1.5004:1), 35,039.2 um2
   * - starting utilization of the frozen core by the present netlist
     - (5,417.4 + 13,214.9) / 33,520.9 = 55.6%

``make outline`` repeats the margins and the utilization from the netlist and
writes flow/outline.mk. The core is fixed at RTL freeze, so the flow never
remakes the outline by itself. The floorplan check of CI and the target check
of the project's own sign-off hold the core and the die to 3:2 within 0.5%.

Macros
------

The four history macros form a 2x2 block in the north-west corner, bank A
above bank B, 0.48 um apart. Each pair faces the pin channel that runs down
the middle of the block: the west column is mirrored (MY) so that its pins
face east, the east column is unturned (R0) with its pins facing west. Both
keep their read pins at the lower end, where the channel opens into the south
band. The tap macro and the two accumulator macros stand east of the block,
flush with the north edge, each unturned with its pins facing west into its
own channel.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_hist_a0``
     - fakeram7_64x256
     - MY
     - 2.592, 104.400
     - 35.842, 151.200
   * - ``u_hist_a1``
     - fakeram7_64x256
     - R0
     - 65.826, 104.400
     - 99.076, 151.200
   * - ``u_hist_b0``
     - fakeram7_64x256
     - MY
     - 2.592, 57.120
     - 35.842, 103.920
   * - ``u_hist_b1``
     - fakeram7_64x256
     - R0
     - 65.826, 57.120
     - 99.076, 103.920
   * - ``u_taps``
     - fakeram7_256x256
     - R0
     - 111.078, 67.152
     - 144.328, 151.152
   * - ``u_acc_lo``
     - fakeram7_256x256
     - R0
     - 154.332, 67.152
     - 187.582, 151.152
   * - ``u_acc_hi``
     - fakeram_256x128
     - R0
     - 195.588, 67.152
     - 212.308, 151.152

Macro origins are snapped to the site grid in x and to the 48 nm M4 pitch in
y, so that the macros' M4 pins sit on routing tracks. That leaves the north
edges of the tap and accumulator macros 48 nm below the core edge.

The gap between the banks is ten M4 tracks. The lowest pin of a 64x256 macro
lies 48 nm above its lower edge; with the banks abutted, the wires of that
pin on ``u_hist_a0`` and ``u_hist_a1`` had no clean way out past bank B's
obstruction, and they were the only markers left after detailed routing
(L1). The band gives up the 0.48 um and keeps its rows.

Pin channels and keep-outs
--------------------------

Every macro pin is on M4 at the macro's vertical edge, one per track. A pin's
wire leaves on M4 and turns onto a vertical track in the channel, so a channel
is sized by the pins of the columns that face it. We count about 50 vertical
tracks per um on M3 and M5 together, and let M5 and M7 over the
macros, which block only M1 to M4, take what does not fit.

.. list-table::
   :header-rows: 1

   * - channel
     - pins facing it
     - width
   * - history, between the two history columns
     - 4 x 521
     - 30 um
   * - tap macro, east of the history block
     - 523
     - 12 um
   * - ``u_acc_lo``
     - 523
     - 10 um
   * - ``u_acc_hi``
     - 267
     - 8 um

The history channel is narrower than the rule gives (42 um), because the core
width leaves only 14.4 um east of ``u_acc_hi``. Its pin count overstates the
wires that cross its mouth: the four history macros share one write-data bus,
and the read data of the two macros of a column share one bus, so about 860
signals cross the mouth instead of about 2,080. It is the placement's
congestion hot spot (see `Layout results`_).

Rows are cut 2 um around every macro, and no cell is placed there. A soft
placement blockage covers each channel from the top of its macros down to
their lower edge, so that the global placer leaves the channels to the
router, while repair can still put buffers next to the macro pins.

Below the channels the read data turn east into the band. Two soft
blockages hold the rows there to 40% density: one 16 um deep under the
history mouth, 10 um wider than the channel on either side for the wires
that turn at its corners, and one from 30 um east of the history channel to
the tap macro's west edge, over the whole height of the band, around the
tap read columns. The placer's own target is 60%. The cells kept out of the
second area piled up at its west edge, so the 4 um west of it take 50%.
Without these areas, global routing overflowed there by 878 tracks (L2);
with them, by 347 (L4). The final DEF leaves all placement blockages out,
since DEF has no form for one that is both soft and partial.

The rails reach the M5 straps through a via stack in every row, and each
stack takes the M2 to M4 tracks of its row across the strap pair's column.
Where the band is full, global routing overflowed on exactly these columns,
and moving the straps moved the overflow with them (L30). The rows under
every strap pair, 0.15 um on either side, take 20% at most, and no slice
column stands under a pair (runs/l24_outline_and_congestion.rst).

South band and lanes
--------------------

The band runs below the history block, from the core's south edge at 1.62 um
to 55.12 um (the history block's lower edge less the 2 um keep-out). Its 198
rows are split between the lanes: lane 0 takes rows 0 to 98 (1.62 to
28.35 um) and lane 1 rows 99 to 197 (28.35 to 55.08 um). East of the history
block the band grows by 9.6 um under the tap and accumulator macros, which
end higher. The court of the history path (input registers, the column and half
read selects, write-back delay line) fills the band below the history block, and the
statistics unit and the solver the band under the accumulators and the strip
east of ``u_acc_hi``.

The slice script places the lanes' sliced registers in bit-ordered columns
and fixes them. A stage's registers are sorted by register name and bit index
and fill its columns from the bottom of a block centred in the lane's rows,
one register on every other row. The
columns of one stage stand a cell width apart. Both spacings keep the pins of
a column from crowding the routing tracks through it. A column that would
stand under an M5 strap pair, or within 0.2 um of one, moves east until it
clears it, so the columns of a stage are not always evenly spaced.

.. list-table::
   :header-rows: 1

   * - stage
     - registers of a lane
     - registers a lane
     - columns a lane
     - x of the first column (um)
   * - read, history
     - ``read_history_q`` (112 bits), ``read_residual_q``
     - 128
     - 3
     - 47.20, centred on the history channel's mouth
   * - read, taps
     - ``read_taps_q``
     - 90
     - 2
     - 105.95, in the east half of the tap channel's mouth, past the
       strap pair at its middle
   * - operand
     - ``operand_pol_q``, ``operand_taps_q``
     - 170
     - 4
     - 113.08, at the tap macro's west edge
   * - product
     - ``product_q``
     - 170
     - 4
     - 165.35, after 45% of the band east of the operand
   * - tap-sum
     - ``sum_q`` (bits 36:15)
     - 22
     - 1
     - 198.29, after 75% of it
   * - output
     - ``out_q``
     - 16
     - 1
     - 224.75, at the east edge

The gap between the operand and product columns is the widest, since the
five 16 x 18 multipliers of each lane sit in it. Bit ``i`` of ``out_q`` is on
row ``floor((i + 0.5) x 99 / 16)`` of its lane, level with ``cmd_data[i]``
(lane 0) or ``cmd_data[i + 16]`` (lane 1) on the east edge.

The registers are fixed, but not dont_touch: that would keep the scan
stitching, the clock tree and hold repair off their pins. The slot of every
register goes to ``slices.tsv`` in the flow's results. The placement check
(``make check-slices``, run after placement, after the clock tree, after
detailed routing and on the final database) holds every register to its
slot within 2 um and to a fixed status, so that no repair, tree or routing
step can have moved it.

A soft blockage covers each lane's block of operand columns. The read data
of both lanes end there, and with the gaps between the columns filled by the
placer, global routing ran short of horizontal tracks across the block (L6,
20 of its 27 tracks of overflow). The blockage holds the block to 30%, which
leaves the gaps to repair buffers (L19, L37). At 0% the cells that it kept
out piled up at its east edge, so the 4 um east of it take 50%, and the rows
above lane 1's block, up to the tap macro, take 40% (L60).

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``res_data[15:0]``
     - west
     - M4
     - in lane 0's rows, bit ``i`` on the row of ``out_q`` bit ``i``
   * - ``res_data[31:16]``
     - west
     - M4
     - the same in lane 1's rows
   * - ``res_valid``, ``res_frame_start``
     - west
     - M4
     - just below lane 1
   * - ``cmd_data[15:0]``, ``cmd_data[31:16]``
     - east
     - M4
     - level with the output registers of lanes 0 and 1
   * - ``cmd_valid``
     - east
     - M4
     - just below lane 1
   * - ``clk``, ``rst_n``, ``scan_en``
     - south
     - M5
     - middle of the edge, 4 um apart
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_out``, ``scan_in[7]``,
       ``scan_out[7]``
     - south
     - M5
     - 1 um apart from 27% of the width
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 6
     - south
     - M5
     - 2 um either side of the middle of the k-th seventh of the width
   * - ``VDD``, ``VSS``
     - top
     - M9
     - the M9 straps of the grid

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one net (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps, and the macro grid onto the SRAMs' M4 bars
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - mesh
     - 0.544
     - 21.6
   * - M8
     - mesh, supply only
     - 1.6
     - 21.6
   * - M9
     - mesh, supply only, the block's supply pins
     - 1.6
     - 21.6

The SRAMs' supply pins are M4 bars across their whole width. The core grid's
M5 straps run over the macros, and a macro grid adds the vias from M4 to M5
there. Vias from M6 to M7 are spread to a cut pitch of 78 nm and from M8 to
M9 to 114 nm, because pdngen's default arrays break the kit's via spacing.
M8 and M9 carry no signal.

The mesh pitch is sized for the static drop limit of 2% per rail. With about
60 mW on 0.035 mm2 at 0.70 V, the current density is

    J = 60 mW / 0.70 V / 35,000 um2 = 2.45 uA/um2.

Each layer is a set of straps of width ``w`` at pitch ``p``, each collecting
the current of a strip ``p`` wide and fed by the layer above every ``L``.
The drop midway between two feeds is ``J p (Rs / w) L^2 / 8``, with the sheet
resistance ``Rs`` of the extraction rules. The block's supply pins, the M9
straps, are the source.

.. list-table::
   :header-rows: 1

   * - layer
     - Rs (ohm/sq)
     - w (um)
     - p (um)
     - L (um)
     - drop (mV)
   * - M1 and M2 rails (27.9 ohm/um together)
     - 1.27, 0.83
     - 0.018
     - 0.54
     - 5.4
     - 0.13
   * - M5
     - 0.46
     - 0.12
     - 5.4
     - 5.4
     - 0.19
   * - M6
     - 0.38
     - 0.288
     - 5.4
     - 21.6
     - 1.02
   * - M7
     - 0.40
     - 0.544
     - 21.6
     - 21.6
     - 2.27
   * - M8
     - 0.40
     - 1.6
     - 21.6
     - 21.6
     - 0.77
   * - total
     -
     -
     -
     -
     - 4.4 (0.63%)

The sum takes the worst point of every layer at once, so it is an upper bound
of the mesh's own drop, with the vias left out. It leaves more than half of
the 14 mV per rail for the vias, for the SRAMs, whose estimated 18.5 mW comes
in on their M4 bars, and for the share that the chip's own grid takes above
the block. The M7 straps take 5% of that layer's tracks, and M8 and M9 carry
nothing else. A 10.8 um pitch on M7 to M9 would halve the drop and take 10%
of M7.

Scan
----

After the floorplan every flop is replaced by the scan flop of the same drive
and threshold (``DFFHQNx*`` by ``SDFHx*``). Both have only the inverted
output, so a chain inverts at every stage, and the function is unchanged
while ``scan_en`` is low. Synthesis bars ``DFFHQx4``, which has no scan twin,
and the asynchronous and falling-edge flops.

After the global placement the flops are stitched by location into eight
chains. Chains 0 to 6 hold the 6,090 ``clk`` flops, 870 each. Each takes a
strip of the die in x and runs up and down stripes about 8 um wide, so that
it starts and ends at the south edge where its ports are. Chain 7 holds the
153 ``ring_clk`` flops. The two stages of a synchronizer stay next to each
other in a chain, first stage first, so the first stage feeds only its second
stage and no chain ends on it. Each ``scan_in`` port drives its chain through
a buffer, and the last flop of a chain takes over the tie that held its
``scan_out`` low in the RTL. ``scan_en`` reaches every scan flop and clock
gate through a buffer tree that placement builds.

Once the clock tree is built, the chains are ordered again
(``flow/scan_order.tcl``, run by the hook after the tree and ahead of timing
repair). Each chain is traced from its ``scan_in`` port, and its flops are
grouped by the leaf net of the tree that clocks them. The groups follow each
other in the order of their mean place in the stitched chain, so the chain
still runs along its strip, and within a group the chain goes on to the
nearest flop that is left. A synchronizer's two stages move as one. A chain
keeps its flops, its length and its port buffer, and the ``scan_out`` load
moves to its new last flop. The final order replaces the stitched one in
``scan_chains.tsv`` in the flow's results, which the scan shift run and the
floorplan check read. In L42, 5,884 of the 6,235 links from one flop to the
next share a leaf, against 2,686 in the stitched order.

A shift link is a wire from QN of one flop to SI of the next, so its hold
slack at FF is the launch flop's clock-to-QN less the hold time of SI, the
hold uncertainty and the skew between the two clock pins. Between two leaves
the skew includes the on-chip variation of every tree buffer below the point
where the branches part, which pessimism removal does not give back. Repair
holds every path to 20 ps (``HOLD_SLACK_MARGIN``). For a lightly loaded link
on one leaf that leaves no room:

.. list-table:: Hold of ``u_input.res_data_q[0]`` to ``res_data_q[1]``, FF, 5% derates (L40, after the tree, before repair)
   :header-rows: 1

   * - term
     - ps
   * - clock to QN of the launching ``SDFHx1``
     - 30.9
   * - wire to SI
     - 0.0
   * - hold time of SI (library)
     - -6.0
   * - hold uncertainty
     - -8.0
   * - skew after pessimism removal (16.1 ps removed)
     - -0.2
   * - slack
     - 16.7
   * - short of the 20 ps margin
     - 3.3

Such a link needs a delay cell even with no skew, and at the 20 ps margin
one cell per link is the least that can be done for it. Of the 6,235 links
of L40, 3,488 missed the margin even at zero skew (by 3.1 ps at the median
and 12.1 ps at most), and 1,124 more missed it only because of the skew
between two leaves.

After the new order, each link still short of the margin gets one delay cell,
the smallest of the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` (LVT) whose
delay covers it. The flow's dont-use list bars these cells (``*xp*``), so the
script places them itself and repair never picks them. A link between two
leaves is sized for 30 ps, because its skew moved by up to 10 ps at FF from
the placement estimate to sign-off's extraction (L41), while 99% of the links
on one leaf lost 3.2 ps at most. Repair then covers the rest, mostly links whose launching flop it swaps
to SLVT for setup.

.. list-table:: Candidate delay cells, LVT at FF (15 ps input slew, 1 fF load)
   :header-rows: 1

   * - cell
     - delay (ps)
     - area (um2)
     - leakage at FF / TT (nW)
   * - ``HB1xp67``
     - 14.6
     - 0.058
     - 274 / 503
   * - ``BUFx2`` (repair's choice)
     - 12.8
     - 0.073
     - 732 / 1,342
   * - ``HB2xp67``
     - 21.6
     - 0.073
     - 212 / 391
   * - ``HB3xp67``
     - 28.8
     - 0.087
     - 202 / 370
   * - ``HB4xp67``
     - 36.8
     - 0.102
     - 199 / 362

.. list-table:: Hold cells of the routed block
   :header-rows: 1

   * - figure
     - L40 (stitched order, repair alone)
     - L42 (ordered by leaf, delay cells)
   * - hold buffers of repair after the tree / at global routing
     - 5,609 / 152
     - 225 / 98
   * - delay cells
     - none
     - 3,812 (3,602 ``HB1xp67``, 121 ``HB2xp67``, 68 ``HB3xp67``,
       21 ``HB4xp67``)
   * - area of the hold cells in the final database
     - 449.7 um2
     - 252.7 um2
   * - sign-off hold at FF
     - +17.4 ps
     - +17.7 ps

Layout results
--------------

These figures are from the final layout (L65), on the RTL with the shared
history write bus and the shared lane clock gate. Timing is the slow corner
for setup and both corners for hold; the runs are in runs/.

.. figure:: layout.png
   :width: 100%

   The final layout (L65): SRAMs grey, sliced registers orange, other flops
   dark blue, logic light blue, pins red. Generated from the final DEF by
   ``make layout-picture``.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and repair (placement estimates)
     - routed, after the ECO (flow's extraction)
     - sign-off (its extraction, SS, TT, FF, both modes)
   * - setup WNS / TNS
     - +39.8 ps / 0
     - +43.3 ps / 0
     - +50.6 ps / 0
   * - hold WNS
     - +20.0 ps
     - +18.7 ps
     - +18.2 ps
   * - global-routing overflow
     - 11 tracks on 11 gcell edges, each with free tracks
     -
     -
   * - detailed-routing markers
     -
     - 0
     - router check, DRC and LVS pass
   * - cells (no taps, no fill)
     -
     - 43,316, 21.2% of them SLVT
     -
   * - sliced registers within 2 um of their slots
     - 1,192 of 1,192
     - 1,192 of 1,192
     -

Synthesis gives 35,176 cells with 6,243 registers. Repair after the tree
aims at 20 ps of setup slack and 20 ps of hold slack. Its setup pass resizes
14,589 cells (9,821 of them to another threshold). Before it, the scan order
script puts in 3,825 delay cells on the shift links, almost all HB1xp67 (see
Scan), and hold repair then adds 308 buffers; global routing adds 82 more on
its own wires. The ECO on the routed block finds nothing to repair.

On the routed block the worst setup paths are the solver's and the
statistics unit's multipliers (+43.3 ps on the flow's extraction,
``u_stats.mode_q`` to ``product_slot_q`` at +50.5 ps in sign-off).

Global routing leaves 11 tracks over its derated capacity on 11 gcell edges
(L65): six on the M5 strap column at x = 132.2 um in lane 1's rows, two at
the corners of the history mouth, and single ones elsewhere. Each edge has
free tracks, and detailed routing closes with no marker. The channel mouths'
blockages, 12% of M4 and M6 left to detailed routing in place of the
platform's 25%, the blockage over the operand columns and the thin rows under
the strap pairs took it there from 878 tracks (L2), but not to zero. At the
platform's 25% the same placement is 115 tracks over on 113 edges. The
records are in runs/.

Release 1.2
-----------

The 1.15 GHz speed grade is placed and routed afresh on release 1.1's die,
pins and power grid, so that the chip can put either part in the same slot.
The outline, the macro places, the pin script, the grid, the slice columns
and every other setting are release 1.0's: ``flow/config_1150.mk`` only
includes ``flow/config.mk``, and the constraints ``constraints/*_1150.sdc``
set the core period to 869 ps before they source 1.0's. The netlist is that
of the patched 1.1 RTL, synthesized against the 869 ps constraints (36,305
cells against 35,516 for the same RTL at 943 ps).

What changed in the layout is what timing repair did with the shorter period
(L69). The multiplier paths of the solver, the statistics unit and the lanes
were 74 ps short at 869 ps on 1.0's layout. They are carry ripples of LVT full
adders with their operands beside them, so repair closed them by Vt and size
rather than by wire: 3,218 cells changed Vt and the SLVT share rose from
21.2% to 30.7% (limit 35%), with 45,256 placed cells against 43,620. The
worst setup path at SS is again a solver multiplier product at +46.5 ps.

The starting utilization of the speed grade's netlist is 56.0%, as for 1.0.
Global routing ends 6 tracks over its derated capacity on 6 gcell edges, each
one track over, on the M5 strap columns where lane 1's read data run east.
Three changes to the placement around those columns moved the overflow
rather than removing it (L70), so none was kept. Detailed routing closes
with no marker.

The grid is unchanged, and the static drop is 0.94% on the worst rail at
44.05 mW, against 0.87% at 42.09 mW for release 1.1 (L69).

Release 1.3
-----------

Release 1.3 gates each SRAM's clock and is placed and routed afresh on
release 1.1's die, pins and power grid, with 1.0's settings
(``flow/config_lowpower.mk`` includes ``flow/config.mk`` and only states that
seven SRAM gates are expected). The netlist is the patched RTL's with the
seven gates, 35,223 cells from synthesis.

The only new placement is that of the gates. The tree step puts each gate in
the channel beside its macro's clock pin, 2.5 um from the macro's edge at the
pin's height, where release 1.0 puts the second buffer of the SRAM clock, and
the detailed placer legalizes it there. The one buffer that drives it stands
beside the tree's root near the south edge, so the seven trunks run north
across the band to the macros (doc/layout_lowpower.png marks the gates).

The block has 42,487 placed cells at a design area of 19,441 um2 (58%), and
10,679 of them are SLVT (25.1%) (L74). Global routing ends 3 tracks over its
derated capacity on 3 gcell edges, each one track over with free tracks, two
of them on the M5 strap column at x = 83.9 um in lane 1's rows, and detailed
routing closes with no marker. One change to the grid was tried against the
cause that L70 found: the rails' via stacks were left out under every second
M5 strap pair in lane 1's rows from the history read columns to past the tap
read columns, keeping the straps and everything above them (L75). The
overflow moved 1 um east, off the strap column, and grew to 4 edges, so the
read traffic fills those gcells on its own, and the grid was kept as it is.

The static drop is 0.654% on VDD and 0.649% on VSS at 22.8 mW (L74), worst
at the clock tap buffers beside the tree's root.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells in its base layers, so that a
late fix can be made in metal alone. It is placed and routed afresh on
release 1.1's die, pins and power grid with release 1.3's settings:
``flow/config_spares.mk`` includes ``flow/config_lowpower.mk`` and only adds
the spare step after the first global placement (``flow/place_spares.tcl``,
which runs ``flow/spares.tcl`` and then the scan stitching). The netlist is
release 1.3's, 35,223 cells from synthesis.

Spare islands
~~~~~~~~~~~~~

The spares come in islands of one fixed mix. An island is enough to build a
few bits of new logic, a small state machine or a 3-bit counter (three
flops, two XORs, a NOR and an inverter) next to the registers that a fix
touches.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per island
     - why
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 4
     - a new register or a retimed bit; the block's only flop, so that it
       can stay on a chain
   * - clock gate
     - ``ICGx1_ASAP7_75t_L``
     - 1
     - an enable for new registers, or one held off for a block of them
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 3
     - polarity, most fixes need one (every flop gives only QN)
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 2
     - a long new wire, or a hold fix on a rewired path
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 3 each
     - any function, two levels deep
   * - AND-OR, OR-AND
     - ``AO21x1``, ``AO22x1``, ``OA21x2`` (LVT)
     - 1 each
     - a mux, a set or clear term, or a reset value in one cell
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 2
     - counters, parity and compares
   * - ties
     - ``TIELOx1``, ``TIEHIx1`` (LVT)
     - 2, 1
     - one low tie for the gates' inputs, one for the flops' D; the high
       tie is spare, for a fix that needs a constant 1

The island holds 24 cells in five rows of at most 2.862 um, 1.35 um tall, so
that it fits between two of the band's strap columns (5.4 um apart) with a
margin of 0.7 um on either side. The cells are LVT, as the flops and clock
buffers are, for low leakage. A spare flop is the block's scan flop so that
a new register can stay testable, and the one clock gate is enough for one
group of new registers.

Where they go
~~~~~~~~~~~~~

After the first global placement, every placed cell but taps and ties counts
for the region of the registers nearest it (10 um bins): the lanes
(``u_lane*``), the history path (``u_history``, ``u_input``, the history
macros' wrappers), the statistics unit, the solver, the ring node
(``u_ring*``), and control (the rest, mostly ``u_cmd``). The islands number
2.5% of the placed cells over 24, rounded, and are shared out in proportion
to the regions' cells, at least one each. Within a region they go to the
centres of a k-means clustering of its registers, each at the nearest spot
where five rows span the island, and no fixed cell, no slice column (with
1.08 um around it), no channel or strap column (with 0.7 um) and no other
island (with 3 um) is in the way. The read-data areas at the channel mouths,
held to 30 to 50% density, take islands like the rest of the band.

.. list-table::
   :header-rows: 1

   * - region
     - cells after global placement
     - registers
     - islands
   * - lanes
     - 8,832
     - 1,224
     - 9
   * - history path
     - 5,878
     - 1,368
     - 6
   * - statistics
     - 7,874
     - 1,406
     - 8
   * - solver
     - 11,359
     - 1,541
     - 12
   * - control
     - 3,263
     - 568
     - 4
   * - ring node
     - 1,099
     - 153
     - 1
   * - all
     - 38,305
     - 6,260
     - 40 islands, 960 spare cells (2.5%)

Every spare is placed FIRM, which the detailed placer and every later step
leave alone, and every gate, tie and clock gate is dont_touch from the
start, with its tie nets. odb itself refuses to move a FIRM cell or to
rewire a dont_touch one. The flops stay free until the clock tree is built
and the chains are ordered again, because the tree builder and the chain
order must still reach their clock and scan pins (a dont_touch flop stops
the tree builder). ``flow/spares_hold.tcl`` then checks that each is where it
was made, as the cell it was made as, and holds it. ``spare_cells.tsv`` in
the results lists every spare with its island, region, kind and place, and
``make spares-check`` checks the final database against it: every spare in
place and held, every gate input on its island's low tie, no gate output
connected, and every flop with D tied, SE on ``scan_en``, SI on a chain and
its clock from its region's clock pin. Its seven planted faults (moved,
resized, removed, output used, input untied, enable untied, off the chain)
each fail it (``make spares-check-faults``).

Spare flops and their clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops hang on their region's free-running clock (``clk``, and
``ring_clk`` for the ring node's island), where the tree builder balances
them with the registers around them. They take D from the low tie, so they
load 0 at every edge and hold nothing, and they sit on the scan chains like
any other flop: the core chains are 894 or 895 flops long, and the ring
chain 157 (L78). To use one, an ECO connects its D pin and its QN to the new
logic. Its clock, its scan state and its place on the chain stay as they
are, and its clock arrives as its neighbours' does. A new register that
needs an enable uses the island's clock gate: its clock pin goes to the
nearest leaf net of the tree, its enable to the new logic, its test enable
to ``scan_en``, and the flops' clock pins move from the tree to its output,
which puts the gate's delay into their clock and must be timed with the
fix. The spare
flops' clock pins take 0.21 mW on the workload. With the flops behind gates
held off, the whole block took 0.11 mW less (L78).

The first placement put the flops behind the island's clock gate with its
enable tied low, so that they shifted with ``scan_en`` and held otherwise.
Sign-off then found the 39 scan links out of them timed in no mode and could
not decide the next state of 39 of them in its equivalence check, since the
timer sees no edge through a gate whose enable is tied off (L78), so they
were moved to the free clock.

Layout results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: layout_spares.png
   :width: 100%

   Release 1.4's final layout (L78) with the 40 spare islands marked green,
   generated from the final DEF by ``make spares-layout-picture``.

The block has 44,028 placed cells, 1,541 more than release 1.3, at a cell
area of 6,234 um2 (1.3: 6,086 um2) and a utilization of 58.4% (L78). Only
6,731 cells (15.3%) are SLVT, against 25.1% in release 1.3, since repair
needed fewer of them on this placement. The static drop is 0.373% on VDD and
0.36% on VSS.

Global routing ends 9 tracks over its derated capacity on 9 gcell edges,
each one track over with free tracks, against 3 for release 1.3, and
detailed routing closes with no marker. Five of the edges are on the M5
strap column at x = 83.8 um in lane 1's rows, the column that carried 1.3's
overflow; one is on the column at x = 132.2 um, 1.2 um east of island
``spare_solver_1``; the rest are 3 to 18 um from the nearest island. The
first islands stood in three rows 4.4 um wide, right beside the strap
columns, and all five of their overflow edges were on strap columns beside
an island; with the 0.7 um margin the overflow fell to one edge, with the flops
behind their gates. Moving the flops to the free clock changed the tree and
repair, and with them the placement, and the overflow came back to nine
edges with the islands where they were. The global router's extra
iterations stop at nine after ten rounds, with 30 or 100 allowed. The
records are in runs/l78_spares.rst.

Release 1.5
-----------

Release 1.5 is release 1.4 on a smaller die. The chip carries 16 banks, so
a tenth of the block's area is worth more than its spare slack or power. The
RTL, netlist, bench, register map and spare islands are release 1.4's, and
the block is placed and routed afresh at 943 ps with release 1.4's settings
(``flow/config_compact.mk`` includes ``flow/config_spares.mk``). What changes
is the outline, the macro arrangement, the channels, the density areas, the
M5 straps and the places of the pins.

Outline of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The die may take at most 31,500 um2, 10% below release 1.0's 35,039 um2, and
stays 3:2 on release 1.0's margins and grids. ``flow/outline_compact.tcl``
takes the largest such die and reports the starting utilization that it
gives to release 1.4's netlist (``make compact-outline`` writes
``flow/outline_compact.mk``).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells of release 1.4's netlist, every flop as its scan twin
     - 5,444.8 um2
   * - spare cells, 40 islands of 24 as in release 1.4
     - 137.1 um2
   * - macros
     - 13,214.9 um2
   * - core height, the most rows (in pairs) for which the 3:2 die stays
       within 31,500 um2
     - 524 rows, 141.480 um
   * - core width, 1.5 x the height on the 0.054 um site
     - 212.220 um (3,930 sites)
   * - top and bottom margin, as release 1.0
     - 1.620 um
   * - side margin, nearest 0.108 um multiple to (1.5 x 144.720 - 212.220) / 2
     - 23 x 0.108 = 2.484 um
   * - die
     - 217.188 x 144.720 um (1.5008:1), 31,431.4 um2
   * - starting utilization, cells, spares and macros over the core
     - (5,444.8 + 137.1 + 13,214.9) / 30,025.1 = 62.6%
   * - the same without the spares, as release 1.0 measures it
     - 62.1%

With 526 rows the die would take 31,666 um2. The core is 8.1 um lower than
release 1.4's and 11.9 um narrower.

The specification fixes the outline at RTL freeze from 56% starting
utilization, and releases 1.0 to 1.4 keep that outline. Release 1.5 takes a
new outline for area alone, so its starting utilization is higher by
design. The floorplan check and the project's own target check hold it to
the 62.6% of its outline file instead of 56%.

Macros of release 1.5
~~~~~~~~~~~~~~~~~~~~~

The seven macros still stand along the north edge, since the lanes need the
whole width of the south band to run from the residual pins on the west edge
to the command pins on the east edge. At the new width, release 1.4's row of
macros and channels (2.6 to 212.3 um) would leave no room east of
``u_acc_hi``, so the row is rebuilt from the data flow.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - upper right (um)
     - pins face
   * - ``u_hist_a0``
     - MY
     - 2.484, 96.288
     - 35.734, 143.088
     - east, history channel
   * - ``u_hist_b0``
     - MY
     - 2.484, 49.008
     - 35.734, 95.808
     - east, history channel
   * - ``u_hist_a1``
     - R0
     - 59.724, 96.288
     - 92.974, 143.088
     - west, history channel
   * - ``u_hist_b1``
     - R0
     - 59.724, 49.008
     - 92.974, 95.808
     - west, history channel
   * - ``u_taps``
     - R0
     - 102.978, 59.088
     - 136.228, 143.088
     - west, tap channel
   * - ``u_acc_lo``
     - MY
     - 136.674, 59.088
     - 169.924, 143.088
     - east, accumulator channel
   * - ``u_acc_hi``
     - R0
     - 184.410, 59.088
     - 201.130, 143.088
     - west, accumulator channel

The history block keeps release 1.0's form in the north-west corner. The
residuals enter on the west edge and are written into it, and its channel
opens right above the history read columns of both lanes, so the 256-bit
read reaches the read registers of either lane in the same few microns
before it runs east to the operand registers.

The tap macro stays east of the history block with its pins to the west. Its
channel opens above the tap read columns and 7 um from the operand columns
at its west edge, so the 180-bit tap read reaches the ten multipliers, which
sit east of the operand columns under the macro, with the shortest run of
any read.

The accumulator macros now face each other. ``u_acc_lo`` is mirrored and
stands back to back with the tap macro, 0.45 um away (no pins on either
back), and ``u_acc_hi`` faces it across one channel. The statistics unit's
read, add and write of a mode's seven accumulators (256 + 128 bits) leave
through one mouth right above the unit, where release 1.4 used two channels
(10 and 8 um) for them. Those 18 um become one 14.5 um channel and the gap,
and the history and tap channels give up 6 and 2 um. That leaves a
13.57 um strip east of ``u_acc_hi`` (release 1.4: 14.4 um), which the
solver's logic fills as before.

Pin channels of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel must carry every signal that crosses its mouth. We count the
distinct nets on the macros' pins in the floorplan of release 1.4's netlist
and give each one vertical track at the mouth. M3, M5 and M7 give 27.8, 20.8
and 15.6 tracks per um (pitches 36, 48 and 64 nm), less the straps that
stand in the channel. M5 and M7 over the macros, which block only M1 to M4,
take what does not fit.

.. list-table::
   :header-rows: 1

   * - channel
     - signals across the mouth
     - width (release 1.4)
     - vertical tracks, less the straps
     - free
   * - history
     - 1,316 (256 write data shared by the four macros, 4 x 256 read data,
       36 address, enable and clock)
     - 24 um (30 um)
     - 1,512
     - 13%
   * - tap
     - 523
     - 10 um (12 um)
     - 631
     - 17%
   * - accumulator, both macros
     - 790 (523 + 267, no net shared)
     - 14.5 um (10 + 8 um)
     - 902 (one M7 strap group and two M5 pairs in it)
     - 12%

The first plan gave the accumulator channel 14 um, which left 9% of its
tracks free once the M7 strap group in it was counted, so it took 0.5 um of
the solver's strip. A soft blockage covers each channel over the height of
its macros, and the rows 2 um around every macro are cut, as in release 1.0.

South band and density areas of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band below the history block runs from 1.62 to 47.02 um, 168 rows,
against 198 in release 1.4. Lane 0 takes rows 0 to 83 (1.62 to 24.30 um) and
lane 1 rows 84 to 167 (24.30 to 46.98 um). East of the history block the
band grows to 57.09 um under the other macros. The slice script is release
1.0's and takes its columns from the macros: with 84 rows a lane and one
register on every other row, a column holds 42 registers.

.. list-table::
   :header-rows: 1

   * - stage
     - registers a lane
     - columns a lane (1.4)
     - x of the first column (um)
   * - read, history
     - 128
     - 4 (3)
     - 42.87, centred on the history channel's mouth
   * - read, taps
     - 90
     - 3 (2)
     - 94.86, centred on the tap channel's mouth
   * - operand
     - 170
     - 5 (4)
     - 104.98, at the tap macro's west edge
   * - product
     - 170
     - 5 (4)
     - 154.35, after 45% of the band east of the operand
   * - tap-sum
     - 22
     - 1
     - 187.27, after 75% of it
   * - output
     - 16
     - 1
     - 211.27, at the east edge

These are the columns' aims; a column that would stand within 0.2 um of a
strap pair moves east until it clears it. Release 1.0 puts the tap read
columns in the east half of the mouth. With three columns there, the last
one ended 0.76 um from the first operand column, so where the tap read
columns would come within two column gaps (2.16 um) of the operand block the
slice script centres them on the mouth instead. That rule leaves releases
1.0 to 1.4, with two columns, as they were.

The density areas follow release 1.0's rules on the new macros: 40% for
16 um under the history mouth and 10 um either side of it (25.73 to 69.72 um),
40% from 30 um east of the history channel to the tap macro's west edge
(89.72 to 104.98 um) over the band, 50% in the 4 um west of that, 30% over
each lane's operand block, 50% in the 4 um east of it, 40% between lane 1's
operand block and the tap macro, and 20% in the rows under every M5 strap
pair. The last also covers the strip east of ``u_acc_hi`` up to the north
edge (``flow/slices_compact.tcl``), where release 1.4 had rows under the
straps at full density.

Power grid of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

The rails reach the M5 straps through a via stack in every row, and each
stack takes M2 to M4 tracks of its row across the pair's column. In releases
1.3 and 1.4 the overflow of global routing sat on these columns in the
lanes' rows (x = 83.8 um in lane 1), and on the first layout of the compact
die it did again: 18 tracks on 18 edges, at x = 78.4, 105.4 and 110.8 um in
the rows where lane 0's block of columns meets lane 1's, all on strap
columns. The M5 pairs therefore stand 10.8 um apart instead of 5.4 um, which
gives the band's horizontal wires back the tracks of every other stack. The
slice columns need to step round a pair half as often, and a spare island
stands between two pairs with 3.8 um to spare on either side.

The pairs at 10.8 um can take either phase of the old ones. With the first
strap 0.3 um into the core, the pairs at 78.3 and 110.7 um stay, and global
routing left one overflowing edge 0.6 um east of the first. With it 5.7 um
in, those two go, the one at 105.4 um stays, and no overflowing edge is on
or beside a pair, so the grid takes 5.7 um (runs/l83_compact_outline.rst).
``u_acc_hi`` then lies under one pair, which reaches its supply bars with
the macro grid's vias as on the other macros. Everything else of the grid is
release 1.0's, and the supply pins are the M9 straps, as in release 1.1.

The drop of the wider M5 pitch, by release 1.0's method and current density
(60 mW on 0.035 mm2, far above release 1.4's 23.1 mW), is taken midway
between two feeds, except for the rails east of the last pair, which run
6.5 um to the core's edge with one feed and take the drop at their end,
``J p R L^2 / 2``:

.. list-table::
   :header-rows: 1

   * - layer
     - drop (mV), pairs every 5.4 um
     - drop (mV), pairs every 10.8 um
   * - M1 and M2 rails, midway
     - 0.13
     - 0.54
   * - M1 and M2 rails, east of the last pair (6.5 um)
     -
     - 0.78
   * - M5
     - 0.19
     - 0.37
   * - M6, M7 and M8, as release 1.0
     - 4.06
     - 4.06
   * - total, worst place
     - 4.4 (0.63%)
     - 5.2 (0.74%)

Pins of release 1.5
~~~~~~~~~~~~~~~~~~~

The pins keep their edges, layers and order, and ``flow/pins.tcl`` derives
their places from the new lanes and edges by release 1.0's rules. Bit ``i``
of ``res_data`` and ``cmd_data`` is on row ``floor((i + 0.5) x 84 / 16)`` of
its lane, the south pins stand at the same fractions of the core width, and
the supply pins are the M9 straps. A south pin's M5 wire runs north into
the core and meets a pair's straps 1.6 um into the die if it stands under
one. With the first strap 0.3 um into the core, four south pins
(``scan_in[1]``, ``scan_in[6]``, ``scan_out[3]``, ``scan_out[7]``) would
stand within 0.2 um of a pair, so the pin script moves any south pin that
close east until it is 0.2 um clear (``SOUTH_PINS_CLEAR_OF_STRAPS``). With
the phase that the grid takes, no pin comes that close and none moves. The
sign-off configuration holds the ports and their order to release 1.4's
final DEF.

Spares of release 1.5
~~~~~~~~~~~~~~~~~~~~~

The islands are release 1.4's by region, kind and count: the flow places 9
for the lanes, 6 for the history path, 8 for the statistics unit, 12 for the
solver, 4 for control and 1 for the ring node (``SPARE_ISLANDS`` in the
settings), each at the centre of a cluster of its region's registers by
release 1.4's rules, so none stands on a slice column, in a channel or
keep-out, or within 0.7 um of a strap column.

Layout results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: layout_compact.png
   :scale: 55 %

   Release 1.5's final layout (L87), spare islands green, generated from the
   final DEF by ``make compact-layout-picture``.

.. figure:: layout_spares.png
   :scale: 55 %

   Release 1.4's final layout (L78) at the same scale.

The block has 45,643 placed cells at a design area of 19,542 um2, 65.1% of
the core (release 1.4: 44,028 cells, 58.0%), and 20.6% of them are SLVT
(L87). Global routing ends 2 tracks over on 2 gcell edges, both in the lane 1
multipliers east of the operand block and neither on a strap column
(release 1.4: 9 on 9, five on one strap column), and detailed routing closes
with no marker. Sign-off reads +59.7 ps of setup at SS and +21.9 ps of hold
at FF, 23.12 mW on the workload and a static drop of 1.17% on VDD. The drop
is three times release 1.4's, worst at the SRAM clock tap buffers beside the
tree's root, where the rails are now fed every 10.8 um. The runs of the
outline, with their pictures and the table against release 1.4, are in
runs/l83_compact_outline.rst.
