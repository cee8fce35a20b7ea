L89: release 1.6, the held swap wired from release 1.5's spares
================================================================

``make swaphold-final`` takes release 1.5's final database (L87, whose DEF
L88 rebuilt byte for byte), checks the change list against release 1.5's
final netlist (``eco/swaphold_query.py``), runs ``flow/eco_metal.tcl`` with
``eco/swaphold_changes.tsv`` and the stock final report and GDS merge as
the variant ``swaphold``. It took 18 seconds at 8 threads, and the first
attempt was the one kept: equivalence, the frozen layers and timing passed
on it.

The change list
---------------

.. code-block:: text

   eco_metal: hold on spare_control_1_flop0 (flop, island spare_control_1, 34.3 um from u_cmd.command_q[2])
   eco_metal: hold_keep on spare_control_1_ao220 (ao22, island spare_control_1, 36.6 um from u_cmd.command_q[2])
   eco_metal: hold_next on spare_control_1_nor20 (nor2, island spare_control_1, 35.6 um from u_cmd.command_q[2])
   eco_metal: hold_read on spare_control_1_oa210 (oa21, island spare_control_1, 30.4 um from u_cmd.result_q[2])
   eco_metal: frame_held_low on spare_control_0_nand22 (nand2, island spare_control_0, 5.6 um from u_taps_control.swap_armed_q)
   eco_metal: frame_taken on spare_control_0_inv0 (inv, island spare_control_0, 3.8 um from u_taps_control.swap_armed_q)
   eco_metal: 6 spares used, 17 nets routed again

