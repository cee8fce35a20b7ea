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
