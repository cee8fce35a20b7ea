Goshawk-MFB integration
=======================

Goshawk-MFB is one flat hard macro in ASAP7: a 256-mode predictive modal
filter bank with seven SRAM macros, timed at 943 ps at the SS corner. This
note is for the engineer who places it in the chip. It lists the views that
the block hands over, what the chip must give the block, and what the views
can't tell. The function and the ports are in the specification and in the
Goshawk-MFB interface document; the layout is in the Goshawk-MFB floorplan
document.

Unless a row says otherwise, every figure is from the final layout L65: layout
figures from its database, view figures from ``make views`` on it, and power,
drop and timing figures from its whole sign-off run (runs/).

Views
-----

``make views`` builds the views from the signed-off database and checks each
of them against the final DEF. They land in build/views/.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - leaves out
   * - ``goshawk_mfb.gds``
     - the signed-off layout, copied unchanged
     - the SRAMs' insides: the kit has no SRAM layout, so each macro is its
       LEF abstract
   * - ``goshawk_mfb.lef``
     - abstract: size, signal pins, supply pins on the M9 straps and
       obstructions
     - antenna figures (the kit has no antenna rules); any opening in M1
       to M8
   * - ``goshawk_mfb_SS.lib``, ``goshawk_mfb_TT.lib``, ``goshawk_mfb_FF.lib``
     - timing models, one for each corner
     - power; arcs through the SRAMs rest on their typical-only view and are
       estimates
   * - ``goshawk_mfb.v``
     - netlist with the scan chains
     - supply connections, taps, fill and decap cells
   * - ``goshawk_mfb_scan.tsv``
     - the scan chains: ports, clock, length, flop order and inversion
     - test patterns; no ATPG has been run
   * - ``goshawk_mfb.spef``
     - parasitics of the routed block
     - corners: one set of extraction rules serves them all
   * - ``goshawk_mfb_func.sdc``, ``goshawk_mfb_shift.sdc``
     - the block's constraints in each mode, with the port budgets
     - the chip's own drivers and loads (see Port budgets)

Two of the layout's own scripts go with the views for a chip that re-places
or edits the block: ``flow/slices.tcl`` places the lanes' bit-sliced
registers in their fixed columns and writes their slots to ``slices.tsv``,
and ``flow/check_slices.tcl`` (``make check-slices``) holds every register
to its slot within 2 um and to a fixed status. The flow runs the check after
placement, after the clock tree, after detailed routing and on the final
database; on L65 all 1,192 registers are in their slots.

Each timing model is written in a session that loads its corner alone, from
the layout constraints with the driving cells taken out. With several corners
loaded, every model would carry the slow clock-to-output; with a driving cell
on the clock port, its delay would stand in every arc. The layout constraints
leave ``scan_en`` free, so the scan ports keep their arcs too. The models
carry timing only, no power.

The extraction rules of the kit have one process corner, so one SPEF serves
every corner. The constraint files are the block's own mode constraints as
the timer reads them on the routed block. The budgets' reference register is
named in them, so they apply to the netlist and SPEF above in a flat run.

``make views`` fails if a view disagrees with the DEF or the netlist. It
checks that the LEF's size and every pin's direction, layer and shape equal
the DEF's, and that every M9 supply wire of the DEF is a pin shape of its own
net in the LEF and every supply pin shape is such a wire. The M9 obstruction
must keep the kit's spacing from every supply pin and cover the rest of M9,
and M1 to M8 must be blocked whole. Every model must have every port with its
direction, both clock pins, setup and hold arcs on the inputs and
clock-to-output arcs on the outputs, and the models must order by corner.
The scan chains are traced again in the netlist and must match the
description (see Scan). ``make views-check-faults`` runs that check on
thirteen damaged copies of the views, each of which it must fail.

.. list-table:: ``cmd_data[0]`` clock-to-output in the models, late rise at
   the smallest load (``make views`` on L65)
   :header-rows: 1

   * - corner
     - delay (ps)
   * - SS
     - 323.0
   * - TT
     - 232.7
   * - FF
     - 182.7

Outline, pins and keep-outs
---------------------------

The macro is 229.284 x 152.820 um (35,039 um2, 3:2), with its 224.100 x
149.580 um core 2.592 um inside the west and east edges and 1.620 um inside
the south and north edges. No cell of the block lies in that margin.
Signals are routed on M2 to M7. M8 and M9 carry only the supply mesh.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span along the edge (pin centres)
   * - west
     - M4
     - ``res_data[31:0]``, ``res_valid``, ``res_frame_start``
     - y = 2.556 to 54.156 um
   * - east
     - M4
     - ``cmd_data[31:0]``, ``cmd_valid``
     - y = 2.556 to 54.156 um
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``ring_out``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 16.62 to 212.70 um
   * - top
     - M9
     - ``VDD``, ``VSS``
     - eleven straps each (see Supply)

The north edge has no pins. The chip's cells should keep 2 um from the
macro's edge, as the block keeps its own cells 2 um from its SRAMs: the pins
sit on the edge, and the chip's wires reach them on M4 from the west and east
and on M5 from the south. The chip routes nothing over the macro on M1 to
M8, and M9 only to the supply straps.

Bit ``i`` of ``res_data`` on the west edge and bit ``i`` of ``cmd_data`` on
the east edge sit at the same height. The LEF obstructs every layer from M1
to M8 over the whole macro, and the signal pins lie inside those
obstructions. On M9 the obstruction is cut back from every supply strap by
1.0 um, the kit's M9 spacing for a wire wider than 1 um along a parallel run
of more than 1.8 um, so the straps are open to the chip's grid. The script
takes that spacing from the technology for each strap's width and length.
The 1.6 um between the ``VSS`` and ``VDD`` straps of a pair stays open,
because no M9 wire with a parallel run of more than 1.8 um fits there. The M9 obstruction is 34
rectangles.

