Goshawk-MFB specification
=========================

Goshawk-MFB is one 256-mode bank of the predictive modal filter in an
adaptive-optics real-time controller. Each frame the reconstructor delivers 256
modal residuals, two a cycle. Two filter lanes turn every residual into a
pseudo-open-loop (POL) value, run a five-tap predictive FIR over it and send the
commands on to the mirror-drive formatter, two a cycle. Between bursts a
statistics unit gathers seven lag products of every mode, and once a programmed
batch of frames is complete a Toeplitz solver computes new taps for every mode
and arms them for the next frame.

The block is one flat hard macro in ASAP7, timed at 943 ps (1.06 GHz) at the SS
corner. Release 1.2 is a faster speed grade of release 1.1, the same function
on the same die and pins, timed at 869 ps (1.15 GHz). Release 1.3 is release
1.1's function with the clock of each SRAM macro gated by that macro's own
enable, laid out afresh at 943 ps on release 1.1's die and pins
(`SRAM clock gates (release 1.3)`_). The block holds seven SRAM macros and
about 44,000 placed cells (43,836 in run L22, with four statistics
multipliers). Release 1.6 adds ``CONTROL.swap_hold`` to release 1.5's layout
with spare cells and metal alone (`Held swap (release 1.6)`_). The ports,
registers and ring commands are given in the interface specification
(doc/interface.rst). This document gives the function, the numbers that
verification needs, the floorplan and the clocking. The bit-exact reference
model (model/) follows it.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - residual, POL value, command
     - 16
     - signed integer
   * - tap
     - 18
     - signed, 2 integer bits including the sign and 16 fraction bits
       (Q2.16): 1.0 is ``0x10000``, the range is -2.0 to 2.0 - 2^-16
   * - lane product
     - 34
     - signed, exact (16 x 18 bits), 16 fraction bits
   * - tap sum
     - 37
     - signed, exact sum of five products, 16 fraction bits
   * - lag accumulator
     - 48
     - signed integer
   * - solver words
     - 32
     - signed, with 31 fraction bits (lags, error, reflection coefficients) or
       27 fraction bits (predictor and tap coefficients)

``sat16(x)`` clamps ``x`` to -32768 .. 32767. ``a >>> s`` is an arithmetic shift
right, which rounds toward minus infinity.

Filter lanes
------------

Normal operation
~~~~~~~~~~~~~~~~

A frame is 128 beats. A beat is a cycle with ``res_valid`` high. The first beat
of a frame carries ``res_frame_start``, and beat ``p`` (pair ``p``, 0 to 127)
carries mode ``2p`` in ``res_data[15:0]`` and mode ``2p+1`` in
``res_data[31:16]``. Beats need not be consecutive: any number of idle cycles
may fall between them. There is no backpressure.

Lane 0 takes the even mode of each pair and lane 1 the odd one. For mode ``m``
in frame ``n`` with residual ``res``, the lane computes::

    pol[n] = sat16(res + cmd[n-2])
    sum    = t0*pol[n] + t1*pol[n-1] + t2*pol[n-2] + t3*pol[n-3] + t4*pol[n-4]
    cmd[n] = clamp(sat16((sum + 2^15) >>> 16))

The taps ``t0`` to ``t4`` are the mode's taps in the active set. The sum is
exact (37 bits), rounding is half up, and the command saturates. For example,
with ``t0 = 0x10000`` (1.0) and the other taps zero, ``cmd[n] = pol[n]``. With
``t0 = 0x08000`` (0.5) and ``pol[n] = 3``, the sum is 98304 and the command is
``(98304 + 32768) >>> 16 = 2``. With ``pol[n] = -3`` it is
``(-98304 + 32768) >>> 16 = -1``.

``clamp`` passes its argument unchanged while ``CONTROL.clamp_enable`` is 0,
which is its reset value, so that the commands are those of release 1.0 bit
for bit (see `Command clamp`_, from release 1.1).

The two commands of a pair leave together on ``cmd_data`` (lane 0 in bits
15:0, lane 1 in 31:16) with ``cmd_valid`` high for one cycle, in the order in
which the beats arrived. A beat on ``res_data`` in cycle ``c`` gives its
command on ``cmd_data`` in cycle ``c + 8``. This latency of 8 cycles is fixed.
While ``cmd_valid`` is low, ``cmd_data`` holds the last command pair (zero
after a core reset).

Pipeline
~~~~~~~~

Edges are counted from the edge ``E0`` at which the input register samples the
beat.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - content
   * - E0
     - input register
     - valid, frame start, two residuals
   * - E1
     - (history and tap macros)
     - read address from the input register and the pair counter
   * - E2
     - SRAM read register
     - 128 history bits and 90 tap bits a lane, residual
   * - E3
     - operand register
     - ``pol[n]``, ``pol[n-1..n-4]``, five taps
   * - E4
     - product register
     - five 34-bit products
   * - E5
     - tap-sum register
     - 37-bit sum
   * - E6
     - round register
     - rounded and saturated command
   * - E7
     - output register
     - ``cmd_valid``, ``cmd_data``: the command after the clamp (release 1.1)
   * - E9
     - (history macros)
     - write-back of the new history word

