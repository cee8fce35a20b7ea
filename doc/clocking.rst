Goshawk-MFB clocking
====================

Goshawk-MFB has two clocks, both from pins on the south edge. ``clk`` runs the
whole core at 943 ps and ``ring_clk`` the ring node at 5 ns; in the ``shift``
mode both run at 10 ns. They are asynchronous, and every crossing goes
through the synchronizers and held registers that the specification lists.
This chapter describes the trees that the layout builds for them, the place of
the SRAM clocks on the ``clk`` tree, and the figures of the routed block.

.. list-table::
   :header-rows: 1

   * - clock
     - period (``func``)
     - sinks
     - behind clock gates
   * - ``clk``
     - 943 ps (release 1.2: 869 ps)
     - 6,090 flops (release 1.0), 7 SRAM clock pins
     - 5,526 flops behind 5 gates (release 1.3: and each SRAM clock pin
       behind a gate of its own)
   * - ``ring_clk``
     - 5 ns
     - 153 flops
     - none

The clock gates are the kit's integrated gates behind ``goshawk_clock_gate``:
the staging register (256 flops), the history write-back delay line (1,216),
the lane pipeline of both lanes (1,224, one gate since the lanes share it),
the solver (1,486) and the statistics datapath (1,344).

Tree
----

The tree is built after placement by the tree builder, on each clock from its
pin. Its skew is bounded at 20 ps: unbounded, the builder spends skew on the
setup of single paths, and the block closes setup without that. The gated
branches are balanced against the free ones by the builder itself.

The platform estimates clock wires at 51 ohm/um, which is no layer of the
kit. The trunks are routed from M5 up (``MIN_CLK_ROUTING_LAYER``), and the
tree's estimate takes M5's values (19.3 ohm/um, 0.172 fF/um) from the
platform's layer table.

The sliced lane registers are fixed before the tree is built, so the tree and
repair work around them; the slice check passes after the tree, after
routing and on the final database (L22).

SRAM clocks
-----------

The seven SRAMs want 50 ps of hold at their inputs at every corner (their
Liberty has one typical view). With their clocks on time with the registers
that drive them, a flop's clock-to-output at FF (about 30 ps for an
``SDFHx1``, derated by 0.95) and a short wire leave each input about 25 ps
short of the 58 ps that the hold and the 8 ps of hold uncertainty ask. Hold
repair then put a buffer on nearly every one of the 1,726 SRAM inputs, all of
them at the mouths of the pin channels, where routing is tightest (about
1,780 buffers off the scan paths in the placement run before L1).

The SRAM clocks therefore run early. Before the tree is built their clock pins
are taken off the clock net (``flow/pre_cts.tcl``). After it, each pin is hung
on the register tree (``flow/post_cts.tcl``): the script takes the mean
arrival at the flops that launch the SRAM's inputs and capture its read data,
aims 40 ps ahead of it at SS, and picks the tree net whose arrival, through
two buffers and the wire to the pin, comes nearest. One buffer stands beside
the tap net's driver and one beside the pin, so that the long wire up to the
pin, at the upper end of the macro, loads neither the tree nor the pin. The
delay of the two buffers and the wire is guessed from the wire's length and
then measured; each try corrects the guess, and the pick stands once the pin
is within 5 ps of its aim.

The advance costs the SRAM input paths 40 ps of setup at SS, which they can
spare: the address path to the far history macro keeps 105.4 ps and the
write data more. The read paths gain it: 474.0 ps of slack to the history
read registers and 621.1 ps to the tap read registers (L22, extracted
wires).

.. list-table:: SRAM clock arrival against its own registers, routed block (L22, extracted wires, OCV derates off)
   :header-rows: 1

   * - SRAM
     - SS arrival (ps)
     - SS advance on launch / capture (ps)
     - FF arrival (ps)
     - FF advance on launch / capture (ps)
   * - ``u_hist_a0``
     - 152.2
     - 45.4 / 50.5
     - 99.9
     - 21.5 / 25.9
   * - ``u_hist_a1``
     - 151.9
     - 45.7 / 50.8
     - 96.0
     - 25.4 / 29.8
   * - ``u_hist_b0``
     - 152.5
     - 45.2 / 50.2
     - 95.7
     - 25.7 / 30.1
   * - ``u_hist_b1``
     - 153.2
     - 44.4 / 49.5
     - 96.8
     - 24.6 / 29.0
   * - ``u_taps``
     - 151.9
     - 46.3 / 48.4
     - 95.8
     - 26.0 / 26.9
   * - ``u_acc_lo``
     - 149.9
     - 51.0 / 49.8
     - 94.1
     - 29.4 / 28.2
   * - ``u_acc_hi``
     - 139.1
     - 61.1 / 60.2
     - 89.3
     - 34.0 / 32.7

