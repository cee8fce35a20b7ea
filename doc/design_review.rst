Design review
=============

The plan was reviewed before design work by working concrete cases through
it: a full frame and three frames of history, the limits, errors, resets and
mode changes, and the timing, area and pin budgets. A second review of the plan
added five cases. Each finding below was fixed in the specification before the
RTL was written, and each has a testbench run (``+test=NAME``) or a flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A ring reset while a command waits behind a statistics pass, then a new
       command in the first ring cycle after it. The core finishes the old
       command and acknowledges it, the ring takes that acknowledge for the
       new command, and the new command never runs.
     - high
     - The core copies a command when it accepts it, and finishes without
       writing the result or acknowledging when it sees the request fall.
     - ``ring_reset``
   * - R2
     - A core reset inside the acknowledge window. After the init sweep the
       core sees the old request still high and runs the command again, for
       example a staging write into ``u_taps`` from a reset staging register.
     - medium
     - The result word has no reset, a request that has stayed high since the
       sweep's fourth cycle gets ``ABORTED`` and is not run, and every core
       reset sets ``core_reset_seen``.
     - ``handshake_reset``
   * - R3
     - With a separate address register, a tap write would be granted on the
       edge of the last read of a frame and modes 254 and 255 would read
       another pair's taps.
     - medium
     - No address register. Every arbiter decides from the valid of the input
       register, which drives the macro address.
     - ``tap_writes``, ``adapt``
   * - R4
     - A short frame followed at once by the next frame makes a lane read meet
       a write-back on one macro, both at top priority.
     - medium
     - The lane read wins. The write-back is dropped and counted as a frame
       error, and the word stays two frames old.
     - ``short_frames``
   * - R5
     - Batch length 1 with ``pol[n] = 2000`` and ``pol[n-1] = 3000`` gives a
       reflection coefficient of -1.5, which a fractional quotient cannot hold.
       An unchecked divider wraps and writes plausible wrong taps.
     - medium
     - A lag larger than the loaded lag 0 gives the default taps, and every
       divide compares its operands before it starts.
     - ``solver_limits``, model self-test
   * - R6
     - The three 84 um macros are taller than half the core. In the first
       floorplan they blocked the band that the lanes need.
     - high
     - The history macros form a 2x2 block in the north-west, the tap and
       accumulator macros stand in one row along the north edge and the lanes
       run along the south band.
     - placement run in runs/, floorplan check in CI
   * - R7
     - Latency counted from the input register instead of the pin gave 11
       cycles with the spare stages.
     - medium
     - Latency is counted pin to pin and fixed at 8 cycles.
     - ``workload`` (``FIGURE latency_cycles``)
   * - S1
     - A ring ``SWAP`` or ``RELOAD`` during a solver run makes a set active
       that is half old and half new.
     - high
     - The shadow set has one writer at a time. ``RELOAD`` is refused while
       the solver runs or a swap is armed, ``SWAP`` while the solver runs, and
       the solver does not start during a ``RELOAD``.
     - ``solver_limits``
   * - S2
     - A smooth mode whose exact predictor lies outside the tap range gets
       clipped taps with twice the DC gain, and no fallback is counted.
     - high
     - Taps are never clipped one by one. A mode with any tap out of range
       takes the default taps and is counted.
     - ``solver_limits``, model self-test
   * - S3
     - A ring reset clears the command word while the core copies it after a
       request that waited for the init sweep.
     - medium
     - The command stands in a holding register without reset, loaded only
       when a request starts.
     - ``ring_reset``
   * - S4
     - After a short core reset the core writes the abort result while the
       ring is still copying the previous result.
     - medium
     - The core touches neither the result word nor the acknowledge until its
       init sweep ends, and aborts only a request that stayed high
       throughout.
     - ``handshake_reset``
   * - S5
     - The tap format "18 bits with two integer bits" has two readings, with
       ranges of 2 and 4.
     - low
     - The specification fixes Q2.16: 1.0 is ``0x10000`` and the lanes drop
       16 bits.
     - ``workload``, ``solver_limits``

Release 1.1: the command clamp
------------------------------