Six spares of the control region, one flop and five gates (doc/eco.rst,
Release 1.6). The stage destroyed and routed again 17 nets: the five new
ones, the flop's chain link, which now also carries the bit, the eight
existing nets that gained or lost a pin (the frame start and its complement,
the two CONTROL write selects, the index-not-zero net, the read-back term,
a reset copy and ``command_q[2]``'s complement) and the three tie nets of
the two islands. The incremental global route laid 502 um of wire and
detailed routing ended with no marker. Sign-off counts 29 nets whose wires
differ from release 1.5's DEF: the 17, and 12 neighbours that detailed
routing moved aside.

Paths through the new logic
---------------------------

``swaphold/report_paths.tcl`` on each release's database with sign-off's
extraction of L89 and L87, in ``func``; worst slack in ps
(build/swaphold/reports/paths.txt):

.. list-table::
   :header-rows: 1

   * - path
     - 1.5 SS setup
     - 1.6 SS setup
     - 1.5 FF hold
     - 1.6 FF hold
   * - tap address through the read set (frame start to ``u_taps``)
     - +364.8
     - +308.8
     - +40.0
     - +40.1
   * - ``active_set_q`` D
     - +562.8
     - +540.1
     - +40.0
     - +40.1
   * - ``swap_armed_q`` D
     - +444.0
     - +439.4
     - +34.3
     - +34.3
   * - ``result_q[2]`` D
     - +135.9
     - +135.6
     - +31.1
     - +31.1
   * - ``adapt_enable_q`` D
     - +310.2
     - +158.3
     - +50.2
     - +50.3
   * - hold flop D (spare flop)
     - tied
     - +138.5
     - tied
     - +69.0

.. list-table:: Worst path through each used spare, ps
   :header-rows: 1

   * - spare
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - flop (to ``u_taps`` address)
     - +352.9
     - +493.1
     - +572.2
     - +132.4
     - +84.8
     - +58.7
   * - AO22, NOR2 (hold flop's D)
     - +138.5
     - +365.2
     - +487.3
     - +158.2
     - +100.7
     - +69.0
   * - OA21 (result bit 2)
     - +336.7
     - +506.0
     - +600.3
     - +239.6
     - +161.4
     - +116.2
   * - NAND2, inverter (frame start AND NOT hold)
     - +308.8
     - +460.6
     - +544.5
     - +186.3
     - +123.0
     - +87.1

The frame start reaches the tap macro's address 56 ps later through the
NAND2 and the inverter, which leaves it 309 ps. The CONTROL write selects
now also drive the AO22, 36 um away, so the write of ``adapt_enable``
lost 152 ps at SS and keeps 158 ps. The hold loop of the new flop (QN,
AO22, NOR2, D) has 69 ps at FF. No path of the new logic is near the
block's worst.

Sign-off
--------

The first whole sign-off, ``signoff run signoff/goshawk_mfb-swaphold.toml
-j 8`` (21 minutes, with the first version of the ``swap_hold`` case), passed
every check but ``record``, which fails until the configuration has a row in
runs/signoff.csv:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  bench        16 of 16 items passed, 499 s
   PASS  power        4 of 4 items passed, 840 s
   PASS  ir           2 of 2 items passed, 913 s
   PASS  rtl          7 of 7 items passed, 958 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL goshawk_mfb-swaphold (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

With the review's tests in the case, ``make swaphold-signoff
SIGNOFF_ARGS=--record`` (33 minutes beside two DRC draws) signed the same
layout off and wrote its row of runs/signoff.csv:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  bench        16 of 16 items passed, 1632 s
   PASS  gatesim      24 of 24 items passed, 1747 s
   PASS  mutants      2 of 2 items passed, 1946 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=23.12 period_ns=0.943 setup_slack_ns=0.059677 hold_slack_ns=0.021889 ...
   SIGNOFF PASS goshawk_mfb-swaphold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.6 (L89) against release 1.5 (L87)
   :header-rows: 1

   * - figure
     - 1.5
     - 1.6
   * - setup slack, ``func``, SS / TT / FF (ps)
     - +59.7 / +293.6 / +402.0
     - +59.7 / +293.6 / +402.1
   * - hold slack, ``func``, FF / TT / SS (ps)
     - +21.9 / +31.6 / +49.3
     - +21.9 / +31.6 / +49.3
   * - output setup at SS, output hold at FF (ps)
     - +189.8, +44.4
     - +188.1, +44.4
   * - SRAM gate enables, setup SS / TT / FF (ps)
     - +130.2 / +342.1 / +454.1
     - +130.3 / +342.0 / +454.2
   * - SRAM gate enables, hold FF / TT / SS (ps)
     - +169.4 / +229.5 / +321.9
     - +169.4 / +229.5 / +321.9
   * - power on the workload at TT
     - 23.119 mW
     - 23.120 mW
   * - static IR drop, VDD / VSS
     - 1.171% / 0.788%
     - 1.171% / 0.788%
   * - SLVT share
     - 20.6%, 9,393 of 45,643 cells
     - the same cells
   * - placed cells, added, removed, resized, moved
     - 45,643
     - 45,643; 0, 0, 0, 0
   * - wire length, vias
     - 599,916 um, 532,975
     - 600,182 um, 533,233
   * - detailed routing markers, router's violations
     - 0
     - 0
   * - DRC, default draw
     - 66 of 330 windows, 0 judged (33,044 markers in stock rules)
     - 66 of 330 windows, 0 judged (33,057 markers in stock rules)
   * - bench, coverage, mutants of the draw
     - 12 runs, 98.66% / 97.76%, 29 of 30 and 19 of 20
     - 12 runs, 98.66% / 97.76%, 29 of 30 and 19 of 20 (the first run: 30
       of 30 and 20 of 20)

The record run's mutants leave release 1.1's two survivors; the first run's
draw caught every mutant. The SRAM gate figures
of 1.6 come from ``spares/report_paths.tcl`` on L89's extraction.

``make swaphold-own-signoff`` passes 24 of 24 items on the database: the
scan shift through all eight chains (the hold flop is flop 865 of chain 1,
where it stood in release 1.5), the reset four-state run with the new
register (its stimulus writes ``CONTROL`` with bit 2 at 0 and never sets
it), targets, clock trees, pin sides and slices. ``make swaphold-views``
passes, with a LEF equal to release 1.5's byte for byte and the same chain
description; ``make swaphold-views-check-faults`` catches all 14 damaged
copies, the pin order against release 1.5's LEF included. The GDS differs
from release 1.5's on 12 of 42 layers, M2 to M7 and V1 to V6, and the
differences touch 16 of the 330 DRC windows (``make swaphold-compare``).