The advances are set on placement estimates, with the constraints' derates. On
the routed block they read 44 to 61 ps at SS and 22 to 34 ps at FF, all of the
change toward a larger advance, most at ``u_acc_hi`` (61 ps at SS). In L3, the
first run with the advances, hold repair after the tree left 2 buffers directly
in front of SRAM inputs, against about 1,780 in the placement run before L1.

Figures
-------

``make clock-report`` measures the trees at SS and FF
(``flow/clock_report.tcl``) on a database: the insertion delay of every
register clock pin from the clock pin of the block, the spread of each gated
branch and of the free one, and the SRAMs as above. Delays are the tree's own,
the latest rising arrival at each pin without OCV derates and uncertainty, on
extracted wires once the block is routed. The project's own sign-off measures
the trees too, from the earliest to the latest arrival, and reads 26.6 ps of
skew at the ``clk`` flops at SS and 20.2 ps at FF (L22).

.. list-table:: Insertion delay at the flops, routed block (L22)
   :header-rows: 1

   * - clock and branch
     - flops
     - SS min / mean / max (ps)
     - SS spread (ps)
     - FF min / mean / max (ps)
     - FF spread (ps)
   * - ``clk``, all
     - 6,090
     - 189.7 / 198.7 / 206.8
     - 17.1
     - 114.4 / 121.9 / 130.0
     - 15.6
   * - ``clk``, ungated
     - 564
     - 191.5 / 196.8 / 201.5
     - 10.0
     - 117.0 / 120.9 / 127.0
     - 9.9
   * - ``clk``, staging gate
     - 256
     - 197.9 / 199.5 / 200.9
     - 2.9
     - 120.9 / 122.4 / 123.7
     - 2.8
   * - ``clk``, history line gate
     - 1,216
     - 193.5 / 197.0 / 201.7
     - 8.1
     - 118.9 / 121.4 / 124.8
     - 5.9
   * - ``clk``, lane gate
     - 1,224
     - 195.2 / 201.1 / 204.8
     - 9.5
     - 118.1 / 123.5 / 130.0
     - 11.9
   * - ``clk``, solver gate
     - 1,486
     - 189.7 / 193.5 / 198.1
     - 8.4
     - 114.4 / 117.7 / 122.2
     - 7.8
   * - ``clk``, statistics gate
     - 1,344
     - 200.9 / 204.5 / 206.8
     - 5.9
     - 122.2 / 125.6 / 128.7
     - 6.5
   * - ``ring_clk``
     - 153
     - 61.3 / 62.1 / 63.2
     - 1.9
     - 38.3 / 39.2 / 40.4
     - 2.1

The means of the gated branches lie within 11 ps of each other at SS and
8 ps at FF, the statistics branch latest and the solver's earliest. The
spread over all ``clk`` flops, 17.1 ps at SS, is 1.8% of the period and
within the builder's bound of 20 ps.

Sign-off's clock checks (slew at the clock pins, port registers against the
mean arrival) pass on L22, and its setup and hold slack with propagated
clocks is +37.0 ps and +17.4 ps over both modes and all three corners
(L22).

Release 1.2
-----------