Supply
------

The supply pins are the M9 straps of the block's mesh, 1.6 um wide and running
north to south from y = 1.611 um to 151.209 um. Each net has eleven, at a
pitch of 21.6 um. The LEF gives them as the pins ``VDD`` (``USE POWER``) and
``VSS`` (``USE GROUND``), both ``DIRECTION INOUT``, written from the M9
special wires of the final database::

    PIN VDD
      DIRECTION INOUT ;
      USE POWER ;
      PORT
        LAYER M9 ;
          RECT  222.992 1.611 224.592 151.209 ;
          RECT  201.392 1.611 202.992 151.209 ;
          ...

.. list-table::
   :header-rows: 1

   * - net
     - strap centres, x (um)
   * - ``VDD``
     - 7.792, then every 21.6 up to 223.792
   * - ``VSS``
     - 4.592, then every 21.6 up to 220.592

The budget for static drop is 2% a rail, 14 mV at 0.7 V. Sign-off fed the
mesh along the whole length of every M9 strap and measured the block's own
share.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the workload, TT (estimate: the SRAMs' power is the
       specification's figure)
     - 42.1 mW
     - sign-off of L65
   * - static drop, ``VDD``
     - 0.80% (5.6 mV)
     - sign-off of L65
   * - static drop, ``VSS``
     - 0.87% (6.1 mV)
     - sign-off of L65
   * - left for the chip's grid down to the straps, worst rail
     - 1.13% (7.9 mV)
     - 2% less sign-off's ``VSS`` figure

The block's drop and the chip's drop down to the straps add, and together
they must stay within the 2%.
The chip's grid must therefore hold each strap close to the supply along its
length. A few feed points on each strap would add the strap's own drop to the
block's.

Clocks and resets
-----------------

``clk`` runs the core at 943 ps and ``ring_clk`` the ring node at 5 ns. They
are asynchronous to each other, and every crossing inside the block goes
through its own synchronizers. In the ``shift`` mode both run at 10 ns.

Each clock has its own tree from its pin. The latency from the pin to the
block's registers is part of the models' arcs, and these figures tell the
chip's tree builder how far the block's registers lie behind the pin.

.. list-table:: Insertion delay from the clock pin to the registers, routed
   block (L65); min and max without OCV derates, mean as sign-off's port
   budgets use it
   :header-rows: 1

   * - clock
     - flops
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``
     - 6,090
     - 175.0 / 188.5 / 204.8
     - 111.6 / 120.5 / 129.5
   * - ``ring_clk``
     - 153
     - 63.7 / 67.8 / 69.8
     - 40.1 / 42.4 / 43.9

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters a
2-flop synchronizer in its own clock domain, and every flop behind it resets
synchronously, so the clock must run while its reset is low. Each must be
held low for at least 8 cycles of its clock: 7.6 ns for ``rst_n``, 40 ns for
``ring_rst_n``. The resets need no order: each domain behaves on its own, and
they may be applied together (specification, Resets). After ``rst_n`` rises
the core runs its init sweep, 256 cycles of ``clk``, and then accepts the
next command; residual beats before the end of the sweep are dropped. The
wire from either pin to its synchronizer is bounded to one core period.

Port budgets
------------

The block was closed against these budgets outside it. A budget counts from
the mean arrival of the port's clock at the block's registers, not from the
clock pin. For a residual input at SS that means the data must be at the pin
no later than 188.5 + 380 ps after the clock edge at ``clk`` (L65), and may
change no earlier than the mean arrival itself. The constraint files name
the register whose arrival stands for the mean.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``res_valid``, ``res_frame_start``, ``res_data``
     - ``func``
     - ``clk``
     - 380 / 0 ps
     -
   * - ``cmd_valid``, ``cmd_data``
     - ``func``
     - ``clk``
     -
     - 430 / 0 ps
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``func``
     - ``ring_clk``
     - 2.0 / 0 ns
     -
   * - ``ring_out``
     - ``func``
     - ``ring_clk``
     -
     - 2.2 / 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``shift``
     - ``clk``
     - 2.0 / 0 ns
     - 2.2 / 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``shift``
     - ``ring_clk``
     - 2.0 / 0 ns
     - 2.2 / 0 ns

Every input was timed with a ``BUFx4_ASAP7_75t_L`` driving it and every
output with 3 fF of load. The chip must drive each input at least as strongly
and load each output no more, or time the difference at the top.

Register ring
-------------

Software reaches the block's registers and SRAMs through a 64-bit shift
register on ``ring_clk``. A command word goes in on ``ring_in`` least
significant bit first while ``ring_shift`` is high, and ``ring_update`` hands
it to the core. ``ring_capture`` loads the result of the last command, which
then shifts out on ``ring_out``. Software polls the captured word until its
``result_new`` bit is set. The word formats, the operations and the register
map are in the Goshawk-MFB interface document, sections Ring node, Command
word and Capture word.

Scan
----

The block has eight scan chains, stitched by location after placement and
ordered again by clock-tree leaf once the tree is built. Chains
0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` is static: 0 in the functional
mode and 1 while shifting, and both clocks run at 10 ns while it is high.

.. list-table:: Chains in ``goshawk_mfb_scan.tsv`` (L65)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - inversions
     - data at ``scan_out``
   * - 0 to 6
     - ``clk``, rising edge
     - 870
     - 870 to 922
     - as entered
   * - 7
     - ``ring_clk``, rising edge
     - 153
     - 153
     - inverted

The scan flops have only an inverted output, so every stage inverts. Hold
repair also put pairs of inverters between some flops, which leave the
polarity as it is. A bit that passes a chain of ``n`` flops therefore comes
out inverted when ``n`` is odd: unchanged through chains 0 to 6, inverted
through chain 7.

The chain description ``goshawk_mfb_scan.tsv`` is traced in the final
database by ``make views``. It starts at each bit of ``scan_in``, follows the
scan flops' SI pins through buffers and inverters, and ends at the bit of
``scan_out`` that the last flop reaches. Each chain's clock is traced from
the flops' clock pins back through the tree and clock gates to a port. The
file is a tab-separated table. Lines starting with ``#`` are comments, and
the first field names the kind of line.

.. list-table::
   :header-rows: 1

   * - kind
     - fields after the kind
   * - ``enable``
     - scan enable port, level at which the flops shift (``high``)
   * - ``chain``
     - chain number, scan input port, scan output port, clock port, active
       edge at that port, number of flops, number of inversions between the
       ports, net polarity (``inverting`` or ``non-inverting``)
   * - ``flop``
     - chain number, position (0 next to the scan input), instance name as
       in the netlist without the Verilog escape, cell

For example::

    enable  scan_en     high
    chain   7           scan_in[7]  scan_out[7]  ring_clk  rise  153  153  inverting
    flop    0           0           u_input.residual_e1_q[0]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L

``make views`` traces the chains again in the hand-off netlist, with the
buffers, inverters, clock gates and the scan flop's function read from the
kit's Liberty, and fails unless every chain's ports, clock, length, flop
order and inversions, and the enable port and level, match the description,
and every scan flop of the netlist is on a chain.

What the chip provides
----------------------

* A driver on every input at least as strong as ``BUFx4_ASAP7_75t_L``, and at
  most 3 fF of load on every output.
* The budgets above, in each mode, from the mean clock arrival at the block's
  registers.
* ``clk`` and ``ring_clk`` on their pins, each with a tree that allows for
  the block's insertion delay.
* Both resets, each held low for 8 cycles of its clock while that clock
  runs, and ``scan_en`` tied or driven low outside scan.
* 2 um between the chip's cells and the macro's edge, and no routing of its
  own over the macro on M1 to M8.
* The supply on the M9 straps along their length.
* No signal on M8 or M9 over the macro: both layers are the block's supply
  mesh.

Release 1.1
-----------

Release 1.1 adds the command clamp (specification, Command clamp;
interface, Registers) as an ECO on the layout above (doc/eco.rst, run L67).
Every 1.0 cell, pin and port stays where it was, so the chip's floorplan,
pins and routing over the block need no change. ``make views`` writes the
1.1 views under build/eco/views and checks them as 1.0's are.

.. list-table:: What changes for the chip in release 1.1 (L67)
   :header-rows: 1

   * - view or figure
     - change
   * - LEF
     - none: equal to 1.0's byte for byte
   * - GDS, netlist, SPEF
     - 304 cells added in free sites of the band, none moved or resized;
       450 nets routed anew on M2 to M7
   * - Liberty
     - same pins and arcs; the clock's insertion moves by up to 10.2 ps at
       SS, ``scan_out[5]``'s clock-to-output by up to 34.2 ps at SS (chain 5
       ends on a lane-0 round register that now also drives the clamp),
       every other arc by less than 11 ps
   * - clock insertion, ``clk``
     - mean 188.9 ps at SS and 120.7 ps at FF (1.0: 188.5 and 120.5)
   * - scan chains
     - 17 new flops: chain 2 holds 871 flops, so data now comes out of
       ``scan_out[2]`` inverted, and chain 4 holds 886; the others keep
       870 and 153. The chain description view gives the new order.
   * - power and drop
     - 42.09 mW at TT (1.0: 42.05 mW), 0.87% static drop per rail
   * - software
     - ``CONTROL`` bit 1, register 0x0D and ``STATUS`` bit 4; a core reset
       turns the clamp off, and software re-arms it

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1. The function and the register
map are 1.1's, and the core clock runs at 869 ps (1.15 GHz) at SS. The block
is placed and routed afresh (run L69) on 1.1's die, pins and power grid with
1.0's layout settings, as the Goshawk-MFB floorplan document describes in its
section Release 1.2, so the chip can take either part in the same slot.
Sign-off of L69 reads +46.5 ps of setup slack at SS in ``func`` and +16.6 ps
of hold slack at FF.

``make views`` writes the 1.2 views under build/g1150/views and checks them
as 1.0's are, and on L69 the check passes. For this part it also holds the
LEF to 1.1's in size, pins and supply pins, and they match. That check
leaves the obstructions out, but the two LEF files are in fact equal byte for
byte. ``make grade-views-check-faults`` fails, as it must, on each of its
fourteen damaged copies of the 1.2 views.

.. list-table:: What changes for the chip in release 1.2 (L69)
   :header-rows: 1

   * - view or figure
     - change
   * - LEF
     - none: equal to 1.1's byte for byte, so also to 1.0's
   * - GDS, netlist, SPEF
     - placed and routed afresh inside the same die, pins and grid. The
       block has 45,256 placed cells, 30.7% of them SLVT (1.1: 43,620 and
       21.2%, L67), and the SPEF has 49,490 nets. The cells and wires are
       new, so an ECO made on 1.1's layout does not carry over.
   * - Liberty
     - same pins and arcs at SS, TT and FF (823 arcs and capacitances in
       each model). The late clock insertion of ``clk`` grows by up to
       20.0 ps at SS and 8.6 ps at FF, and the minimum period of ``clk``
       falls to 828.7 ps at SS (1.1: 899.8). At SS the setup constraints
       move by up to 46.6 ps (``ring_capture``, lower) and the hold
       constraints by up to 33.8 ps (``res_data[28]``, higher). With 3 fF
       on each output, clock-to-output moves by up to 68.9 ps at SS
       (``cmd_data[31]``, later). The table below gives the main arcs.
   * - clock insertion, ``clk``
     - mean 213.1 ps at SS and 133.2 ps at FF in sign-off (1.1: 188.9 and
       120.7, L67). At the flops the project's own check reads 196.7 to
       234.2 ps at SS and 120.9 to 141.5 ps at FF.
   * - scan chains
     - chains 0 to 6 hold 873, 872, 873, 872, 873, 872 and 872 flops and
       chain 7 holds 153 (1.1: 870 each, but 871 in chain 2 and 886 in
       chain 4). Data comes out of ``scan_out[0]``, ``scan_out[2]``,
       ``scan_out[4]`` and ``scan_out[7]`` inverted (1.1: ``scan_out[2]``
       and ``scan_out[7]``). Every chain has a new order, which the chain
       description view gives.
   * - power and drop
     - 44.05 mW at TT (1.1: 42.09 mW) and 0.94% static drop on the worst
       rail (1.1: 0.87%), which leaves the chip's grid 1.06% (7.4 mV) of the
       2% budget
   * - software
     - none: the register map is 1.1's
   * - core period
     - 869 ps in ``func`` (1.1: 943 ps). ``ring_clk`` and the ``shift``
       mode keep their periods. The port budgets keep their absolute values
       (380 ps into the ``res_`` inputs, 430 ps out of the ``cmd_``
       outputs, 2.0 and 2.2 ns on the ring ports), so on ``clk`` they take a
       larger share of the period: 43.7% for the inputs (1.1: 40.3%) and
       49.5% for the outputs (1.1: 45.6%).

Note that the budgets count from the mean clock arrival, which is later in
1.2: at SS a residual input must be at the pin no later than 213.1 + 380 ps
after the clock edge at ``clk`` (L69).

The arcs below are read at the same point in both releases' models. An
output's late table is read at zero clock slew and at 3 fF (the budgets'
load) above the pin's own capacitance, where the table starts, interpolated
between its loads. Setup and hold are read at zero slew on both pins. Each
figure is the larger of rise and fall, except the clock rows, which give the
rising edge at zero slew. A row that names a bit gives the worst over the
bus.

.. list-table:: Timing model arcs of release 1.1 (L67) and release 1.2 (L69),
   in ps
   :header-rows: 1

   * - arc
     - 1.1 SS
     - 1.2 SS
     - 1.1 FF
     - 1.2 FF
   * - ``clk`` insertion, late (``max_clock_tree_path``)
     - 196.8
     - 216.8
     - 127.3
     - 133.8
   * - ``clk`` insertion, early (``min_clock_tree_path``)
     - 117.9
     - 142.8
     - 80.4
     - 96.2
   * - ``clk`` minimum period
     - 899.8
     - 828.7
     - 525.1
     - 492.7
   * - ``cmd_data[0]`` clock-to-output
     - 333.4
     - 321.4
     - 188.8
     - 190.6
   * - ``cmd_data`` clock-to-output, worst bit
     - 363.5 (bit 15)
     - 382.3 (bit 19)
     - 211.1 (bit 15)
     - 217.0 (bit 19)
   * - ``res_data`` setup, worst bit
     - -34.2 (bit 3)
     - -43.0 (bit 19)
     - -37.6 (bit 25)
     - -44.4 (bit 19)
   * - ``res_data`` hold, worst bit
     - 99.6 (bit 14)
     - 121.2 (bit 1)
     - 80.3 (bit 11)
     - 92.1 (bit 16)
   * - ``scan_out[0]`` to ``scan_out[6]`` clock-to-output, worst
     - 341.4 (``scan_out[5]``)
     - 339.6 (``scan_out[3]``)
     - 196.2 (``scan_out[5]``)
     - 206.2 (``scan_out[3]``)
   * - ``scan_out[7]`` clock-to-output, from ``ring_clk``
     - 167.4
     - 161.2
     - 95.3
     - 91.3

The input hold times grow with the later tree, and at every corner they stay
below the mean clock arrival, from which the budgets' minimum input delay of
0 counts. At the smallest load, as in the table for 1.0 above, ``make views``
gives ``cmd_data[0]`` a clock-to-output of 312.4, 230.6 and 185.4 ps at SS,
TT and FF (L69).

Many output tables of the 1.2 models are drawn at other loads than 1.1's
(``scan_out[5]`` up to 184.32 fF where 1.1's stops at 92.16 fF, for
example). The script that compares two models checks such a table at its
ends alone, so its largest changes on the outputs, up to 252.8 ps at
``scan_out[2]`` at SS, set delays at different loads against each other. The
figures in the Liberty row and the table above are read at the same point
in both models instead.

Release 1.3
-----------

Release 1.3 is release 1.1's function with the clock of each SRAM gated by
that SRAM's own chip enable (the specification, section SRAM clock gates
(release 1.3)). The register map, the ring protocol and the core period of
943 ps are 1.1's. The block is placed and routed afresh (run L74) on 1.1's
die, pins and power grid with 1.0's layout settings, so the chip can take it
in 1.1's slot. Sign-off of L74 reads +57.9 ps of setup slack at SS in
``func`` and +18.8 ps of hold slack at FF.

``make views`` writes the 1.3 views under build/lowpower/views and checks
them as 1.0's are, and on L74 the check passes. It also holds the LEF to
1.1's in size, pins and supply pins, and the two LEF files are equal byte for
byte. ``make lowpower-views-check-faults`` fails, as it must, on each damaged
copy of the 1.3 views.

.. list-table:: What changes for the chip in release 1.3 (L74)
   :header-rows: 1

   * - view or figure
     - change
   * - LEF
     - none: equal to 1.1's byte for byte
   * - GDS, netlist, SPEF
     - placed and routed afresh inside the same die, pins and grid. The
       block has 42,487 placed cells, 25.1% of them SLVT (1.1: 43,620 and
       21.2%, L67), and the SPEF has 46,847 nets. Seven clock gates
       (``ICGx4_ASAP7_75t_SL``) stand at the SRAMs' clock pins. An ECO made on
       1.1's layout does not carry over.
   * - Liberty
     - same pins and arcs at SS, TT and FF (823 arcs and capacitances in
       each model). The table below gives the main arcs.
   * - power and drop
     - 22.79 mW at TT on the workload (1.1: 42.09 mW), of which 18.5 mW is
       the specification's fixed SRAM estimate. Static drop 0.65% on the
       worst rail (1.1: 0.87%), which leaves the chip's grid 1.35% (9.4 mV)
       of the 2% budget. The saving follows the SRAMs' share of enabled
       cycles, which is the workload's: with fewer idle cycles it is
       smaller.
   * - scan chains
     - chains 0 to 6 hold 873, 872, 873, 872, 873, 872 and 872 flops and
       chain 7 holds 153. Data comes out of ``scan_out[0]``, ``scan_out[2]``,
       ``scan_out[4]`` and ``scan_out[7]`` inverted (1.1: ``scan_out[2]``
       and ``scan_out[7]``). Every chain has a new order, which the chain
       description view gives.
   * - scan test
     - in shift the SRAM gates are open, as every gate is, so each macro is
       clocked on every shift edge and may write any word, as in 1.1. The
       chip's test program must follow scan test with a core reset and its
       init sweep before it relies on SRAM contents. A stuck-at fault that
       stops an SRAM's clock shows only through the SRAM, which scan
       patterns treat as a black box, so a memory test over the ring (or
       built-in memory self-test at chip level) is needed to find it.
   * - software
     - none: the register map is 1.1's

.. list-table:: Timing model arcs of release 1.1 (L67) and release 1.3 (L74),
   in ps
   :header-rows: 1

   * - arc
     - 1.1 SS
     - 1.3 SS
     - 1.1 FF
     - 1.3 FF
   * - ``clk`` insertion, late (``max_clock_tree_path``)
     - 196.8
     - 192.0
     - 127.3
     - 123.2
   * - ``clk`` insertion, early (``min_clock_tree_path``)
     - 117.9
     - 123.4
     - 80.4
     - 77.9
   * - ``clk`` minimum period
     - 899.8
     - 891.1
     - 525.1
     - 539.6
   * - ``cmd_data[0]`` clock-to-output
     - 333.4
     - 335.6
     - 188.8
     - 188.7
   * - ``cmd_data`` clock-to-output, worst bit
     - 363.5 (bit 15)
     - 366.2 (bit 19)
     - 211.1 (bit 15)
     - 203.3 (bit 19)
   * - ``res_data`` setup, worst bit
     - -34.2 (bit 3)
     - -25.5 (bit 1)
     - -37.6 (bit 25)
     - -27.0 (bit 1)
   * - ``res_data`` hold, worst bit
     - 99.6 (bit 14)
     - 104.1 (bit 5)
     - 80.3 (bit 11)
     - 74.7 (bit 5)
   * - ``scan_out[0]`` to ``scan_out[6]`` clock-to-output, worst
     - 341.4 (``scan_out[5]``)
     - 319.6 (``scan_out[6]``)
     - 196.2 (``scan_out[5]``)
     - 186.6 (``scan_out[6]``)
   * - ``scan_out[7]`` clock-to-output, from ``ring_clk``
     - 167.4
     - 147.7
     - 95.3
     - 86.0

Two assumptions carry over from release 1.1 and matter more with the gates.
A macro must keep its read data on its outputs while its clock is stopped,
since the lanes and the ring use read data in the cycle after the read and a
macro may then stay idle for thousands of cycles. The project's model does
so, and the kit's view says nothing about it, so a real memory put in the
macros' place must be checked for it. The gates' test enable is ``scan_en``,
which each mode holds constant, so the change from shift to capture is not
timed, as for the five older gates: the tester must leave ``scan_en`` a
settled cycle before the capture edge.

The arcs are read as for release 1.2 above, here by ``flow/liberty_arcs.py``,
which gives 1.1's column as the table for 1.2 does. The budgets count from
the mean clock arrival, 192.8 ps at SS and 119.7 ps at FF in sign-off (1.1:
188.9 and 120.7, L67).

Release 1.4
-----------

Release 1.4 is release 1.3's function, RTL and register map with 40 islands
of spare cells in its base layers, placed and routed afresh (run L78) on
1.1's die, pins and power grid with 1.3's layout settings, so the chip can
take it in 1.1's slot. Sign-off of L78 reads +66.6 ps of setup slack at SS
in ``func`` and +16.7 ps of hold slack at FF.

``make views`` writes the 1.4 views under build/spares/views and checks them
as 1.0's are, and on L78 the check passes, with a LEF equal to 1.1's byte
for byte. ``make spares-views-check-faults`` fails, as it must, on each
damaged copy of the 1.4 views.

.. list-table:: What changes for the chip in release 1.4 (L78)
   :header-rows: 1

   * - view or figure
     - change
   * - LEF
     - none: equal to 1.1's byte for byte
   * - GDS, netlist, SPEF
     - placed and routed afresh inside the same die, pins and grid, with
       44,028 placed cells, 15.3% of them SLVT. The netlist carries the 960
       spares as they are, named ``spare_REGION_N_KIND`` (for example
       ``spare_solver_3_nand21``). An ECO made on 1.3's layout does not carry
       over.
   * - Liberty
     - same pins and arcs at SS, TT and FF. The clock insertion is about
       17 ps later than 1.3's (table below), since the tree has 160 more
       sinks.
   * - power and drop
     - 23.13 mW at TT on the workload (1.3: 22.79 mW). The spares take
       0.21 mW, nearly all of it the spare flops' clock pins; their leakage
       is 1.3 uW. Static drop 0.37% on the worst rail.
   * - scan chains
     - chains 0 to 6 hold 895, 895, 895, 894, 895, 895 and 894 flops, 160 of
       them spares, and chain 7 holds 157 with the ring node's four. Data
       comes out of ``scan_out[0]``, ``[1]``, ``[2]``, ``[4]``, ``[5]`` and
       ``[7]`` inverted (1.3: ``[0]``, ``[2]``, ``[4]``, ``[7]``). The chain
       description view gives the new order. The spare flops load 0 in
       capture, so a pattern expects 0 from each.
   * - software
     - none: the register map is 1.3's

.. list-table:: Timing model arcs of release 1.3 (L74) and release 1.4 (L78),
   in ps
   :header-rows: 1

   * - arc
     - 1.3 SS
     - 1.4 SS
     - 1.3 FF
     - 1.4 FF
   * - ``clk`` insertion, late (``max_clock_tree_path``)
     - 192.0
     - 209.6
     - 123.2
     - 135.2
   * - ``clk`` insertion, early (``min_clock_tree_path``)
     - 123.4
     - 140.8
     - 77.9
     - 90.6
   * - ``clk`` minimum period
     - 891.1
     - 888.1
     - 539.6
     - 525.9
   * - ``cmd_data[0]`` clock-to-output
     - 335.6
     - 352.8
     - 188.7
     - 204.9
   * - ``cmd_data`` clock-to-output, worst bit
     - 366.2 (bit 19)
     - 377.3 (bit 21)
     - 203.3 (bit 19)
     - 213.2 (bit 14)
   * - ``res_data`` setup, worst bit
     - -25.5 (bit 1)
     - -49.1 (bit 18)
     - -27.0 (bit 1)
     - -45.5 (bit 18)
   * - ``res_data`` hold, worst bit
     - 104.1 (bit 5)
     - 124.6 (bit 10)
     - 74.7 (bit 5)
     - 92.2 (bit 5)
   * - ``scan_out[0]`` to ``scan_out[6]`` clock-to-output, worst
     - 319.6 (``scan_out[6]``)
     - 346.0 (``scan_out[6]``)
     - 186.6 (``scan_out[6]``)
     - 204.2 (``scan_out[2]``)
   * - ``scan_out[7]`` clock-to-output, from ``ring_clk``
     - 147.7
     - 159.5
     - 86.0
     - 90.4

The budgets count from the mean clock arrival, 213.6 ps at SS and 134.0 ps
at FF in sign-off (1.3: 192.8 and 119.7), so the block's ports meet the same
budgets as before, later by the same amount as its tree. A chip tree
balanced to 1.3's models must take the later insertion into account.

Spare cells and metal fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares stand in 40 islands of 24 cells over the south band and the
strip east of the accumulator macros, near the registers of each region:
nine islands among the lanes, six on the history path, eight in the
statistics unit, twelve in the solver, four in control and one in the ring
node (doc/layout_spares.png; ``spare_cells.tsv`` in the flow's results lists
each cell with its place). Each island holds four scan flops on the
region's clock and chain, one clock gate, three inverters, two buffers,
three two-input NANDs and NORs, one AO21, AO22 and OA21, two XORs and its
ties. Their inputs are tied low and their outputs open, and the flops load
0 at every edge.

A metal fix is asked for as a change to the RTL, with the reason, the
registers that it touches and the test that shows it. The block team writes
it as patches and a change list (doc/eco.rst, Metal-only ECOs on release
1.4), signs it off with the base layers frozen, and hands over new GDS,
netlist, SPEF, Liberty and scan views. The LEF, the pins and the base layers
stay as they are, so the chip's floorplan and its base masks need no change;
the metal and via masks of the block do. The metal-only trial changed the
reset value of ``LOADING`` with four spares of one island and eight rerouted
nets (L79); it is not a release.

Release 1.5
-----------

Release 1.5 is release 1.4's function, RTL, register map and spare islands
on a smaller die: 217.188 x 144.720 um (31,431 um2, 3:2) against 229.284 x
152.820 um, placed and routed afresh (run L87). The chip places it in a slot
of its own. Sign-off of L87 reads +59.7 ps of setup slack at SS in ``func``
and +21.9 ps of hold slack at FF.

``make views`` writes the 1.5 views under build/compact/views and checks
them as 1.0's are, and on L87 the check passes. The LEF is new, so it is
compared with no other part's; ``make compact-views-check-faults`` fails,
as it must, on each of 13 damaged copies (the pin-order fault needs a
reference LEF and is not run).

.. list-table:: What changes for the chip in release 1.5 (L87)
   :header-rows: 1

   * - view or figure
     - change
   * - outline
     - 217.188 x 144.720 um, origin at the lower left as before. The macros
       still stand along the north edge, which has no pins.
   * - pins
     - the same ports on the same edges and layers, in the same order on
       each edge. Their places follow release 1.0's rules on the new
       edges: ``res_data`` and ``cmd_data`` bit ``i`` on row
       ``floor((i + 0.5) x 84 / 16)`` of its lane (lane 0 from 1.62 um,
       lane 1 from 24.30 um), the south pins at the same fractions of the
       core width. The LEF gives every position.
   * - supply pins
     - the M9 straps of the new grid, 1.6 um wide, ten for each of ``VDD``
       and ``VSS`` (release 1.1: eleven), over the whole core height
   * - GDS, netlist, SPEF
     - placed and routed afresh, 45,643 placed cells, 20.6% of them SLVT.
       The spares keep release 1.4's names by region, kind and count; their
       places are new. An ECO made on release 1.4's layout does not carry
       over.
   * - Liberty
     - same pins and arcs at SS, TT and FF, with the clock insertion about
       17 ps earlier at SS than release 1.4's (table below)
   * - power and drop
     - 23.12 mW at TT on the workload (1.4: 23.13 mW). Static drop 1.17% on
       VDD and 0.79% on VSS (1.4: 0.37%), which leaves the chip's grid
       0.83% of the 2% budget above the block.
   * - scan chains
     - 895, 895, 895, 894, 895, 895 and 894 flops on ``clk`` and 157 on
       ``ring_clk``, as release 1.4. ``scan_out[0]``, ``[1]``, ``[2]``,
       ``[4]``, ``[5]`` and ``[7]`` give inverted data. The chain
       description view gives the new order.
   * - software
     - none: the register map is release 1.3's

.. list-table:: Timing model arcs of release 1.4 (L78) and release 1.5 (L87),
   in ps
   :header-rows: 1

   * - arc
     - 1.4 SS
     - 1.5 SS
     - 1.4 FF
     - 1.5 FF
   * - ``clk`` insertion, late (``max_clock_tree_path``)
     - 209.6
     - 192.6
     - 135.2
     - 126.9
   * - ``clk`` insertion, early (``min_clock_tree_path``)
     - 140.8
     - 130.1
     - 90.6
     - 83.0
   * - ``clk`` minimum period
     - 888.1
     - 897.7
     - 525.9
     - 548.4
   * - ``cmd_data[0]`` clock-to-output
     - 352.8
     - 334.4
     - 204.9
     - 194.2
   * - ``cmd_data`` clock-to-output, worst bit
     - 377.3 (bit 21)
     - 375.8 (bit 25)
     - 213.2 (bit 14)
     - 210.2 (bit 25)
   * - ``res_data`` setup, worst bit
     - -49.1 (bit 18)
     - -11.0 (bit 26)
     - -45.5 (bit 18)
     - -25.1 (bit 26)
   * - ``res_data`` hold, worst bit
     - 124.6 (bit 10)
     - 89.0 (bit 20)
     - 92.2 (bit 5)
     - 71.5 (bit 11)
   * - ``scan_out[0]`` to ``scan_out[6]`` clock-to-output, worst
     - 346.0 (``scan_out[6]``)
     - 346.2 (``scan_out[1]``)
     - 204.2 (``scan_out[2]``)
     - 198.4 (``scan_out[1]``)
   * - ``scan_out[7]`` clock-to-output, from ``ring_clk``
     - 159.5
     - 177.4
     - 90.4
     - 101.2

The budgets count from the mean clock arrival, 193.0 ps at SS and 121.1 ps
at FF in sign-off, so the ports meet the same budgets as before. What does
not change: the ports, their edges, layers and order, the port budgets, the
register map, the scan chains' number and clocks, and the 2 um that the
chip's cells keep from the block's edge.

Release 1.6
-----------

Release 1.6 is release 1.5 with ``CONTROL.swap_hold`` (specification, Held
swap (release 1.6)), made with release 1.5's spare cells and metal alone
(doc/eco.rst, Release 1.6). The chip keeps release 1.5's slot, LEF and base
layers: only the masks of M2 to M7 and V1 to V6 change.

.. list-table:: What changes for the chip in release 1.6
   :header-rows: 1

   * - view or figure
     - change
   * - GDS
     - 12 of 42 layers differ from release 1.5's, compared shape by shape
       over the whole die (``make swaphold-compare``): M2 to M7 and V1 to
       V6. The base layers, M1, V7, M8, V8, M9 and the pin and label layers
       are equal. The changed wires lie in the control region, between
       x = 15 and 99 um and y = 2 and 32 um.
   * - LEF
     - byte for byte release 1.5's
   * - netlist, SPEF
     - six spares of the control region connected, 17 nets routed again,
       no cell added, removed, resized or moved
   * - Liberty
     - the same pins and arcs; every arc below within 0.1 ps of release
       1.5's (table)
   * - scan chains
     - the same chains, flops and order: the spare flop that holds the bit
       was already on chain 1 and stays there
   * - software
     - ``CONTROL`` bit 2, ``swap_hold``, read and write, reset 0. Release
       1.5 ignored the bit, so software that wrote ``CONTROL`` with bit 2
       set must write it as 0 unless it means to hold swaps.

.. list-table:: Timing model arcs of release 1.5 and release 1.6, in ps
   :header-rows: 1

   * - arc
     - 1.5 SS
     - 1.6 SS
     - 1.5 FF
     - 1.6 FF
   * - ``clk`` insertion, late
     - 192.6
     - 192.6
     - 126.9
     - 126.9
   * - ``clk`` insertion, early
     - 130.1
     - 130.1
     - 83.0
     - 83.0
   * - ``clk`` minimum period
     - 897.7
     - 897.7
     - 548.4
     - 548.4
   * - ``cmd_data`` clock-to-output, worst bit
     - 375.8
     - 375.8
     - 210.2
     - 210.2
   * - ``res_data`` setup, worst bit
     - -11.0
     - -11.0
     - -25.1
     - -25.1
   * - ``res_data`` hold, worst bit
     - 89.0
     - 89.1
     - 71.5
     - 71.5
   * - ``scan_out[0]`` to ``[6]`` clock-to-output, worst
     - 346.2
     - 346.3
     - 198.4
     - 198.5
   * - ``scan_out[7]`` clock-to-output
     - 177.4
     - 177.4
     - 101.2
     - 101.2

Changing tap sets in every bank at once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's 16 banks arm their swaps at moments of their own. To make them
change tap sets in one frame, the chip holds every armed swap and releases
all of them with one ring update:

1. After every core reset, and whenever a bank reads
   ``STATUS.core_reset_seen``, write ``CONTROL`` with ``swap_hold`` set and
   ``adapt_enable`` and ``clamp_enable`` as wanted. Keep the bit set while
   adapting.
2. Poll ``STATUS`` until every bank reads ``swap_armed``. Send no ``SWAP``
   from here to the end of step 4.
3. Release: one ring update that writes ``CONTROL`` in every bank with
   ``swap_hold`` at 0 and the other two bits as they are. The ``ring_clk``
   edge that samples ``ring_update`` must fall outside the band of every
   frame start, that is more than 6 ``clk`` cycles (5.7 ns) before the
   input register samples a frame's first beat, or less than 2 cycles
   (1.9 ns) before it. Updating inside a frame, after its first beat and at
   least 6 cycles before the next frame's, always qualifies: every bank then
   swaps at the next frame start.
4. Set the bit again: shift the 16 ``CONTROL`` words with ``swap_hold`` set
   right after the release and update as soon as they are in. A bank whose
   batch waited on the held swap can arm its next swap 5,891 cycles
   after the common frame start, and the 1,024 shifts of 16 words take
   about 5,430 cycles, so this leaves about 460 cycles.

The band assumes that every bank samples ``ring_update`` at the same
``ring_clk`` edge, receives each frame's first beat in the same ``clk``
cycle, and sees ``ring_clk`` against ``clk`` at the same phase within about
0.5 ns of every other bank; a larger skew widens the band by as much at both
ends. After a ring reset, complete one command (a ``NOP`` or a read of
``CONTROL``) in every bank before a release, since a bank may still be
finishing a command that it accepted before the reset, and read ``CONTROL``
back in every bank. Keep ``ring_rst_n`` high around a release: a ring reset
that catches the update in some banks and not in others leaves those banks
held. A core reset of one bank clears its bit, its armed swap and both its
tap sets, so that bank runs on the default taps until its next solver run.

Release 1.7
-----------

Release 1.7 is release 1.6 with the statistics unit's two faults mended
(doc/releases.rst, Known faults), made with five of release 1.6's spare
cells and metal alone (doc/eco.rst, Release 1.7). The chip keeps release
1.5's slot, LEF and base layers, and only the masks of M2 to M7 and V1 to V6
change against release 1.6.

.. list-table:: What changes for the chip in release 1.7
   :header-rows: 1

   * - view or figure
     - change
   * - GDS
     - 12 of 42 layers differ from release 1.6's (``make
       statsfix-compare``): M2 to M7 and V1 to V6. The changed wires lie in
       the statistics region, between x = 24 and 82 um and y = 2 and 45 um.
   * - LEF
     - byte for byte release 1.5's
   * - netlist, SPEF
     - five spares of the statistics region connected, 16 nets routed
       again, no cell added, removed, resized or moved
   * - Liberty
     - the same pins and arcs, each within 0.1 ps of release 1.6's at SS,
       TT and FF (build/statsfix/reports/liberty_arcs.txt)
   * - scan chains
     - the same chains, flops and order
   * - software
     - a ring ``READ_SRAM`` or ``WRITE_SRAM`` of ``u_acc_lo`` or
       ``u_acc_hi`` waits until a running statistics pass ends, about 530
       cycles at most, and a write is never lost. Software written for the
       known fault of earlier releases (clear ``adapt_enable`` and wait for
       ``stats_busy`` low) still works.

Known limits
------------

The kit's SRAM views are typical only, the same at every corner. The
constraints give the SRAMs twice the derate of the logic, 10% late and 10%
early, and sign-off marks every path that touches an SRAM as an estimate.
Timing that involves the SRAMs, and with it the models' arcs through them, is
therefore an estimate too.

The kit has no layout of the SRAMs. The GDS holds each SRAM as its LEF
abstract, so the macros' insides are missing from it.

One set of extraction rules serves every corner, so the SPEF and the models'
wire delays are the same at SS, TT and FF.

The 1.6 um gap between the two straps of a pair is not obstructed. The kit's
M9 spacing leaves room there only for pieces shorter than 1.8 um, and with M8
blocked below they could reach no other layer than ``Pad``.

The LEF reads back into OpenROAD with both supply pins and their eleven
shapes each. No chip-level grid or route has been built on it. In a trial,
pdngen connected a grid on ``Pad`` to the straps whether or not the
obstruction covered them, so that trial proves nothing about the
obstruction.
