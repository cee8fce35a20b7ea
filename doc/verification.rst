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