The E2, E3, E4, E5 and E7 registers of both lanes are the sliced registers
that the slice placement script puts in bit-ordered columns (see
`Floorplan`_).

Command clamp
~~~~~~~~~~~~~

*From release 1.1.* The mirror's actuators have less stroke than the 16-bit
command range, so software can limit every command. ``CONTROL.clamp_enable``
(bit 1, reset 0) turns the clamp on and ``COMMAND_LIMIT`` (register 0x0D, bits
14:0, reset 0x7FFF) holds its bound ``L``. With ``c`` the rounded and
saturated command of a lane::

    clamp(c) = c                       clamp_enable = 0
    clamp(c) = L     if c > L          clamp_enable = 1
               -L    if c < -L
               c     otherwise

* With ``clamp_enable`` at 0 the commands are those of release 1.0, bit for
  bit, whatever ``COMMAND_LIMIT`` holds.
* ``L`` of 0 makes every command 0. ``L`` of 0x7FFF passes every value but
  -32768, which becomes -32767, since the range is symmetric.
* Only bits 14:0 of a write are kept, so a write of 0x8000 sets ``L`` to 0.
* A command is clamped when the clamp is on and ``c`` lies outside ``-L`` to
  ``L``, that is when the clamp changes its value. Each clamped command of
  either lane sets ``STATUS.command_clamped`` (bit 4, sticky, write 1 to
  clear). As for the other flags, a set in the same cycle as a clear wins.
  Only a command that leaves with ``cmd_valid`` high can set the flag, and
  with the clamp off the flag is never set.

The clamped command is the command that the mirror applies, so it is the
command everywhere after the clamp: on ``cmd_data``, in bits 111:96
(``cmd[n]``) and 127:112 (``cmd[n-1]``) of the history word, and therefore in
the POL value of two frames later, ``pol[n+2] = sat16(res + cmd[n])``, and in
every lag product that the statistics unit forms from those POL values. A
clamp thus changes the later frames' commands and statistics, and the model
and the testbench follow the clamped value. The clamp acts once, ahead of the
output register. A command that comes back from the history as ``cmd[n-1]``
is not clamped again, even when the setting has changed since it left, and a
pair held on ``cmd_data`` while ``cmd_valid`` is low keeps the value that it
left with. Where a short frame's write-back is dropped, the history keeps the
older word as before, and later POL values use the commands in that word.

The clamp lies between the round register (E6) and the output register (E7),
and adds no stage: the latency stays 8 cycles and a frame of consecutive
beats still takes 128 cycles. It reads ``clamp_enable`` and
``COMMAND_LIMIT`` as they stand when the output register samples, so both
commands of a pair always see the same setting. A register write takes effect at the clock edge ``W`` at which the
command executor loads the register, which is the edge that ends the write
command's execute cycle, the same edge that loads the result word:

* the command pair that the output register loads at edge ``W`` itself, which
  is on ``cmd_data`` in the cycle after ``W``, still has the old setting;
* the first pair with the new setting is the first that the output register
  loads at or after the next edge ``W + 1``, which is the pair of the beat
  sampled at edge ``W - 6`` if there is one; every later pair has the new
  setting too;
* the core raises the write command's acknowledge at ``W + 1`` (step 3 of the
  handshake in `Ring and command execution`_), so every pair that leaves
  with ``cmd_valid`` high in or after the first cycle of the acknowledge has
  the new setting.

A limit or enable written in the middle of a frame thus splits the frame at
one pair. ``CONTROL`` holds both ``adapt_enable`` and ``clamp_enable``, so
software changes one of them by reading ``CONTROL`` and writing it back. To
turn the clamp on with a new bound, software writes ``COMMAND_LIMIT`` first.

A core reset clears ``clamp_enable``, sets ``COMMAND_LIMIT`` to 0x7FFF and
clears ``command_clamped``, so that the block starts as release 1.0 does.
Commands after it are not clamped until software turns the clamp on again.
Register writes wait for the end of the init sweep like every ring command,
so software that needs the clamp from the first frame writes
``COMMAND_LIMIT`` and ``CONTROL`` after the sweep and before the first frame
start, and again whenever it finds ``STATUS.core_reset_seen`` set. A ring
reset keeps all three.

History
~~~~~~~

Each mode has a 128-bit history word. The word that frame ``n`` writes is:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - ``pol[n]``
   * - 31:16
     - ``pol[n-1]``
   * - 47:32
     - ``pol[n-2]``
   * - 63:48
     - ``pol[n-3]``
   * - 79:64
     - ``pol[n-4]``
   * - 95:80
     - ``pol[n-5]``
   * - 111:96
     - ``cmd[n]`` (after the clamp, from release 1.1)
   * - 127:112
     - ``cmd[n-1]`` (after the clamp, from release 1.1)

Frame ``n`` reads the word of frame ``n-1``, whose bits 15:0 are ``pol[n-1]``
and whose bits 127:112 are ``cmd[n-2]``. The words of a pair form one 256-bit
SRAM word, mode ``2p`` in bits 127:0 and mode ``2p+1`` in bits 255:128.

