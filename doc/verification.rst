Verification
============

The reference model (model/) came first, from the specification. It is
bit-exact and transaction-level: it takes the same scenario files as the
testbench and predicts every command pair and every ring result. Its own
self-tests include the specification's worked examples and a comparison of the
solver with an exact floating-point solve over 200 random systems (within one
step of the tap format).

The testbench (tb/goshawk_mfb_tb.sv) was written from the specification and
the interface alone. It replays the generated cases in tests/cases/ and checks
each command at exactly 8 cycles after its beat, and it has four directed runs
whose outcomes follow from the specification.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - sustained frames with passes, overruns and saturation; latency and frame
       figures; lags read back after an early overrun
   * - ``adapt``
     - a full adaptation: passes, solver, swap, new taps, fallback count
   * - ``ring``
     - every register, staging segment, macro and error case over the ring
   * - ``short_frames``
     - short frames, extra beats and the write-back collision (review R4)
   * - ``tap_writes``
     - tap writes pending across first and last beats and gaps (review R3)
   * - ``solver_limits``
     - fallbacks, refused ``RELOAD`` and ``SWAP``, near-rounding modes
       (reviews R5, S1, S2, S5)
   * - ``core_reset``
     - core resets in mid-frame, beats during the init sweep
   * - ``ring_reset``
     - ring resets in each cycle of a handshake and behind a statistics pass
       (reviews R1, S3)
   * - ``handshake_reset``
     - a core reset at every offset across a handshake (reviews R2, S4)
   * - ``both_resets``
     - both resets together and overlapping, from a random start state
   * - ``reload_solver``
     - a batch that completes during a ``RELOAD``

Results
-------

The figures below are from sign-off's bench, coverage and mutant checks on
the RTL of the commit that added the survivor tests.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all 11 runs pass, about 5 s of simulation in all
   * - coverage
     - 98.6% of lines, 97.7% of branches
   * - mutants, all modules
     - 30 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught

One mutant survives. It holds the statistics unit's ``~solver_busy`` start
term at 1. That term is redundant: the solver only starts once the batch is
complete, and the batch flag is cleared by the solver's done pulse one cycle
before ``solver_busy`` falls, so the flag already blocks every pass while the
solver runs. No sequence at the ports can tell the two apart, and the proof
that the sign-off tool tries did not finish within its time limit.

Not covered
-----------

* ``FALLBACK_COUNT`` saturation would need about 256 solver runs and is not
  simulated.
* The solver's fallbacks for ``E <= 0`` and for a predictor coefficient out of
  range can never fire (the divider's check and ``|k| < 1`` bound them), so no
  test reaches them.
* A metastable request or acknowledge is not modelled. The crossings are held
  to their schemes by sign-off's crossing check.

Release 1.1: the command clamp
------------------------------

The clamp came first into a copy of the model, then into the testbench,
both from the specification's Command clamp section, and the RTL came
after. The model, case generator and testbench changes are patches in eco/
(doc/eco.rst); ``make eco-sources`` applies them to a copy under
build/eco/src, and the ECO's sign-off configuration runs that copy.

With the clamp off, the patched model writes 1.0's cases byte for byte
(``make eco-vectors``), so the eleven 1.0 runs check 1.0's commands on the
patched RTL. The ring run is the one 1.0 run whose expectations change: its
case follows the 1.1 register map (0x0D reads and writes, ``CONTROL`` bit 1
reads back), and 1.0's version of it is kept as ``ring_1_0`` for that
comparison only. The new run is ``clamp``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``ring``
     - as in 1.0, on the 1.1 register map, with every unknown index from
       0x0E to 0xFF, operations 9 and 10 on the clamp's indices and the
       data bits of every ``ERROR`` result (review C7)
   * - ``clamp``
     - register reset values, masks and write-one-to-clear; clamp off with a
       small limit against 1.0's commands; ``L`` at 0x7FFF (-32768 becomes
       -32767), 0, mid-range and the review's table of values; changes of
       the limit and the enable within a frame, in the foreground (exact
       pair) and in the background (one split for both lanes, never
       reverting, new setting after the result); the sticky flag against
       runs of clamped beats and clears timed on either side of the write's
       edge; the feedback through the history into frame n+2 and the lags,
       and the history words read back; a core reset and a ring reset with
       the clamp on; dropped beats; writes issued during the init sweep;
       a held result word; commands that must leave the limit and the flag
       alone (review C1 to C9, C15)

The clamp run was seen to fail on 1.0's RTL and on 18 faults put into the
clamp and the executor by hand, among them a limit compared with ``>=``,
the clear winning over a same-cycle set, the settings read one cycle late
and the history keeping the unclamped command. The model gained nine self-tests, each seen
to fail once on a wrong input.

The figures below are from sign-off's bench, coverage and mutant checks of
the ECO's configuration (goshawk_mfb-clamp) at commit 7486eac.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all 12 runs pass, 3.7 s of simulation in all
   * - coverage
     - 98.7% of lines, 97.8% of branches; no uncovered line is in the clamp
   * - mutants, all modules
     - 29 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught

Two mutants survive. One is 1.0's redundant statistics term above. The
other inverts the scan enable of the lanes' clock gate, so that the lane
clock runs in every cycle. No port shows it: the output register loads only
with a valid stage, the flag's set term has the same condition, and the
write-back samples the lane registers only while stages are valid. The
mutant was put in by hand and all twelve runs passed. With other draws
(``--seed 2`` and ``--seed 3``) the bars were still met (27 and 26 of 30, 15
and 17 of 20); none of their survivors lies in the clamp logic, and those in
1.0's logic were not answered.

Not covered in release 1.1: the core's acknowledge and the registers'
write strobes are not visible at the ports, so the edge ``W`` is measured
from the case's own background writes; no formal comparison of the ECO
netlist with 1.0's with the clamp held off was run.

Release 1.2: the speed grade
----------------------------

The speed grade runs release 1.1's bench, cases and patched RTL unchanged;
the bench, its cases and the ECO's bench and case patches are held equal to
the locked copies by sign-off's lock check. Its design description
(``grade/design.py``, written to build/g1150/design.json) gives ``clk`` a
period of 0.869 ns, so sign-off runs every bench run with
``+period_ns=0.869``, the workload included, and takes the power from that
run at the signed-off period (44.05 mW at TT, L69).

On L69 the twelve runs passed on the RTL, on the synthesized netlist and on
the final netlist from three random starts and from all ones, with 8 cycles
of latency and 128 cycles a frame. Coverage was 98.7% of lines and 97.8% of
branches, and 29 of 30 mutants and 19 of 20 control mutants were caught; the
survivors are release 1.1's two, since the RTL is the same. The final netlist
is equal to the synthesized one (sign-off's ``equiv``), and the project's own
scan shift and four-state runs passed on the speed grade's database.

Release 1.3: the SRAM clock gates
---------------------------------

Release 1.3 keeps release 1.1's function and clocks each of the seven SRAM
macros through a gate of its own, opened by the macro's chip enable ``ce``
and, for test, by ``scan_en``. Nothing at the ports changes, so release 1.1's
twelve runs stay as they are and must still pass. The new tests were written
from the specification's sections SRAM clock gates (release 1.3) and Memory
access and arbitration, before the RTL change was read. They go where a
stopped clock could matter: read data taken while the macro's clock is
stopped, a macro accessed in the cycle right after a ring access, the first
accesses after each kind of reset, and tap-set swaps that meet frame starts
and solver writes.

The new case and its generator are in eco/sram_gate_cases.patch and the
bench change is in eco/sram_gate_bench.patch. Both apply after release 1.1's
patches and the RTL change, in release 1.3's own copy (``make
lowpower-sources``, build/lowpower/src). The locked bench and release 1.1's
patches are untouched, and ``make lowpower-vectors`` checks that the patched
generator writes the new case as committed and release 1.1's cases byte for
byte.

New tests
~~~~~~~~~

The bench takes at most twelve runs and release 1.1 already has twelve, so
the new run gets no slot of its own. It follows ``core_reset`` in the same
simulation: the design description's entry becomes
``+test=core_reset +then=sram_gate``, and the bench starts ``sram_gate`` with
a core reset once ``core_reset`` has passed.

