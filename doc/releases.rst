Goshawk-MFB releases
====================

Goshawk-MFB has been released eight times. Release 1.0 is the block as
specified. Release 1.1 adds the command clamp as an ECO on 1.0's final
layout, release 1.2 is 1.1's function placed and routed afresh at an 869 ps
clock, release 1.3 is 1.1's function with each SRAM clocked through a gate
of its own, placed and routed afresh at 943 ps, and release 1.4 is release
1.3 with spare cells in its base layers. These five share one 3:2 die, pins
and supply pins. Release 1.5 is release 1.4 on a die 10% smaller, release
1.6 adds ``CONTROL.swap_hold`` to 1.5 with spares and metal alone, and
release 1.7 mends two faults of the statistics unit on 1.6 the same way.
The run table and the records of the runs that decided something are in
runs/.

RTL freeze
----------

The RTL is frozen at commit eb7e8ff. The outline that goes with it is a core
of 224.100 x 149.580 um (33,520.9 um2) from the scan-mapped netlist at 56%
starting utilization and 3:2, in a die of 229.284 x 152.820 um (35,039.2
um2), also 3:2 (floorplan). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

Known faults
------------

Releases 1.0 to 1.6 have two faults of the statistics unit. Both lie in the
frozen RTL, and release 1.7 mends them (Release 1.7 below).

* A ring ``WRITE_SRAM`` to ``u_acc_lo`` or ``u_acc_hi`` that ends ``OK``
  while a statistics pass runs can be lost. The arbiter lets the ring into an
  accumulator macro in any cycle in which the pass makes no request, but the
  pass reads a mode one step before it writes the mode back, with such cycles
  between, and its write of the old sum plus the products then overwrites the
  ring's word. Mode 0 loses a write granted as the pass begins, the last mode
  of a pass one granted at its end or when a frame start stops it, and the
  mode in hand one granted while the pass stalls on a history fetch. A write
  to any other mode lands before or after that mode's update, as specified.
  On these releases, clear ``adapt_enable`` and wait for ``stats_busy`` to
  read 0 before a ring write to an accumulator macro.
* For a pass that a frame start stopped before it started,
  ``STATUS.stats_busy`` reads 1 for one or two cycles from the pair-127
  write-back. No mode is updated and the pass does not count, as
  specified. Only the status is wrong.

Release 1.0
-----------

Release 1.0 is commit ee19399 (tag ``v1.0``), and it is signed off. ``make
signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit, with an
empty build folder (run L66, 16 minutes 44 seconds), gave ``SIGNOFF PASS``
with the release bars (29 checks passed, five not applicable, no pending
item), and the project's own sign-off scripts (``make own-signoff``) passed 24
of 24 items. Its layout is that of run L65, whose figures the table gives,
since the final DEF is equal byte for byte. The commits after ee19399 change
records and documents only.

``make final`` builds release 1.0 from synthesis to GDS. ``make views`` on the
final database gives the hand-off views under build/views, each checked
against the final DEF and netlist: GDS, LEF with the supply pins, Liberty at
SS, TT and FF, the scan-inserted netlist, SPEF, SDC for the ``func`` and
``shift`` modes and the scan chain description. The slice placement script
and its placement check go with them (integration). ``make views`` builds the
views of the later releases too.

In CI, ``make test`` runs the model's self-tests, checks that the committed
test cases are up to date, runs sign-off's lock, design, bench, coverage and
mutant checks, takes the design from synthesis through global placement with
the floorplan and CI checks, proves the placed netlist equal to the RTL and
runs the early sign-off on the placed design. The later releases add their
own CI targets to it, given in their sections.

.. image:: layout.png
   :width: 480

The closure of L24 to L65 made the die 3:2 around the frozen core. The hold
repair on the scan shift paths uses one delay cell a link where one is needed
(4,215 hold cells against 5,761), setup and hold margins are above L22's, and
nineteen DRC draws checked 237 windows. At commit 815a5c0, sign-off's bench,
coverage and mutant checks gave 11 passing runs, 98.6% line and 97.7% branch
coverage, and 30 of 30 mutants and 19 of 20 control mutants caught.

.. list-table::
   :header-rows: 1

   * - target (block implementation specification)
     - limit
     - measured (run)
   * - core clock, setup at SS with 5% OCV and 28 ps uncertainty
     - 943 ps
     - +50.6 ps slack, both modes, SS, TT, FF (L65)
   * - hold at FF and SS with 8 ps uncertainty
     - 0 ps slack
     - +18.2 ps at FF, +44.5 ps at SS (L65)
   * - ring clock
     - 5 ns
     - +2,647 ps setup at SS, +19.1 ps hold at FF (L65)
   * - scan shift, both clocks
     - 10 ns
     - +690.2 ps setup at SS; 8 chains flushed, 7 of 870 and 1 of 153 (L65)
   * - latency, residual in to command out
     - 10 cycles at most
     - 8 cycles (testbench ``workload``)
   * - throughput, one frame of 256 modes
     - 128 cycles
     - 128 cycles (testbench ``workload``)
   * - outline, 3:2 from 56% starting utilization
     - 3:2, 56%
     - core 224.100 x 149.580 um (1.498), die 229.284 x 152.820 um (1.500),
       55.6% starting utilization (L65)
   * - die area
     - 35,160 um2 at most
     - 35,039 um2 (L65)
   * - placed cells
     - about 44,000 (ceiling 88,000)
     - 43,316 (L65); 43,836 in L22
   * - SLVT share of cells
     - 35% at most
     - 21.2% (L65)
   * - static IR drop per rail
     - 2%
     - 0.80% on VDD, 0.87% on VSS at 42.1 mW (L65)
   * - bit-slice registers from their slots
     - 2 um, none moved
     - 1,192 of 1,192 in their slots on the routed database (L65)
   * - signal routing layers
     - M1 to M7, M8 and M9 power only
     - M2 to M7; DRC and LVS clean (L65)

