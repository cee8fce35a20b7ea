Goshawk-MFB interface
=====================

This is what the chip sees at the block's ports and through its register ring.
The function behind it is in the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 943 ps (release 1.2: 869 ps)
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``res_valid``
     - in
     - 1
     - west
     - ``clk``
     - residual beat
   * - ``res_frame_start``
     - in
     - 1
     - west
     - ``clk``
     - first beat of a frame
   * - ``res_data``
     - in
     - 32
     - west
     - ``clk``
     - residual of mode ``2p`` in bits 15:0, mode ``2p+1`` in 31:16
   * - ``cmd_valid``
     - out
     - 1
     - east
     - ``clk``
     - command pair on ``cmd_data``
   * - ``cmd_data``
     - out
     - 32
     - east
     - ``clk``
     - command of mode ``2p`` in bits 15:0, mode ``2p+1`` in 31:16
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - ring clock, 5 ns at the fastest, asynchronous to ``clk``. It may stop
       or run slower at any time outside a ring reset.
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - ring reset, active low, at least 8 ``ring_clk`` cycles
   * - ``ring_in``
     - in
     - 1
     - south
     - ``ring_clk``
     - serial data into the ring node
   * - ``ring_shift``
     - in
     - 1
     - south
     - ``ring_clk``
     - shift the ring node by one bit
   * - ``ring_capture``
     - in
     - 1
     - south
     - ``ring_clk``
     - load the capture word
   * - ``ring_update``
     - in
     - 1
     - south
     - ``ring_clk``
     - hand the command word to the core
   * - ``ring_out``
     - out
     - 1
     - south
     - ``ring_clk``
     - serial data out of the ring node
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - south
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - shift clocks
     - scan chain outputs (tied low in the RTL)

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
   * - ``res_valid``, ``res_frame_start``, ``res_data``
     - ``func``
     - input delay 380 ps
   * - ``cmd_valid``, ``cmd_data``
     - ``func``
     - output delay 430 ps
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``func``
     - input delay 2.0 ns
   * - ``ring_out``
     - ``func``
     - output delay 2.2 ns
   * - ``scan_in``
     - ``shift``
     - input delay 2.0 ns
   * - ``scan_out``
     - ``shift``
     - output delay 2.2 ns

Every input is sampled by a register and every output comes from one.

Residual and command streams
----------------------------

A beat is a ``clk`` cycle with ``res_valid`` high. A frame is 128 beats in
ascending pair order, the first with ``res_frame_start`` high. Idle cycles may
fall anywhere, and the block never stalls the stream. The command pair of a
beat in cycle ``c`` is on ``cmd_data`` in cycle ``c + 8`` with ``cmd_valid``
high. Between command pairs ``cmd_valid`` is low and ``cmd_data`` holds the
last pair. A frame of 128 consecutive beats gives 128 consecutive command
pairs. Beats that the input stage drops give no command (see the specification,
`Input checks`).

Ring node
---------

The ring node is a 64-bit shift register ``SR`` clocked by the rising edge of
``ring_clk``. ``ring_out`` is ``SR[0]``. At each edge outside a ring reset:

.. list-table::
   :header-rows: 1

   * - inputs
     - effect on ``SR``
   * - ``ring_capture`` = 1
     - ``SR`` takes the capture word
   * - ``ring_capture`` = 0, ``ring_shift`` = 1
     - ``SR`` shifts right: ``SR[62:0]`` takes ``SR[63:1]`` and ``SR[63]``
       takes ``ring_in``
   * - both 0
     - ``SR`` holds

A word therefore goes in least significant bit first, and a captured word
comes out least significant bit first, ``SR[0]`` on ``ring_out`` in the cycle
after the capture. Reading a word and writing the next one take the same 64
shifts.

``ring_update`` acts on ``SR`` as it was before the same edge. If no command is
in flight (the request and the synchronized acknowledge are both low), ``SR``
becomes the next command and the request rises. Otherwise the update is
ignored and ``update_ignored`` is set.

A command takes about 3 ring cycles plus its execution time in the core, from
one ``clk`` cycle for a register access to about 530 cycles for a ``RELOAD`` or
an access that waits behind a statistics pass. Software polls the capture word
until ``result_new`` is set.

Command word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - data
   * - 39:32
     - address: register index, staging segment or SRAM word
   * - 43:40
     - target: SRAM macro
   * - 47:44
     - operation
   * - 63:48
     - ignored

