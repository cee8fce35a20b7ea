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

Metal-only ECOs on release 1.4
==============================

Once the base layers of a release are at the mask shop, a fix can change
only the metal and via layers. Release 1.4 carries 40 islands of spare
cells for that (floorplan, Release 1.4), and ``flow/eco_metal.tcl`` wires
them into the logic of the routed database. No cell is added, removed,
moved or resized, fill included, and only the nets whose pins change are
routed again. The procedure was tried once, on a change that is not a
release (below).

Procedure
---------

1. **Write the fix in the RTL.** The change goes into patches in eco/ that
   make applies to a copy of the release's sources, with the model, the case
   generator and the testbench, as for release 1.1. The patched bench must
   pass, and it must fail on the release's RTL in the runs that the change
   is meant to reach (compare ``make metaltrial-bench`` and ``make
   metaltrial-bench-faults``). The patched RTL is synthesized with the
   release's script: that netlist is what sign-off's equivalence holds the
   layout to.

2. **Turn it into next-state functions of nets that exist.** For each
   register whose next state changes, write the new D as a function of nets
   of the routed database: the register's own D net as it stands, other
   registers' outputs, and named nets. A register goes by its RTL name
   (``u_cmd.loading_q[8]``). The flops give QN only, so a register's state
   is the complement of its output net. A reset value, for example, has
   priority over every other assignment, so the new D is
   ``rst ? value : D``, one or two gates.