The clamp's change to the specification and the plan of its ECO
(doc/eco.rst) were reviewed on their own, before the ECO was built, by
working cases at the limits, errors and mode changes through them. The
fixes went into the specification, the interface and the ECO plan, and the
tests into the ``clamp`` and ``ring`` runs of the patched testbench. Run
phases are named as the testbench prints them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A pair of 20000 and -20000 leaves, no beat follows, and the limit is
       then written to 1000. The interface said that every pair on
       ``cmd_data`` from the write's acknowledge on has the new setting,
       which a held pair does not.
     - medium
     - The interface and the specification give the rule for pairs that
       leave with ``cmd_valid`` high; a held pair keeps its value. The first
       new pair is the first that the output register loads at or after
       ``W + 1``.
     - ``clamp`` (held pair)
   * - C2
     - If the output register or the flag loaded under a wider condition
       than ``stage_valid[6]``, a limit write between beats would change a
       held pair or set the flag for a command that never left.
     - medium
     - None needed: in 1.0 the output register loads only with
       ``stage_valid[6]``, and the flag's set term is ``clamp_enable`` and
       ``stage_valid[6]`` and a command outside the range. The specification
       says that only a command that leaves can set the flag.
     - ``clamp`` (dropped beats, flag), equivalence
   * - C3
     - A command that left unclamped under ``L`` = 2000 returns from the
       history as ``cmd[n-1]`` after the limit changed to 500. Clamped again,
       it would change the next frame's history word and POL values.
     - medium
     - The specification states that the clamp acts once, ahead of the
       output register, and that dropped write-backs keep the older word as
       in 1.0.
     - ``clamp`` (history words read back)
   * - C4
     - A core reset turns the clamp off as the loop restarts, and the
       specification did not say whether a register write during the init
       sweep acts before the first frame.
     - low
     - Kept: the reset values keep 1.0's behaviour. The specification says
       that writes wait for the end of the sweep and that software arms the
       clamp before the first frame start and after every core reset.
     - ``clamp`` (core reset, writes during the sweep)
   * - C5
     - A write of 32768 (0x8000) to ``COMMAND_LIMIT`` keeps bits 14:0 and
       sets ``L`` to 0, which makes every command 0.
     - low
     - The specification gives the example.
     - ``clamp`` (registers)
   * - C6
     - ``CONTROL`` holds both enables, so software written for 1.0 that
       writes 1 to start adaptation turns the clamp off.
     - low
     - The specification asks for a read-modify-write of ``CONTROL`` and for
       the limit to be written before the enable.
     - ``ring``, ``clamp`` (registers)
   * - C7
     - "The register operation" in the plan had two readings, and a partial
       decode would let operations 9 and 10, or ``READ_STAGE`` and
       ``READ_SRAM`` with address 0x0D, 0x00 or 0x08, change.
     - medium
     - The plan compares the operation on all four bits and the index on
       all eight, and confirms that 1.0 loads zero data with ``ERROR``.
     - ``clamp`` (decode table), ``ring``, equivalence
   * - C8
     - Clearing the code's high bit gives ``OK`` only from ``ERROR``; an
       ``ABORTED`` or a held result word could change.
     - medium
     - The plan gives the encoding. Only a ``READ_REG`` or ``WRITE_REG`` of
       0x0D, which always ends with ``ERROR`` in 1.0, is masked, in the
       execute state, which ``ABORTED`` never comes from; the result word
       holds in reset.
     - ``clamp`` (held result), equivalence
   * - C9
     - Write strobes taken from the state and command alone could load the
       limit for a ``WRITE_STAGE`` of 13 or an operation 10, which end with
       ``ERROR``, or clear the flag on a ``WRITE_SRAM`` whose data has bit 4
       set.
     - medium
     - The strobes are 1.0's register write with the index compared on all
       bits; a ``WRITE_REG`` stays one cycle in the execute state, so the
       strobe falls on the edge that loads the result.
     - ``clamp`` (strobes), equivalence
   * - C10
     - "Every functional load" of a round register was not defined, so a
       shared buffer or a scan link could move with the clamp.
     - medium
     - Each round register drives one inverter into the output register's
       cone and a scan link; the ECO moves the inverter, keeps the link, and
       lists both in its log.
     - equivalence, scan shift simulation of the ECO netlist
   * - C11
     - The clamp lengthens the E6 to E7 path, new sinks change 1.0's clock
       leaves, and a hold miss on the enable path would move the split one
       pair earlier.
     - medium
     - Sign-off times every path at every corner with the ECO in; setup
       and hold were compared with 1.0's.
     - sign-off (slack, clocks), own clock-tree check
   * - C12
     - The patch's flops could reset otherwise than 1.0's, be made scan
       flops after legalization, or change the chains that the chip's test
       program expects.
     - low
     - The flops are SDFH scan flops with a synchronous reset from the
       start, like 1.0's, and the integration notes give the new chain
       lengths. No ATPG was run, for 1.0 or 1.1.
     - scan shift simulation, views check
   * - C13
     - The plan did not say how the patch's registers pair with the patched
       RTL's, and nothing compared the ECO with 1.0 with the clamp off.
     - low
     - The patch's flops take the names that the patched RTL's synthesis
       gives them. The clamp-off comparison is by simulation: the eleven 1.0
       runs pass on the patched RTL and in sign-off's gate-level runs of the
       ECO netlist. No formal compare against 1.0 with the enable held at 0
       was run.
     - equivalence, gatesim
   * - C14
     - Fill removal could take taps or decaps, the abstract or the timing
       model could change under the chip, and legalization could move new
       cells far from their pins.
     - low
     - Taps stay, and decaps come back with the fill. The ECO's LEF equals
       1.0's, and its timing models were compared with 1.0's arc by arc
       (run record).
     - views check, run record
   * - C15
     - The edge ``W`` and the flag's edge are not visible at the ports.
     - note
     - The clamp case makes both visible: background writes with windows,
       a single split at one pair for both lanes, and clears timed against
       a clamped pair on either side of ``W``.
     - ``clamp``

