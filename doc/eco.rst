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
     - the ``clamp`` case of the case generator, the ``ring`` case on the
       1.1 register map, and the generated 1.1 cases themselves
   * - ``tb.patch``
     - the testbench run ``clamp``, with every case read from the copy

The patched generator must write the committed 1.1 cases as they stand,
and, with the clamp off, 1.0's cases byte for byte: the six that the ECO
keeps, and 1.0's ring case under the name ``ring_1_0``, since the bench's
``ring`` case follows the 1.1 register map (``make eco-vectors``).

Synthesis of the patched RTL, with 1.0's script and settings, gives the
netlist that equivalence judges the ECO against. It is not placed.

Logic change
------------

The new logic is written once more as a small module of its own,
eco/clamp_patch.v, whose inputs and outputs are existing registers and nets
of the 1.0 netlist. It is synthesized alone (263 cells, 17 of them flops) and
added to the database cell by cell. Its connections are found by query on
the database, by register name, and are listed in eco/clamp_connections.tsv.
Every 1.0 register stores its value and drives it inverted on QN, so the
patch reads the complement of each register and gives the complement of
each lane's clamped command.

.. list-table::
   :header-rows: 1

   * - group
     - connection
   * - clamp, each lane
     - reads the QN nets of the 16 round registers (E6). Each such net drives
       one inverter into the output register's D cone (E7) and a scan link
       (the next flop's SI, or a delay cell that feeds only SI pins). The
       inverter moves to the clamped bit and the scan link stays. The
       history write-back takes ``cmd[n]`` from the output register, so it
       needs no change. The ECO log lists every pin that moved or stayed.
   * - new registers
     - ``clamp_enable``, ``COMMAND_LIMIT`` (15 bits, reset 0x7FFF) and
       ``command_clamped``: scan flops (SDFH, synchronous reset like every
       1.0 register) on the free-running core clock, named as the patched
       RTL's synthesis names them
   * - write strobes
     - as 1.0's register write: execute state, operation ``WRITE_REG`` on
       all four bits and the index on all eight bits (0x00 for
       ``clamp_enable`` from data bit 1, 0x0D for ``COMMAND_LIMIT`` from
       data bits 14:0, 0x08 with data bit 4 for the clear of the flag). In
       1.0 a ``WRITE_REG`` stays one cycle in the execute state, so the
       strobe falls on the edge that loads the result word.
   * - flag
     - set by ``clamp_enable`` and ``stage_valid[6]`` and a command of either
       lane outside ``-L`` to ``L``, which is exactly when a clamped command
       enters the output register; a set wins over the clear
   * - read data
     - ``COMMAND_LIMIT``, ``clamp_enable`` and ``command_clamped`` are ORed
       into the D nets of result bits 14:0, 1 and 4 for a ``READ_REG`` of
       0x0D, 0x00 and 0x08 (operation and index compared on all bits). 1.0
       loads zero data for an unknown index and reads zero in bit 1 of
       ``CONTROL`` and bit 4 of ``STATUS``, so the OR gives the new value
       and changes nothing else.
   * - result code
     - the codes are ``OK`` 0, ``REFUSED`` 1, ``ERROR`` 2 and ``ABORTED`` 3.
       A ``READ_REG`` or ``WRITE_REG`` of 0x0D always ends with ``ERROR`` in
       1.0, so clearing the code's high bit in exactly that case gives
       ``OK``. ``ABORTED`` comes only from the sweep state, which the term
       excludes.

Every term of the read data and result code is qualified by the execute
state, the operation, the result being allowed (the synchronized request
high and the command not abandoned) and the core not being in reset, since
the result word has no reset and holds during a core reset. Without the last
term equivalence failed on the 16 result bits that the patch drives, which
is how it was found.

Layout
------

The ECO starts from 1.0's final database (run L65) and is one scripted stage:

1. Fill cells are removed. Every 1.0 cell is locked.
2. The patch's cells are created, with its flops as scan flops from the
   start, and placed at the weighted mean of the pins that each connects
   (nets that reach 1.0 cells weigh four times as much). Only new cells move
   when they are legalized.
3. Each new flop is clocked from the leaf of the free-running core clock
   tree of the nearest register on it, takes that register's scan enable,
   and is stitched in ahead of the nearest core-chain register, so that the
   seven core chains stay within 10% of each other. A new link that misses
   20 ps of hold (30 ps between two leaves) gets the smallest delay cell
   that covers it, as the flow's scan order does.
4. Buffers on the new long nets, legalization, incremental global routing of
   the new nets and of every 1.0 net whose pins changed, and detailed
   routing.
5. A timing round on extracted wires at SS and FF: setup repair to 20 ps and
   hold repair to 5 ps, both of which have found nothing to do so far.
6. Fill, and the final database, DEF and GDS, by the flow's own steps.

The ECO's sign-off configuration is a variant of 1.0's that includes the
same locked limits, with a frozen table that keeps 1.0's ports, pins, pin
order, outline and placement, and goals of at most 500 cells added and none
moved.