.. list-table::
   :header-rows: 1

   * - op
     - name
     - action
     - result data
   * - 0
     - ``NOP``
     - none
     - 0
   * - 1
     - ``READ_REG``
     - read register ``address``
     - the register
   * - 2
     - ``WRITE_REG``
     - write ``data`` to register ``address``
     - 0
   * - 3
     - ``READ_STAGE``
     - read segment ``address`` (0 to 7) of the staging register
     - bits ``32a+31 : 32a``
   * - 4
     - ``WRITE_STAGE``
     - write ``data`` to segment ``address`` (0 to 7)
     - 0
   * - 5
     - ``READ_SRAM``
     - staging register takes word ``address`` of macro ``target``; bits
       above the macro's width become zero
     - 0
   * - 6
     - ``WRITE_SRAM``
     - word ``address`` of macro ``target`` takes the staging register's low
       bits
     - 0
   * - 7
     - ``RELOAD``
     - write the default taps into all 128 words of the shadow set
     - 0
   * - 8
     - ``SWAP``
     - arm a swap of the tap sets at the next frame start (from release
       1.6, the next one with ``swap_hold`` at 0)
     - 0

Operations 9 to 15 end with ``ERROR``. So do a segment above 7 in
``READ_STAGE`` and ``WRITE_STAGE``, a target above 6 or a history word address
above 63 in ``READ_SRAM`` and ``WRITE_SRAM``, and an unknown register (0x0E and
above from release 1.1, 0x0D and above in release 1.0) or a write to a
read-only register in ``READ_REG`` and ``WRITE_REG``. An operation ignores the fields that it
does not use. A command that ends with ``ERROR`` or ``REFUSED`` changes
nothing. A command that ends with ``ERROR``, ``REFUSED`` or ``ABORTED``
returns data 0.

.. list-table::
   :header-rows: 1

   * - target
     - macro
     - words x bits
   * - 0
     - ``u_hist_a0``
     - 64 x 256
   * - 1
     - ``u_hist_a1``
     - 64 x 256
   * - 2
     - ``u_hist_b0``
     - 64 x 256
   * - 3
     - ``u_hist_b1``
     - 64 x 256
   * - 4
     - ``u_taps``
     - 256 x 256
   * - 5
     - ``u_acc_lo``
     - 256 x 256
   * - 6
     - ``u_acc_hi``
     - 256 x 128

SRAM accesses from the ring have the lowest priority at every macro and wait
for a free cycle (see the specification, `Memory access and arbitration`).

Result codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - executed
   * - 1
     - ``REFUSED``
     - ``RELOAD`` while the solver runs or a swap is armed, or ``SWAP`` while
       the solver runs; nothing changed
   * - 2
     - ``ERROR``
     - unknown operation, register, segment, target or address; nothing
       changed
   * - 3
     - ``ABORTED``
     - the request was already high when a core reset ended and may have run
       before it; not executed

Capture word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - result data of the last command
   * - 33:32
     - result code of the last command
   * - 34
     - ``result_new``: a result has arrived since the last capture
   * - 35
     - ``busy``: the request or the synchronized acknowledge is high
   * - 36
     - ``update_ignored``: an update was ignored since the last capture
   * - 63:37
     - zero

A capture clears ``result_new`` and ``update_ignored`` after loading them. If a
result arrives at the same edge, ``result_new`` stays set, and an update
ignored at the edge of a capture shows in the next capture. After a ring reset
the result data and code read zero.

Registers
---------