Release 1.3: the SRAM clock gates
---------------------------------

The RTL change of release 1.3 (``eco/sram_gate.patch``) was reviewed on its
own against the specification, before its tests were written and while the
first layout was being built. The review ran both RTLs side by side on the
bench, each macro's pins compared in every cycle, and read the gate cells'
Liberty tables. Its findings went into the specification's section SRAM
clock gates (release 1.3), the layout's tree step, the gate-level models and
the integration notes. Runs are named as in runs/, and bench runs as the
testbench prints them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The wrapper's ``ICGx1_ASAP7_75t_L`` takes about 146 ps at SS with a
       300 ps edge to drive a macro's 25 fF clock pin, over the macro view's
       transition limit and far over the 40 ps advance.
     - defect
     - The tree step sizes each SRAM gate to ``ICGx4_ASAP7_75t_SL`` (about
       45 ps, 57 ps edge at the pin), and the specification states it. The
       RTL keeps the project's wrapper.
     - L74: sign-off's electrical and clocks checks; the clocking chapter
   * - R2
     - The gate's clock pin runs ahead of the macro's by the gate's delay,
       so its enable has about 40 ps less setup than 1.1's ``ce_in``.
     - risk
     - The specification's timing paragraph says at which edge the enable
       is set up. Worst setup at a gate's enable is +170.7 ps at SS
       (``u_hist_a1`` from ``u_input.started_q``).
     - L74 sign-off slack
   * - R3
     - The enable's hold at FF.
     - risk
     - Worst hold at a gate's enable is +146.6 ps at FF (``u_hist_b1`` from
       ``u_init.sweep_q``), since the gate's clock comes early.
     - L74 sign-off slack
   * - R4
     - The tree step only prints a missed aim, and would hang a netlist
       that lost its gates as an ungated one.
     - risk
     - The release's settings expect seven gates and the step stops
       otherwise (seen on 1.0's netlist). A missed aim is still only
       printed: four picks end up to 14.8 ps late on placement estimates,
       and the routed advances are 37 to 60 ps at SS and 18 to 36 ps at
       FF. Left open.
     - L74; clocking chapter
   * - R5
     - The specification said that no macro is clocked in a core reset. A
       grant of the cycle before clocks its macro at the reset's first edge.
     - defect (text)
     - The specification now says so; the sweep rewrites that word, as in
       1.1.
     - SRAM checker (no edge after a reset's first), ``core_reset``,
       ``both_resets``
   * - R6
     - A ring access cannot reach a macro in the first cycle after a reset.
     - clarification
     - The specification gives the earliest cycle (the fourth after
       ``init_busy`` falls), and the tests reach it for every macro after
       each kind of reset.
     - ``sram_gate`` (first access after a reset), SRAM checker
   * - R7
     - Read data held while the clock is stopped, with another access in
       the next cycle, is not aimed at by any run. On silicon it rests on
       the macro keeping its outputs.
     - risk
     - Ring reads in gaps of one and two cycles and reads around a
       statistics pass. Retention by a real macro is an assumption that the
       integration notes state.
     - ``sram_gate`` (ring read in a gap, behind a pass), SRAM checker
   * - R8
     - No run aims a frame start, a swap and a solver write at the same or
       adjacent cycles.
     - risk
     - Tests of a ``SWAP`` among frame starts and of a solver whose last
       write is followed at once by a frame start.
     - ``sram_gate`` (swap among frame starts, solver beside frame starts)
   * - R9
     - Nothing tests the gating itself: the bench passes with a gate held
       open.
     - risk
     - An SRAM checker bound beside each macro compares it with an ungated
       copy and checks every edge at its clock pin; it catches 15 planted
       faults, three of them invisible to the bench.
     - ``make lowpower-sram-check``, ``make lowpower-sram-check-faults``
   * - R10
     - Nothing compares 1.3 with 1.1.
     - risk
     - 1.3's RTL is proved equal to 1.1's with the simulated SRAM models,
       wrapper by wrapper and at the top with the wrappers as boxes; the
       flat proof of the whole gave no answer in an hour, so the two are
       joined by argument (verification chapter, Equivalence with release
       1.1). The SRAM checker compares every gated macro with an ungated
       copy in every bench run. 1.3's placed netlist is proved equal to its
       own RTL in CI, and its final netlist by sign-off.
     - ``make lowpower-rtl-equivalence`` (and its faults), SRAM checker,
       ``make lowpower-equivalence``, L76 sign-off equiv and rtl
   * - R11
     - The gate-level runs have no model for the sized gate.
     - defect
     - sim/ICGx4_ASAP7_75t_SL.v; the scan shift and reset runs pass on the
       final netlist.
     - L74 own sign-off (24 of 24)
   * - R12
     - A scan shift clocks every macro and loses its contents, as in 1.1,
       and nothing says so.
     - clarification
     - The specification and the integration notes say it, and that a core
       reset and its sweep must follow scan test. At RTL every run passes
       with ``scan_en`` held high. A gate-level shift with the macros'
       contents watched was not run.
     - SRAM checker at ``scan_en`` 1
   * - R13
     - A stuck-at fault that stops an SRAM clock shows only through the
       SRAM, which scan test treats as a black box.
     - risk
     - The integration notes ask for a memory test over the ring or a
       built-in self-test at chip level. No ATPG or memory test exists.
       Left open.
     - none
   * - R14
     - The power saving rests on the fake views' clock energy and the
       bench's idle time.
     - clarification
     - The specification gives the reason with 1.1's figures, and the
       integration notes say that the saving follows the share of enabled
       cycles. No run at a higher frame rate was made.
     - L74 power
   * - R15
     - Wording: an edge exactly with ``ce`` holds only with ``scan_en`` low,
       and the gate counts of the clock gates section and the clocking
       chapter.
     - clarification
     - Fixed in both.
     - none needed
   * - R16
     - The gates' test enable is not timed between shift and capture.
     - clarification
     - As for the older gates; the integration notes ask for a settled
       cycle.
     - none

Release 1.5: the compact die
----------------------------

The floorplan of release 1.5 (doc/floorplan.rst, Release 1.5) changes the
macro arrangement, the channels and the grid, so it was reviewed against the
requirements on its own before the release layout was built. The review had
the chapter, the scripts, the floorplan database and the first global
placement of L84, and worked the outline, the channels' tracks against the
macros' pins, the band's rows against the slice columns, the read paths
against the period, the strap columns against the dense rows and the
islands' places. It ran its own global route and placement-based timing.
Runs are named as in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Island ``spare_solver_8`` stood over an M5 pair in the strip east of
       ``u_acc_hi`` (x 206.874 to 209.736 um against straps at 207.924 to
       208.236 um). The islands keep clear of the 20% rows under the pairs,
       which ended at the band's top, and the strip reaches the north edge.
     - defect
     - The 20% rows under every pair run up to the north edge
       (``flow/slices_compact.tcl``). Release 1.4 has the same fault
       (``spare_solver_9`` over a pair at x = 224.2 um); it is released and
       left as it is.
     - L87, every island 0.85 um or more from a strap
   * - C2
     - The specification fixes the outline at RTL freeze from 56% starting
       utilization; release 1.5 starts at 62.6% (62.1% by release 1.0's
       measure) and reaches 64% placed at global placement.
     - deviation
     - The release is asked for on a die of at most 31,500 um2, which no
       outline at 56% gives. The floorplan chapter says so, and the
       floorplan and target checks hold 1.5 to its own outline's 62.6%.
       The die-area limit of the locked limits is met.
     - floorplan check, own target check (L87)
   * - C3
     - The accumulator channel held one M7 strap group and two M5 pairs, so
       at 14 um it had 866 tracks for 790 nets (9% free), not the 12% that
       the plan gave. The history count of 1,364 nets was read on a routed
       database, where repair had split the write bus; the netlist has
       1,316.
     - risk, document
     - Channel 14.5 um (902 tracks, 12% free), taken from the solver's
       strip; counts from the floorplan database, with the straps.
     - L86, L87 global route, no overflow in the channels
   * - C4
     - ``scan_in[1]`` and ``scan_out[7]`` stood under M5 straps, which
       their wires meet 1.6 um into the die.
     - risk
     - A south pin within 0.2 um of a pair moves east until it is 0.2 um
       clear. With the grid's final phase no pin is that close.
     - L87 pin positions
   * - C5
     - The third tap read column ended 0.756 um from the first operand
       column, below the 1.08 um gap, and the tightest horizontal gcells of
       the band were there.
     - risk
     - Tap read columns that would come within two gaps of the operand
       block are centred on the mouth (first column at 94.86 um).
     - L86, L87
   * - C6
     - With pairs every 10.8 um from the old phase, the pairs at 78.3 and
       110.7 um, beside which L83 overflowed, stay.
     - risk
     - Both phases were routed (L85, L86); the one with the first strap
       5.7 um into the core left 2 edges over, none beside a pair, and was
       taken.
     - L85, L86
   * - C7
     - The drop table took the rails midway between feeds, but the rails
       run 6.5 um east of the last pair with one feed: 0.78 mV at their
       end, 5.2 mV (0.74%) in all.
     - document
     - Table corrected.
     - L87 IR drop
   * - C8
     - Figures of the chapter against the database: the back-to-back gap is
       0.446 um, not 0.432; the columns stand a little east of their aims
       where they clear a pair; 526 rows give 31,666 um2; an island has
       3.8 um beside it between pairs.
     - document
     - Corrected.
     - none needed

The review could not check routing after the tree and repair, the
multipliers' timing after repair (on the unrepaired placement of L84 it read
-33 ps) or the drop with real power; L87's sign-off covers all three.

Release 1.6: the held swap
--------------------------

The specification of ``CONTROL.swap_hold`` (specification, Held swap
(release 1.6)) was reviewed against the requirements of the change before
the RTL patch, by working cases through it cycle by cycle against release
1.3's RTL, the crossing constraints and the clock insertions of the
integration notes. Two probes on single release 1.3 modules gave the
figures marked below. The first version of the section gave the latency
from the ring update to the write, the band and its table, the waiting
batch and both resets; every finding below changed it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Nothing told the chip to set the bit again after the common swap.
       A batch that waited on the held swap starts its solver in the cycle
       after the release; with every mode falling back it arms the next
       swap about 5,890 cycles later (probe on the solver alone; the bench
       measures 5,891 in the block), and that
       bank takes it alone while the bit is still 0. Shifting 16 new words
       takes 1,024 ring cycles, about 5,430 core cycles.
     - high
     - The section gives the earliest next arm and the procedure: shift the
       words that set the bit right after the release and update as soon
       as they are in. The integration notes list it as step 4.
     - ``swap_release`` checks in the ``swap_hold`` run: the arm at 5,891
       cycles (at least 5,888), and the bit set again before it holds the
       next swap; fault ``solver_arms_early``
   * - R2
     - ``adapt_enable`` cleared while a completed batch waits: the waiting
       run ignores it and still runs after the release, which the text
       read as dropped.
     - medium
     - Stated, with ``FALLBACK_COUNT`` unchanged during the wait and
       ``LOADING`` and the default taps read as the run goes.
     - ``swap_hold`` case, adaptation cleared during the wait; fault
       ``start_needs_adapt``
   * - R3
     - ``SWAP`` twice was not covered, nor a ``SWAP`` whose arm meets the
       frame start that takes the swap: that arm is kept, and the sets flip
       back at the next frame start.
     - medium
     - Both stated, with the arm latencies (``SWAP`` from X + 2, the solver
       two cycles after its last write is granted); the chip sends no
       ``SWAP`` around a release. The interface's table of meeting requests
       gains the row.
     - ``swap_hold`` case, two ``SWAP`` while held and timed ``SWAP`` against
       the taking frame start; faults ``second_swap_kept``,
       ``swap_arms_late``, ``swap_arms_early``
   * - R4
     - The band holds only if every bank samples ``ring_update`` at the same
       ``ring_clk`` edge, gets each frame's first beat in the same cycle and
       sees the two clocks at nearly the same phase. None was stated.
     - medium
     - Stated as chip conditions in the section and the integration notes;
       a larger skew widens the band at both ends.
     - not simulated: the RTL bench has one bank and ideal clocks
   * - R5
     - The derivation misnamed the crossing bound (it runs from the ring
       flop's clock pin to the first stage's data pin), did not say that the
       ``ring_clk`` tree is shorter than the ``clk`` tree, and counted a late
       first stage twice.
     - low
     - Derived again: the write falls after U + 3T - 0.3 ns and by U + 5T;
       the band (U + 2T, U + 6T) keeps about a period of margin at each end
       (the first version's band was U + 7T).
     - the timed writes of ``swap_hold`` (latency S + 3, failing at S + 2
       and S + 4); the band's margins by review only
   * - R6
     - The latency assumed an idle executor. After a ring reset alone the
       ring takes an update at once while the core may still finish an
       accepted command (up to about 530 cycles), so a release then lands
       late in that bank.
     - medium
     - The chip completes one command in every bank after a ring reset and
       before a release.
     - ``swap_release`` checks: a ring reset cutting an SRAM read, one
       ``NOP``, a timed clear; fails without the ``NOP``
   * - R7
     - A ring reset around the releasing update can leave some banks
       released and others held, and software cannot tell without reading
       back.
     - medium
     - The section states the outcome, and the chip keeps ``ring_rst_n``
       high around a release and reads ``CONTROL`` back after any ring
       reset.
     - ``swap_hold`` case, ring reset after and before the clear's update
       (seen to fail on model changes only)
   * - R8
     - A core reset of one bank clears its bit, and nothing told software
       to set it again.
     - medium
     - Software writes ``CONTROL`` again after the sweep, and whenever it
       finds ``core_reset_seen``, as step 1 of the procedure.
     - ``swap_hold`` case, the bit written again after a core reset (seen to
       fail on a model change only)
   * - R9
     - "``BATCH_COUNT`` keeps ``BATCH_LENGTH`` + 1" fails when
       ``BATCH_LENGTH`` changes, and "``SOLVER_PAIR`` reads 128" when a
       ``SWAP`` armed the swap.
     - low
     - The count that completed the batch, and the last run's values.
     - ``swap_hold`` case, waits armed by the solver and by ``SWAP`` with
       ``BATCH_LENGTH`` rewritten; fault ``batch_rechecked``
   * - R10
     - Older text said the first frame start with a swap armed takes it,
       the ``SWAP`` row said "at the next frame start", no row covered a
       ``swap_hold`` write meeting a frame start, and "behaves as release
       1.5" ignored software that wrote bit 2 as 1.
     - low
     - All four corrected.
     - none needed
   * - R11
     - Row 1 of the band table assumed that frame F + 1 starts late enough.
     - low
     - The row now says so.
     - ``swap_hold`` case, a clear in the cycle of a one-beat frame's start
       (seen to fail on a model change only)
   * - R12
     - The text did not say that an armed swap cannot be withdrawn.
     - low
     - Stated.
     - ``swap_hold`` case, ``STATUS`` after ``SWAP`` and a refused
       ``RELOAD``; faults ``swap_disarmed_by_swap``, ``reload_disarms``
   * - R13
     - A citation without its document and section, and an "it" that the
       new sentence made ambiguous.
     - low
     - Corrected.
     - none needed

The review did not read the new RTL, run a simulation of 16 banks or the
block's own bench. The band rests on arithmetic and on the single-bank
latency that the bench checks.