Five of sign-off's checks have nothing to judge here, and the report gives
these reasons:

* frozen: the configuration freezes nothing (no ECO is signed off against a
  frozen design);
* antenna: the kit has no antenna rules;
* rebuilt: no rebuilt view is listed;
* levels: no macro is a hardened block with a GDS and no netlist (the block
  is flat, so flat timing across a hierarchy does not apply either);
* faults: no fault is listed for this run.

Open in release 1.0:

* The two known faults of the statistics unit (Known faults): a ring write to
  an accumulator macro during a pass can be lost, and ``stats_busy`` pulses
  for a pass stopped before it starts.
* Global routing ends 11 tracks over the derated capacity on 11 gcell edges
  (L65), against 6 on 6 in L22. The overflow sits on the grid's M5 strap
  columns in the upper band and at the corners of the history mouth, where
  the traffic between the macros runs. Every edge keeps free tracks and the
  detailed router ends with no marker, but the aim of no overflow before
  detailed routing is not met. At the platform's 25% reserve (``make
  congestion-margin``) the placement is 115 tracks over on 113 edges (record
  of L24 to L65).
* The kit's DRC deck for ASAP7 checks a sample of the die in each run, 74 of
  368 windows of 10 um, drawn mostly where the cells are. Nineteen draws on
  L65 reached 237 windows with no marker. The other 131, over the SRAMs and
  in the top margin, are unchecked (run L65, DRC windows).
* The SRAM views are typical only, so every figure at the macros' pins rests
  on that view with a 10% derate and is an estimate. The kit has no SRAM
  layout, so the GDS holds each macro as its abstract.
* One mutant of the statistics unit survives because the term that it
  changes is redundant (verification, Results).
* Sign-off's equivalence of the RTL and the netlist (check ``rtl``) is not a
  full proof: 663 of 20,496 compare points, product bits of the lanes, rest
  on 20,000 random cycles. The layout netlist's own equivalence check (``make
  equivalence``) proves the placed netlist equal to the RTL.

Release 1.1
-----------

Release 1.1 adds the command clamp (specification, Command clamp). Software
limits every command to plus or minus ``COMMAND_LIMIT`` with
``CONTROL.clamp_enable``, and a sticky ``STATUS.command_clamped`` records a
clamped command. It is a functional ECO on the final 1.0 database (L65),
built by ``make eco-final`` from patches in eco/ and a patch netlist added
cell by cell (Release 1.1: the command clamp ECO), so that ``make`` still
rebuilds 1.0 and ``make signoff`` signs off both releases. Its sign-off
configuration, signoff/goshawk_mfb-clamp.toml, includes the same locked limits
and freezes 1.0's ports, pin shapes, pin order, outline and placement.

.. image:: layout_clamp.png
   :width: 480

The picture marks the cells that the ECO added.

.. list-table::
   :header-rows: 1

   * - target of release 1.1
     - limit
     - measured (run)
   * - cells added (sign-off's ``cells_added``)
     - 500 at most
     - 304 (L67; about 315 expected from the patch)
   * - cells of 1.0 moved (``cells_moved``)
     - 0
     - 0; none removed or resized (L67)
   * - ports, pins, pin order, outline, placement of 1.0
     - unchanged
     - frozen check passes, LEF equal to 1.0's (L67)
   * - setup and hold, every corner and mode
     - no loss against +50.6 ps and +18.2 ps
     - +50.6 ps and +18.3 ps, the same paths as 1.0's (L67)
   * - equivalence of the ECO netlist with the patched RTL's synthesis
     - proved
     - equiv passes; ``make eco-equivalence`` proves it too (L67)
   * - global routing overflow, against 1.0's 11 tracks on 11 edges
     - no increase
     - incremental route of 404 nets with none; full route of the final
       placement 4 on 4 edges, 1.0's final placement 20 on 19 (L67)
   * - detailed routing markers; DRC windows with an ECO cell or net
     - 0; all seen
     - 0; 84 of 84 windows checked in the default draw and seeds 37, 21,
       5, 2, 9, 15 and 26, no judged marker (L67)
   * - scan: new flops in the core chains, balanced within 10%
     - within 10%
     - 17 flops; chains of 870 to 886 flops, shift simulation passes (L67)
   * - latency and throughput
     - 8 cycles, 128 cycles
     - 8 and 128 (testbench ``workload`` and ``clamp``)
   * - every other 1.0 target (Release 1.0 above)
     - as 1.0
     - met: 43,620 placed cells, 21.2% SLVT, 0.87% drop, 42.09 mW (L67)

``make signoff SIGNOFF_ARGS=--record`` on commit 7486eac and the
its records not yet committed (run L67, 28 minutes) gave ``SIGNOFF
PASS goshawk_mfb: 28 passed`` and ``SIGNOFF PASS goshawk_mfb-clamp: 29
passed``, with the project's own checks passing 24 of 24 items for each.

Release 1.1 is commit e477dd7 (tag ``v1.1``), and it is signed off. ``make
signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit, with an
empty build folder (run L68, 26 minutes 27 seconds), gave ``SIGNOFF PASS
goshawk_mfb: 29 passed`` and ``SIGNOFF PASS goshawk_mfb-clamp: 30 passed``
with the release bars, no pending item, and 24 of 24 own items for each. Its
DEFs are equal to L67's. The commits after e477dd7 change records and the
README only.

The ECO's hand-off views are under build/eco/views. ``make eco-congestion``,
``make eco-paths`` and ``eco/drc_windows.py`` give the figures of the run
record. In CI, ``make eco-ci`` applies the ECO's patches,
runs the patched model's self-tests, checks the patched cases against 1.0's,
runs the same sign-off groups on the ECO's configuration, builds 1.0 to GDS
and the ECO on it, and proves the ECO's final netlist equal to the patched RTL.

Open in release 1.1, besides what 1.0 leaves open:

* The two known faults of the statistics unit (Known faults): a ring write to
  an accumulator macro during a pass can be lost, and ``stats_busy`` pulses
  for a pass stopped before it starts.
* The incremental global route reports only the nets that it routes. The
  overflow figure comes from a full route of each final placement, which
  varies from run to run of the router by more than the ECO's change.
* Two mutants survive: 1.0's redundant statistics term, and an inverted
  scan enable on the lanes' clock gate, which no port shows (verification,
  Release 1.1: the command clamp).