Register accesses are executed in the core domain. Fields not listed read zero
and ignore writes. A ``READ_REG`` returns the register as it stands in its
execute cycle, the cycle in which a write would be executed.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``CONTROL``
     - 0
     - rw
     - 0
     - ``adapt_enable``: run statistics passes and batches
   * - 0x00
     - ``CONTROL``
     - 1
     - rw
     - 0
     - ``clamp_enable``: clamp every command to plus or minus
       ``COMMAND_LIMIT`` (from release 1.1)
   * - 0x00
     - ``CONTROL``
     - 2
     - rw
     - 0
     - ``swap_hold``: an armed swap waits while the bit is set (from release
       1.6; before it the bit reads zero and ignores writes)
   * - 0x01
     - ``BATCH_LENGTH``
     - 15:0
     - rw
     - 0x03FF
     - frames a batch, minus one
   * - 0x02
     - ``LOADING``
     - 15:0
     - rw
     - 0x0100
     - diagonal loading as a fraction of lag 0, in units of 2^-16
   * - 0x03 to 0x07
     - ``DEFAULT_TAP0`` to ``DEFAULT_TAP4``
     - 17:0
     - rw
     - 0x10000, then 0
     - default taps (Q2.16) for the init sweep, ``RELOAD`` and the solver's
       fallback
   * - 0x08
     - ``STATUS``
     - 12:0
     - see below
     - see below
     - flags and state
   * - 0x09
     - ``FALLBACK_COUNT``
     - 15:0
     - r, a write clears
     - 0
     - modes that took the default taps, saturating
   * - 0x0A
     - ``FRAME_ERROR_COUNT``
     - 15:0
     - r, a write clears
     - 0
     - extra beats, short frames and dropped write-backs, saturating
   * - 0x0B
     - ``BATCH_COUNT``
     - 16:0
     - r
     - 0
     - completed passes in the current batch
   * - 0x0C
     - ``SOLVER_PAIR``
     - 7:0
     - r
     - 0
     - tap words written by the current or last solver run (0 to 128)
   * - 0x0D
     - ``COMMAND_LIMIT``
     - 14:0
     - rw
     - 0x7FFF
     - the clamp's bound ``L``: with ``clamp_enable`` set, every command is
       limited to ``-L`` to ``L`` (from release 1.1; in release 1.0 the
       index is unknown and ends with ``ERROR``)

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - name
     - access
     - meaning
   * - 0
     - ``frame_error``
     - sticky, write 1 to clear
     - an extra beat, a short frame or a dropped write-back
   * - 1
     - ``input_dropped``
     - sticky, write 1 to clear
     - a beat during the init sweep or before the first frame start
   * - 2
     - ``stats_overrun``
     - sticky, write 1 to clear
     - a frame start stopped a statistics pass
   * - 3
     - ``core_reset_seen``
     - sticky, write 1 to clear
     - set by every core reset
   * - 4
     - ``command_clamped``
     - sticky, write 1 to clear
     - a command was clamped (from release 1.1)
   * - 8
     - ``active_set``
     - r
     - tap set that the lanes read
   * - 9
     - ``swap_armed``
     - r
     - a swap waits for the next frame start with ``swap_hold`` at 0
   * - 10
     - ``solver_busy``
     - r
     - the solver is running
   * - 11
     - ``stats_busy``
     - r
     - a statistics pass is running
   * - 12
     - ``init_busy``
     - r
     - the init sweep is running

Register writes take effect in the cycle after the command is executed.
A new ``clamp_enable`` or ``COMMAND_LIMIT`` applies to the command pairs
that the output register loads after the write is executed (specification,
`Command clamp`). A pair that leaves with ``cmd_valid`` high in or after the
first cycle of the core's acknowledge of the write has the new setting, and
a pair held on ``cmd_data`` while ``cmd_valid`` is low keeps the value that
it left with.
A new ``swap_hold`` applies to the frame starts after the cycle in which the
write is executed (specification, `Held swap (release 1.6)`).
``LOADING`` is read by the solver at the start of each mode and the default
taps whenever they are written to a macro.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lane read and write-back on one history macro (short frames only)
     - the read wins, the write-back is dropped and counted as a frame error
   * - tap write (solver, ``RELOAD``, ring) and lane read on ``u_taps``
     - the read wins, the write waits for a cycle without a beat
   * - ring SRAM access and any other requester on its macro
     - the other requester wins, the ring access waits
   * - ring access to ``u_acc_lo`` or ``u_acc_hi`` and a statistics pass
     - the ring access waits until the pass ends (``stats_busy`` low)
   * - statistics pass and a frame start
     - the pass stops after its current pair, ``stats_overrun`` is set
   * - ring ``RELOAD`` or ``SWAP`` and the solver
     - refused as the result codes say
   * - a ``swap_hold`` write and a frame start in the same cycle
     - the frame start sees the old value; the write applies from the next
       cycle
   * - a ``SWAP`` or solver arm and the frame start that takes a swap
     - the new arm is kept for the next frame start
   * - ``ring_update`` while a command is in flight
     - ignored, ``update_ignored`` set
   * - ``ring_capture`` and ``ring_shift`` together
     - capture wins
   * - a register write and the unit that updates the same register
     - a status flag set by the hardware in the same cycle as a clear stays
       set; a counter cleared in the same cycle as an increment reads zero
