Helena-CHN interface
====================

This document gives what you see at the ports and in the registers of Helena-CHN, the
sixteen-channel polyphase acquisition front end. The arithmetic behind the channel stream and the
search is given in the specification, and the reference model in ``model/`` follows both.

Ports
-----

All ports are single-ended digital pins. The west lanes are sampled on ``fe_clk``, the east lanes
leave with ``east_clk``, and the ring runs on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Clock
     - Function
   * - West
     - ``fe_clk``
     - 1
     - in
     -
     - forwarded clock from the RF front end, 80 MHz
   * - West
     - ``fe_i``, ``fe_q``
     - 10, 10
     - in
     - ``fe_clk``
     - complex baseband sample, two's complement
   * - West
     - ``fe_frame``
     - 1
     - in
     - ``fe_clk``
     - high with slot 0 of every block of 16 samples
   * - East
     - ``east_clk``
     - 1
     - out
     -
     - forwarded clock, rising edge aligned with data changes
   * - East
     - ``east_i``, ``east_q``
     - 16, 16
     - out
     - ``east_clk``
     - channel sample, two's complement
   * - East
     - ``east_chan``
     - 4
     - out
     - ``east_clk``
     - channel number of the sample
   * - East
     - ``east_valid``
     - 1
     - out
     - ``east_clk``
     - high for every valid channel sample
   * - East
     - ``east_frame``
     - 1
     - out
     - ``east_clk``
     - high with channel 0 of every valid block
   * - North
     - ``clk``
     - 1
     - in
     -
     - core clock, 80 MHz
   * - North
     - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - North
     - ``fe_rst_n``
     - 1
     - in
     - async
     - front-end reset, active low
   * - North
     - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 20 MHz
   * - North
     - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - North
     - ``ring_in``, ``ring_in_valid``
     - 8, 1
     - in
     - ``ring_clk``
     - ring bytes from the node upstream
   * - North
     - ``ring_out``, ``ring_out_valid``
     - 8, 1
     - out
     - ``ring_clk``
     - ring bytes to the node downstream
   * - North
     - ``irq``
     - 1
     - out
     - ``clk``
     - report interrupt, active high
   * - South
     - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static
     - 0 in functional mode, 1 in scan shift
   * - South
     - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - shift clocks
     - scan chains 0 to 7

Channel stream
--------------

The west port takes one complex sample per ``fe_clk`` cycle without a gap. ``fe_frame`` must be high
on slot 0 of every block of 16 samples and low on the other 15. The east port sends one channel
sample per ``clk`` cycle. Each block gives 16 samples in channel order 0 to 15 on consecutive
cycles, with ``east_chan`` equal to the channel and ``east_frame`` high with channel 0.
``east_valid`` is high for all 16 samples of a valid block and low otherwise. While ``east_valid``
is low, the other east lanes carry no information and must be ignored.

A block is valid when every one of its 16 samples entered the filter on consecutive cycles, with
``STREAM_EN`` set, with ``fe_frame`` on slot 0 only, and when at least TAPS - 1 earlier blocks were
taken the same way since the last realignment. So after a reset, a realignment or a stream enable,
``east_valid`` stays low until TAPS full blocks have entered the filter.

The stream realigns, which restarts that block count, on any of these events:

* a core reset or a front-end reset;
* ``STREAM_EN`` cleared;
* a sample taken with ``STREAM_EN`` set in which ``fe_frame`` is not high exactly on slot 0
  (``FRAME_ERROR`` is set). If ``fe_frame`` is high, that sample is slot 0 of a new block,
  otherwise samples are discarded until the next ``fe_frame``;
* a crossing FIFO that runs empty or full (``FIFO_EMPTY`` or ``FIFO_FULL`` is set). On empty the
  read side stops. On full the write side stops and the read side discards what it holds, and
  writing resumes once the read side has caught up. In both cases reading resumes when 6 words
  are seen.