.. list-table::
   :header-rows: 1

   * - part of ``sram_gate``
     - what it checks
   * - generated case ``sram_gate``
     - gaps of 1 to 4 idle cycles at the column boundary and at both ends of a
       frame, beats 1 to 3 idle cycles apart, one-beat frames 1 to 10 idle
       cycles apart, shadow tap words written in the one idle cycle before a
       frame start, a ``RELOAD`` over one-beat frames two cycles apart, a
       swap, statistics passes, and every macro read back. Every idle cycle
       stops the history and tap clocks, and every command is compared with
       the reference model.
   * - ring read in a gap
     - a ``READ_SRAM`` of ``u_taps`` and of each history macro whose request
       waits behind the lane reads and takes a gap of one idle cycle (the
       lane read of the next pair follows in the very next cycle) or of two
       (the staging register takes the word while the macro's clock is
       stopped, and the lane read follows in the next cycle)
   * - ring read of the bank being written
     - a ``READ_SRAM`` of each history macro in the bank that the frame
       writes. It must also pass over the gap, where a write-back holds the
       macro, and returns the frame's own word.
   * - ring write in a gap
     - a ``WRITE_SRAM`` of ``u_taps`` in a gap, and of each history macro in
       the cycle that a gap leaves free of write-backs, followed at once by
       the next write-back. A ``WRITE_SRAM`` of each history macro that the
       lanes leave alone, which must wait until the shared write-data
       register is free of write-back words, after the frame.
   * - ring read behind a pass
     - 26 ``READ_SRAM`` commands of ``u_acc_lo`` and ``u_acc_hi`` sent as a
       statistics pass starts, moved one clock period at a time against the
       ring clock, so that the read lands right before the pass's first
       access or one idle cycle before it. The word must be the mode's lags
       from before or after the pass.
   * - first access after a reset
     - a ``READ_SRAM`` and a ``WRITE_SRAM`` to every macro as the first
       command after a core reset alone, a ring reset alone, both resets
       together, and both overlapping (the ring released first, the core
       held 250 cycles), 56 resets in all, each access checked by reading
       the word back
   * - swap among frame starts
     - a ``SWAP`` sent while a one-beat frame starts in every cycle, so that
       its arm meets a frame start in the same cycle
   * - solver beside frame starts
     - a solver run of fallbacks whose 128 tap writes can only take the one
       idle cycle between frames of consecutive beats, so that its last
       write is followed by a frame start in the next cycle. A swap armed
       before the batch completes holds the solver until the first frame
       streamed takes it.

Every word read over the ring is compared in all its segments. In the last
two parts every residual is +32767 and only tap 0 is set, so each POL value
saturates and each command shows only the tap set that its frame read (7FFF
for unity, 4000 for one half). The bench accepts either set in the frames
where the swap may fall, and fails unless every frame keeps one set and the
set changes exactly once.

The ring reaches a macro only as early as the protocol lets it:

.. list-table::
   :header-rows: 1

   * - reset
     - first ring access granted
   * - core reset alone, or both resets with the core released last
     - 3 cycles after ``init_busy`` falls (4 for a history write, which first
       loads the write-data register), the earliest that the executor allows
   * - ring reset alone
     - about 354 ``clk`` cycles after the reset ends: the empty node takes 64
       shifts, so the update comes in the 65th ring cycle
   * - both resets released together
     - 142 to 144 cycles after ``init_busy`` falls, when that update arrives

The cycle counts come from the checker's monitor below.

SRAM checker
~~~~~~~~~~~~

The sign-off bench also runs on flat netlists, so it cannot look at a macro's
clock pin. ``make lowpower-sram-check`` therefore runs every bench run
of the design description on the release 1.3 RTL with a checker
(tb/sram_check) bound into each SRAM wrapper and a monitor bound into the
top, once with ``scan_en`` low and once held high (``+scan_en=1``), 24 runs
in all. The checker holds a shadow copy of its macro, clocked by the free
``clk`` and acting on ``ce`` and ``we`` as release 1.1's macro did, and fails
when:

* the real macro's read data differs from the shadow's in any cycle;
* the macro's clock pin has an edge in a cycle with ``ce`` and ``scan_en``
  low, no edge in a cycle with ``ce`` or ``scan_en`` high, more than one
  edge, an edge while ``clk`` is low, or an unknown value once ``ce`` is
  known.

The monitor fails on any macro edge from the second edge of a core reset on
while ``scan_en`` is low, and counts the coverage of the new tests. The
target fails unless every run passes and the runs together reach, for every
macro, a ring access near a sweep's end and after a ring reset, a ring read
followed at once by another access, and a ring read followed by one stopped
cycle and then an access; for the history and tap macros, a ring write
followed at once by another access; a solver's last write followed by a
frame start; a ``SWAP`` arm in the same cycle as a frame start; and, in the
``scan_en`` runs, every macro clocked in cycles where only ``scan_en`` opened
its gate.

``make lowpower-sram-check-faults`` plants faults in copies of the RTL
under build/lowpower/sram-faults and passes only when the checker itself reports
every one. Each of five faults goes into each of the three wrappers:

.. list-table::
   :header-rows: 1

   * - fault
     - first report of the checker
     - the 12 bench runs alone
   * - enable tied high
     - edge with ``ce`` and ``scan_en`` low, in ``workload``
     - all pass
   * - macro on the free clock (gate left out)
     - edge with ``ce`` and ``scan_en`` low, in ``workload``
     - all pass
   * - test enable tied low
     - no edge with ``scan_en`` high, in ``workload`` at ``scan_en`` 1
     - all pass
   * - enable delayed by a cycle
     - unknown clock pin, then no edge with ``ce`` high, in ``workload``
     - fail
   * - enable of writes only (``ce & we``)
     - read data or edge mismatch, in ``workload``
     - fail

All 15 were caught. For the first three, all twelve bench runs were also run
without the checker on each of the nine faulty copies, and every one passed:
those faults are invisible at the ports, which is why the checker exists.

Results
~~~~~~~

The figures below are from sign-off's design, bench, coverage and mutant
checks on release 1.3's description with the tests' patches applied, run
while the tests were written (runs tb13b-2 to tb13b-10, in a copy of the
sources of their own). tb13b-8 has the final patches, and tb13b-2 is the
same without the ``sram_gate`` run, from an earlier version of the patches,
for comparison. The record run L76 repeats the default draw on the
committed patches.

.. list-table::
   :header-rows: 1

   * - check
     - tb13b-8 (with ``sram_gate``)
     - tb13b-2 (without)
   * - design
     - 14 of 14 items, 12 runs
     - 14 of 14 items, 12 runs
   * - bench
     - all 12 runs pass, 7.9 s of simulation
     - all 12 runs pass, 7.3 s
   * - coverage
     - 98.66% of lines, 97.76% of branches
     - 98.66% of lines, 97.76% of branches
   * - mutants, all modules
     - 29 of 30 caught
     - 29 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught (2 more proved equivalent)
     - 19 of 20 caught (2 more proved equivalent)

