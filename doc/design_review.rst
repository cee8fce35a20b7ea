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