* No formal comparison of the ECO netlist with 1.0's with the clamp held off
  was run. That behaviour rests on the eleven 1.0 runs on the patched RTL
  and netlist. No ATPG was run for either release.
* ``scan_out[2]`` now gives its data inverted (chain 2 holds 871 flops), and
  the timing model's ``scan_out[5]`` arc moved by up to 34 ps (integration,
  Release 1.1).

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 for the chip's faster bin: the
same patched RTL (built by make under build/eco/src), bench, cases, register
map and ring protocol, at an 869 ps core clock (1.15 GHz) on 1.1's die, pins
and supply pins. ``make grade-final`` builds it in build/g1150 with the flow
of 1.0, its settings (``flow/config_1150.mk``, which takes 1.0's unchanged)
and its constraints (``constraints/*_1150.sdc``, 869 ps, the port budgets at
their absolute values). Its sign-off configuration,
signoff/goshawk_mfb-1150.toml, includes the same locked limits, freezes
1.1's ports, pins, pin order and outline, holds ``period_ns`` to 0.869 and
records the power. ``make views`` gives its hand-off views under
build/g1150/views and compares its LEF with 1.1's.

.. image:: layout_1150.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - target of release 1.2
     - limit
     - measured (run)
   * - core clock, setup at SS with 5% OCV and 28 ps uncertainty
     - 869 ps
     - +46.5 ps slack at SS, +231.3 ps at TT, +267.4 ps at FF in ``func``;
       +593.2 ps at SS in ``shift`` (L69)
   * - hold at FF and SS with 8 ps uncertainty
     - 0 ps slack
     - +16.6 ps at FF, +27.0 ps at TT, +43.9 ps at SS (L69)
   * - die, pins, pin order, supply pins
     - release 1.1's
     - frozen check passes; LEF equal to 1.1's in size, 95 pins and both
       supply pins with 11 shapes each (L69, views check)
   * - SLVT share of cells
     - 35% at most
     - 30.7%, 13,908 of 45,256 cells (L69; 1.1: 21.2%)
   * - static IR drop per rail
     - 2%
     - 0.87% on VDD, 0.94% on VSS at 44.05 mW (L69; 1.1: 0.87% at 42.09
       mW)
   * - scan, 8 chains, shift at 100 MHz
     - all chains flushed
     - 872 or 873 flops on ``clk``, 153 on ``ring_clk``; shift simulation
       passes (L69)
   * - ring clock 5 ns; latency and throughput
     - 10 cycles, 128 cycles
     - 8 and 128 cycles with the bench at 0.869 ns (L69)
   * - bit-slice registers from their slots
     - 2 um, none moved
     - 1,192 of 1,192 in their slots on the routed database (L69)
   * - global routing overflow at the flow's reserves
     - none (aim)
     - 6 tracks on 6 edges, each one track over (L69); not met, see below
   * - DRC windows
     - draws until three in a row reach no new window (aim)
     - seeds 67 to 69 the first three with none new, at 304 of 368 windows
       reached (64 never); the deck checked 219 in nine draws with no judged
       marker (L72)

The paths that 869 ps made short were the multipliers' carry ripples (the
solver's 32-bit product, the statistics and lane products), with their
operands beside them. Timing repair closed them with Vt and sizing alone, so
no floorplan, clock-tree or RTL change was needed (L69).

The bench, coverage and mutant figures are 1.1's: 12 runs pass, coverage is
98.7% of lines and 97.8% of branches, and 29 of 30 mutants and 19 of 20
control mutants are caught (L69). In CI, ``make grade-ci`` checks the
configuration against 1.0's, takes the release through global placement with
the floorplan and CI checks, proves its placed netlist equal to the patched
RTL and runs its early sign-off. ``grade/drc_draws.py`` lists the DRC windows
that a series of draws reached.

Release 1.2 is commit b28d8d8 (tag ``v1.2``), and it is signed off at its 869
ps target. ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that
commit, with an empty build folder (run L73, 51 minutes 42 seconds), gave
``SIGNOFF PASS goshawk_mfb: 29 passed``, ``SIGNOFF PASS goshawk_mfb-clamp: 30
passed`` and ``SIGNOFF PASS goshawk_mfb-1150: 30 passed`` with the release
bars and no pending item, and 24 of 24 own items for each. The figures of the
table come from L69, whose final DEF L71 and L73 rebuilt byte for byte. The
commits after b28d8d8 change records and the README only.

Open in release 1.2:

* The two known faults of the statistics unit (Known faults): a ring write to
  an accumulator macro during a pass can be lost, and ``stats_busy`` pulses
  for a pass stopped before it starts.
* Global routing ends 6 tracks over the flow's derated capacity on 6 gcell
  edges, each one over with free tracks left, on the M5 strap columns where
  lane 1's read data run east. Detailed routing closes with no marker.
  Three placement changes moved the overflow without removing it (L70).
* The DRC deck runs on a draw of 74 of 368 windows. Of the 304 windows that
  the draws up to seed 69 reached, 85 were cut but not checked by the deck,
  and 64 windows were never reached (34 after 120 draws), most of them under
  the SRAMs (L72). Later seeds kept reaching one or two new windows, so three
  draws without a new one did not mean that the sampling was complete.
* Release 1.1's open items stand for 1.2 too (the same RTL and bench).

Release 1.3
-----------

Release 1.3 is release 1.1's function with each SRAM clocked through a gate
of its own, enabled by the macro's chip enable (``eco/sram_gate.patch``,
specification, SRAM clock gates (release 1.3)). Sign-off's power of release
1.1 on the workload at 943 ps is 42.09 mW, and 19.97 mW of it is the
internal power of the seven macros' clock pins. Each macro's view charges
1.345 pJ on every edge whatever its chip enable does, while the workload
enables a macro in 3 to 5% of cycles. The gates remove the edges on which
the macro does nothing, so every port and register behaves cycle for cycle
as in release 1.1. The register map and ring protocol are 1.1's.

The block is placed and routed afresh at 943 ps on release 1.1's die and
pins, with release 1.0's flow and settings (``make lowpower-final``, run
L74). The tree step sizes each of the seven SRAM gates to
``ICGx4_ASAP7_75t_SL``, places it beside its macro's clock pin and drives it
from a tap of the register tree through one buffer. The wrapper's
``ICGx1_ASAP7_75t_L`` took 148 ps with a 316 ps edge into the macro's 25 fF
clock pin, which no tap could hide (clocking, Release 1.3). Releases 1.0, 1.1
and 1.2 rebuild from the changed tree scripts with the same DEFs (L74). One
change to the power grid against the overflow was tried in L75 and not kept.

.. image:: layout_lowpower.png
   :width: 480

The picture marks the SRAM clock gates in green.

.. list-table:: Release 1.3 against release 1.1, at 943 ps
   :header-rows: 1

   * - figure
     - limit
     - 1.1 (run)
     - 1.3 (L74)
   * - power on the workload at TT
     - 28.0 mW at most
     - 42.094 mW (L67's layout, measured again in L74)
     - 22.785 mW, of which 18.5 mW is the specification's fixed SRAM
       estimate
   * - setup slack, ``func``, at SS / TT / FF
     - 0 ps
     - +50.6 ps at SS (L67)
     - +57.9 / +291.9 / +346.4 ps
   * - hold slack, ``func``, at FF / TT / SS
     - 0 ps
     - +18.3 ps at FF (L67)
     - +18.8 / +29.0 / +43.0 ps
   * - SRAM gate enables, setup at SS and hold at FF
     - 0 ps
     - no gates
     - +170.7 ps and +146.6 ps
   * - static IR drop, VDD / VSS
     - 2%
     - 0.804% / 0.869% (L67's layout, measured again in L74)
     - 0.654% / 0.649%
   * - SLVT share of cells
     - 35% at most
     - 21.2% (L67)
     - 25.1%, 10,679 of 42,487 placed cells
   * - global routing overflow, flow's own route
     - none (aim)
     - not run (L67, incremental route)
     - 3 tracks on 3 edges, each one over with free tracks
   * - detailed routing markers
     - 0
     - 0 (L67)
     - 0
   * - DRC windows
     - 0 judged markers
     - 84 ECO windows (L67)
     - 215 of 368 windows in 9 draws, 0 judged markers (L76)
   * - die, pins, LEF
     - release 1.1's
     - as 1.0 (L67)
     - frozen check passes, LEF equal to 1.1's byte for byte
   * - scan chains, ``clk`` and ``ring_clk``
     - within 10%
     - 870 to 886, 153 (L67)
     - 873, 872, 873, 872, 873, 872 and 872, 153
   * - mutants caught, all and control
     - sign-off's bar
     - 29 of 30, 19 of 20 (L67)
     - 29 of 30, 19 of 20, the same two survivors
   * - bench, coverage
     - sign-off's bars
     - 12 runs, 98.7% / 97.8% (L67)
     - 12 runs with ``sram_gate`` after ``core_reset``, 98.7% / 97.8% (L76)

Read again on sign-off's extraction in L78, the SRAM gate enables of 1.3 have
a setup slack of +142.0 ps at SS and a hold slack of +146.5 ps at FF (Release
1.4 below).

Data comes out of ``scan_out[0]``, ``scan_out[2]``, ``scan_out[4]`` and
``scan_out[7]`` inverted (integration, Release 1.3). The saving follows the
SRAMs' share of enabled cycles, which is the workload's.

Sign-off of L74 passed 29 checks and failed only ``record``. With the
release's tests in, L76 (``make lowpower-signoff SIGNOFF_ARGS=--record``)
gave ``SIGNOFF PASS goshawk_mfb-lowpower: 29 passed`` and wrote the
release's row into runs/signoff.csv. The tests add the ``sram_gate`` run and
an SRAM checker that compares every gated macro with an ungated copy
(verification, Release 1.3), and the design review of the change is in the
design review document (R1 to R16). In CI, ``make lowpower-ci`` does for 1.3
what ``make grade-ci`` does for 1.2.

The release commit is ab2c25c, tag ``v1.3``. A fresh clone of it beside the
locked limits, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` in 68 minutes 17 seconds (L77): ``SIGNOFF PASS``
for goshawk_mfb (29 passed), goshawk_mfb-clamp, goshawk_mfb-1150 and
goshawk_mfb-lowpower (30 passed each), and the project's own sign-off 24 of
24 for each. Its four final DEFs equal the working tree's byte for byte.

Open in release 1.3, besides the items of 1.0 and 1.1 on the RTL, the bench and
the SRAM views:

* The two known faults of the statistics unit (Known faults): a ring write to
  an accumulator macro during a pass can be lost, and ``stats_busy`` pulses
  for a pass stopped before it starts.
* Global routing ends 3 tracks over on 3 edges, not zero. L75 left out the
  rails' via stacks under every second M5 strap pair in lane 1's rows; the
  overflow moved 1 um east and grew to 4 on 4, so the change was not kept.
* On placement estimates the SRAM clock picks come up to 14.8 ps late of
  their aim (``u_hist_a0``), four of the seven late, since the trunks run up
  to 200 um from the tree's root near the south edge. The tree step prints a
  missed aim and does not stop (R4).
* DRC checked 215 of 368 windows in 9 draws (L76); 153 are unchecked, most
  of them over the SRAMs and in the top margin.
* 1.3's RTL is proved equal to 1.1's wrapper by wrapper and at the top with
  the wrappers as boxes (``make lowpower-rtl-equivalence``); the flat proof
  of the whole gave no answer in an hour (verification, Equivalence with
  release 1.1).
* The SRAM checker runs on the RTL alone. A scan shift clocks every macro and
  may write any word, as in 1.1; no gate-level shift with the macros'
  contents watched was run, and no ATPG or memory test exists to find a
  stopped SRAM clock (R12, R13).
* The saving rests on the kit's fake SRAM views and the workload's idle
  cycles; no run at a higher frame rate was made (R14).

Release 1.4
-----------

Release 1.4 is release 1.3's RTL, cases, bench, register map and ring
protocol, placed and routed afresh at 943 ps on release 1.1's die, pins and
supply pins with 40 islands of 24 spare cells (960 cells, 2.5% of the placed
cells) in its base layers (floorplan, Release 1.4). Its sign-off
configuration is ``goshawk_mfb-spares``: the locked limits, a frozen table
that keeps 1.1's ports, pins, pin order and outline, and a goal of at most
28.0 mW, as 1.3's. The layout is L78, signed off and recorded in L80.

.. list-table:: Release 1.4 against its targets (L78, signed off in L80)
   :header-rows: 1

   * - figure
     - limit
     - 1.3 (L74)
     - 1.4
   * - spares
     - about 2 to 3% of the placed cells, every region
     - none
     - 960 in 40 islands: lanes 9, history path 6, statistics 8, solver 12,
       control 4, ring node 1
   * - power on the workload at TT
     - 28.0 mW at most
     - 22.785 mW
     - 23.131 mW, of which the spares take 0.210 mW (leakage 0.0013 mW)
   * - setup slack, ``func``, at SS / TT / FF
     - 0 ps
     - +57.9 / +291.9 / +346.4 ps
     - +66.6 / +304.4 / +355.0 ps
   * - hold slack, at FF / TT / SS
     - 0 ps
     - +18.8 / +29.0 / +43.0 ps
     - +16.7 / +27.5 / +44.6 ps
   * - SRAM gate enables, setup at SS / TT / FF (``make spares-paths``)
     - 0 ps
     - +142.0 / +350.2 / +464.4 ps
     - +145.5 / +353.9 / +465.2 ps
   * - SRAM gate enables, hold at FF / TT / SS
     - 0 ps
     - +146.5 / +197.8 / +285.6 ps
     - +154.1 / +203.8 / +292.5 ps
   * - static IR drop, VDD / VSS
     - 2%
     - 0.654% / 0.649%
     - 0.373% / 0.36%
   * - SLVT share of cells
     - 35% at most
     - 25.1%
     - 15.3%, 6,731 of 44,028 placed cells
   * - global routing overflow, flow's own route
     - none (aim)
     - 3 tracks on 3 edges
     - 9 tracks on 9 edges, each one over with free tracks
   * - detailed routing markers
     - 0
     - 0
     - 0
   * - DRC
     - 0 judged markers
     - 215 of 368 windows in 9 draws (L76)
     - 197 of 368 windows in 7 draws, 0 judged markers (L80)
   * - die, pins, LEF
     - release 1.1's
     - frozen check passes, LEF equal to 1.1's
     - frozen check passes, LEF equal to 1.1's byte for byte
   * - scan chains, ``clk`` and ``ring_clk``
     - within 10%
     - 873 to 872, 153
     - 895, 895, 895, 894, 895, 895 and 894, 157, with the 160 spare
       flops (156 on the core chains, 4 on chain 7)
   * - latency and frame time
     - 8 cycles, 128 cycles
     - 8 and 128 (bench ``workload``, L76)
     - 8 and 128 (bench ``workload``, L80)
   * - bench, coverage, mutants
     - sign-off's bars
     - 12 runs, 98.66% / 97.76%, 29 of 30 and 19 of 20 (L76)
     - the same (L80)

The SRAM gate figures of both releases are read by ``spares/report_paths.tcl``
on sign-off's extraction (``make spares-paths``, which gives the slack of the
``LOADING`` registers too). L74's record gave +170.7 / +384.2 / +502.2 ps of
setup for 1.3 from a script that is not in the repository (run L78).

Data comes out of ``scan_out[0]``, ``[1]``, ``[2]``, ``[4]``, ``[5]`` and
``[7]`` inverted (integration, Release 1.4). The spare flops hang on the
free-running clock and load 0 at every edge. A first layout with them
behind held clock gates failed sign-off's constrained-endpoints and
equivalence checks (L78).

The latency and frame time of 1.3 and 1.4 are sign-off's bench figures
``bench_latency_cycles`` and ``bench_frame_cycles`` of L76 and L80 in
runs/signoff.csv. ``make spares-final`` builds the release in build/spares,
and ``make spares-check`` checks its spare cells. In CI, ``make spares-ci``
does what ``make lowpower-ci`` does with the spare islands, and checks the
spares on the placed database and on seven damaged copies of it.

The metal-only trial
--------------------

The trial (not a release) changes the reset value of ``LOADING`` from 0x0100
to 0x0080 on release 1.4's routed database with spares alone (doc/eco.rst,
run L79). Four spares of the control island beside ``u_cmd`` (two inverters,
two NORs) and eight rerouted nets do it, and ``make metaltrial-signoff``
gave ``SIGNOFF PASS goshawk_mfb-metaltrial: 29 passed``, with the base
layers frozen and 0 cells added, removed, resized and moved.

``make metaltrial-final`` builds the trial on release 1.4's database in
build/metaltrial, and ``make metaltrial-signoff`` signs it off. Up to
release 1.4 ``make signoff`` left the trial out; from release 1.5 on it
signs the trial off after release 1.4, since the trial is an ECO with a
configuration of its own. In CI, ``make metaltrial-ci`` checks the
trial's configuration, patched model and cases, and runs its bench on the
trial's RTL and, where it must fail, on release 1.3's.

.. figure:: layout_metaltrial.png
   :width: 480

   The trial's layout (L79) with the four spares that it used marked, in
   the control region of the band below the history block. Generated by
   ``make metaltrial-layout-picture``.

Release run
-----------

The release commit is dd54480, tag ``v1.4``. A fresh clone of it beside the
locked limits, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` in 88 minutes 14 seconds (L81): ``SIGNOFF PASS``
for goshawk_mfb (29 passed), goshawk_mfb-clamp, goshawk_mfb-1150,
goshawk_mfb-lowpower and goshawk_mfb-spares (30 passed each), and the
project's own sign-off 24 of 24 for each. Its five final DEFs equal the
working tree's byte for byte.

After the machine was replaced, a fresh clone of 93fd44c (the release
commit with its record) repeated the release run in 83 minutes 28 seconds
with the same verdicts and the same five final DEFs, and then rebuilt the
metal-only trial and signed it off with the release bars, its figures equal
to L79's row (L82).

Open in release 1.4, besides the items of 1.3:

* The two known faults of the statistics unit (Known faults): a ring write to
  an accumulator macro during a pass can be lost, and ``stats_busy`` pulses
  for a pass stopped before it starts.
* Global routing ends 9 tracks over on 9 edges, against 3 for release 1.3,
  and the aim of none is not met. Five are on the strap column at x = 83.8
  um that carried 1.3's overflow; one lies 1.2 um from an island. The count
  moved between 5, 1 and 9 over the three layouts of L78 with small changes,
  and the router's extra iterations do not lower it.
* DRC checked 197 of 368 windows in 7 draws (L80); 171 are unchecked.
* The clock insertion of the models is about 17 ps later than 1.3's, from
  the spare flops' 160 sinks; a chip tree balanced to 1.3's models must
  allow for it.
* The spares are LVT and their mix is fixed. A fix that needs more than an
  island's four flops or one clock gate spreads into the next islands of
  its region, with longer wires; the largest region (solver) has 48 spare
  flops and the ring node 4.
* Using a spare flop with an enable moves its clock behind the island's
  clock gate, which adds the gate's delay to its clock; no trial has used
  a spare flop or the clock gate.
* The metal-only stage has been tried on one change of four gates. Its
  detailed routing may move neighbouring wires, so "metal only" holds for the
  masks of the base layers, not for every metal layer's unchanged wires.
* Island ``spare_solver_9`` stands over an M5 strap pair in the strip east
  of ``u_acc_hi`` (x 221.8 to 224.6 um, pair at 224.2 um), against the
  plan's 0.7 um, since the thin rows that keep islands off the pairs end at
  the band's top; ``spare_solver_11`` is 0.56 um from a pair. The release
  is left as it is, and release 1.5 carries the rows to the north edge
  (design review C1).

Release 1.5
-----------

Release 1.5 is release 1.4 on a die 10% smaller: release 1.3's RTL, cases,
bench and register map and release 1.4's spare islands by region, kind and
count, placed and routed afresh at 943 ps on a 3:2 die of 217.188 x
144.720 um (31,431 um2) with a new macro arrangement, channels and grid
(floorplan, Release 1.5). Its floorplan was reviewed before its release
layout (design review, Release 1.5). Its sign-off configuration is
``goshawk_mfb-compact``: the locked limits, a frozen table that keeps
release 1.4's ports and pin order, and goals of at most 31,500 um2 of die
and 28.0 mW. The layout is L87, signed off and recorded in the same run.

.. list-table:: Release 1.5 against its targets (L87)
   :header-rows: 1

   * - figure
     - limit
     - 1.4 (L78)
     - 1.5
   * - die
     - 31,500 um2 at most, 3:2 within 0.5%
     - 229.284 x 152.820 um, 35,039 um2
     - 217.188 x 144.720 um, 31,431 um2, 1.5007:1
   * - starting utilization (release 1.0's measure, with the spares)
     - derived from the die
     - 55.7% (56.1%)
     - 62.1% (62.6%)
   * - placed utilization, cells and macros over the core
     -
     - 58.0%
     - 65.1%
   * - power on the workload at TT
     - 28.0 mW at most
     - 23.131 mW
     - 23.119 mW
   * - setup slack, ``func``, at SS / TT / FF
     - 0 ps
     - +66.6 / +304.4 / +355.0 ps
     - +59.7 / +293.6 / +402.0 ps
   * - hold slack, at FF / TT / SS
     - 0 ps
     - +16.7 / +27.5 / +44.6 ps
     - +21.9 / +31.6 / +49.3 ps
   * - SRAM gate enables, setup at SS / TT / FF (``make spares-paths``)
     - 0 ps
     - +145.5 / +353.9 / +465.2 ps
     - +130.2 / +342.1 / +454.1 ps
   * - SRAM gate enables, hold at FF / TT / SS
     - 0 ps
     - +154.1 / +203.8 / +292.5 ps
     - +169.4 / +229.5 / +321.9 ps
   * - static IR drop, VDD / VSS
     - 2%
     - 0.373% / 0.36%
     - 1.171% / 0.788%
   * - SLVT share of cells
     - 35% at most
     - 15.3%
     - 20.6%, 9,393 of 45,643 placed cells
   * - global routing overflow, flow's own route
     - none (aim)
     - 9 tracks on 9 edges
     - 2 tracks on 2 edges, each with free tracks
   * - detailed routing markers
     - 0
     - 0
     - 0
   * - DRC
     - 0 judged markers
     - 197 of 368 windows in 7 draws (L80)
     - 66 of 330 windows, sign-off's default draw only, 0 judged markers
       (L87)
   * - ports and pin order
     - release 1.4's
     - frozen check passes
     - frozen check passes, LEF new
   * - scan chains, ``clk`` and ``ring_clk``
     - within 10%
     - 894 to 895, 157
     - 895, 895, 895, 894, 895, 895 and 894, 157
   * - spares
     - release 1.4's by region, kind and count
     - 960 in 40 islands
     - the same, none on a slice column, in a channel or keep-out, or
       within 0.85 um of an M5 strap
   * - latency and frame time, bench, coverage, mutants
     - as release 1.4
     - 8 and 128; 12 runs, 98.66% / 97.76%, 29 of 30 and 19 of 20
     - the same (L87)

``make compact-final`` builds the release in build/compact, ``make
compact-outline`` derives its outline from release 1.4's netlist, ``make
compact-layout-picture`` draws it and ``make compact-floorplan-picture``
draws any stage with a congestion report. In CI, ``make compact-ci`` checks
its configuration, takes it through global placement with the floorplan,
CI and spare checks, proves the placed netlist equal to release 1.3's RTL
and runs its early sign-off.

Open in release 1.5, besides the items of 1.3 and 1.4 on the RTL, bench and
SRAM gates:

* The two known faults of the statistics unit (Known faults): a ring write to
  an accumulator macro during a pass can be lost, and ``stats_busy`` pulses
  for a pass stopped before it starts.
* The static drop is 1.17% on VDD, the highest of any release (1.4: 0.37%),
  worst at the SRAM clock tap buffers beside the tree's root, where the
  rails are fed every 10.8 um. The chip's grid has 0.83% left above the
  block.
* The starting utilization of 62.6% departs from the specification's
  outline rule of 56% at RTL freeze; the release asks for the die
  (design review C2).
* Global routing ends 2 tracks over on 2 edges, in lane 1's multipliers
  east of the operand block, which every layout of the outline shows as its
  tightest area. The aim of none is not met.
* DRC was run on sign-off's default draw alone at release: 66 of the die's
  330 windows (L90 later checked 231).
* The metal-only flow has not been tried on release 1.5. Its LEF is new, so
  the chip needs a slot of its own for it.
* The ECO's hold margin of 20 ps is release 1.5's alone; its sign-off read
  8 ps less hold than the flow's extraction on L84.

The release commit of 1.5 is 270f660, tag ``v1.5``. A fresh clone of it
beside the locked limits, with an empty build folder and HOME unset, ran
``make signoff SIGNOFF_ARGS=--release`` in 101 minutes 30 seconds (L88):
``SIGNOFF PASS`` for goshawk_mfb (29 passed), goshawk_mfb-clamp,
goshawk_mfb-1150, goshawk_mfb-lowpower, goshawk_mfb-spares,
goshawk_mfb-metaltrial and goshawk_mfb-compact (30 passed each), and the
project's own sign-off 24 of 24 for each. Its seven final DEFs equal the
working tree's byte for byte.

Release 1.6
-----------

Release 1.6 is release 1.5 with ``CONTROL.swap_hold`` (specification, Held
swap (release 1.6)): while the bit is set an armed swap waits, so that a
chip releases the swaps of its 16 banks in one frame with one ring update.
It is made with release 1.5's spares and metal alone, so the chip keeps
release 1.5's slot, LEF and base layers (doc/eco.rst, Release 1.6; run
L89). The specification was reviewed before the RTL patch (design review,
Release 1.6). Its sign-off configuration is ``goshawk_mfb-swaphold``: the
locked limits, a frozen table that keeps release 1.5's ports, pins, pin
order, outline and base layers, and goals of at most 31,500 um2 of die,
28.0 mW, and no cell added, removed, resized or moved.

.. list-table:: Release 1.6 against its targets (L89)
   :header-rows: 1

   * - figure
     - limit
     - 1.5 (L87)
     - 1.6
   * - cells added, removed, resized, moved
     - 0
     - -
     - 0, 0, 0, 0 (six spares connected, 29 nets with new wires)
   * - ports, pins, pin order, outline, base layers
     - release 1.5's
     - -
     - frozen check passes; LEF byte for byte release 1.5's
   * - setup slack, ``func``, at SS / TT / FF
     - 0 ps
     - +59.7 / +293.6 / +402.0 ps
     - +59.7 / +293.6 / +402.1 ps
   * - hold slack, at FF / TT / SS
     - 0 ps
     - +21.9 / +31.6 / +49.3 ps
     - the same
   * - worst path through the new logic, setup at SS, hold at FF
     - 0 ps
     - -
     - +138.5 ps (``CONTROL`` write to the hold flop), +58.7 ps (the
       flop's chain link)
   * - power on the workload at TT, static drop VDD / VSS
     - 28.0 mW, 2%
     - 23.119 mW, 1.171% / 0.788%
     - 23.120 mW, 1.171% / 0.788%
   * - DRC
     - 0 judged markers
     - 231 of 330 windows in 17 draws (L90)
     - 206 of 330 windows in 11 draws, all 16 that the change touches,
       0 judged markers (L90)

``make swaphold-final`` builds the release in release 1.5's folder, ``make
swaphold-views`` its views, ``make swaphold-compare`` compares its GDS and
timing models with release 1.5's, and ``make swaphold-layout-picture``
draws it. In CI, ``make swaphold-ci`` runs the model test, the cases, the
``swap_hold`` run and the run on release 1.3's RTL, and sign-off's lock,
design, bench, coverage and mutant groups on ``goshawk_mfb-swaphold``, so
that every run of the bench goes on release 1.6's RTL.

Open in release 1.6, besides release 1.5's items (which stand, since the
base layers are release 1.5's) and those of 1.3 and 1.4 on the RTL, bench
and SRAM gates:

* The two known faults of the statistics unit (Known faults): a ring write to
  an accumulator macro during a pass can be lost, and ``stats_busy`` pulses
  for a pass stopped before it starts.
* The band of the specification rests on its arithmetic and on the
  single-bank latency that the bench checks with ideal clocks. Sixteen
  banks, clock skew between them and a synchronizer that samples in its
  aperture are not simulated (design review R4, R5).
* After a release the chip has about 460 cycles to set ``swap_hold`` again
  before a waiting batch whose modes all fall back can arm the next swap
  (R1). A chip with a slower ring has less.
* The write of ``adapt_enable`` and ``clamp_enable`` lost 152 ps of its
  setup slack to the new load on its select nets, and keeps 158 ps.
* The reset four-state run never sets ``swap_hold``; the bench's runs on the
  final netlist do (sign-off's gatesim).
* DRC checked 206 of 330 windows of 1.6 and 231 of 1.5 (L90). Window
  (8, 5), which a net that the router moved crosses with unchanged wires,
  is reached by none of 43 probed draws and stays unchecked.

The release commit of 1.6 is 2e29942, tag ``v1.6``. A fresh clone of it
beside the locked limits, with an empty build folder and HOME unset, ran
``make signoff SIGNOFF_ARGS=--release`` in 191 minutes 43 seconds (L91), beside CI and
DRC draws: ``SIGNOFF PASS`` for goshawk_mfb (29 passed) and the six other
configurations and the trial (30 passed each), and the project's own
sign-off 24 of 24 for each. Its eight final DEFs equal the working tree's
byte for byte.

Release 1.7
-----------

Release 1.7 is release 1.6 with the two known faults of the statistics unit
mended (Known faults above): a ring access to ``u_acc_lo`` or ``u_acc_hi``
waits for as long as a pass runs, and a pass that a frame start stopped
before it started keeps ``stats_busy`` low (specification, Statistics, and
Memory access and arbitration). Nothing else in the function changes,
except that ``stats_overrun`` of such a stopped pass is set one cycle
earlier, within the specification's 4 cycles. It is made with five of
release 1.6's spares and metal alone, so the chip keeps release 1.5's slot,
LEF and base layers (doc/eco.rst, Release 1.7; run L92). Its sign-off
configuration is ``goshawk_mfb-statsfix``: the locked limits, a frozen table
that keeps release 1.6's ports, pins, pin order, outline and base layers,
and the goals of release 1.6.

.. list-table:: Release 1.7 against its targets (L92)
   :header-rows: 1

   * - figure
     - limit
     - 1.6 (L89)
     - 1.7
   * - cells added, removed, resized, moved
     - 0
     - -
     - 0, 0, 0, 0 (five spares connected, 17 nets with new wires)
   * - ports, pins, pin order, outline, base layers
     - release 1.6's
     - -
     - frozen check passes; LEF byte for byte release 1.5's
   * - setup slack, ``func``, at SS / TT / FF
     - 0 ps
     - +59.7 / +293.6 / +402.1 ps
     - +59.7 / +293.5 / +402.0 ps
   * - hold slack, at FF / TT / SS
     - 0 ps
     - +21.9 / +31.6 / +49.3 ps
     - the same
   * - worst path through the new logic, setup at SS, hold at FF
     - 0 ps
     - -
     - +155.3 ps (the solver's request to ``u_acc_lo`` write data
       through the ring wait), +69.7 ps (into ``overrun_q``)
   * - power on the workload at TT, static drop VDD / VSS
     - 28.0 mW, 2%
     - 23.120 mW, 1.171% / 0.788%
     - 23.119 mW, 1.171% / 0.788%
   * - bench, coverage, mutants all and control
     - 90%, 90%, 85%, 70%
     - 12 runs, 98.66% / 97.76%, 29 of 30, 19 of 20
     - 12 runs, 99.24% / 98.69%, 29 of 30, 19 of 20
   * - DRC
     - 0 judged markers
     - 206 of 330 windows (L90)
     - all 15 windows that the change touches, in the default draw and
       seeds 13 and 37, 0 judged markers (L92)

``make statsfix-final`` builds the release in release 1.5's folder, ``make
statsfix-views`` its views, ``make statsfix-compare`` compares its GDS and
timing models with release 1.6's, ``make statsfix-paths`` reports the paths
that it rewires, and ``make statsfix-layout-picture`` draws it. In CI,
``make statsfix-ci`` runs the model test, the cases, the two new runs and the
whole bench on release 1.6's RTL, where each new run must fail on its own
fault, and ``make statsfix-signoff-ci`` runs sign-off's lock, design, bench,
coverage and mutant groups on ``goshawk_mfb-statsfix``. ``make
statsfix-rtl-faults`` plants ten faults in the mended logic, and the bench
catches each (doc/verification.rst, Release 1.7).

Open in release 1.7, besides release 1.6's items (which stand, since the
base layers and the rest of the metal are release 1.6's):

* A ring access to an accumulator macro now waits for a whole pass, about
  530 cycles, where releases up to 1.6 let it in early; the interface has
  always allowed that wait.
* The tests place ring commands at cycles measured on release 1.6's RTL
  (``W + 2``, ``W + 3``, mode 44 of a stopped pass, ``W + 519`` beside the
  solver). Nothing checks that they still meet those cycles if the pass's
  schedule moves. The model accepts either outcome for an accumulator access
  up to 16 cycles after the write-back, while the RTL starts the pass at it,
  so a fault that let an access in early in that window would pass.
* Stops later in a pass, the solver's read cycle (only its clear is met)
  and the edge at which ``stats_overrun`` sets are not tested.
* DRC checked the 15 windows of the change and the default draw; the rest of
  the die is release 1.6's and was not drawn again.

The release commit of 1.7 is 7bd1413, tag ``v1.7``. A fresh clone of it
beside the locked limits, with an empty build folder and HOME unset, ran
``make statsfix-signoff statsfix-own-signoff SIGNOFF_ARGS=--release`` in 43
minutes (L93): ``SIGNOFF PASS goshawk_mfb-statsfix`` with 30 checks, its
figures those of L92's record, and the project's own sign-off 24 of 24. Its
final DEFs of 1.5, 1.6 and 1.7 equal the working tree's byte for byte. A
whole ``make signoff SIGNOFF_ARGS=--release`` of the same commit in another
clone ended in ``SIGNOFF PASS`` for all nine configurations (29 checks for
goshawk_mfb, 30 for each other) and own sign-off 24 of 24 each, in 250
minutes beside CI and the first clone, with every final DEF equal to L91's
and the working tree's.