There are two banks, A and B, each split over two 64x256 macros by the pair's
high bit: ``u_hist_a0`` holds pairs 0 to 63 of bank A, ``u_hist_a1`` pairs 64
to 127, and ``u_hist_b0`` and ``u_hist_b1`` the same for bank B. The word
address is ``p[5:0]``. Every accepted frame start flips the banks. The first
frame after the init sweep reads bank A and writes bank B, the second reads B
and writes A, and so on, so in a full frame the lanes read the bank that the
previous frame wrote and never meet their own write-backs on one macro.

The write-back of a beat reaches its macro at E9. It writes the whole 256-bit
word, since the macros have no write mask.

Taps
~~~~

``u_taps`` holds two tap sets at address ``{set, p[6:0]}``. A tap word holds a
pair: mode ``2p`` in bits 89:0 and mode ``2p+1`` in bits 179:90. Within a mode,
tap ``tj`` (``j`` = 0 to 4, applied to ``pol[n-j]``) sits in bits
``18j+17 : 18j``. Bits 255:180 are written as zero by the init sweep, the
solver and the default reload.

The lanes read the active set (``STATUS.active_set``). The other set is the
shadow set. A swap is armed by the solver when it has written all 128 words,
or by the ring's ``SWAP`` command. The first frame start accepted while a swap
is armed (and, from release 1.6, ``swap_hold`` is 0) flips the active set, and
that frame uses the new set from its first beat. The swap is then disarmed.

The shadow set has one writer at a time, so that only complete sets become
active:

* While the solver runs (``STATUS.solver_busy``) or a swap is armed, the ring's
  ``RELOAD`` command is refused. While the solver runs, ``SWAP`` is refused.
  Refused commands change nothing and end with result code ``REFUSED``.
* A ``RELOAD`` writes the default taps into all 128 words of the shadow set
  before its command ends, and the solver does not start while a ``RELOAD`` is
  being executed. A swap can therefore never fall in the middle of a reload.
* A batch that completes while a swap is armed (for example by a ``SWAP`` just
  before) starts the solver only after that swap has been taken at the next
  frame start, so that every solved word lands in one set.
* A ring ``WRITE_SRAM`` to ``u_taps`` is bring-up access and is not checked
  against these rules. It writes the word that it names.