Latency is counted from the cycle in which a block's slot-c sample is held in the FIFO read
register to the cycle in which channel c of that block is at the east pins. It is the same for
every channel and every block and does not change across resets. Its value is given in the
specification and is at most 48 cycles. The port-to-port delay adds the crossing, which can differ
by one cycle from one start of the FIFO to the next. A gap of up to 6 ``fe_clk`` edges or 2 ``clk``
edges is too short to empty or fill the FIFO, so it raises no flag, but it shortens or lengthens
the port-to-port delay by its own length until the FIFO starts again. If you need a constant
delay, apply a front-end reset after any interruption of either clock, which restarts the FIFO
and brings the delay back.

Register ring
-------------

The ring is byte-wide on ``ring_clk``. A packet is 8 bytes on 8 consecutive cycles with
``ring_in_valid`` high, separated from the next packet by at least one cycle with
``ring_in_valid`` low. The node counts bytes from the cycle in which ``ring_in_valid`` rises. A run
of valid bytes that is not exactly 8 long is dropped whole and never forwarded.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count
   * - 1
     - status in bits 7:4, command in bits 3:0
   * - 2, 3
     - register address, most significant byte first
   * - 4 to 7
     - data, most significant byte first

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Command
   * - 0
     - no operation
   * - 1
     - read
   * - 2
     - write
   * - 3 to 15
     - invalid, answered with ERROR

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - PENDING
     - not executed yet
   * - 1
     - OK
     - executed; a read carries its data
   * - 2
     - BUSY
     - spectrum read while a sweep runs; nothing done
   * - 3
     - OPEN
     - the previous request of this node is still open; nothing done
   * - 4
     - RESET
     - the core or the register bridge was in reset, or the core was reset before the answer came
       back. The request may have been executed (see Resets).
   * - 5
     - ERROR
     - invalid command, read or write of an unmapped address, or write to a read-only register;
       nothing done

Every byte leaves ``ring_out`` exactly 16 ``ring_clk`` cycles after it was sampled at
``ring_in``, so packets keep their spacing. A packet whose hop count is not zero is forwarded with
the count decremented and every other byte unchanged. A packet with hop count zero and status
PENDING is executed by this node and forwarded with its status set and, for a read with status OK,
the read data in bytes 4 to 7. A packet with hop count zero and any other status is forwarded
untouched. A no-operation packet that is executed gets status OK, whatever its address.

The node starts at most one request at a time. The request is issued once the 8th byte is in, and
the answer is in before byte 1 leaves. A packet for this node that arrives while the previous
request is still open gets status OPEN. With ``clk`` running at its specified rate the answer
always comes in time, so you see OPEN only after ``clk`` has stopped or slowed far below its rate
during a request, and the packet of that request then leaves with status PENDING. While the core is in reset, or the bridge
has not yet left reset, packets for this node get status RESET, and so can a request that the core
executed just before a core reset.

Registers
---------

