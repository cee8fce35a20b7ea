Release 1.1: the command clamp ECO
===================================

Release 1.1 adds the command clamp (specification, `Command clamp`) to the
signed-off layout of release 1.0 as a functional ECO. The chip has integrated
1.0's outline, pins, macros, sliced registers and placement, so none of them
may change: the clamp is a few hundred cells added into the gaps of the
routed 1.0 database, and the wiring of the few nets that it rewires.

Sources
-------

The RTL, model, case generator and testbench of release 1.0 stay as they are,
so that ``make`` still rebuilds 1.0 and ``make signoff`` still signs it off.
The change to each is a patch in eco/, which make applies to a copy under
build/eco/src/:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - lane clamp between the round and output registers, the executor's
       ``clamp_enable``, ``COMMAND_LIMIT`` and ``command_clamped``, the top's
       wiring
   * - ``model.patch``
     - the same in the reference model
   * - ``tests.patch``
     - the ``clamp`` case of the case generator
   * - ``tb.patch``
     - the testbench run ``clamp``

Synthesis of the patched RTL, with 1.0's script and settings, gives the
netlist that equivalence judges the ECO against. It is not placed.

Logic change
------------

The new logic is written once more as a small module of its own,
eco/clamp_patch.v, whose inputs and outputs are existing registers and nets
of the 1.0 netlist. It is synthesized alone and added to the database cell by
cell. Its connections are found by query on the database, by register name,
and are listed in eco/clamp_connections.tsv:

.. list-table::
   :header-rows: 1

   * - group
     - connection
   * - clamp, each lane
     - reads the 16 round registers (E6); every functional load of a round
       register moves to the clamped bit, so the output register (E7) and
       with it ``cmd_data`` and the history write-back take the clamped
       command. Scan inputs stay on the round registers.
   * - new registers
     - ``clamp_enable``, ``COMMAND_LIMIT`` (15 bits, reset 0x7FFF) and
       ``command_clamped``, 17 scan flops on the free-running core clock,
       written from the executor's state and command registers and reset by
       the core reset
   * - flag
     - set by a clamped command of either lane in a cycle of the output
       load (``stage_valid[6]``), cleared by a write of 1 to ``STATUS``
       bit 4
   * - read data
     - ``COMMAND_LIMIT``, ``clamp_enable`` and ``command_clamped`` are ORed
       into the result word's data inputs for a register read of 0x0D, 0x00
       and 0x08, where 1.0 reads zero in those bits
   * - error decode
     - a register read or write of 0x0D ends with ``OK``: the high bit of the
       result code input is masked in exactly that case, where 1.0 gives
       ``ERROR``

Every term of the read data and error decode is qualified by the executor's
execute state, the register operation and the result being allowed, so that
no other command and no held result word changes.

Layout
------

The ECO starts from 1.0's final database (run L65) and is one scripted stage:

1. Fill cells are removed. Every 1.0 cell is locked.
2. The patch's cells are created and placed at the mean of the pins that
   each connects, then legalized into the free sites. Only new cells move.
3. The new flops become scan flops, each stitched into the nearest link of
   a core chain, so that the seven core chains stay within 10% of each other.
   A new link that misses hold gets a delay cell, as in the flow.
4. Each new flop is clocked from the nearest leaf of the free-running core
   clock tree.
5. Timing repair on the new and rewired paths at SS and FF, then detailed
   placement of the new cells alone.
6. Incremental global routing of the new and rewired nets, detailed routing,
   fill, and the final database, DEF and GDS.

The ECO's sign-off configuration is a variant of 1.0's that includes the
same locked limits, with a frozen table that keeps 1.0's ports, pins, pin
order, outline and placement, and goals of at most 500 cells added and none
moved.
