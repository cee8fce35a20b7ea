L79: metal-only trial on release 1.4, LOADING reset 0x0080
==========================================================

The trial changes the reset value of ``LOADING`` (register 0x02) from 0x0100
to 0x0080 with spares of release 1.4's base layers alone. It is not a
release. ``make metaltrial-final`` patches release 1.3's sources
(``eco/loading_*.patch``), synthesizes the trial's RTL, runs
``flow/eco_metal.tcl`` with ``eco/metaltrial_changes.tsv`` on 1.4's routed
database (L78), and the stock final report and GDS merge as the variant
``metaltrial`` (18 seconds from 1.4's database at 8 threads).

The change list
---------------

``loading_q`` resets with priority over every write, so a bit's new D is
``rst ? new : D``. Bit 8 now resets low (``D & !rst``, an inverter and a
NOR), bit 7 high (``D | rst``, a NOR and an inverter). The core reset
``rst`` is the complement of the reset synchronizer's second stage, which
the list names as ``inverse:u_core_reset_sync.sync_second_q``; the stage
took its buffered copy nearest the spares (net ``_08051_``).

.. code-block:: text

   eco_metal: bit8_old_low on spare_control_0_inv2 (inv, island spare_control_0, 1.5 um from u_cmd.loading_q[8])
   eco_metal: bit8_reset on spare_control_0_nor20 (nor2, island spare_control_0, 1.4 um from u_cmd.loading_q[8])
   eco_metal: bit7_set_low on spare_control_0_nor21 (nor2, island spare_control_0, 1.1 um from u_cmd.loading_q[7])
   eco_metal: bit7_reset on spare_control_0_inv1 (inv, island spare_control_0, 2.1 um from u_cmd.loading_q[7])
   eco_metal: 4 spares used, 8 nets routed again

All four spares come from one island of the control region, beside the two
registers. The eight nets routed again are the four new ones
(``eco_bit8_old_low``, ``eco_bit8_reset``, ``eco_bit7_set_low``,
``eco_bit7_reset``), the old D nets of the two bits (``_22868_``,
``_22841_``), the reset copy (``_08051_``) and the island's gate tie
(``spare_control_0_tie_gates``), which lost four pins. The incremental global
route laid 103 um of wire, and detailed routing ended with no marker. The
registers keep their names, so bit 8 is still named
``u_cmd.loading_q[8]$_SDFFE_PP1P_`` although it now resets to 0.

Sign-off
--------

``make metaltrial-signoff SIGNOFF_ARGS=--record`` (20 minutes 57 seconds at
8 threads) gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  bench        16 of 16 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 710 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS goshawk_mfb-metaltrial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Frozen figures against release 1.4's final DEF
   :header-rows: 1

   * - figure
     - value
   * - ports, pins, pin order, outline, base layers
     - 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 8

Equivalence holds the routed netlist to the synthesis of the trial's RTL
(35,117 cells), and the RTL check holds it to the trial's RTL, 659 of 20,593
points on random runs as for every release. The bench runs the trial's 12
runs with its cases, and coverage and mutants are release 1.3's (98.66% of
lines, 97.76% of branches, the same two survivors).

.. list-table:: Slack of the rewired paths, ``func``, on sign-off's extraction
   (``make spares-paths``), ps
   :header-rows: 1

   * - path
     - release 1.4, SS setup
     - trial, SS setup
     - release 1.4, FF hold
     - trial, FF hold
   * - ``loading_q[8]`` D
     - +259.1
     - +219.4
     - +43.7
     - +57.9
   * - ``loading_q[7]`` D
     - +271.7
     - +236.3
     - +41.6
     - +52.4
   * - the other 14 bits of ``loading_q``
     - +269.1
     - +269.2
     - +34.8
     - +34.8

The worst setup path to both bits is still the write from ``command_q``,
now through the island, 35 to 40 ps slower. The worst hold path of each bit
is its own hold loop, 11 to 14 ps longer through the spares. The other bits
are unchanged. The block's setup and hold slack are 1.4's, +66.6 ps
at SS and +16.7 ps at FF, and power is 23.131 mW (1.4: 23.131 mW) with an
IR drop of 0.373%.

``make metaltrial-own-signoff`` passes 24 of 24 items on the trial's
database (scan shift through all eight chains, reset X-propagation, targets,
clock trees, pin sides, slices).

Not done here: no DRC draws beyond sign-off's default one, no views of the
trial, and no rebuild of the trial in a clean clone. The trial's row in
runs/signoff.csv comes from this run.