Addresses are 16-bit word addresses and data is 32 bits. Unused bits read as 0 and are ignored on
write. A read of a write-only register returns 0 with status OK.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x484301TT
     - TT is TAPS
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``STREAM_EN``, 1 ``IRQ_EN``, 2 ``INTERVAL_EN``
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky: 0 ``FRAME_ERROR``, 1 ``FIFO_EMPTY``, 2 ``FIFO_FULL``, 3 ``START_DROPPED``,
       4 ``REPORT_OVERFLOW``; live: 8 ``ALIGNED``, 9 ``SWEEP_BUSY``, 20:16 ``REPORT_COUNT``
   * - 0x0003
     - ``SWEEP_START``
     - WO
     -
     - any write starts a sweep
   * - 0x0004
     - ``SWEEP_INTERVAL``
     - RW
     - 0x004000
     - 23:0 cycles between interval starts, less one
   * - 0x0005
     - ``ACCUM``
     - RW
     - 0
     - 7:0 ``K_MINUS_1``, 11:8 ``POWER_SHIFT``
   * - 0x0006
     - ``THRESHOLD``
     - RW
     - 0x30
     - 7:0 threshold, unsigned with 4 fraction bits
   * - 0x0007
     - ``REPORT``
     - RO, read pops
     - 0
     - 31 valid, 30:27 channel, 26:20 bin, 19:0 peak bits 31:12
   * - 0x0008
     - ``SWEEP_COUNT``
     - RO
     - 0
     - 7:0 sweeps completed in the current accumulation
   * - 0x0009
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - 15:0 cycles of the last completed sweep, saturating at 0xFFFF
   * - 0x000A
     - ``SEARCH_CYCLES``
     - RO
     - 0
     - 15:0 longest channel search of the last completed sweep
   * - 0x0100 + n
     - ``COEF[n]``
     - WO
     - none
     - 15:0 prototype coefficient h[n], signed, n = 0 to 16 x TAPS - 1
   * - 0x8000 + 128c + k
     - ``SPECTRUM[c][k]``
     - RO
     - none
     - 31:0 accumulated power of channel c, bin k

Writing 1 to a sticky bit of ``STATUS`` clears it. A sticky bit that is set and cleared in the same
cycle stays set. ``ALIGNED`` is high while the stream is aligned to ``fe_frame`` and enabled.
``SWEEP_BUSY`` is high from the start of a sweep until it is done.

``SWEEP_CYCLES`` counts from the cycle in which the sweep starts to the cycle in which it is done.
``SEARCH_CYCLES`` counts, for each channel, from its first snapshot read to the end of its
threshold compare, and keeps the largest of the 16.

Coefficients take effect on the cycle after the write lands, and have no reset value, so you must
load all 16 x TAPS of them before you set ``STREAM_EN``. To reload them, clear ``STREAM_EN``, write
the set and set ``STREAM_EN`` again.

Sweeps and reports
------------------

A sweep starts on a write to ``SWEEP_START`` or, with ``INTERVAL_EN`` set, on an interval start.
Interval starts land every ``SWEEP_INTERVAL`` + 1 cycles, counted from the cycle in which the write
that sets ``INTERVAL_EN`` lands. If you write ``SWEEP_INTERVAL`` while ``INTERVAL_EN`` is set, the
period in progress takes the new value, still counted from the last interval start, and if that
many cycles have already passed, an interval start lands in the cycle after the write. Writing
``CONTROL`` again with ``INTERVAL_EN`` set does not restart the count.

Take L as the cycle in which a ``SWEEP_START`` write or an interval start lands, counted as in
the east lanes table (see East port across a core reset): L begins at the ``clk`` edge at which
the start lands, and every other landing below is counted the same way. The start is dropped if
a sweep still runs in L + 1, that is, if a ``STATUS`` read landing in L + 1 shows
``SWEEP_BUSY``. A dropped start sets ``START_DROPPED``, which reads as set from L + 3. Otherwise
requests that land in L or L + 1 do not see the new sweep, and a ``SPECTRUM`` read in L + 1 gets
OK with the sums as they were. From L + 2 until the sweep is done, ``STATUS`` shows
``SWEEP_BUSY`` and a ``SPECTRUM`` read gets BUSY.

A sweep captures 128 valid blocks of the east stream, beginning with the first valid channel 0
that is at the east pins in L + 3 or later, then searches the 16 channels in order. If
``east_valid`` falls during the capture, the capture starts again with the next valid channel 0.

An accumulation is K = ``K_MINUS_1`` + 1 sweeps. ``K_MINUS_1`` and ``POWER_SHIFT`` are latched at
the start of the first sweep of an accumulation, and a later write applies from the next
accumulation. The first sweep writes each bin's power without reading the spectrum, and later
sweeps add to it with saturation at 2^32 - 1. In the last sweep, each channel's peak is compared
with its floor, and a report is queued when the compare succeeds. ``SWEEP_COUNT`` returns to 0
when an accumulation completes.