In release 1.2 ``clk`` runs at 869 ps in ``func``. ``ring_clk`` and the
``shift`` mode keep their periods. The speed grade's layout (L69) builds its
trees with 1.0's settings: the builder's skew bound is 20 ps, and
``flow/post_cts.tcl`` hangs the SRAM clocks on the tree 40 ps ahead of their
registers at SS. The ``clk`` tree drives 6,107 flops, 17 more than in L22,
all of them in the ungated branch (release 1.1's clamp registers).

.. list-table:: Insertion delay at the flops, routed block (L69)
   :header-rows: 1

   * - clock and branch
     - flops
     - SS min / mean / max (ps)
     - SS spread (ps)
     - FF min / mean / max (ps)
     - FF spread (ps)
   * - ``clk``, all
     - 6,107
     - 208.9 / 217.0 / 234.2
     - 25.3
     - 125.6 / 134.6 / 141.5
     - 15.9
   * - ``clk``, ungated
     - 581
     - 213.5 / 216.7 / 220.5
     - 7.0
     - 133.1 / 136.0 / 141.5
     - 8.4
   * - ``clk``, staging gate
     - 256
     - 220.7 / 222.5 / 224.2
     - 3.4
     - 134.9 / 136.6 / 138.5
     - 3.6
   * - ``clk``, history line gate
     - 1,216
     - 209.1 / 212.5 / 218.3
     - 9.2
     - 125.6 / 130.8 / 135.7
     - 10.1
   * - ``clk``, lane gate
     - 1,224
     - 214.3 / 222.5 / 234.2
     - 19.9
     - 132.9 / 137.1 / 141.2
     - 8.3
   * - ``clk``, solver gate
     - 1,486
     - 208.9 / 212.0 / 218.1
     - 9.2
     - 129.5 / 132.6 / 137.2
     - 7.8
   * - ``clk``, statistics gate
     - 1,344
     - 217.1 / 220.6 / 223.3
     - 6.1
     - 132.8 / 137.1 / 139.7
     - 6.9
   * - ``ring_clk``
     - 153
     - 64.8 / 65.7 / 66.7
     - 1.8
     - 40.1 / 41.0 / 41.8
     - 1.8

.. list-table:: SRAM clock arrival against its own registers, routed block (L69, extracted wires, OCV derates off)
   :header-rows: 1

   * - SRAM
     - SS arrival (ps)
     - SS advance on launch / capture (ps)
     - FF arrival (ps)
     - FF advance on launch / capture (ps)
   * - ``u_hist_a0``
     - 177.4
     - 36.7 / 43.7
     - 117.2
     - 15.1 / 19.2
   * - ``u_hist_a1``
     - 171.8
     - 42.3 / 49.3
     - 108.8
     - 23.5 / 27.6
   * - ``u_hist_b0``
     - 172.7
     - 41.4 / 48.4
     - 108.1
     - 24.2 / 28.4
   * - ``u_hist_b1``
     - 164.1
     - 50.0 / 57.0
     - 106.1
     - 26.2 / 30.3
   * - ``u_taps``
     - 166.2
     - 53.0 / 58.0
     - 107.6
     - 28.7 / 29.2
   * - ``u_acc_lo``
     - 163.8
     - 57.2 / 55.1
     - 107.7
     - 29.5 / 28.3
   * - ``u_acc_hi``
     - 179.6
     - 40.6 / 39.4
     - 119.6
     - 17.7 / 16.5

Against L22 the tree is later, by 18.3 ps at SS (mean 217.0 against 198.7
ps) and by 12.7 ps at FF. Its spread over all ``clk`` flops at SS is 25.3
ps, 2.9% of the period, which is over the builder's bound of 20 ps where
L22's 17.1 ps was within it. The lane branch carries the late end and alone
spans 19.9 ps at SS, but only 8.3 ps at FF. We have not traced where that
spread comes from. The SRAM advances read 37 to 58 ps at SS and 15 to 30 ps
at FF, against 44 to 61 ps and 22 to 34 ps in L22, and the smallest is
``u_hist_a0``'s on its launch registers (15.1 ps at FF). The script's pick
for ``u_acc_hi`` ended 13.9 ps from its aim, outside the 5 ps that it
otherwise keeps (the log: ``u_acc_hi.u_macro clock at 196.0 ps, 13.9 ps from
its aim of 182.2``), and hold still passes there.

The project's own clock check, from the earliest to the latest arrival,
reads 37.5 ps of skew at the ``clk`` flops at SS and 20.6 ps at FF (L69),
and sign-off's clock skew is 24.7 ps. Sign-off's setup slack is +46.5 ps at
SS in ``func`` and its hold slack +16.6 ps at FF (L69).

Release 1.3
-----------

Release 1.3 clocks each SRAM through a gate of its own (specification, "SRAM
clock gates (release 1.3)"). The tree is built with release 1.0's settings,
and ``flow/pre_cts.tcl`` takes each gate's clock pin off the tree in place of
its macro's. After the tree, ``flow/post_cts.tcl`` sizes each of the seven
gates to ``ICGx4_ASAP7_75t_SL``, places it beside its macro's clock pin and
drives it from a tap of the register tree through one ``BUFx12f`` buffer
that stands beside the tap's driver. The tap is chosen so that the macro's
clock pin, through the gate, arrives 40 ps ahead of the registers around the
macro at SS, as in release 1.0, so the gate's delay is counted in the advance
and the gate's own clock pin runs ahead by the advance plus that delay.

The wrapper's ``ICGx1_ASAP7_75t_L`` took 148 ps at SS, with a 316 ps edge,
to drive the macro's 25 fF pin, which no tap of the tree could hide. The
``ICGx4`` in SLVT takes about 45 ps with a 75 ps edge (57 ps at the pin).
The buffer beside the pin that release 1.0 has is left out, since it would
add its own delay to the gate's: the one buffer then drives up to 200 um of
trunk from the root near the south edge to the gate at the north edge, and
the gate's clock pin sees a 70 to 125 ps edge on placement estimates. Even
from the tree's root net the pick fell short of its aim for four macros, by
up to 14.8 ps (the log of L74: ``u_hist_a0.u_macro clock at 176.0 ps, 14.8
ps from its aim of 161.2, on clknet_0_clk``). On the routed block the
advances come out as large as release 1.2's:

.. list-table:: SRAM clock arrival against its own registers, routed block (L74, extracted wires, OCV derates off)
   :header-rows: 1

   * - SRAM
     - SS arrival (ps)
     - SS advance on launch / capture (ps)
     - FF arrival (ps)
     - FF advance on launch / capture (ps)
   * - ``u_hist_a0``
     - 161.8
     - 39.2 / 39.6
     - 104.6
     - 19.2 / 18.5
   * - ``u_hist_a1``
     - 159.1
     - 41.8 / 42.2
     - 101.5
     - 22.3 / 21.6
   * - ``u_hist_b0``
     - 161.1
     - 39.9 / 40.3
     - 103.3
     - 20.5 / 19.8
   * - ``u_hist_b1``
     - 163.7
     - 37.2 / 37.6
     - 101.8
     - 22.1 / 21.3
   * - ``u_taps``
     - 143.8
     - 57.4 / 59.6
     - 87.9
     - 34.4 / 35.9
   * - ``u_acc_lo``
     - 147.5
     - 56.3 / 53.8
     - 91.4
     - 33.4 / 32.2
   * - ``u_acc_hi``
     - 157.2
     - 45.7 / 44.5
     - 100.4
     - 23.2 / 23.4

Each gate's enable is set up at the gate's own clock edge. Sign-off's worst
setup slack at a gate's enable is +170.7 ps at SS (``u_hist_a1``, from
``u_input.started_q``) and its worst hold slack +146.6 ps at FF
(``u_hist_b1``, from ``u_init.sweep_q``), against a worst setup slack of
+57.9 ps for the whole block at SS (L74).

.. list-table:: Insertion delay at the flops, routed block (L74)
   :header-rows: 1

   * - clock and branch
     - flops
     - SS min / mean / max (ps)
     - SS spread (ps)
     - FF min / mean / max (ps)
     - FF spread (ps)
   * - ``clk``, all
     - 6,107
     - 189.1 / 198.7 / 207.6
     - 18.5
     - 113.2 / 122.2 / 130.3
     - 17.1
   * - ``clk``, ungated
     - 581
     - 193.3 / 197.9 / 206.6
     - 13.3
     - 114.9 / 119.5 / 127.8
     - 12.9
   * - ``clk``, staging gate
     - 256
     - 203.8 / 205.5 / 206.9
     - 3.1
     - 121.6 / 124.2 / 125.7
     - 4.2
   * - ``clk``, history line gate
     - 1,216
     - 196.3 / 200.9 / 205.9
     - 9.6
     - 120.7 / 124.4 / 128.7
     - 8.0
   * - ``clk``, lane gate
     - 1,224
     - 189.1 / 196.9 / 205.1
     - 16.0
     - 113.2 / 119.8 / 126.5
     - 13.3
   * - ``clk``, solver gate
     - 1,486
     - 189.5 / 193.2 / 198.1
     - 8.5
     - 116.2 / 119.2 / 122.4
     - 6.2
   * - ``clk``, statistics gate
     - 1,344
     - 199.5 / 203.2 / 207.6
     - 8.1
     - 122.4 / 126.5 / 130.3
     - 7.9
   * - ``ring_clk``
     - 153
     - 63.1 / 64.1 / 65.3
     - 2.3
     - 40.0 / 41.2 / 42.7
     - 2.7

The spread over all ``clk`` flops is 18.5 ps at SS, within the builder's
bound of 20 ps, where release 1.2 had 25.3 ps.

Lane branch spread
~~~~~~~~~~~~~~~~~~

In release 1.2 (L69) the lane branch spread 19.9 ps at SS against 8.3 ps at
FF. We traced it with ``flow/clock_branch.tcl``, which lists every buffer of
a gated branch with its input edge, load and the arrivals below it
(``make clock-branch``, which runs it at SS and FF). The lane branch has four levels
below its gate. In L69 one third-level net, ``clknet_3_2__f__07925_``, is
driven by a ``BUFx5_ASAP7_75t_SL`` into 11 leaf buffers, all of them
``BUFx5`` as well, where the rest of the branch has ``BUFx12`` to ``BUFx24``
on its third level. At SS the weak driver gives its leaf buffers a 47 ps
edge (28 ps at FF), and the weak leaf buffers then take about 37 ps where
the strong ones take 30. The flops behind those leaves arrive at 231 to
234 ps, about 10 ps after the rest of the branch at SS and only 3 ps after
it at FF: a small buffer's delay grows faster with its input edge and its
load at SS than a large one's. The spread is thus the tree builder's choice
of small buffers on one sub-branch, not wire or placement.

In release 1.3 (L74) the branch has no buffer below ``BUFx8`` on its upper
levels and spreads 16.0 ps at SS and 13.3 ps at FF, in step with the
corners' delays. What is left comes from its two second-level nets, which
drive five and three third-level buffers over 19 and 9 fF of wire. The fix
for release 1.2, a resize of the eleven ``BUFx5`` cells after the tree, was
not needed here and is not made to release 1.2, which stays as released.

Open
----

The advance is set at SS on placement estimates, and the advances at FF, where
hold binds, come out at 22 to 34 ps on the routed block (L22). Hold at the
SRAM inputs was not counted on L22; in L3 two buffers remained there. Setting
the advance from the routed block at FF, which would tie it to the corner
where it matters, is not done.

Release 1.4
-----------

Release 1.4 builds its tree as release 1.3 does, with 160 more sinks: the
spare flops of the 40 islands hang on their region's free-running clock
(floorplan, Release 1.4), 156 on ``clk`` and 4 on ``ring_clk``. The spare
clock gates are tied off whole and take no part in the tree. The tree is
deeper for it, and its registers sit about 18 ps later at SS than 1.3's.

.. list-table:: Clock arrival at the registers, routed block (L78, extracted wires, OCV derates off), ps
   :header-rows: 1

   * - group
     - 1.3 SS mean / spread
     - 1.4 SS mean / spread
     - 1.4 FF mean / spread
   * - ``clk``, every register
     - 198.7 / 18.5
     - 217.2 / 26.6
     - 135.2 / 22.9
   * - ``clk``, ungated registers (1.4: with the spare flops)
     - 197.9 / 13.3
     - 212.6 / 15.1
     - 131.0 / 16.5
   * - ``ring_clk``
     - 64.1 / 2.3
     - 63.3 / 2.0
     - 39.8 / 1.9

With the later register tree the SRAM clock picks find taps near their aims:
every one of the seven is within 5 ps of it on placement estimates (1.3: up
to 14.8 ps late), for example ``post_cts: u_hist_a0.u_macro clock at 188.2
ps, 3.1 ps from its aim of 185.1, on clknet_leaf_0_clk``. On the routed
block the SRAM clocks run 33 to 58 ps ahead of their registers at SS and 19
to 36 ps at FF (``make spares-clock-report``).