Held swap (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~

A chip carries 16 banks, and each arms its own swap when its solver has
written pair 127. That moment depends on the bank (when its batch started,
which of its passes a frame start stopped, which idle cycles its tap writes
found), so without help the banks change tap sets in different frames.
``CONTROL.swap_hold`` (bit 2) lets the chip choose one frame for all of them.

While ``swap_hold`` is 1, a frame start does not take an armed swap. The swap
stays armed and ``STATUS.swap_armed`` stays 1, frame after frame. The first
frame start accepted with ``swap_hold`` at 0 and a swap armed takes the swap
as above, and that frame reads the new set from its first beat. The chip
sets the bit in every bank, waits until every bank reads ``swap_armed``, and
clears the bit in all of them with one ring update. The bit is read and
written with the rest of ``CONTROL``, so a write that changes it also writes
``adapt_enable`` and ``clamp_enable``, and software writes them as they were.
Its reset value is 0. Release 1.5 ignored bit 2 of a ``CONTROL`` write, so
software that wrote it as 1 there must write it as 0 from release 1.6, and
with the bit at 0 the block behaves exactly as release 1.5.

Nothing else about swaps changes. ``SWAP`` arms a swap while the bit is set
and is refused only while the solver runs. A ``SWAP`` while a swap is armed
changes nothing and ends ``OK``. ``RELOAD`` is refused while a swap is armed,
held or not, and runs as before while none is armed. A ``WRITE_SRAM`` to
``u_taps`` is not checked against the rules. An armed swap cannot be
withdrawn: it ends only when a frame start takes it or a core reset clears
it.

An arm that meets the frame start taking a swap is kept for the next frame
start, as in every release. A ``SWAP`` executed in cycle X arms from cycle
X + 2, and the solver arms two cycles after its write of pair 127 is
granted. So a ``SWAP`` executed in the cycle before the frame start
that releases a held swap arms a second swap, and with ``swap_hold`` at 0 the
next frame start flips the sets back. The chip sends no ``SWAP`` around a
release.

**The frame start that sees a write.** A register write takes effect in the
cycle after the cycle in which the command is executed (interface, Registers).
A frame start is the cycle in which the input register holds the frame's
first beat, so the beat that the input register samples at edge E0 is a frame
start in the cycle after E0. The frame start sees the new ``swap_hold`` when
the write was executed in an earlier cycle. With a swap armed and the bit
set, a clear executed in the cycle before the frame start lets that frame
take the swap. A clear executed in the cycle of the frame start, or in the
cycle after it, leaves that frame on the old set, and the next frame start
takes the swap. A set works the same way round.

**From the ring update to the write.** The ring raises the request at the
``ring_clk`` edge that samples ``ring_update``, and it takes an update only
while no command is in flight, so the executor is idle when the request
arrives. Let ``S`` be the ``clk`` edge at which the first stage of the
request synchronizer takes the raised request. The second stage passes it at
``S + 1``, the executor copies the command at ``S + 2`` and executes a
register write in the cycle that follows, so the write takes effect from
edge ``S + 3``. A frame start whose first beat the input register samples at
E0 sees the write when E0 >= S + 3. In RTL simulation, with ideal clocks,
``S`` is the first ``clk`` edge after the ``ring_clk`` edge.

After a ring reset alone the ring takes an update at once, while the core
may still be finishing a command that it accepted before the reset (up to
about 530 cycles for an SRAM access behind a statistics pass). A write sent
then executes late. After a ring reset the chip therefore completes one
command (a ``NOP`` or a read of ``CONTROL``) in every bank before a release.

**The band around a frame start.** Let ``U`` be the ``ring_clk`` edge that
samples the update at the block's pins and T = 943 ps. The request's path
from the ring flop's clock pin to the first stage's data pin is bounded to
one period by the constraints, the ``ring_clk`` tree (42 to 70 ps) is shorter
than the ``clk`` tree (83 to 205 ps, Goshawk-MFB integration, Clocks and
resets), and a first stage that samples the request in its aperture may
take it one edge later. So ``S`` falls no earlier than U - 0.3 ns and no
later than U + 2T, and the write takes effect after U + 3T - 0.3 ns and by
U + 5T. Banks that receive the update at the same ``ring_clk`` edge can
differ only in where their own ``S`` falls in that range. The band adds
about one period at each end for the chip's skew and the derates:

.. list-table::
   :header-rows: 1

   * - first beat of frame F sampled at
     - outcome for a clear of ``swap_hold``
   * - E0 <= U + 2T
     - no bank takes the swap at F, and every bank takes it at F + 1 if
       F + 1 starts at or after U + 6T
   * - U + 2T < E0 < U + 6T
     - the band: each bank takes it at F or at F + 1
   * - E0 >= U + 6T
     - every bank takes it at F

The table holds when every bank samples ``ring_update`` at the same
``ring_clk`` edge, receives the first beat of each frame in the same ``clk``
cycle, and sees ``ring_clk`` and ``clk`` at the same phase within about
0.5 ns of every other bank. A larger chip skew between banks widens the
band by that skew at both ends. The chip keeps its ring update out of the
band, for example by updating inside a frame, after its frame start and at
least 6 cycles before the next one. A set of the bit works the same way,
but it only matters at a frame start that finds a swap armed.

**After the common swap.** The clear leaves the bit at 0, and the next swap
of a bank is then taken alone unless the bit is set again before it arms. A
batch that waited on the held swap starts its solver right after the
release (below), and if every mode falls back the solver writes pair 127
and arms the next swap 5,891 cycles after the frame start that took the
swap (23 cycles a mode and three more, when no lane read delays its tap
writes); it can only come later. The chip therefore shifts the ring words
that set the bit again right after the releasing update and updates as soon
as they are in: at 16 banks that is 1,024 ring cycles, about 5,430 core
cycles. With the release sent at least 6 cycles before F, the set takes
effect about 460 cycles before the earliest possible arm.

**A batch that waits on a held swap.** A batch that completes while a swap is
armed starts the solver only after the swap is taken (`Taps`_), however many
frames that takes. Until then the batch counts as complete: no statistics pass
starts, so ``BATCH_COUNT`` keeps the count that completed the batch, the frame
starts set no ``stats_overrun``, and the frames add nothing to any lag. The
solver stays idle with ``solver_busy`` low, and ``SOLVER_PAIR`` and
``FALLBACK_COUNT`` keep the values of the last run. The solver starts in the
cycle after the frame start that takes the swap, on the lags of the
completed batch alone, whether ``adapt_enable`` is still set or not. It reads
``LOADING`` and the default taps as it runs, so writes to them during the
wait apply. Only a core reset discards the waiting run.

**Resets.** A core reset clears ``swap_hold`` with the other configuration
registers, and the swap, the completed batch and both tap sets are lost to
the init sweep as in every release: after it the active set is 0 and no swap
is armed. That bank then runs on the default taps, and software writes
``CONTROL`` again (with ``swap_hold`` and ``adapt_enable``) after the sweep,
as it does whenever it finds ``STATUS.core_reset_seen`` set. A ring reset
alone keeps the core's configuration, so the bit stays set and an armed swap
stays armed. A ``CONTROL`` write that the core accepted before the ring reset
takes effect even though its result is not returned, and one that the core
had not accepted is never executed (`Ring reset alone`_). A ring reset that
falls around the releasing update can therefore leave some banks released
and others held, so the chip keeps ``ring_rst_n`` high around a release and,
after any ring reset, reads ``CONTROL`` back in every bank.

Input checks
~~~~~~~~~~~~

The input stage counts beats from each frame start and drops beats that cannot
belong to a frame. A dropped beat produces no command and no write-back.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - beat while the core is in reset, frame start or not
     - dropped (the status is held in reset, so nothing is flagged)
   * - beat during the init sweep, frame start or not
     - dropped, ``input_dropped`` set
   * - beat without frame start before the first frame start after the init sweep
     - dropped, ``input_dropped`` set
   * - beat without frame start after pair 127 of a frame (an extra beat)
     - dropped, ``frame_error`` set, ``FRAME_ERROR_COUNT`` + 1
   * - frame start before pair 127 of the current frame (a short frame)
     - the new frame starts and the banks flip; ``frame_error`` set,
       ``FRAME_ERROR_COUNT`` + 1
   * - ``res_frame_start`` high with ``res_valid`` low
     - ignored

Short frames
~~~~~~~~~~~~

A short frame writes only the pairs that it received. The other words of its
write bank keep what they held, which is two frames old. The next frame reads
that bank, so its unreceived pairs see the history of two frames earlier, and
the frame after that reads the bank in which those pairs were last written.

A short frame can also leave write-backs in flight into the bank that the next
frame reads. A write-back sampled at E9 of beat ``t`` meets the lane read of a
beat ``u`` of the next frame on one macro exactly when ``u = t + 8`` (in
cycles) and both pairs are on the same half. The lane read then wins: the
write-back is dropped, ``frame_error`` is set and ``FRAME_ERROR_COUNT`` is
incremented, and the word keeps its older content. For example, a frame of one
beat followed after seven idle cycles by a full frame makes pair 0's write-back
meet the new frame's first read. A lane read that comes before the write-back
of the same word reads the older content.

A frame that does not reach pair 127 starts no statistics pass.

Statistics
----------

With ``CONTROL.adapt_enable`` set, a statistics pass follows every frame whose
pair 127 has been written back, unless the current batch is complete or the
solver is running. Whether a pass follows is decided in the cycle of the
pair-127 write-back, from ``adapt_enable``, the batch and the solver as they
stand then. A pass updates the modes in ascending order. For each mode ``m``
the pass adds::

    acc[m][k] += pol_m[n] * pol_m[n-k]        k = 0 .. 6

where ``pol_m[n..n-5]`` come from the bank that the frame wrote (the newer
word) and ``pol_m[n-6]`` from bits 95:80 of the bank that it read (the older
word). Products are exact 32-bit values and the accumulators are 48-bit signed
integers, which wrap. 65,536 frames of full-scale values reach at most 2^46.

``u_acc_lo`` word ``m`` holds lags 0 to 4, lag ``k`` in bits ``48k+47 : 48k``.
``u_acc_hi`` word ``m`` holds lag 5 in bits 47:0 and lag 6 in bits 95:48. The
other bits are written as zero.

The statistics unit has ``S`` multipliers (RTL parameter
``STATS_MULTIPLIERS``, 1 to 4). A mode takes ``max(2, ceil(7/S))`` cycles,
since the accumulator read and write of a mode need two single-port cycles
and its seven products need ``ceil(7/S)``. A pass therefore takes
``256 * max(2, ceil(7/S))`` cycles plus at most 16 cycles of pipeline, which
is 512 cycles at ``S = 4``. More than four multipliers would not shorten the
pass. The implemented value is ``S = 4``, which keeps the pass at its
two-cycle floor. The cell count of trial synthesis is recorded in runs/.

The pass starts within 16 cycles of the write-back of pair 127. A frame start
accepted before that write-back, that is after at most 7 idle cycles following
the frame's last beat, stops the pass before it starts: no mode is updated,
``stats_busy`` stays low, ``stats_overrun`` is set within 4 cycles of the
pair-127 write-back and the pass does not count. A frame start
accepted while a pass runs stops it: the pass finishes the pair whose history
it has read, sets ``stats_overrun`` and does not count. The modes that it did
not reach miss that frame, which the solver tolerates because its result does
not depend on the scale of the lags.

A completed pass increments ``BATCH_COUNT``. The batch is complete when
``BATCH_COUNT`` reaches or exceeds ``BATCH_LENGTH + 1`` after a pass, so a
batch is 1 to 65,536 frames. The solver then starts.

Clearing ``adapt_enable`` stops new passes and keeps ``BATCH_COUNT``. A pass
or a solver run that has started finishes.

Solver
------

The solver works through the pairs 0 to 127 and, within a pair, mode ``2p``
then mode ``2p+1``. For each mode it reads the seven lags and writes zeros
back, so the next batch starts from cleared accumulators. It then computes the
mode's taps as below, or takes the default taps (``DEFAULT_TAP0`` to
``DEFAULT_TAP4``) and increments ``FALLBACK_COUNT`` (saturating at 65,535).
After both modes it writes the pair's tap word into the shadow set, in a cycle
without a lane read. When pair 127 is written, the swap is armed,
``BATCH_COUNT`` returns to zero and ``solver_busy`` falls. A mode takes about
500 cycles, so a solver run takes about 130,000 cycles.