The report queue holds 16 reports. A report that finds the queue full is dropped and sets
``REPORT_OVERFLOW``. A read of ``REPORT`` returns the oldest report and removes it, or returns 0
when the queue is empty. The queue is updated once a cycle: a read removes the entry that was at
the head at the start of the cycle, and a report queued in the same cycle is kept if the queue was
not full or the read removed an entry. ``irq`` is high, one cycle after the change, while
``IRQ_EN`` is set and the queue is not empty, and falls at once when ``rst_n`` falls.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Ring read of ``SPECTRUM`` while a sweep runs
     - Status BUSY, data bytes unchanged, the engine is not disturbed.
   * - Ring read of ``SPECTRUM`` with no sweep
     - The spectrum macro's read port is taken for one read, and the engine is idle.
   * - Report queued and ``REPORT`` read in the same cycle
     - As in Sweeps and reports: the read returns the old head, and the new report is kept unless
       the queue was full and the read found it empty.
   * - Report queued while the queue is full
     - Dropped, ``REPORT_OVERFLOW`` set.
   * - Coefficient write while ``STREAM_EN`` is set
     - Takes effect at once. Blocks in the filter then mix old and new coefficients and are still
       marked valid, so you must clear ``STREAM_EN`` first.
   * - ``SWEEP_START`` or interval start while a sweep runs
     - Dropped, ``START_DROPPED`` set. ``SWEEP_START`` and an interval start in the same cycle
       count as one start.
   * - ``SWEEP_START`` and a ``SPECTRUM`` read that land in the last cycle in which
       ``SWEEP_BUSY`` is high
     - The start is taken, and the read gets BUSY.
   * - Write that clears ``START_DROPPED`` just after a dropped start
     - The bit stays set if the write lands in L + 2 or earlier (see Sweeps and reports), and is
       cleared if it lands in L + 3 or later.
   * - Interval start in the cycle in which a write that clears ``INTERVAL_EN`` lands
     - No start. An interval start that lands one cycle earlier is taken.
   * - Ring request while the core or bridge is in reset
     - Status RESET, nothing done.
   * - Ring request executed by the core, then a core reset before its answer reaches the node
     - Status RESET. The request has taken effect, and the reset then undoes all of it except a
       coefficient write (see Resets).
   * - Ring request while the previous request of this node is open
     - Status OPEN, nothing done.
   * - Write to ``STATUS`` in the cycle in which a sticky event occurs
     - The bit stays set.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a synchronizer in its
own domain. A reset of one domain alone is supported. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n``
     - Returns every register to its reset value, empties the report queue, ends any sweep and
       restarts the accumulation, so the next sweep is a first sweep. Restarts both ends of the
       crossing FIFO and of the register bridge. ``east_valid`` and ``east_frame`` are low (see
       East port across a core reset). Coefficients, the snapshot and the spectrum memories keep
       their contents. Ring packets for this node get RESET.
   * - ``fe_rst_n``
     - Resets the write side of the crossing FIFO, and the read side restarts with it. The stream
       realigns once the reset ends. No sticky status bit is set, and settings, sweeps and
       reports are not touched. A capture in progress starts again on the next valid block.
   * - ``ring_rst_n``
     - Resets the ring node and both ends of the register bridge. A packet in flight is dropped.
       A request that had reached the core before the reset is finished there in full, and no
       other request is made. Core settings are unchanged. Out of reset the node waits for
       ``ring_in_valid`` low before it takes a packet.

After ``ring_rst_n`` rises, a packet whose byte 0 the node takes at one of the first 4 ``ring_clk``
edges is either dropped whole or executed normally, and later packets are executed normally. After
``rst_n`` rises, a request whose last byte the node takes within 8 ``ring_clk`` cycles gets either
RESET or a normal execution.

After ``fe_rst_n`` or ``rst_n`` rises, the stream aligns to the next ``fe_frame`` once the FIFO
has started.