The two survivors are release 1.1's: the redundant ``~solver_busy`` term of
the statistics start, and the lane gate's scan enable inverted. The report
names the second by the net ``u_acc_hi.u_clock_gate.scan_en``, but that is
only Yosys's name for the top's ``scan_en``, and the mutated pin is
``u_lane_gate``'s. One mutant of the draw lies in the new gate wiring
(``u_hist_b1``'s gated clock inverted at its macro), and ``short_frames``
catches it.

Two other draws were run on the final patches, and both met the bars:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
   * - ``--seed 2``, before the last two tests (tb13b-3)
     - 27 of 30
     - 15 of 20
   * - ``--seed 2`` (tb13b-9)
     - 27 of 30
     - 16 of 20
   * - ``--seed 3``, before the last two tests (tb13b-7)
     - 28 of 30
     - 17 of 20
   * - ``--seed 3`` (tb13b-10)
     - 29 of 30
     - 17 of 20

The earlier draws left two survivors in the arbitration of ring accesses to
the history macros: the write-data register's ``~valid_q[7]`` term held at
1 (seed 2) and ``u_hist_b0``'s busy term held at 0 (seed 3). The ring write
beside write-backs and the ring read of the bank being written were added
for them. Each was first seen to fail on the mutant put in by hand, and
``sram_gate`` catches both in tb13b-9 and tb13b-10. None of the survivors
of these draws lies in the SRAM gates. Those left are the solver's own
clock gate held open, the ring reset term of the command holding register,
the solver's term in the accumulators' ring arbitration, three terms of the
statistics unit's history arbitration, a solver divider arm, ``RELOAD``'s
pair counter, a statistics product reset value, ``FALLBACK_COUNT``
saturation and the solver's tap word register.

Two faults in the RTL that no earlier run targets were also put in by hand.
With the lanes reading the old set in the frame that takes a swap, the
solver run beside frame starts fails (a frame changes tap set). With the
staging register taking a ring read one cycle late, the ring read in a gap
of one cycle fails, and of release 1.1's runs only ``ring_reset`` does.

``make lowpower-sram-check`` passed all 24 runs, and ``make
lowpower-sram-check-faults`` caught all 15 faults. ``make
lowpower-vectors`` passed, and it was seen to fail on a changed line of the
committed case, a changed seed of the new case, a changed seed of the
``ring`` case with its files rewritten, and a line added to a release 1.1
case.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

* The new run adds no line or branch, and no mutant of the default draw,
  over release 1.1's runs: the figures with and without it are the same.
  Its value is in the orderings that it reaches, which only the checker's
  coverage shows, and in the two mutants of other draws above.
* The gated-versus-ungated check runs on the RTL alone, in the team's
  simulator with the project's own model of the clock gate. It has not been
  run on the synthesized or final netlist, and gatesim was not run.
* After a core reset the staging register is zero and the sweep has written
  zero into the history and accumulator macros, so a first ``READ_SRAM`` or
  ``WRITE_SRAM`` of those six macros shows only its result code at the
  ports. Only ``u_taps`` shows the data. The checker compares the read data
  of all seven.
* A ring write to an accumulator macro followed at once by another access
  was not reached. Up to release 1.6 a pass leaves a few cycles without a
  request, in which the ring is granted, and no test of release 1.3 places
  a write there. From release 1.7 the ring waits for the whole pass.
* ``scan_en`` held high is simulated on the RTL only, where it does nothing
  but open the gates. All 24 checker runs pass with it, so opening the gates
  changes no function. The RTL has no scan multiplexers and ``scan_out`` is
  tied low, so an RTL run cannot show a real shift: the chains, what the
  macros read and write while the shifted registers drive ``ce`` and
  ``we``, that the SRAM contents are lost, or the timing of the macros'
  pins at 10 ns. Those exist only in the layout netlist. The sign-off bench
  never raises ``scan_en``, because on a netlist with scan flops the design
  would shift.
* The reference model settles every write-back at a ``RING_JOIN``, but the
  bench returns from a join at once when the background command has already
  ended. A frame start right after such a join read a write-back that had
  not landed, and the case failed until 20 idle cycles were put after the
  join. The generator does not reject that ordering.
* The frame start in the cycle after the solver's last write does not take
  the swap (the arm comes one cycle later), and the next frame start does.
  The specification's rule of the first frame start accepted while a swap is
  armed allows this, but does not say it.
* The survivors of the seed 2 and seed 3 draws listed above lie in release
  1.0's logic and were not answered. The ring's share of the accumulators
  against the solver (seed 2) is near the new tests but needs a ring read in
  the very cycle of a solver access, which no test of release 1.3 can place
  (release 1.7 adds one).
* The gate's timing, its cell size and the power figures in the
  specification are not checked by any simulation here.

Equivalence with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes one thing in the RTL: each SRAM wrapper clocks its macro
through ``goshawk_clock_gate`` (``ICGx1_ASAP7_75t_L``), with ``ce`` as the
enable and ``scan_en`` as the test enable, and the top passes ``scan_en`` to
the seven wrappers. We proved this against release 1.1's patched RTL with the
SRAM models that the simulations use (``fakeram7_64x256``,
``fakeram7_256x256``, ``fakeram_256x128``, registered read, acting only on an
edge with ``ce_in`` high). ``make lowpower-rtl-equivalence`` runs the proofs
and ``make lowpower-rtl-equivalence-faults`` shows them failing on bad inputs.
Work folders are under build/lowpower-eq.

What was proved
^^^^^^^^^^^^^^^

The design was split into the three wrappers and the top. A wrapper proof
compares release 1.3's wrapper (gate and model, synthesized with the memory
limit raised to 65,536 bits so that the model's array becomes flip-flops)
against release 1.1's wrapper with the same model. Both sit in a shell with
1.3's ports, so ``scan_en`` is a free input and the proof holds for either
value. A gate proof compares the same netlist, whose gate is the kit's cell,
against release 1.3's wrapper with the project's own gate model
(sim/ICGx1_ASAP7_75t_L.v). The top proof compares 1.3's top with 1.1's, the
wrappers being boxes on both sides.

.. list-table:: ``make lowpower-rtl-equivalence`` on release 1.3's sources of commit ab2c25c (4 threads; with the faults 10 min 16 s beside the release run L77)
   :header-rows: 1

   * - proof
     - candidate cells
     - flip-flops (golden, candidate)
     - points
     - wall time
     - verdict
   * - unit_64x256
     - 45,122
     - 16,640 / 16,641
     - 256 outputs
     - 19 s
     - EQUIVALENT (exit 0)
   * - unit_256x256
     - 180,280
     - 65,792 / 65,793
     - 256 outputs
     - 81 s
     - EQUIVALENT (exit 0)
   * - unit_256x128
     - 89,485
     - 32,896 / 32,897
     - 128 outputs
     - 37 s
     - EQUIVALENT (exit 0)
   * - gate_64x256
     - 45,122
     - 16,641 / 16,641
     - 256 outputs
     - 25 s
     - EQUIVALENT (exit 0)
   * - gate_256x256
     - 180,280
     - 65,793 / 65,793
     - 256 outputs
     - 121 s
     - EQUIVALENT (exit 0)
   * - gate_256x128
     - 89,485
     - 32,897 / 32,897
     - 128 outputs
     - 58 s
     - EQUIVALENT (exit 0)
   * - top
     - 34,713
     - 6,343 / 6,265
     - 42 outputs, 1,733 box pins
     - 11 s
     - EQUIVALENT (exit 0)

The 1,733 box pins are every input pin of the seven wrappers (``clk``,
``ce``, ``we``, ``addr``, ``wdata``). The top proof therefore shows that each
wrapper gets the same clock, enables, address and write data in both
releases, and that its read data feeds the same logic. The wrapper proofs
show what the wrapper does with them.

Settings
^^^^^^^^

Every proof runs in ``mode: replace`` with ``golden_x: free``,
``coarse_cells: true`` and the synthesis stages as hints, as the project's
other equivalence checks do. Three keys marked * in the checker's help weaken
the passes:

* ``mode: replace`` frees the registers, so each proof is one way: every
  power-up of the candidate acts as some power-up of the golden. The memory
  contents have no reset, so this is the claim that fits, but it is not a
  cycle-for-cycle match from one chosen start. ``mode: strict`` was tried and
  ended with exit 2, because the clock gate has no partner in 1.1.
* ``coarse_cells: true`` (the units) reads the reference's word cells and does
  not judge the form of its controls.
* ``control_rule: off`` (the top only) was needed for the two clocks
  (``crossings: best_effort`` still ended with exit 2), so glitches on clocks
  and resets are not looked for at the top.

``clock_gates`` stayed ``as_cells``, so the gate was proved as the kit's cell
and never stood in for an enable. ``scan_en`` was left free everywhere.

For the top, 1.3's wrapper boxes have a ``scan_en`` pin that 1.1's lack, and
the checker pairs only boxes with equal pins. The seven ``scan_en``
connections are therefore cut from the 1.3 netlist (and from its hint stages)
before the check. The step first checks that exactly seven wrapper pins are
tied to the ``scan_en`` port. The cut is sound only because the wrapper
proofs hold for every value of ``scan_en``.

Faults
^^^^^^

``make lowpower-rtl-equivalence-faults`` (3 min 15 s) copies a source under
build/lowpower-eq/faults, changes it and expects exit 1.

.. list-table::
   :header-rows: 1

   * - fault
     - proof
     - result
   * - gate enable taken from ``we`` in the 64x256 wrapper
     - unit
     - NOT-EQUIVALENT (exit 1), all 256 ``rdata`` bits differ
   * - ``ce`` and ``we`` of ``u_hist_a0`` crossed in the top
     - top
     - NOT-EQUIVALENT (exit 1), points ``u_hist_a0.ce`` and ``u_hist_a0.we``
   * - gate model opening on ``ENA & SE`` instead of ``ENA | SE``
     - gate
     - NOT-EQUIVALENT (exit 1)

What was not proved
^^^^^^^^^^^^^^^^^^^

* A flat proof of the whole top with all seven models (804,000 cells and
  237,000 flip-flops, or 678,000 cells with the registers kept by name) gave
  no answer within one hour twice (exit 2, 1,224 and then 23 points open in
  the solver and statistics datapaths). The composition of the top proof and
  the wrapper proofs, with the cut ``scan_en`` pins, is an argument, not a
  proof by the checker.
* The connection of each wrapper's ``scan_en`` to the top's port was checked
  by counting netlist pins, not proved. It matters only in scan shift, which
  the function does not depend on.
* Whether the gates save any power. A gate tied open (``enable`` at ``1'b1``)
  passes the 64x256 unit proof (exit 0, scratch run), because a macro that
  acts only with ``ce`` high ignores the extra edges. Equivalence cannot see
  this, so power has to come from the power analysis.
* Glitches on the gated clocks and at the top, enable set-up and hold at the
  gate, and clock crossings (``control_rule: off`` at the top, and timing is
  not part of any proof).
* Release 1.3's top enters only through its synthesized netlist. No proof of
  that netlist against 1.3's top RTL was run. Synthesis's own self-check
  reported each step proved for the top. For the wrappers, the gate proofs
  tie the same netlist to 1.3's RTL.
* The SRAM models themselves against the macros' Liberty views or silicon,
  and the model of a read-write collision, are outside this check.
* Scan chains are stitched in the layout, not in the RTL, so scan shift and
  capture through the chains are not covered.

Release 1.4: the spare cells
----------------------------

Release 1.4 has release 1.3's RTL, cases and bench unchanged, so the bench,
coverage and mutant runs are release 1.3's, and sign-off runs them again on
1.4's netlist and description. What is new is in the layout:

* ``make spares-check`` reads the final database against the list that the
  spare step wrote: every spare where it was placed, as the cell it was made
  as, FIRM and dont_touch; every gate and clock gate input on its island's
  low tie and no output connected; every spare flop with D on the tie, SE on
  ``scan_en`` through buffers or an even number of inverters, SI on a chain
  and its clock from its region's clock pin. CI runs it on the placed
  database.
* ``make spares-check-faults`` plants seven faults in a copy of the
  database, one run each (a spare moved by one site, resized, removed, its
  output used, an input untied, the spare high tie driving a clock gate's
  enable, a flop's scan input cut), and passes only if the check fails on
  each with the message for that fault. CI runs it on the placed database.
* Sign-off's equivalence and RTL checks compare the final netlist, spares
  included, with release 1.3's synthesis and RTL. The spare flops load a
  constant, and the gates drive nothing, so neither check needs an entry
  for them. A first layout whose spare flops hung behind held gates failed
  both equivalence and the constrained-endpoints check (L78), which is how
  that scheme was dropped.
* The own sign-off's scan shift runs through every chain with the spare
  flops on it, and the views check traces them in the hand-off netlist.

The metal-only trial
--------------------

The trial changes the reset value of ``LOADING`` from 0x0100 to 0x0080 and
is not a release. Its patches (``eco/loading_*.patch``) change the RTL, the
model and its own test, the case generator, and the testbench's expected
reset value; three scenarios change (``ring``, ``ring_1_0`` and
``core_reset``, one expected word each time ``LOADING`` is read after a
reset) and no expected command does, since every generated solver run
writes ``LOADING`` first. ``make metaltrial-vectors`` holds the other 17
case files equal to release 1.3's.

``make metaltrial-bench`` runs the 12 runs of the description on the trial's
RTL, and all pass. ``make metaltrial-bench-faults`` runs the trial's bench
and cases on release 1.3's RTL and passes only if ``ring``,
``core_reset`` (with ``sram_gate``), ``handshake_reset`` and
``both_resets`` stop on the old value and every other run passes. Two runs
cannot see the change: ``ring_reset`` reads back only a ``LOADING`` that it
wrote, and ``reload_solver`` solves zero lags, which fall back at any
``LOADING``.

Sign-off of the trial compares its routed netlist with the synthesis of the
trial's RTL (``equiv``) and with that RTL (``rtl``), and runs the bench,
coverage and mutants on the trial's sources (L79).

Release 1.6: the held swap
--------------------------

Release 1.6 adds ``CONTROL.swap_hold`` (bit 2). While it is set, a frame
start leaves an armed swap armed, and the first frame start accepted with the
bit clear takes it. The model, the case generator and the testbench were
changed from the specification's section Held swap (release 1.6) and the
interface specification's Registers before the RTL change was read. Their patches,
eco/swaphold_model.patch, eco/swaphold_tests.patch and
eco/swaphold_tb.patch, apply after the RTL patch to a copy of release 1.3's
sources (``make swaphold-sources``, build/swaphold/src). The RTL was read
afterwards only to plant the faults below.

The model follows the 1.6 register map by default, and keeps the 1.1 map
(releases 1.1 to 1.5) by name. A held frame start keeps the swap armed, and a
batch that completes under an armed swap keeps waiting, with no pass, until a
frame start takes it. The model also places a ``SWAP`` against a frame start
and executes a register write cut by a ring reset (both below). Ten
self-tests were added, each seen to fail once on the wrong input named above
it, and the ``CONTROL`` mask test now expects the 1.6 read-back and was seen
to fail on 1.1's. There are 43 in all.

Cases
~~~~~

With the 1.1 map, where the bit does not exist, the patched generator writes
all 20 case files of release 1.3 byte for byte. Two cases write ``CONTROL``
with bit 2 set: ``ring`` writes 0xFFFFFFFE and 0xFFFFFFFF, and ``clamp``
writes 0xFFFFFFFC, 0xFFFFFFFE, 0xFFFFFFFD and, after its second core reset,
0xFFFFFFFF. Each write is read back at once. We kept the writes and let the
1.6 cases read the bit back (6, 7, 4, 6, 5 and 7 in place of 2, 3, 0, 2, 1
and 3), because these are the register map's mask tests and should see every
implemented bit. Only one frame start, in ``clamp``, falls while the bit is
set, and no swap is armed then, so the expected commands stay release 1.3's.
``make swaphold-vectors`` checks all of this. It fails unless the 1.1 map gives
release 1.3's files, the other 18 files are equal in the 1.6 cases, the
``ring`` and ``clamp`` scenarios differ only in 2 and 4 lines that are the
answers to a ``READ_REG`` of ``CONTROL`` and differ in bit 2 alone, and
``swap_hold`` is present. It was seen to fail on a changed line of a release
1.3 case, on a line changed next to a read-back, on a read-back that differs
in another bit and on a wrong count of changed lines.

A scenario entry, ``RING_TIMED``, places the execute cycle of a ``CONTROL``
write or a ``SWAP`` against the next frame start. The testbench shifts the
command in and raises ``ring_update`` at the first ``ring_clk`` edge that
lies at least 0.15 ns from every ``clk`` edge. ``S`` is then the first
``clk`` edge after that ring edge, and the bench drives the frame start so
that the input register samples it at ``S + 3 + a``. The model applies a
write before that frame start for ``a`` of 0 or more and after it
otherwise. A ``SWAP`` executed in the same cycle arms one edge later, so the
model lets that frame start find it armed only for ``a`` of 1 or more. Any
other command is rejected. With ``+timed_write_edges=2`` or ``4`` in place
of the specification's 3, the run fails (at the timed clear of ``a`` = 0 and
of ``a`` = -1), so the bench's own placement is checked by the run.

A second entry, ``RING_CUT``, shifts a register write into the ring and
holds ``ring_rst_n`` low, with or without an update just before. With the
update, the ring reset acts at least two ring cycles after the update edge,
long after the core copied the request, so the model executes the write and
expects no result. Without it the write never reaches the core.

The swap_hold run
~~~~~~~~~~~~~~~~~

The sign-off bench takes twelve runs at most and already has twelve, so
``swap_hold`` follows ``tap_writes`` in the same simulation
(``+test=tap_writes +then=swap_hold``), after a core reset, as ``sram_gate``
follows ``core_reset``. ``+test=swap_hold`` runs it alone. It replays the
generated case, then the directed release runs below
(``+test=swap_release`` runs those alone).

.. list-table::
   :header-rows: 1

   * - part of the ``swap_hold`` case
     - what it checks
   * - hold before a ``SWAP``
     - the bit set, then ``SWAP``, three frame starts on the old set with
       ``swap_armed`` read 1, and the swap taken at the first frame start
       after the clear
   * - ``CONTROL`` bits
     - all three bits read back, the clamp turned on and off with the hold
       kept and the hold changed with the clamp kept, each followed by a
       frame, and writes of ``LOADING`` (bit 2 clear) and ``STATUS`` (bit 2
       set) that must leave the hold alone
   * - ``SWAP`` and ``RELOAD`` while held
     - ``RELOAD`` executed while held with no swap armed (shadow words read
       back), ``SWAP`` with no swap armed and again with one armed, and
       ``RELOAD`` refused, with ``STATUS`` read after each of the three and
       after the next frame start. The defaults are changed before the
       refused ``RELOAD``, so one that ran would show in the set taken
       later. The clear then gives one swap for the two ``SWAP`` commands.
   * - timed writes
     - the hold cleared by a write executed in the cycle before a frame start
       (that frame takes the swap), in the cycle of it and in the cycle after
       it (the next frame takes the swap), and set in the cycle before and
       in the cycle of one
   * - batch under a held swap
     - four modes preloaded with lags that solve, a batch of one frame that
       completes while a swap is held, frames after 0, 0, 5 and 620 idle
       cycles with ``BATCH_COUNT`` at 1, ``solver_busy`` and
       ``stats_overrun`` low and the lags unchanged, then the clear: the
       frame start that takes the swap starts the solver, and ``SWAP`` and
       ``RELOAD`` are refused during the run
   * - the solver's swap held
     - the bit set during the solver run, so its swap arms while held, three
       frame starts on the old set, ``FALLBACK_COUNT`` (252), the solved tap
       words read back, and the solved taps from the frame start after the
       clear
   * - resets
     - a ring reset alone with the bit set and a swap armed (both kept, the
       next frame start still held), then a core reset alone (after the
       sweep the bit is 0, no swap is armed and a new ``SWAP`` is taken at
       the next frame start)
   * - hold after a core reset
     - ``CONTROL`` written with the hold again and read back, ``SWAP``, two
       frame starts on the old set with ``swap_armed`` read 1, and the swap
       taken after the clear
   * - timed ``SWAP``
     - with the hold clear and a swap armed, a ``SWAP`` executed two cycles
       before a frame start (that frame takes one swap, and the next keeps
       the set) and in the cycle before it (that frame takes the swap, the
       new arm stays and the next frame flips the sets back); with no swap
       armed, the same two placements (taken at that frame start, or at the
       next one)
   * - clear in a one-beat frame
     - the hold cleared by a write executed in the cycle of a one-beat
       frame's frame start, that frame on the old set, and the swap taken by
       a full frame that starts in the next cycle, and in a second trial
       four cycles later
   * - clear cut by a ring reset
     - a ring reset right after the update of the clear (``CONTROL`` reads 0
       and the next frame start takes the swap), and one before the update
       (``CONTROL`` reads 0x4, the swap stays armed over a frame start and
       is taken after a clear sent normally)
   * - batches under a held swap, without a solved mode
     - batches of two frames of zero POL values, whose runs fall back in
       every mode (256 fallbacks each). The first run arms its swap while
       held, and the next batch completes under it: ``BATCH_COUNT`` (2),
       ``SOLVER_PAIR`` (128) and ``FALLBACK_COUNT`` (256) read during the
       wait, ``BATCH_LENGTH`` rewritten to 5 and 0 with frames after 0 and
       620 idle cycles starting no pass, and the lags read. Then
       adaptation cleared and new defaults written during the wait, and the
       release: the solver still runs, arms a swap with the new defaults in
       every word and counts 512 fallbacks. Last, a batch that completes
       under a swap armed by ``SWAP``, with ``BATCH_LENGTH`` rewritten to 3,
       and its release.

Every command pair and every ring result is compared with the model. The two
tap sets differ throughout, and the generator fails unless every frame, but
those that stream during a solver run, gives other commands under the other
set from its first pair on, so a frame start that takes or keeps the wrong set
shows at its first beat. One run solves modes, on a batch of one frame
(``BATCH_LENGTH`` 0), and three fall back in every mode.

Directed release runs
~~~~~~~~~~~~~~~~~~~~~

The model has no cycle count for a solver run and cannot cut a command in
flight, so three checks of the release are written in the testbench alone.
Each starts from a core reset, with unity taps in set 0, half taps reloaded
into set 1 and the quarter taps as the defaults. Every residual is +32767, so
each command pair shows the set of its frame: 0x7FFF7FFF, 0x40004000 or
0x20002000.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
   * - arm after the release
     - A batch of one frame of zeros completes under a held swap, the hold
       and adaptation are cleared, and a one-beat frame takes the swap and
       starts the solver, whose modes all fall back. A second one-beat frame
       at a distance of ``d`` cycles shows whether the solver's swap was
       armed by then. The trials are bisected over ``d`` from 5,632 to
       6,144, each from its own core reset, so every trial repeats the same
       run. A probe before the arm can delay only a tap write of its own
       cycle, whose arm then falls after the probe anyway, so the bisection
       finds the arm's own edge. The run fails if the arm lies outside that
       range or below 5,888 cycles (23 cycles for each of 256 modes).
   * - hold set again before the arm
     - The same release, and a ``CONTROL`` write of 0x4 timed to take
       effect within the 24 edges before the measured arm. The one-beat
       frame sampled at the arm's own edge, which took the swap in the
       bisection, keeps the half taps, and so do two more frame starts with
       ``swap_armed`` read 1, ``SOLVER_PAIR`` 128 and ``FALLBACK_COUNT``
       256. The clear then gives the quarter taps.
   * - release after a ring reset
     - With the hold set and a swap armed, a ``READ_SRAM`` of ``u_acc_lo``
       is updated 60 cycles after a full frame, so that it waits behind the
       frame's statistics pass, and a ring reset cuts its handshake. One
       ``NOP`` is completed, and then the clear is timed against a one-beat
       frame at ``a`` = 0 (taken at that frame start) and at ``a`` = -1
       (taken at the next). ``+release_nop=0`` leaves the ``NOP`` out.

In ``make swaphold-run`` the bisection took nine trials and found the arm at
5,891 cycles after the frame start that took the held swap, 3 cycles above
23 cycles a mode. The specification's "about 5,900" is therefore 5,891 in
RTL simulation. In the same run the hold set again took effect 24 edges
before that arm and held the swap.

On the RTL the run takes 421.6 us of simulated time (447,052 ``clk``
cycles), in place of 180.8 us before these checks, and 1.0 s in the
simulator (``make swaphold-run``). The case now takes about 280 us and the
directed runs about 140 us.

Review findings
~~~~~~~~~~~~~~~

The findings of the review of the specification's held swap (Design review,
Release 1.6: the held swap) that need a test were covered from the revised
section, before the RTL was read, as below. Line numbers are the
testbench's, which count scenario entries from 0 without comments. Each test
was seen to fail on the bad input named beside it, with its first failure in
that test.

.. list-table::
   :header-rows: 1

   * - finding
     - test
     - seen to fail with
   * - R1
     - directed runs, arm after the release (5,891 cycles, at least 5,888)
       and hold set again before the arm
     - ``solver_arms_early`` (armed after 5,845 cycles); with
       ``+test=swap_release``, ``hold_on_ring_swap_only`` (the probe at the
       arm's edge takes the swap)
   * - R2
     - ``swap_hold`` lines 9678 to 10093, adaptation cleared during the wait
     - ``start_needs_adapt`` (line 9952, ``solver_busy`` low after the
       release)
   * - R3
     - lines 1560 to 1821 (two ``SWAP`` commands, one swap) and 6709 to
       7772 (timed ``SWAP``)
     - ``second_swap_kept`` (line 1691), ``swap_arms_late`` (line 6843),
       ``swap_arms_early`` (line 7110)
   * - R6
     - directed run, release after a ring reset
     - ``+release_nop=0`` (the frame start of ``a`` = 0 keeps the old set)
   * - R7
     - lines 8056 to 8595
     - model change: a cut write never executed (line 8190), and one
       executed without its update (line 8330)
   * - R8
     - lines 6308 to 6708
     - model change: the first held swap after a core reset taken all the
       same (line 6314)
   * - R9
     - lines 8877 to 9677 (swap armed by the solver) and 10094 to 10498
       (armed by ``SWAP``)
     - ``batch_rechecked`` (line 9531); model changes: ``SOLVER_PAIR``
       (line 9139) or ``FALLBACK_COUNT`` (line 9141) cleared when the batch
       completes
   * - R11
     - lines 7773 to 8055
     - model change: a clear executed in the cycle of a frame start seen
       only 8 cycles later (line 7779)
   * - R12
     - lines 1419 to 1559
     - ``swap_disarmed_by_swap`` (line 1423), ``reload_disarms`` (line 1427)

The ``SWAP``-armed wait of R9 repeats the checks of the solver-armed one, so
a fault stops the run before it. It was seen to fail on ``batch_rechecked``
and on the ``SOLVER_PAIR`` model change in a scratch case without the
solver-armed checks. The model changes were scratch copies of the model
whose cases were generated into the sources and run once with ``+test=swap_hold``;
they are not kept.

Faults
~~~~~~

``make swaphold-bench-faults`` runs the 12 runs on release 1.3's RTL. It
passes only if ``swap_hold`` stops on the command of the first beat after the
first held frame start, ``ring`` and ``clamp`` stop on a ``CONTROL``
read-back that lacks bit 2 alone, and every other run passes. It did:

.. code-block:: text

   ring FAIL BENCH FAIL: line 34: RING 0000100000000000 returned 00000002, expected 00000006
   tap_writes-swap_hold FAIL BENCH FAIL: command fcb4102f for the beat of line 279, expected fb3713c7
   clamp FAIL BENCH FAIL: line 42: RING 0000100000000000 returned 00000000, expected 00000004

Given the 1.6 RTL in place of 1.3's, the target fails, as it should.

``make swaphold-rtl-faults`` plants 20 faults in copies of the 1.6 RTL
(swaphold/plant_fault.py) and runs all 12 runs on each. It fails unless each
fault makes some run end with BENCH FAIL. All 20 were caught, in 3 min 10 s.
The first eleven lie in the new logic, and the other nine in the logic that
arms swaps, starts the solver and counts batches, around it.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first failure of the ``swap_hold`` run
   * - ``swap_hold`` reset to 1
     - ``ring``, ``short_frames``, ``tap_writes-swap_hold``,
       ``core_reset-sram_gate``, ``both_resets``, ``clamp``
     - in ``tap_writes``, before ``swap_hold`` starts
   * - written from data bit 1
     - ``ring``, ``tap_writes-swap_hold``, ``clamp``
     - first held frame start (line 279)
   * - never written
     - ``ring``, ``tap_writes-swap_hold``, ``clamp``
     - first held frame start (line 279)
   * - written by every register write
     - ``tap_writes-swap_hold``, ``clamp``
     - frame start after the ``LOADING`` write (line 412)
   * - read back as 0
     - ``ring``, ``tap_writes-swap_hold``, ``clamp``
     - ``CONTROL`` read-back (line 674)
   * - hold inverted at the frame start
     - 9 of 12
     - in ``tap_writes``
   * - hold stuck at 0
     - ``tap_writes-swap_hold``
     - first held frame start (line 279)
   * - hold stuck at 1 (no swap taken)
     - 9 of 12
     - in ``tap_writes``
   * - hold on the arm only (the set flips)
     - ``tap_writes-swap_hold``
     - first held frame start (line 279)
   * - hold on the set flip only (the swap is lost)
     - ``tap_writes-swap_hold``
     - ``STATUS`` after the first held frame (line 408)
   * - hold taken one cycle late
     - ``tap_writes-swap_hold``
     - timed clear in the cycle before a frame start (line 1956)
   * - ``swap_arms_early``: ``SWAP`` arms one cycle early
     - ``tap_writes-swap_hold``
     - ``STATUS`` after a ``SWAP`` timed in the cycle before a frame start
       (line 7110)
   * - ``swap_arms_late``: ``SWAP`` arms one cycle late
     - ``tap_writes-swap_hold``
     - ``STATUS`` after a ``SWAP`` timed two cycles before a frame start
       (line 6843)
   * - ``second_swap_kept``: a ``SWAP`` while armed queues a second swap
     - ``tap_writes-swap_hold``
     - second frame after the clear (line 1691)
   * - ``swap_disarmed_by_swap``: a ``SWAP`` while armed disarms
     - ``tap_writes-swap_hold``
     - ``STATUS`` after the second ``SWAP`` (line 1423)
   * - ``reload_disarms``: a refused ``RELOAD`` disarms
     - ``tap_writes-swap_hold``, ``solver_limits``, ``reload_solver``
     - ``STATUS`` after the refused ``RELOAD`` (line 1427)
   * - ``hold_on_ring_swap_only``: the solver's swap is never held
     - ``tap_writes-swap_hold``
     - the solver's swap held over frame starts (line 5101)
   * - ``start_needs_adapt``: a waiting run needs ``adapt_enable``
     - ``tap_writes-swap_hold``, ``core_reset-sram_gate``
     - ``STATUS`` after the release with adaptation off (line 9952)
   * - ``batch_rechecked``: a larger ``BATCH_LENGTH`` reopens the batch
     - ``tap_writes-swap_hold``
     - ``BATCH_COUNT`` after ``BATCH_LENGTH`` is rewritten (line 9531)
   * - ``solver_arms_early``: the solver arms after pair 126
     - ``tap_writes-swap_hold``, ``core_reset-sram_gate``
     - the arm after the release, 5,845 cycles

Results
~~~~~~~

The figures below are from sign-off's lock, design, bench, coverage and
mutant checks of goshawk_mfb-swaphold on the sources of this change, with
the checks of the review findings (build/signoff/swaphold-ci).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - 14 of 14 items, 12 runs
   * - bench
     - all 12 runs pass, 11.6 s of simulation (10.5 s before the checks of
       the review findings), 8 cycles of latency and 128 cycles a frame
   * - coverage
     - 98.66% of lines, 97.76% of branches, as before; no uncovered line or
       branch is in the new logic
   * - mutants, all modules
     - 29 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught (2 more proved equivalent)

The survivors are release 1.1's two, the redundant ``~solver_busy`` term of
the statistics start and the lane gate's scan enable inverted. No mutant of
the default draw lies in the new logic, so the faults above are what shows
the run's reach there. In sign-off's bench the arm was again 5,891 cycles,
and the hold set again took effect 14 edges before it. ``make
swaphold-bench`` passed all 12 runs on the 1.6 RTL (12 s), and ``make
swaphold-ci`` (model test, vectors, the ``swap_hold`` run and the run on
release 1.3's RTL) took 20 s.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

* The timed writes and ``SWAP`` commands check only the RTL's ideal clocks,
  where ``S`` is the next ``clk`` edge. The band of the specification, a
  first stage that samples in its aperture and the spread of ``S`` over 16
  banks are not simulated. Each placement is made once, at the phase of the
  two clocks that the run happens to reach, and sign-off runs only seed 1.
  The hold set again before the arm took effect 14 edges before it in
  sign-off's bench and 24 edges before it in ``make swaphold-run``.
* The arm is one RTL figure for a run with no lane read in its way and no
  solved mode. The bench does not simulate the chip's own sequence, in
  which the set takes effect about 5,430 cycles after the release, 461
  cycles before the measured arm.
* The floor that the run asserts is 5,888 cycles, 23 cycles for each of 256
  modes. The specification's rounded "about 5,900" is not a floor: the
  measured 5,891 lies below it.
* The ``NOP`` after a ring reset is shown to matter only by the failure
  without it. The bench does not measure when the cut ``READ_SRAM`` ends.
* R7, R8 and R11, and the ``SOLVER_PAIR`` and ``FALLBACK_COUNT`` reads of
  R9, were seen to fail with model changes alone. No RTL fault in the list
  reaches them first. The ``SWAP``-armed wait of R9 was seen to fail only
  in a scratch case without the solver-armed checks, and the hold set again
  before the arm only with ``+test=swap_release``, since an earlier part of
  the chained run catches ``hold_on_ring_swap_only``.
* ``RING_CUT`` is tried with the ring reset in the ring cycle after the
  update and with no update at all. A reset that falls while the request
  crosses into the core is left to the ``ring_reset`` run, which does not
  hold a swap.
* ``RING_TIMED`` takes only a ``CONTROL`` write that changes ``swap_hold``
  alone, or a ``SWAP`` while the solver is idle, and the model rejects other
  uses.
* Three faults (reset value 1, hold inverted, hold stuck at 1) first show in
  ``tap_writes`` in the chained run, so that run does not say whether the
  ``swap_hold`` part alone would catch them. All three also fail release
  1.3's older runs.
* Before these checks were added, the ``swap_hold`` run passed on the
  synthesized netlist from two random starts (scratch runs, not a target).
  The added checks were not run on any netlist, and sign-off's gate-level
  check was not part of these runs.
* The ``swap_hold`` run grew from 180.8 us to 421.6 us of simulated time,
  mostly in ring commands, which take about 716 ``clk`` cycles each, and in
  the nine trials of the bisection.

Release 1.7: the statistics mend
--------------------------------

A statistics pass reads the lags of a mode in one step and writes them back
one step later. Up to release 1.6 the accumulator arbiter let a ring access
into ``u_acc_lo`` or ``u_acc_hi`` in any cycle without a statistics request,
and a pass leaves a few such cycles: the one after the read of mode 0, the
one after the read of the last mode that it updates, and a step that stalls
on the history fetch after its accumulator access was granted. A ring write
granted in one of them lands between the read and the write of a mode, and
the pass then writes the old lags plus its products over it, so the word
is lost. Release 1.7 lets the ring into either macro only while no pass runs
(``stats_busy`` low). It also keeps ``stats_busy`` low for a pass that a
frame start stops before it starts, which earlier releases raised for a
cycle.

The model, the case generator and the testbench were changed from the
specification's sections Statistics and Memory access and arbitration and
the interface specification's Where requests meet. Their patches,
eco/statsfix_model.patch, eco/statsfix_tests.patch and
eco/statsfix_tb.patch, apply after the RTL patch to a copy of release 1.6's
sources (``make statsfix-sources``, build/statsfix/src). Release 1.6's RTL
was probed in simulation to find where its free cycles fall, so that the
tests below reach them, and the mended RTL was read to plant the faults.

Model and cases
~~~~~~~~~~~~~~~

The model follows the rules of release 1.7 by default and keeps those of
release 1.6 by name. A ``READ_SRAM`` or ``WRITE_SRAM`` of an accumulator
macro that is sent after a frame's last beat while the pass may run is
executed after the pass. A placed command (below) is taken as follows, with
``W`` the edge of the frame's pair-127 write-back:

* an accumulator access executed more than 16 cycles after ``W`` finds the
  pass running or done and lands after it, also when a frame start stops
  the pass;
* one executed earlier may land before the pass starts, so the word that it
  wrote or read holds one of two values, which differ by that pass's
  products of the mode, and the model carries both through later passes;
* a read of ``STATUS`` in the frame whose start stopped the pass before it
  started reads ``stats_busy`` 0, and ``stats_overrun`` either way up to 3
  cycles after ``W``.

Every other ring command while a pass may run still raises
``ScenarioError``, and so do these under release 1.6's rules. A whole
accumulator word written by the ring is certain again after a stopped pass
left the others open. Eight self-tests were added, each seen to fail once on
the wrong input named above it, and there are 51 in all.

With release 1.6's rules the generator writes release 1.6's 22 case files
byte for byte, and with the 1.1 map release 1.3's 20. The committed cases
are release 1.6's files unchanged and two new cases, ``ring_behind_pass``
and ``unstarted_pass``. ``make statsfix-vectors`` checks all of this. It was
seen to fail on a changed line of a committed case, on a new case file
missing and on a release 1.6 case that the 1.6 rules no longer match.

The scenario entry ``RING_PLACED`` shifts a command into the ring and
raises the update so that the executor copies it at a chosen edge counted
from the next frame start, with the update free to fall while the frame
streams. The testbench works the ring edge out ahead from the two clocks'
periods, takes the first one at least 0.15 ns from every ``clk`` edge, and
fails if the update reaches the core at another edge (seen to fail with
the expected edge moved by one). An ``EXPECT`` may now give two values, and
all the segments of one staging word must then take the same one (seen to
fail with the two values swapped in one segment). Both new runs also passed
with the seeds 2, 3, 4, 5, 7 and 11, whose ring clocks differ in period and
phase.

The new runs
~~~~~~~~~~~~

The bench takes twelve runs at most, so ``ring_behind_pass`` follows
``short_frames`` (``+test=short_frames +then=ring_behind_pass``) and
``unstarted_pass`` follows ``adapt``, each after a core reset. ``+test=NAME``
runs either alone. In ``ring_behind_pass`` seven frames without passes give
every lag a history, and every word is written with a random value of its
own and read back whole. Release 1.6's column is the outcome of each part in
a scratch copy of the case that holds that part alone.

.. list-table::
   :header-rows: 1

   * - part of ``ring_behind_pass``
     - what it checks
     - release 1.6
   * - writes to the last mode
     - ``WRITE_SRAM`` of ``u_acc_hi`` 255 executed at ``W + 300``, with the
       pass near mode 148, and of ``u_acc_lo`` 255 at ``W + 20``, ``W + 250``
       and ``W + 500``: the word reads back as the staging word
     - all four lost
   * - a write to a middle mode
     - ``u_acc_hi`` 128 at ``W + 100``: the staging word
     - passes
   * - a read of the last mode
     - ``READ_SRAM`` of ``u_acc_hi`` 255 at ``W + 100``: the lags after the
       pass
     - the lags before the pass
   * - commands sent after the frame
     - a ``WRITE_SRAM`` and, after the next frame, a ``READ_SRAM`` of
       ``u_acc_lo`` 255 sent as ``RING`` right after the last beat, which
       execute about 340 cycles after ``W``
     - write lost, read gives the lags before the pass
   * - a read beside the solver
     - ``BATCH_LENGTH`` set so that the pass completes the batch, and a
       ``READ_SRAM`` of ``u_acc_lo`` 255 at ``W + 519``, whose access meets
       the solver's clear of mode 0 in the next cycle. After the solver run
       modes 0, 1 and 255 read zero in both macros.
     - passes
   * - writes to mode 0
     - ``u_acc_lo`` 0 at ``W - 2``, both macros at ``W + 2`` and ``W + 3``:
       the staging word or the staging word plus the pass's products of
       mode 0
     - ``W - 2`` passes, the four others lost
   * - a stopped pass
     - ``u_acc_hi`` 44 at ``W + 20`` and a one-beat frame 100 idle cycles
       after the last beat, which stops the pass in mode 45: the staging
       word, then ``BATCH_COUNT`` and ``STATUS``
     - lost

``unstarted_pass`` sends a full frame and, after 0 to 7 idle cycles, the next
one, whose start stops the pass before it starts. A placed ``READ_REG`` of
``STATUS`` is executed in the cycle after ``W`` and, in a second trial, in
the cycle after that, 16 trials in all. ``STATUS`` must read 0 or 0x4
(``stats_busy`` low), the next ``READ_REG`` must read 0x4, and the next
frame's pass completes each time. ``BATCH_COUNT`` (16) and the lags of modes
0, 101 and 255 then show that only those passes counted and added. Last,
frame starts after 8, 9 and 10 idle cycles stop the pass once it has
started. After 8 the frame's first lane read holds the history, so the pass
has fetched no pair, and it must end at once all the same: ``STATUS`` reads
0x4 after the next frame's pass, and ``BATCH_COUNT`` counts that pass.

In ``make statsfix-run`` the write at ``W - 2`` landed before the pass (the
staging word plus the products) and the writes at ``W + 2`` and ``W + 3``
landed after it. The reads of ``STATUS`` gave 0 in the cycle after ``W`` and 0x4 in
the next one. Release 1.6 read ``stats_busy`` 1 in the cycle after ``W``
after each of the 0 to 7 idle cycles, and 0 in the next, where its
``stats_overrun`` was still clear (scratch runs of one trial each).

.. list-table:: Length of the new runs alone (``make statsfix-run``)
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - ``ring_behind_pass``
     - 293.0 us (310,709 ``clk`` cycles)
     - 0.9 s
   * - ``unstarted_pass``
     - 78.5 us (83,205 ``clk`` cycles)
     - 0.6 s

The read beside the solver, with the solver run and the words read after
it, took ``ring_behind_pass`` from 157.3 us to 293.0 us. Most of the rest is
ring commands, about 716 ``clk`` cycles each.

Faults
~~~~~~

``make statsfix-bench-faults`` runs the 12 runs on release 1.6's RTL. It
passes only if each new run stops on its own symptom (a word read back after
a write behind a pass, or ``stats_busy`` set in a placed read of
``STATUS``) and every other run passes. It did:

.. code-block:: text

   adapt-unstarted_pass: Frame start after 0 idle cycles, STATUS read at the write-back + 0: STATUS 00000800, stats_busy set
   short_frames-ring_behind_pass: Read back u_acc_hi 255: segment 0 reads 468ff2df, written eee2363b

``make statsfix-rtl-faults`` plants 10 faults in copies of release 1.7's RTL
(statsfix/plant_fault.py) and runs all 12 runs on each. It fails unless each
fault makes some run end with BENCH FAIL, and it also fails when a run ends
without a verdict. All 10 were caught (1 min 50 s).
Line numbers count scenario entries from 0 without comments.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first failure of the new run
   * - ``waits_on_requests``: the ring waits on the pass's requests alone,
       as in release 1.6
     - ``short_frames-ring_behind_pass``
     - ``u_acc_hi`` 255 written at ``W + 300`` (line 1190)
   * - ``waits_for_lo_only``: only ``u_acc_lo`` waits for the whole pass
     - ``short_frames-ring_behind_pass``
     - the same
   * - ``waits_for_hi_only``: only ``u_acc_hi`` waits for the whole pass
     - ``short_frames-ring_behind_pass``
     - ``u_acc_lo`` 255 written at ``W + 20`` (line 1348)
   * - ``busy_unconnected``: the arbiter's ``stats_busy`` tied low
     - ``short_frames-ring_behind_pass``, ``core_reset-sram_gate``,
       ``ring_reset``
     - line 1190
   * - ``solver_not_waited``: the ring no longer waits for the solver's
       request
     - ``short_frames-ring_behind_pass``
     - mode 0 left uncleared by the solver (line 2447)
   * - ``stopped_start_runs``: a stopped start runs the pass for a cycle
     - ``adapt-unstarted_pass``
     - ``STATUS`` 0x800 in the first trial (line 266)
   * - ``stopped_start_no_overrun``: a stopped start sets no
       ``stats_overrun``
     - ``workload``, ``adapt-unstarted_pass``, ``core_reset-sram_gate``
     - ``STATUS`` 0 after the first trial (line 268)
   * - ``every_start_overruns``: every start sets ``stats_overrun``
     - 8 of 12
     - in ``adapt``, before ``unstarted_pass`` starts
   * - ``stop_window_ignored``: only a frame start in the trigger's own
       cycle stops the start
     - ``workload``, ``adapt-unstarted_pass``, ``core_reset-sram_gate``
     - ``STATUS`` 0x800 in the first trial (line 266)
   * - ``empty_stop_hangs``: a stopped pass that has fetched no pair never
       ends
     - ``adapt-unstarted_pass``
     - ``STATUS`` 0x800 after the frame start after 8 idle cycles (line 4584)

``solver_not_waited`` first survived every run, and the read beside the
solver was added for it. It removes the term of the accumulator arbitration
in which a mutant of release 1.3's ``--seed 2`` draw survived, since that
needs a ring access in the very cycle of a solver access. That draw was not
repeated on release 1.7.

``make statsfix-bench-faults`` was seen to fail, as it should, with a copy of
release 1.7's RTL in place of release 1.6's, where both new runs pass.

Results
~~~~~~~

The figures below are from sign-off's lock, design, bench, coverage and
mutant checks of goshawk_mfb-statsfix on release 1.7's sources
(build/signoff/statsfix-bench-check, 20 min with 4 cores).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - 2 of 2 items, none of the 19 locked files changed
   * - design
     - 14 of 14 items, 12 runs
   * - bench
     - all 12 runs pass, 12.2 s of simulation, 8 cycles of latency and 128
       cycles a frame
   * - coverage
     - 99.24% of lines (1,038 of 1,046), 98.69% of branches (528 of 535),
       up from release 1.6's 98.66% and 97.76%
   * - mutants, all modules
     - 29 of 30 caught, as in release 1.6
   * - mutants, control logic
     - 19 of 20 caught (2 more proved equivalent), as in release 1.6

The survivors are release 1.1's two, the redundant ``~solver_busy`` term of
the statistics start and the lane gate's scan enable inverted. An earlier
run of the same checks into the same folder, before the trials after 8 to
10 idle cycles, caught 18 of 20 control mutants. The other survivor held the compare
``pairs_fetched_q == 8'd0`` of the statistics unit's empty stop at 0, so
that a stopped pass that has fetched no pair never ends. Release 1.6 ended
every stopped start through that term, but release 1.7's stopped start
never runs, and no earlier run puts a frame start where a started pass has
fetched no pair yet. Those trials were added for it, and the same change is
the fault ``empty_stop_hangs`` above.

``make statsfix-bench`` passed all 12 runs on release 1.7's RTL (8 s), and
``make statsfix-ci`` (model test, vectors, the two new runs alone and the
runs on release 1.6's RTL) took 32 s.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

* The placements that meet release 1.6's free cycles (the writes to mode 0
  at ``W + 2`` and ``W + 3``, mode 44 for the stop after 100 idle cycles, and
  the read at ``W + 519`` beside the solver's clear) were measured in RTL
  simulation, not derived from the specification. They check release 1.7's
  rule wherever they fall, but if the pass's schedule or the solver's start
  moved by a cycle they would miss the cycle that they were placed for, and
  no check says that they still meet it.
* The model accepts either outcome for an access executed up to 16 cycles
  after ``W``, because the specification starts the pass within 16 cycles of
  the write-back. Release 1.7's RTL starts it at ``W``, so from ``W + 1`` on
  only the staging word is right, and a fault that let such an access land
  before the pass would pass.
* A frame start that stops a running pass is tried with a write waiting
  behind it at one distance only, 100 idle cycles after the last beat, the
  latest that the model accepts, and without one after 8 to 10 idle cycles.
  A stop later in the pass, up to its last mode, is not simulated.
* The wait for the whole pass shows in the words read back, not in the time
  that a ring command takes. The three kinds of free cycle known from
  release 1.6 are reached, but a grant in some other cycle of a pass would
  show only if an access happened to be placed there.
* The solver is met at its clear of mode 0 alone. A ring access beside a
  solver read changes only the lags that the solver reads, which shows in
  the taps of a solved mode only, and is not tried.
* ``stats_overrun`` of a pass stopped before it starts is accepted either
  way up to 3 cycles after ``W`` and required only by the next ``READ_REG``.
  Release 1.7 shows it from the cycle after ``W + 1`` and release 1.6 one
  cycle later, and neither edge is checked.
* Release 1.6 raises ``stats_busy`` for one cycle, the one after ``W``, so
  only the 8 reads executed there catch it, and the 8 of the next cycle
  pass on release 1.6.
* The stopped starts after 8 to 10 idle cycles leave the accumulators
  open, so ``unstarted_pass`` compares no lag after them.
* The project's own targets run the new runs on the RTL alone. Sign-off's
  gate-level check of L92 ran both, with the ten others, on the synthesized
  and the final netlist from four starts each, and all passed.
* The parts of ``ring_behind_pass`` that release 1.6 fails were seen to
  fail alone only in scratch copies of the case. The committed run stops at
  its first part there, and ``make statsfix-bench-faults`` checks that stop
  alone.