3. **Write the change list.** Each line of the tab-separated list (the
   trial's is ``eco/metaltrial_changes.tsv``) names one spare: a name for
   the change, the kind of spare (``inv``, ``nand2``, ``ao21`` and so on, as
   in ``spare_cells.tsv``), the register it goes beside, its input pins with
   their sources, and the register D pin that its output takes over, or
   ``-``. The sources are:

   .. list-table::
      :header-rows: 1

      * - source
        - net
      * - ``d:REG``
        - the net on the register's D pin before the change
      * - ``value:REG``, ``inverse:REG``
        - the register's state or its complement, from the copy nearest the
          spare behind buffers and inverters
      * - ``spare:NAME``
        - the output of a spare earlier in the list
      * - ``net:NAME``
        - a net by name

4. **Choose the spares.** The stage takes, for each line, the free spare of
   that kind nearest the register. A spare is free while every input is on
   its island's tie and its output is open, so a spare used by an earlier
   fix is never taken again. A fix that fits one island therefore lands in
   the island beside its registers. Check ``spares_used.tsv`` for the
   islands that were taken.

5. **Run the stage.** It reads the routed database and the list, finds every
   source before any edit, takes each spare's inputs off the tie and onto
   their sources, gives each output a net, and moves the register D pins to
   their new nets. It then destroys the wiring of every net whose pins
   changed (the spares' ties too), routes them with the incremental global
   route and detailed routing, and stops if any cell, master, place or
   orientation differs from the start. The final report and GDS merge of
   the stock flow run on the result as a variant of its own, without a new
   fill step.

6. **Close timing.** Sign-off's slack covers the rewired paths. A changed
   path that misses can be mended only with spares: a spare buffer on a
   long new wire, a spare from a nearer island, or a gate less in the
   function. A path that only gained gates gains hold slack, but a path
   from a new source (the reset, in the trial) is new and must be read at
   FF like any other.

7. **Close equivalence and the frozen layers.** Sign-off's equivalence check
   holds the routed netlist to the patched RTL's synthesis, and its frozen
   check holds the base layers (the same cells in the same places, fill
   too), with goals of no cell added, removed, resized or moved.

A fix too large for one island takes the next free spares of the kind,
which lie in the next islands of the region and then in other regions,
since the stage always takes the nearest free one. Every step costs wire,
so the timing of such a fix must be read path by path. An island has four
flops and one clock gate, and a region between 4 (ring node) and 48
(solver) flops. A fix that needs more than that, or a function that spares
can't build, such as a new SRAM port or a wide datapath, is a base-layer
respin: it goes in as a functional ECO like release 1.1's, with new cells
on all layers, or as a new release.

Release 1.6: the held swap, metal only
======================================

Release 1.6 adds ``CONTROL.swap_hold`` (specification, `Held swap (release
1.6)`) to release 1.5 with release 1.5's spares and metal alone. It is the
first real use of the metal-only procedure above and the first that uses a
spare flop. The RTL change is ``eco/swaphold_rtl.patch`` over release 1.3's
sources: a register in the command executor, read and written as bit 2 of
``CONTROL``, and the frame start of the tap control qualified by it, so that
a held frame start neither flips the read set nor disarms the swap.

The change list
---------------

``eco/swaphold_changes.tsv`` names six spares. The nets and pins that it
reads and takes over were found by tracing release 1.5's final netlist, and
``eco/swaphold_query.py`` finds them again before each layout run and stops
it if the list names others (it fails on a list with one pin wrong).

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - connection
   * - ``swap_hold`` register
     - flop, AO22, NOR2
     - The flop's D is ``rst ? 0 : (write of CONTROL ? data[2] : hold)``.
       ``adapt_enable`` and ``clamp_enable`` already have the two select
       nets, ``_39387_`` (a write of ``CONTROL``, or the reset) and its
       complement ``_39386_``, so NOT D is ``rst | write & NOT data[2] |
       NOT write & NOT hold``: an AO22 of the selects with
       ``command_q[2]``'s complement and the flop's own output, and a NOR2
       with the reset. The flop gives NOT hold on its chain link, which
       every other use takes as it is.
   * - read-back
     - OA21
     - Bit 2 of a ``READ_REG`` result is an AND5 (``_51491_``) of terms
       NOT(value and index selected), one group of registers each. Its input
       E, NOT(``BATCH_LENGTH[2]`` and index 0x01), becomes that term AND
       (NOT hold OR index not 0x00), where ``_08229_`` is the index not 0x00
       that ``clamp_enable``'s read already uses.
   * - tap control
     - NAND2, inverter
     - The swap reads the frame start (``_08020_``) on two pins and its
       complement (``_08018_``) on one: the AO332 that forms the read set
       (``_39661_``, B1 and C2) and the OA211 of the armed next state
       (``_68346_``, A1). They move to frame start AND NOT hold and its
       complement. The statistics unit and the input stage keep the frame
       start as it was.

The stage took the nearest free spare of each kind in the control region
(``kind@control`` in the list): the flop, AO22, NOR2 and OA21 from
``spare_control_1`` (30 to 37 um from ``command_q[2]`` and
``result_q[2]``) and the NAND2 and inverter from ``spare_control_0``, 4 to
6 um from the tap control's registers. Without the region the nearest
islands are those of the lanes and the statistics unit, whose spares are
kept for their own fixes.

For this list ``flow/eco_metal.tcl`` gained four things: an output may take
over load pins (``pin:CELL/PIN``) as well as a register's D, an input may
read a spare further down the list (the flop and its next-state gates form
a loop), a spare flop keeps its clock, scan pins and output net, which is
its link on the chain, so only its D leaves the tie, and a kind may be kept
to one region's islands. The trial's list gives the same final DEF as before
(md5 ``a79d0d4c``).

Release 1.7: the statistics mend, metal only
============================================

Release 1.7 mends two faults of the statistics unit on release 1.6 with
release 1.6's spares and metal alone. The RTL change is
``eco/statsfix_rtl.patch`` over release 1.6's sources. The arbiter's ring
access to ``u_acc_lo`` and ``u_acc_hi`` waits on ``stats_busy`` in place of
the pass's requests, because the pass reads a mode in one step and writes
it back a step later with request-free cycles between, and a ring write
granted in such a cycle was overwritten. A pass start that a frame start
has already stopped sets ``stats_overrun`` without raising ``stats_busy``
(specification, Statistics, and Memory access and arbitration).

The change list
---------------

``eco/statsfix_changes.tsv`` names five spares of the statistics region,
found by tracing release 1.6's final netlist. ``eco/statsfix_query.py``
finds the nets and pins again before each layout run and stops it if the
list names others (it fails on a list with one source or one pin wrong).

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - connection
   * - ring wait
     - NOR2, NAND2
     - ``_08105_`` is the OR3 of the init sweep, the solver's request and
       the statistics request. It blocks the ring's take of ``u_acc_lo``
       and ``u_acc_hi`` at pin A of two OR4s (``_39746_``, ``_39748_``),
       and through an inverter it also forms the macros' enables. The two
       OR4 pins move to sweep OR solver request OR running, a NOR2 of the
       first two registers and a NAND2 with ``running_q``'s complement.
       The statistics request implies running, so this is the RTL's
       ``acc_free``, and the ring's take no longer waits on the request's
       long cone. The enables keep ``_08105_``.
   * - stopped start
     - AO21, AO21, inverter
     - ``_23695_`` is the pass start, and in a cycle of start the D net of
       ``stop_q`` carries the stop condition (frame start or a recent frame
       start, and not the reset). The overrun flop's D becomes its old D OR
       start AND that, an AO21. The next state of ``running_q`` is an OA331
       (``_68363_``) whose input C1 is the reset's complement. C1 moves to
       NOT(reset OR start AND the stop condition), an AO21 and an inverter,
       so a stopped start leaves the unit idle.

The stage took the NOR2, NAND2, one AO21 and the inverter from
``spare_statistics_0`` (10 to 15 um from the cells that they feed) and the
other AO21 from ``spare_statistics_1``, 11 um from ``overrun_q``, since an
island has one AO21.

Spares used and left
--------------------

Release 1.5 keeps release 1.4's 40 islands. After release 1.7:

.. list-table:: Spares used / left, by region and kind
   :header-rows: 1

   * - region
     - flop
     - clock gate
     - xor2
     - inv
     - nand2
     - nor2
     - ao22
     - buf
     - ao21
     - oa21
   * - lanes (9 islands)
     - 0 / 36
     - 0 / 9
     - 0 / 18
     - 0 / 27
     - 0 / 27
     - 0 / 27
     - 0 / 9
     - 0 / 18
     - 0 / 9
     - 0 / 9
   * - history (6)
     - 0 / 24
     - 0 / 6
     - 0 / 12
     - 0 / 18
     - 0 / 18
     - 0 / 18
     - 0 / 6
     - 0 / 12
     - 0 / 6
     - 0 / 6
   * - statistics (8)
     - 0 / 32
     - 0 / 8
     - 0 / 16
     - 1 / 23
     - 1 / 23
     - 1 / 23
     - 0 / 8
     - 0 / 16
     - 2 / 6
     - 0 / 8
   * - solver (12)
     - 0 / 48
     - 0 / 12
     - 0 / 24
     - 0 / 36
     - 0 / 36
     - 0 / 36
     - 0 / 12
     - 0 / 24
     - 0 / 12
     - 0 / 12
   * - control (4)
     - 1 / 15
     - 0 / 4
     - 0 / 8
     - 1 / 11
     - 1 / 11
     - 1 / 11
     - 1 / 3
     - 0 / 8
     - 0 / 4
     - 1 / 3
   * - ring (1)
     - 0 / 4
     - 0 / 1
     - 0 / 2
     - 0 / 3
     - 0 / 3
     - 0 / 3
     - 0 / 1
     - 0 / 2
     - 0 / 1
     - 0 / 1

``spare_control_1`` has left three flops, its clock gate, two XOR2, three
inverters, two NAND2, two NOR2, two buffers and its AO21, and no AO22 or
OA21. ``spare_control_0`` has left four flops and everything but one NAND2
and one inverter. ``spare_control_2`` and ``spare_control_3`` are whole.
The next control fix that needs an AO22 or OA21 takes it from island 0, 2
or 3. Release 1.7 used no spare of the control region.
``spare_statistics_0`` has left its flops, clock gate, XOR2s, AO22, OA21
and buffers, two inverters, two NAND2 and two NOR2, and no AO21;
``spare_statistics_1`` everything but its AO21. The other six statistics
islands are whole.