East port across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``east_clk`` is ``clk`` passed through the core tree and a matched delay, so it runs whenever ``clk`` runs, with ``rst_n``
low or high. No reset adds, removes or shortens an edge of ``east_clk``, and it rises exactly once
in every ``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Interval
     - ``east_valid``, ``east_frame``
     - ``east_i``, ``east_q``, ``east_chan``
   * - ``rst_n`` falls
     - Fall at once, at any phase of ``east_clk``, if they were high: 2.4 ns (ff) to 7.5 ns (ss)
       after the fall at the ``rst_n`` pin
     - Unchanged
   * - ``rst_n`` low
     - Low
     - Not reset. They change only at rising edges of ``east_clk`` and carry no information.
   * - ``rst_n`` high, until a write sets ``STREAM_EN``
     - Low. The release passes the reset synchronizer on ``clk`` and moves no east lane.
     - As while ``rst_n`` is low
   * - From the write of ``STREAM_EN`` on
     - Channel 0 of the first valid block, with ``east_frame`` high, leaves 16 x TAPS + 24 to
       16 x TAPS + 39 ``clk`` cycles after the write lands in ``CONTROL`` (88 to 103 at TAPS = 4),
       once the crossing FIFO is running
     - Valid with ``east_valid``

Outside the fall at the start of a core reset, every east lane changes only at a rising edge of
``east_clk``. That fall is asynchronous to ``east_clk``, so in the cycle in which ``rst_n`` falls
you can see a shortened high pulse (a runt) on ``east_valid`` or ``east_frame``. A flop that
samples either lane in that cycle can go metastable, and the block in progress ends early, after a
channel other than 15. You must therefore discard a block that ends early, and either reset your
receiving logic with the same ``rst_n`` or give the flop that samples ``east_valid`` a
synchronizer stage. The delays in the table come from static timing of the release 1.0 layout
(commit 2568f66) on sign-off's parasitics, with the constraints' ``buf_4`` driving ``rst_n``. In
a four-state simulation ``east_i`` and ``east_q`` can be unknown from power-on until the first
valid block.

A core reset clears ``CONTROL``, so ``east_valid`` stays low after ``rst_n`` rises until you set
``STREAM_EN`` again, however long that takes. The crossing FIFO runs again about 26 ``clk``
cycles after ``rst_n`` rises. If ``STREAM_EN`` lands before that, the stream aligns to the first
``fe_frame`` that the FIFO delivers, and the first valid block comes correspondingly later. A
front-end reset alone does not touch the east flops, so ``east_valid`` then falls at the end of
the last block that entered the filter whole, after channel 15.

Requests across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that the core executes just before ``rst_n`` falls can come back RESET, because the
reset overtakes its answer on the way to the node. The window in which this happens opens when the
request acts in the core and is 6 to 7 core cycles long, give or take a cycle of each
synchronizer's clock. The specification gives it edge by edge. The ring node cannot tell such a
request from one that the core never received, so the status RESET leaves the outcome open.

.. list-table::
   :header-rows: 1

   * - Status
     - Outcome after the core reset
   * - OK
     - Executed. A write to a register with a reset value was then undone by the reset.
   * - RESET, any request but a write to ``COEF``
     - Nothing remains: the register, the sweep, the report queue and ``STATUS`` are at their reset
       state whether or not the request was executed.
   * - RESET, write to ``COEF[n]``
     - h[n] holds either the value written or the one before it.

Once you receive RESET, you must assume that the core has been reset. Wait until a request gets a
status other than RESET, set up ``CONTROL`` and the other settings again, and repeat every request
that came back RESET. A repeat is always safe: a write stores the same value again, the reset has
already ended any sweep that a ``SWEEP_START`` began, and a ``REPORT`` read finds the queue that
the reset emptied. ``COEF`` is write-only, so you cannot read a coefficient back to check it, and
you must write it again. ``STREAM_EN`` is clear after the reset, so the repeated write lands before
the stream restarts.