The taps solve ``R h = [r2 r3 r4 r5 r6]`` with ``R`` the 5x5 symmetric Toeplitz
matrix of ``r0`` to ``r4``: the two-frame-ahead Wiener predictor over the
current and four previous POL values.

Definitions
~~~~~~~~~~~

``rha(x, s)`` rounds ``x / 2^s`` half away from zero:
``sign(x) * floor((|x| + 2^(s-1)) / 2^s)``.

``div(n, d, f)`` with ``d > 0`` is the truncating quotient
``sign(n) * floor(|n| * 2^f / d)``. It overflows when
``|n| * 2^f >= d * 2^31``. The divider makes that comparison before it starts,
so an overflow never wraps into a plausible value.

Steps for one mode
~~~~~~~~~~~~~~~~~~

1. Loading. ``L0' = L0 + ((L0 * LOADING) >>> 16)``, computed exactly. If
   ``L0' <= 0`` the mode falls back.
2. Lag check. If ``|Lk| > L0'`` for any ``k`` in 1 to 6, the mode falls back.
3. Normalization. Let ``e = floor(log2(L0'))``. Every lag is shifted by the
   same amount: ``rk = Lk >>> (e - 30)`` when ``e >= 30``, else
   ``rk = Lk << (30 - e)``, with ``L0'`` in place of ``L0``. Then ``r0`` lies
   in ``[2^30, 2^31)`` and every ``rk`` fits 32 bits. The ``rk`` have 31
   fraction bits.
4. Recursion. With ``a0 = 2^27`` (1.0 with 27 fraction bits)::

       E  = r0
       a  = [2^27, 0, 0, 0, 0]
       h  = [div(r2, r0, 27), 0, 0, 0, 0]
       for i = 1 .. 4:
           acc = sum over j = 0 .. i-1 of rha(a[j] * r[i-j], 27)
           k   = -div(acc, E, 31)
           a'[j] = a[j] + rha(k * a[i-j], 31)      for j = 1 .. i
           E   = E + rha(k * acc, 31)
           g   = r[i+2] - sum over j = 0 .. i-1 of rha(h[j] * r[i-j], 27)
           mu  = div(g, E, 27)
           h'[j] = h[j] + rha(mu * a'[i-j], 27)    for j = 0 .. i

   All updates of one line use the values from before that line, and
   ``a[i]`` and ``h[i]`` are zero before order ``i``. ``acc`` and ``g`` are
   exact sums (40 bits are enough). The mode falls back when ``div`` overflows
   (for ``k`` this is ``|acc| >= E``, an error that would not stay positive),
   when ``E <= 0`` after its update, or when any ``a`` or ``h`` leaves the
   32-bit range.
5. Output. ``tj = rha(h[j], 11)``. If any ``tj`` lies outside
   ``-2^17 .. 2^17 - 1``, the mode falls back. The taps are never saturated
   one by one, because a predictor with clipped taps has the wrong gain. For
   example, a smooth mode with three poles at 0.9 has the exact predictor
   ``[4.86, -5.83, 1.97, 0, 0]``; clipping it to ``[2, -2, 1.97, 0, 0]`` would
   double its DC gain, so that mode takes the default taps.

A mode whose loaded lag 0 is zero, for instance one that saw only zeros, falls
back at step 1. With batch length 1, ``pol[n] = 2000``, ``pol[n-1] = 3000``
and ``LOADING = 0x1000`` (1/16), ``L0' = 4,250,000`` and ``L1 = 6,000,000``,
so the mode falls back at step 2, where an unchecked divider would have
computed a reflection coefficient of -1.5.

Memory access and arbitration
-----------------------------

All seven macros are single-port, with one read or one write a cycle and no
write mask. Read data is registered in the macro and is used only in the cycle
after the read. A macro keeps its read data in every cycle in which it is not
enabled, so the data of its last read stays on its outputs until its next
access, whether its clock runs (release 1.0 to 1.2) or is stopped by its gate
(release 1.3). Each macro has a fixed priority, highest first:

.. list-table::
   :header-rows: 1

   * - macro
     - priority, highest first
   * - history
     - lane read, write-back, init sweep, statistics, ring
   * - ``u_taps``
     - lane read, init sweep, solver or ``RELOAD``, ring
   * - ``u_acc_lo``, ``u_acc_hi``
     - init sweep, statistics or solver (never both at once), ring

Every arbiter decides from the valid of the input register, which drives the
lane read address, so a lower requester is granted only in a cycle with no lane
read of its macro. A requester that is not granted holds its request and waits.
A ring access to ``u_acc_lo`` or ``u_acc_hi`` waits for as long as a statistics
pass runs (``stats_busy``), because the pass reads each word one step before it
writes the word back. Lane reads of ``u_taps`` happen on every accepted beat,
so tap writes go only into idle cycles of the input register, including gaps
within a frame. The solver and ``RELOAD`` write only the shadow set, so a write
of theirs that is pending across a frame's first beat, last beat or a gap never
changes the taps of that frame. A ring write into the active set changes the
taps of the beats that read that word after the write.

The four history macros share one registered 256-bit write-data bus, and
the two macros of each column (``u_hist_a0`` with ``u_hist_b0``, ``u_hist_a1``
with ``u_hist_b1``) share one read-data bus. Two ring rules follow from that.
A ring write to a history macro first loads the bus in a cycle without a
write-back or init write and is written in the next free cycle, so it waits
behind write-backs. A ring read of a history macro also waits while a lane read
uses the other macro of its column.

Within the ring's own requests there is one command at a time, so two ring
accesses never meet.

Init sweep
----------

After a core reset the init sweep writes zeros to every word of the four
history macros and both accumulator macros, and the reset values of the
default taps to every word of both tap sets (tap 0 = 1.0, the others zero, bits
255:180 zero). The macros are written in parallel, so the sweep takes 256
cycles plus at most 8. After it, the active set is 0, no swap is armed, the
next frame reads bank A, ``BATCH_COUNT`` is zero and ``STATUS.init_busy``
falls.

Ring and command execution
--------------------------

The ring node is a 64-bit shift register clocked by ``ring_clk``. The bit
order, the command word, the result word and the register map are in the
interface specification. The ring hands a command to the core on a four-phase
request and acknowledge pair:

1. On ``ring_update``, with the request and the synchronized acknowledge both
   low, the ring copies the shift register into its command holding register
   and raises the request. The holding register has no reset and is loaded only
   here, so the core always copies a complete command. An update at any other
   time is ignored and sets the ring's ``update_ignored`` flag.
2. The core sees the request through a 2-flop synchronizer, copies the command
   into its own register and executes it. A command waits while the core is in
   reset or its init sweep.
3. When the command is done, the core writes its 32-bit result and 2-bit code
   into the result word, which has no reset, and raises the acknowledge in the
   next cycle.
4. The ring sees the acknowledge through its 2-flop synchronizer, copies the
   result word into its own result register, sets ``result_new`` and drops the
   request.
5. The core sees the request low and drops the acknowledge.

The result word changes only in step 3, when no acknowledge is high, so the
ring's copy in step 4 always takes a settled word.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low pins. Each goes
through a 2-flop synchronizer in its own domain, and every flop resets
synchronously. A reset must be held low for at least 8 cycles of its own clock
(7.6 ns for ``rst_n``, 40 ns for ``ring_rst_n``). A reset takes effect at most 3
cycles after the pin falls and ends at most 3 cycles after it rises. No port
accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the lanes, the input stage, the statistics and solver
state, the command executor, the configuration registers (to their reset
values) and the status, and then sets ``core_reset_seen``. Commands in flight
in the lanes are lost and ``cmd_valid`` is low from the reset until new beats
come through. The init sweep follows. Residual beats during the reset are
dropped, and those during the sweep are dropped and set ``input_dropped``.

The result word and the ring node are not reset. Until the sweep ends, the core
neither writes the result word nor raises the acknowledge, so a result that
the ring is still copying can never change under it. At the end of the sweep:

* If the request has been high without a break since the sweep's fourth cycle,
  it may have been executed before the reset. It is answered with result code
  ``ABORTED`` and not executed. With ``R`` the first ``clk`` edge that samples
  ``rst_n`` high, a request that the first stage of its synchronizer takes at
  ``R + 3`` or earlier, and that stays high, is answered ``ABORTED``. One taken
  at ``R + 4`` or later is executed.
* A request that rose after that point is executed normally.
* If the request is low, nothing is done.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the shift register, the request, the ring's synchronizer
and result register and its flags. The command holding register keeps its
content. The core's configuration, status and macros are kept.

A command that the core has accepted completes. If the core sees the request
fall before the command is done, it does not write the result word and does not
raise the acknowledge, so a late acknowledge can never be taken for the next
command. A new command may be issued in the first ring cycle after the reset
ends: the core finishes the old command without acknowledging it and then
accepts the new one, which executes once and returns its own result. A command
that has not been accepted when its request falls is never executed.

Both together
~~~~~~~~~~~~~

Each domain behaves as above. After both resets, the ring is idle and the core
runs its init sweep and then accepts the next command.

Scan and test
-------------

The RTL has ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_out`` tied low. The flow replaces every flip-flop by a scan flip-flop and
stitches eight chains by location: chains 0 to 6 hold the ``clk`` registers,
balanced within 10%, and chain 7 the ``ring_clk`` registers. No chain ends on a
synchronizer's first stage. In mode ``shift`` both clocks run at 10 ns with
``scan_en`` high and every clock gate open. At-speed capture uses ``func``.

Clock gates
-----------

Five clock gates sit on the statistics unit, the solver, the staging register,
the history write-back delay line and the lane pipeline (release 1.3 adds one
at each SRAM). Each is an ASAP7
integrated clock gate behind the wrapper ``goshawk_clock_gate``, with its test
enable on ``scan_en``. A gate's enable covers every cycle in which a register
behind it can change. In release 1.0 to 1.2 the SRAMs' clocks run freely and
the macros use their chip enables alone; release 1.3 gates them too.

SRAM clock gates (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the seven SRAM macros is clocked through a gate of its own,
``u_clock_gate`` in its SRAM wrapper (``goshawk_sram_64x256``,
``goshawk_sram_256x256``, ``goshawk_sram_256x128``), behind
``goshawk_clock_gate`` like every other gate. Nothing else changes: the
arbiters, the requesters, the register map and the ring protocol are release
1.1's.

* Enable. The gate's enable is the macro's chip enable ``ce``, the same net
  that drives the macro's ``ce_in``: the OR of the grants of the macro's
  requesters in `Memory access and arbitration`_ (lane read, write-back,
  init sweep, statistics, solver, ``RELOAD`` and the ring's ``READ_SRAM`` and
  ``WRITE_SRAM``). With ``scan_en`` low the macro gets a rising edge of
  ``clk`` in exactly the cycles in which ``ce`` is high, and none in the
  others.
* Reason. Sign-off's power of release 1.1 on the workload at 943 ps (run L68) is 42.09
  mW, of which 18.5 mW is the fixed SRAM estimate and 19.97 mW the internal
  power of the seven macros' clock pins. Each macro's view charges 1.345 pJ on
  every clock edge whatever ``ce_in`` does, while the workload enables the
  macros in 3 to 5% of cycles. The gates remove the other edges.
* Function. A macro acts only on an edge with ``ce`` high and keeps its read
  data otherwise, so the edges that the gate removes are edges on which the
  macro did nothing. Every port and every register therefore behaves cycle for
  cycle as in release 1.1, in every mode of operation: frames, tap-set swaps,
  solver and statistics traffic, the init sweep and the ring's bring-up access
  to every word.
* Resets. The gates have no reset and follow ``ce`` through a reset as in any
  other cycle. A request granted in the cycle before a core reset takes hold
  can still clock its macro in the reset's first cycle, as in release 1.1, and
  the init sweep rewrites that word with every other. During the sweep each
  gate opens in the cycles that the sweep writes. A ring command waits for the
  end of the sweep (`Ring and command execution`_), so its first access to a
  macro falls at the earliest in the fourth cycle after ``init_busy`` falls,
  and it is clocked like any other access. A ring reset alone does not touch
  the core's side of the macros.
* Timing. The macro's clock pin runs ahead of the registers by the SRAM clock
  advance (doc/clocking.rst), and the gate's delay is part of it, so the
  gate's own clock pin runs earlier still by that delay. The enable must be
  set up at that earlier edge and held after it at every corner.
* Cell. The wrapper instantiates ``ICGx1_ASAP7_75t_L``, which would take about
  150 ps at SS with a 300 ps edge to drive the macro's 25 fF clock pin. The
  layout sizes each of the seven SRAM gates to ``ICGx4_ASAP7_75t_SL`` (about
  45 ps) and places it at its macro's clock pin. The other gates keep
  ``ICGx1_ASAP7_75t_L``.
* Scan shift. ``scan_en`` high opens every gate, the SRAMs' too, so in mode
  ``shift`` every macro is clocked on every shift edge, as in release 1.1, and
  acts on the ``ce`` and ``we`` that the shifted registers give. A shift
  therefore may read or write any word of any macro: SRAM contents are not
  kept across scan test. After test, a core reset and its init sweep write
  every word of every macro again (`Init sweep`_). Capture cycles run with
  ``scan_en`` low and follow ``ce``.

Floorplan
---------

The RTL is frozen at commit eb7e8ff, with a core of 224.100 x 149.580 um
(33,520.9 um2) from the scan-mapped netlist at 56% starting utilization and
3:2. The die around it is 229.284 x 152.820 um (35,039.2 um2), also 3:2. A
later RTL change needs a reason from a report, a review or a failing test.

The floorplan chapter, with the derivation of the outline, the macro places,
the pin sides and the power grid, is doc/floorplan.rst.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 943 ps in ``func`` (869 ps in release 1.2), 10 ns in ``shift``
     - everything but the ring node
   * - ``ring_clk``
     - 5 ns in ``func``, 10 ns in ``shift``
     - ring node, asynchronous to ``clk``

The crossings between the two clocks are the request and acknowledge (2-flop
synchronizers), the command holding register (held stable while the request is
high, copied by the core after the synchronized request) and the result word
(held stable while the acknowledge is high, copied by the ring after the
synchronized acknowledge). Their delay is bounded by one ``clk`` period in the
constraints.

Speed grade (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 runs ``clk`` at 869 ps (1.15 GHz) at SS, 0.63 V and 100 C, with
the same 5% OCV, 28 ps of setup and 8 ps of hold uncertainty. The function,
latency (8 cycles) and throughput (256 modes in 128 cycles) are release
1.1's, so the bank's figures scale with the clock: one frame of 256 modes
takes 111.2 ns in place of 120.7 ns, and a residual's command leaves 7.0 ns
after it arrived in place of 7.5 ns.

The reconstructor and the formatter abut the block as before, so the port
budgets keep their absolute values, and they take a larger share of the
shorter period:

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - share at 943 ps
     - share at 869 ps
   * - residual inputs, outside delay
     - 380 ps
     - 40.3%
     - 43.7%
   * - command outputs, outside delay
     - 430 ps
     - 45.6%
     - 49.5%
   * - register to register, after the setup uncertainty
     - period less 28 ps
     - 915 ps
     - 841 ps

An input therefore leaves 489 ps of the period inside the block, less the
setup uncertainty, and an output 439 ps. The bounds of one core period on the
crossings, the resets and ``scan_en`` follow the period (869 ps). The ring
clock (5 ns), the ring budgets (2.0 ns in, 2.2 ns out) and the scan shift at
100 MHz are unchanged.

