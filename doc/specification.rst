Helena-CHN specification
========================

Helena-CHN is the acquisition front end of an orbiter relay receiver. It takes the complex baseband
of the 390 to 450 MHz proximity band at 80 MS/s, splits it into sixteen 5 MHz channels with a
critically sampled polyphase filter bank, and sends the channels east at one complex sample per
core cycle. Beside the stream, a search engine takes a snapshot of every channel, transforms it,
accumulates the power spectrum, and queues a hail report when a channel's peak stands above its
noise floor. Settings, coefficients and reports travel on a byte-wide register ring.

The block is one level, ``helena_chn``, on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros and about 64,000 standard cells at TAPS = 4. Ports, registers, the ring packet and the
behaviour of each reset are given in the interface document. This document gives the arithmetic, the clocking and the implementation.

Channel stream
--------------

Samples and blocks
~~~~~~~~~~~~~~~~~~

Input samples x = ``fe_i`` + j ``fe_q`` are 10-bit two's complement. A block is 16 consecutive
samples, and slot s (0 to 15) is the sample's position in its block, slot 0 being the one with
``fe_frame``. Write x_s[b] for the sample in slot s of block b.

Rounding
~~~~~~~~

The channel stream rounds half up: for a right shift by n bits, r(v, n) = floor((v + 2^(n-1)) /
2^n), done as an add and an arithmetic shift. The search transform's halvings round half to even,
e(v, n) = floor((v + 2^(n-1) - 1 + b) / 2^n) with b bit n of v, because half-up rounding there adds
a quarter LSB of bias in every stage, which piles up in bin 0 and reads as a hail on noise.
sat_w(v) saturates v to the range of a w-bit two's complement number. In a complex product, each
part (ac - bd and ad + bc) is formed in full and rounded once.

Polyphase filter
~~~~~~~~~~~~~~~~

The prototype filter h[0] to h[16 x TAPS - 1] is 16-bit signed, loaded through the ``COEF``
registers. Slot s is polyphase branch 15 - s, because the decimation instant is the block's last
sample, and tap l of slot s uses h[16l + 15 - s]:

    a_s[b] = sum over l = 0 to TAPS - 1 of h[16l + 15 - s] x_s[b - l]

    y_s[b] = sat_18(r(a_s[b], 7))

for I and Q alike. The products are 26 bits and the sum is kept in full. The filter therefore
needs only the last TAPS blocks, so a block's output is exact once TAPS - 1 earlier blocks have
entered.

TAPS is 4, so the bank holds 64 coefficients and the delay line 49 complex samples. Of the four
to six taps that the requirements allow, four give the cell count nearest the planned 40,000 with
the synthesis recipe that closes the core clock. The run record Synthesis recipe and TAPS gives
the counts and the adjacent-channel rejection at each tap count.

.. list-table:: Size
   :header-rows: 1

   * - Figure
     - Cells
   * - Planned in the requirements, at TAPS = 6
     - about 40,000
   * - Planned from the first synthesis on, at TAPS = 4 with the delay-mapping recipe
     - about 64,000
   * - First full pass (synthesized netlist, filter 22,305 of them)
     - 64,439
   * - Size limit of the sign-off configuration
     - 80,000

The planned figure matches the stock synthesis recipe at TAPS = 6, which misses 12.5 ns at ss by
more than 8 ns. The delay-mapping recipe that closes it builds the arithmetic from many small
cells, about 1.7 times as many for 16% more cell area, so the plan was corrected to about 64,000
cells. No function was added or removed for the correction, and the size limit of 80,000 cells
stays.

Channel transform
~~~~~~~~~~~~~~~~~

The 16 filter outputs of a block, in slot order, go through a 16-point forward transform,
X[k] = sum over s of y_s W^(ks) with W = exp(-j 2 pi / 16). The filter bank followed by
a 16-point inverse transform is the structure of "Flexible Channel Extractor for Wideband Systems
Based on Polyphase Filter Bank", section 3 (Hardware Implementation). Here the transform is a
radix-2^2 single-path delay feedback pipeline. The hardware is an inverse transform, with I and Q swapped at its input and output, which gives the
forward transform exactly, roundings included. Bit for bit, with t the working array indexed 0 to
15 and starting as t[s] = y_s:

1. For n = 0 to 7: t[n], t[n + 8] = t[n] + t[n + 8], t[n] - t[n + 8]. (19 bits)
2. For n = 0 to 3: t[n], t[n + 4] = t[n] + t[n + 4], t[n] - t[n + 4]; for n = 8 to 11:
   u = -j t[n + 4], then t[n], t[n + 4] = t[n] + u, t[n] - u. (20 bits)
3. Each t[4g + m] (g, m = 0 to 3) is multiplied by W^e with e = 0, 2m, m, 3m for g = 0, 1, 2, 3.
   The twiddle is c + j d with c = round(16384 cos(2 pi e / 16)) and d = -round(16384 sin(2 pi e /
   16)). Each part of the product is r(., 14) and then sat_20.
4. In each group of four: t[4g], t[4g + 2] = t[4g] + t[4g + 2], t[4g] - t[4g + 2], and
   t[4g + 1], t[4g + 3] = t[4g + 1] + t[4g + 3], t[4g + 1] - t[4g + 3]. (21 bits)
5. In each group of four: t[4g], t[4g + 1] = t[4g] + t[4g + 1], t[4g] - t[4g + 1], and with
   u = -j t[4g + 3]: t[4g + 2], t[4g + 3] = t[4g + 2] + u, t[4g + 2] - u. (22 bits)

After step 5, t[p] holds X[k] with p the 4-bit reversal of k. The pipeline reorders to natural
order. Here round(v) is floor(v + 0.5) and -j (a + jb) = b - ja. Saturation in step 3 acts only
when several slots are near full scale with adverse phases, for example slots 1, 5 and 9 at full
scale, and can then change east samples that are not saturated themselves.

East rounding
~~~~~~~~~~~~~

Each channel sample leaves as e_k = sat_16(r(X[k], 6)) for I and Q separately. Channel k is
centred at k x 5 MHz above the band centre, so channels 8 to 15 carry the negative frequencies
-40 to -5 MHz. With a prototype whose coefficients sum to 2^19, a tone at a channel centre of
amplitude A leaves with amplitude 64 A, so a full-scale tone reaches about 32,700 and only input
clipped at the west port saturates.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The interface defines the latency from a block's slot-c sample in the FIFO read register to
channel c of that block at the east pins. Channel c leaves in slot c of the output block, so you
can follow slot 15 alone: it is in the FIFO read register in cycle 0, and channel 15 of its block
is on the east pins in cycle 40.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
   * - Delay line, first register
     - ``pfb_filter``
     - 1
   * - Partial products of the signed high and unsigned low sample halves
     - ``pfb_filter``
     - 1
   * - Products joined
     - ``pfb_filter``
     - 1
   * - Pair sums, with the rounding constant
     - ``pfb_filter``
     - 1
   * - Final sum, shift and saturation (filter output)
     - ``pfb_filter``
     - 1
   * - Wire stage, I and Q swapped
     - ``ifft16``
     - 1
   * - Butterflies over spans 8 and 4
     - ``ifft16``
     - 2
   * - Twiddle product, carry-save rows and final add
     - ``ifft16``
     - 2
   * - Butterflies over spans 2 and 1
     - ``ifft16``
     - 2
   * - Reorder to natural order, buffers of 7 and 2 words
     - ``ifft16``
     - 9
   * - Output register, I and Q swapped back
     - ``ifft16``
     - 1
   * - Channels 0 to 14 of the block, ahead of channel 15
     - ``ifft16``
     - 15
   * - Wire stage
     - ``east_tx``
     - 1
   * - Rounding and saturation
     - ``east_tx``
     - 1
   * - East flops
     - ``east_tx``
     - 1
   * - Total
     -
     - 40

The filter takes 5 cycles, the transform 32 (17 from the block's last input to its first output,
then 15 more to channel 15) and the east port 3. The two wire stages break the long paths from
the filter in the west third to the transform in the middle, and from there to the east edge.
The pipeline never stalls and holds no state that depends on the FIFO's phase, so the count is
the same for every channel, block and reset. It does not depend on TAPS either, because tap 0
is taken from the first register of the delay line. The latency check
(``scripts/latency_report.sh``) measured 40 cycles at TAPS = 4 after power-on and after three
core and three front-end resets, at ``fe_clk`` phases from 0.4 to 12.1 ns. That leaves 8 cycles
of the 48 allowed.

Sign-off records a second count from the testbench, ``bench_port_latency_cycles``, which is 51 in
release 1.0. The testbench counts it at the ports, from the last ``clk`` edge before the ``fe_clk``
edge that captures a sample to the ``clk`` edge that puts the sample's channel on the east pins.
It therefore adds the capture and the crossing to the 40 cycles above:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Capture flop to the FIFO write, at the next ``fe_clk`` edge
     - 1
   * - Write pointer through its three-flop synchronizer into ``clk``
     - 3
   * - Words ahead in the FIFO, which the read side holds at 7 seen in steady running
     - 7
   * - FIFO read register to the east pins, as above
     - 40
   * - Total
     - 51

In time, the capturing ``fe_clk`` edge falls anywhere in the period after that first ``clk``
edge, so the delay from it to the east pins is 50 to 51 periods. The 11 cycles of the crossing can differ by one from one start of the FIFO to the
next (see Crossing FIFO), and the testbench fails a run in which the count moves by more.

First valid block
^^^^^^^^^^^^^^^^^

The filter aligns to the first slot 0 that is in the FIFO read register in a cycle with
``STREAM_EN`` set. If that word is loaded at ``clk`` edge t0, channel 0 of its block reaches the
east pins at edge t0 + 40, and the first block marked valid is the TAPS-th aligned one, whose
channel 0 leaves at t0 + 16 x (TAPS - 1) + 40. Slot 0 comes round every 16 cycles, so with the
FIFO running t0 lies 0 to 15 cycles after the edge at which the write lands in ``CONTROL``. The
first valid channel 0 therefore leaves 16 x TAPS + 24 to 16 x TAPS + 39 cycles after that edge,
88 to 103 at TAPS = 4.

The register file takes a ring write at the 5th ``clk`` edge after the request toggle, which the
node launches two ring cycles after it samples the 8th byte (see Register bridge and ring node).
The write therefore lands 13 or 14 ``clk`` cycles after that sample, and the testbench requires
each start of the stream to come 101 to 117 cycles after the node took the 8th byte of the
``STREAM_EN`` write. Its starts lie at 112 to 116 cycles, because it always writes
``STREAM_EN`` at a similar phase of the block, so the early part of the window is not exercised.

After ``rst_n`` rises, the FIFO's read register takes its first word 26 ``clk`` cycles later in
RTL simulation: two edges of the reset synchronizer, the read side's 12 settling cycles and its
hold flag, that flag's two flops into ``fe_clk``, the write pointer's synchronizer and the start
at 6 seen words. A ``STREAM_EN`` write can land before then, because the bridge's core end holds
the ring end for only 8 cycles after the reset. The stream then aligns to the first slot 0 that
the FIFO delivers, and the first valid block comes that much later.

Search and spectrum
-------------------

Snapshot
~~~~~~~~

A sweep captures 128 consecutive valid blocks of the east stream, n = 0 to 127, 2048 words. A word
is {I, Q} with I in bits 31:16. The bank of a word is the parity of the 7 bits of n, so both
operands of every radix-2 butterfly lie in different banks. Within a bank, channels 0 to 7 use one
macro and channels 8 to 15 the other. Macro ``u_snap_m`` with m = 2 c[3] + bank holds channel c,
sample n at address {c[2:0], n[6:1]}.

Search transform
~~~~~~~~~~~~~~~~

Each channel is transformed in place by a 128-point radix-2 decimation-in-frequency transform, one
butterfly a cycle, stages 0 to 6. In stage s the span is 64 >> s, and the butterfly on indices i
and i + span (i with bit (6 - s) clear) computes, with a and b the words at i and i + span:

    A = e(a + b, q), D = e(a - b, q), with q = 2 in stage 0 and q = 1 in stages 1 to 6

    B = D W^k, with k = (i mod span) << s and W = exp(-j 2 pi / 128)

The twiddle is c + j d with c = round(16384 cos(2 pi k / 128)) and d = -round(16384 sin(2 pi k /
128)), and each part of the product is r(., 14). A goes back to index i and B to i + span. Stage 6
has span 1 and k = 0, writes nothing back, and sends A and B to the power unit. Index p then holds
bin rev7(p), the 7-bit reversal of p.

East samples saturate I and Q separately, so their magnitude can reach 32768 x sqrt(2) = 46,341.
Stage 0 scales by one quarter, so its outputs are at most 2 x 46,341 / 4 = 23,171 in magnitude
before the twiddle. The twiddle's magnitude is at most 1.0000282, and each stage's rounding adds
at most half an LSB a part, so no magnitude can pass 23,183 in any stage. Every butterfly output,
part by part, therefore fits 16 bits with a margin of more than 9,500. The model's search over
clipped tones and sign patterns reaches 23,171.8.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

The power of bin k is P = I^2 + Q^2, at most 23,183^2 < 2^29.002. With the power shift v =
``POWER_SHIFT``, the first sweep of an accumulation writes S = P >> v without reading, and each
later sweep writes S = min(S + (P >> v), 2^32 - 1). The sum is never wrapped. K sweeps of the
largest power fit without saturation when K x 2^29.002 / 2^v < 2^32, that is for v >= log2(K) -
2.998. The largest power that the model has produced is exactly 2^29, from a constant full-scale
channel. The shift defaults to 0, so weak bins keep their resolution and noise keeps its floor. With
v = 0 and K up to 7 nothing can saturate. Larger K at full scale saturates the strongest bins,
which still report.

Floor, peak and reports
~~~~~~~~~~~~~~~~~~~~~~~

In the last sweep of an accumulation, the spectrum unit keeps, for the channel in progress, the
39-bit total T of its 128 new sums and its peak, the largest sum S_p, with the lowest bin number
on equal sums. At the end of the channel it queues a report when

    2032 x S_p > THRESHOLD x (T - S_p)

which is S_p > (THRESHOLD / 16) x (T - S_p) / 127: the peak against the threshold times the mean
of the other 127 bins. Each channel's compare takes ``THRESHOLD`` as it stands in the cycle in
which the compare operands are loaded, 10 cycles before that channel's result (see Schedule). The
report word is given in the interface document.

Schedule
~~~~~~~~

The engine issues one butterfly read a cycle. A butterfly writes back 5 cycles after its read
(macro read, add and rounding, two twiddle stages, write register), so the engine waits 5 idle
cycles after the last read of a stage, and the first read of the next stage comes in the cycle
after the last write. No read therefore passes a pending write. Stage 6 writes nothing back and
needs no drain. The last butterfly then passes through the power and accumulation pipeline, and
the compare takes the threshold product one threshold bit a cycle.

.. list-table:: One channel
   :header-rows: 1

   * - Step
     - Cycles
   * - Channel start and first address
     - 2
   * - Stages 0 to 5, 64 reads and 5 drain cycles each
     - 414
   * - Stage 6, 64 reads
     - 64
   * - Macro read, butterfly, hand-over to the power unit
     - 3
   * - Square, power, shift, accumulate and write
     - 4
   * - Channel total and peak closed
     - 1
   * - Compare operands loaded
     - 1
   * - Threshold product, bit-serial
     - 8
   * - Compare
     - 1
   * - Result, next channel started in the cycle after
     - 1
   * - Total
     - 499

``SEARCH_CYCLES`` counts from the first read to the result, so it reads 499 - 2 = 497 against the
640 allowed. The capture is armed 2 cycles after a start is accepted and waits 0 to 15 cycles for
channel 0. Its last word is written 2,047 cycles after its first, and the search starts 2 cycles
later. The 16 channels take 16 x 499 = 7,984 cycles, and the sweep ends in the cycle after the
last result. ``SWEEP_CYCLES`` therefore reads 2 + (0 to 15) + 2,047 + 2 + 7,984 = 10,035 to
10,050 against the 12,288 allowed.

Crossings
---------

Crossing FIFO
~~~~~~~~~~~~~

The crossing FIFO (``cdc_fifo``) holds 16 words of 21 bits, {``fe_frame``, ``fe_i``, ``fe_q``}.
The write side writes on every ``fe_clk`` cycle. The read side starts when it sees 6 words and
then reads on every ``clk`` cycle. Each pointer reaches the other side in Gray code through three
flops, so each side sees the other's pointer 3 to 4 cycles late, depending on the phase of
``fe_clk``. When reading starts the FIFO therefore already holds about 10 words, and the write
side, which sees the read pointer just as late, sees more. In a simulation of the FIFO alone at
``fe_clk`` phases across the whole period, the write side peaked at 12 of 16, and at 13 with
coincident clock edges, while the read side saw 7 in steady running. Depth 16 with a start at 6
therefore leaves at least 3 words before full and 7 before empty. With 8 words and a start at
half full, the write side sees the FIFO full two cycles after reading starts at every phase
(design review, R2).

.. list-table:: Restarts
   :header-rows: 1

   * - Event
     - What the FIFO does
     - Status
   * - The read side finds no word after it has started
     - The read side stops and starts again when it sees 6 words. The write side carries on.
     - ``FIFO_EMPTY``
   * - The write side finds 16 words
     - The write side stops writing and raises its hold flag. The read side sees the flag through
       two flops and discards its words by taking the write pointer. Once the write side sees the
       FIFO empty, it drops the flag and writes again, and reading starts at 6 words.
     - ``FIFO_FULL``, when the full flag reaches the read side
   * - A reset of either end
     - The end in reset raises its hold flag, which stays up for some cycles after the reset ends
       (see Resets). Meanwhile the other end stops writing, or discards as for a full FIFO.
     - none

Every restart leaves a gap in the sample valid, so the stream realigns, and reading always starts
again at 6 seen words. The fill, and with it the port-to-port delay, returns to its value after a
reset, within the crossing's one cycle.

A clock gap too short to empty or fill the FIFO raises no flag and causes no restart. Up to 6
missing ``fe_clk`` edges take that many words from the fill, and up to 2 missing ``clk`` edges add
that many, which keeps the write side one short of full even at the 13 words that it sees with
coincident edges. The stream stays aligned and valid, and the latency from the FIFO read register
to the east pins does not change, but the port-to-port delay is shorter or longer by the length of
the gap and stays so until the next restart. If your system needs a constant port-to-port delay,
as ranging downstream does, you must restart the FIFO after any interruption of ``fe_clk`` or
``clk`` by a front-end reset (``fe_rst_n``). Reading then starts again at 6 seen words, so the
delay returns to its value after a reset within the crossing's one cycle. A front-end reset
touches no setting, sweep or report.

Register bridge and ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bridge (``reg_bridge``) is a two-phase request and acknowledge handshake: the ring
end holds address, data and command stable from its request toggle to the acknowledge, and the
core end holds the read data stable from its acknowledge toggle to the next request. Both toggles
cross through three flops.

The ring node holds every byte for a fixed 16 ``ring_clk`` cycles. It decides on a packet when it
samples the idle cycle after byte 7, issues the request at the next edge, and patches the status,
and for a read the data, into the packet in the cycle before byte 1 leaves. The table follows the
worst case. E is the ``ring_clk`` edge that samples byte 7, and t0 is edge E + 2, which launches
the request toggle. Core edges are counted from t0, and the first one may miss the toggle.

.. list-table:: Worst request round trip
   :header-rows: 1

   * - Step
     - Clock edge
     - Latest time after t0
   * - Idle cycle sampled, run confirmed as 8 bytes
     - ``ring_clk`` E + 1
     -
   * - Request toggle and held request launched
     - ``ring_clk`` E + 2
     - 0
   * - Toggle out of the third flop
     - ``clk`` 4th
     - 50 ns
   * - Request accepted, register file request
     - ``clk`` 5th
     - 62.5 ns
   * - Register file answer, spectrum read in parentheses
     - ``clk`` 6th (9th)
     - 75 ns (112.5 ns)
   * - Acknowledge toggle
     - ``clk`` 7th (10th)
     - 87.5 ns (125 ns)
   * - Acknowledge taken by the first flop
     - ``ring_clk`` E + 5
     - 150 ns
   * - Acknowledge out of the third flop
     - ``ring_clk`` E + 7
     - 250 ns
   * - Answer recorded in the node
     - ``ring_clk`` E + 8
     - 300 ns
   * - Latest edge at which the answer can be recorded
     - ``ring_clk`` E + 9
     - 350 ns
   * - Byte 1 leaves, 16 cycles after it was sampled at E - 6
     - ``ring_clk`` E + 10
     - 400 ns

A spectrum read holds the request for one cycle and spends 2 cycles in the spectrum unit (macro
read and read-data flop), so the register file answers 4 cycles after the request instead of 1.
Even then the acknowledge toggle comes at least 25 ns before edge E + 5, so the first flop takes
it cleanly. The worst case records the answer one ring cycle before it is needed, and the
acknowledge could come 75 ns later (before E + 6, less the flop's setup time) and still be in
time. The node asserts this in the RTL (``answer_before_status_byte``).

A packet for this node that is decided while the previous request is still open gets OPEN. With
``clk`` at its specified rate this never happens: the answer is recorded by ring edge E + 9 at the
latest, and the next packet cannot be decided before E + 10, because its 8 bytes and the idle
cycle take 9 ring cycles. OPEN occurs only when ``clk`` stops or runs so slowly that a request's 7
core cycles (10 for a spectrum read) no longer fit in the 4 ring cycles before E + 6. The packet
of that request then leaves with its status still PENDING, because a late answer is not patched
in, and the node answers OPEN until the acknowledge arrives or a reset ends the request. The
node's assertion ``answer_before_status_byte`` fails on the late answer, so no testbench run
reaches OPEN. The logic stays because it keeps a second request from replacing the
held address and data while the core end may still act on them.

Requests across a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset clears the core end of the bridge at once, including its acknowledge toggle
(``u_bridge/ack_toggle``). The ring end learns of the reset from the core end's ready flag
(``u_bridge/core_ready``) through two ``ring_clk`` flops, one fewer than the acknowledge. A reset
that comes before the acknowledge has passed its second flop therefore reaches the node first, or
at the same edge, and the node records RESET. A request that the core has executed can come back
RESET this way. The table counts ``clk`` edges from the request toggle at ring edge E + 2, the
first being the first edge after the toggle, as the testbench sees them without metastability.

.. list-table:: Core reset during a request
   :header-rows: 1

   * - ``rst_n`` falls
     - What the core has done
     - Status
   * - before ``clk`` edge 5
     - nothing: the request synchronizer, or ``core_req`` at edge 4, is cleared before the
       register file takes the request
     - RESET
   * - between edges 5 and 6
     - the register file took the request at edge 5, and the reset clears what it did: settings
       return to their reset values, and ``coef_we`` falls before the coefficient's clock gate
       opens
     - RESET
   * - from edge 6 to ring edge E + 5
     - executed: a coefficient is written at edge 6, where the acknowledge toggles, and the reset
       reaches the node with the acknowledge or before it
     - RESET
   * - after ring edge E + 5
     - executed, and the answer has passed the first two acknowledge flops
     - OK

Edge 6 comes 62.5 to 75 ns after the toggle, between ring edges E + 3 and E + 4, so the first
acknowledge flop takes the toggle at E + 4, and the reset must come after E + 5 for the answer to
pass. The window in which an executed request comes back RESET therefore runs from ``clk`` edge 6
to ring edge E + 5, 75 to 87.5 ns (6 to 7 core cycles). In silicon each synchronizer can move one
end by a cycle of its own clock, so the window can open at edge 7 and close at E + 4 or E + 6.
A request answered OK was always executed. Within the window every request has taken effect, but
the core reset then returns every register to its reset value, ends any sweep and empties the
report queue. Only a coefficient write leaves a trace, because the coefficient bank has no reset.
The ring end cannot tell a coefficient write executed in the window from one that never reached
the register file, because the reset clears the core end's record of the request, and the
interface therefore defines RESET as an unknown outcome. Every request can be
repeated safely after a RESET, and the interface tells you to do so. The testbench run ``reload``
writes a coefficient with a core reset 3 ns after each of ``clk`` edges 2 to 13 and checks the
status and, through the east stream, the coefficient that the filter holds.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 12.5 ns
     - FIFO read side, filter, transform, east port, search, register file, the eight macros
   * - ``fe_clk``
     - 12.5 ns, asynchronous to ``clk``
     - capture flops, FIFO write side
   * - ``east_clk``
     - generated from ``clk`` at the output port
     - none
   * - ``ring_clk``
     - 50 ns, asynchronous
     - ring node and the ring end of the register bridge

The core tree is an H-tree of inverters over the middle band, fed from the ``clk`` pin at the north
centre. Every sink, gated or not, is reached through the same seven stages, so that registers of
one region share all but the last three, and the branches are balanced by sizing their cells
before any delay cell is added. The band runs from x = 96.14 to 3171.24 um and from y = 519.50 to
1534.16 um (the macro rows less their halo), with its centre at (1633.69, 1026.83). It is cut
into 16 regions of 384.39 by 507.33 um, eight columns by two rows, and every sink belongs to the
region whose column and row hold it, a macro clock pin to the region of its column on its own
side of the band.

.. list-table:: Core tree stages
   :header-rows: 1

   * - Stage
     - Cells and position
     - Net driven
     - Load at ss, pF
     - Delay and slew at ss, ns
   * - Entry
     - one ``clkinv_16`` beside the ``clk`` pin (1635.3, 1978)
     - the spine, about 950 um of met4 down the centre gap to the band centre
     - 0.25
     - 0.29, 0.27
   * - H1
     - two ``clkinv_16`` at the band centre, one for each half
     - 768.8 um west or east to (864.91, 1026.83) or (2402.47, 1026.83)
     - 0.21
     - 0.30, 0.22
   * - H2
     - two ``clkinv_16`` at each half centre, one for each quarter
     - 384.4 um to the quarter's column (x = 480.52, 1249.30, 2018.08 or 2786.86), then 253.7 um
       up and down to y = 773.17 and 1280.50
     - 0.31
     - 0.37, 0.33
   * - H3
     - two inverters at each of the eight ends of H2, one for each region, sized by delay
     - 192.2 um west or east to the region centre, then to the region's taps
     - at most 0.35
     - 0.32, 0.23
   * - Tap
     - a clock buffer at the centre of its clock gates, as many in a region as its load needs,
       sized by delay
     - the clock gates of a group
     - at most 0.20
     - 0.44, 0.25
   * - Gate
     - ``sdlclkp``: a copy of the sinks' own clock gate, or an always-enabled copy for ungated
       sinks, at the centre of its leaves, sized by delay
     - at most three leaves
     - at most 0.04
     - 0.47, 0.20
   * - Leaf
     - a clock buffer at the centre of its sinks, sized by delay
     - at most 20 flops within a 200 um span, a macro clock pin counting as four
     - at most 0.10
     - 0.38, 0.18

The figures are for the strongest cell of each stage (``clkinv_16``, ``clkbuf_16`` and
``sdlclkp_4``), from the kit's ss Liberty tables with each stage taking the slew of the one
before, and wires of 0.174 fF/um on met3 and 0.182 fF/um on met4 as the release 1.0 clock nets
were extracted. Met3 and met4 add only about 12 ps of RC a millimetre, so a cell's delay follows
its load. At ss an inverter is about twice as fast as a buffer of the same drive (0.30 ns against
0.53 ns at 0.2 pF), so the four stages that carry the long wires are inverters. Their four
inversions leave the clock true at the taps, and every gate and latch sees a true clock. The
seven stages sum to about 2.56 ns at ss for the strongest cells, 1.50 ns at tt and 1.06 ns at
ff, with about 0.5 ns more on the heaviest branch, against the 3.5 ns limit.

Every branch passes exactly one clock gate and one leaf. A clock gate with more sinks than one
copy serves is copied at the centre of each group of its leaves, and each copy has its original's
enable and test enable, each through a ``buf_4`` shared by at most six copies, so it opens in the
same cycles. The original serves the group that holds its sink nearest to it. Ungated sinks get a
copy of the same cell with its enable tied high and its test enable tied low by a ``conb_1``
beside it, which passes every edge with the delay of a working gate at every corner. The 38 east
flops and ``u_east/u_east_clk_buf`` share one leaf behind such a copy, so that data and forwarded
clock leave from one net (see East lanes). The macro clock pins lie on the macros' edges,
``clk0`` up to 380 um outside the band. Their gates and leaves stand at the band edge nearest the
pin, and the leaf drives the wire out to it, so that no clock cell stands in the gaps or the
outer strips.

Regions, taps, gates and leaves differ in load, so the branches differ by up to about 0.6 ns at
placement when every cell is the strongest. The tree stage then balances them at ss on
placement parasitics, from the top down:

#. Each H3 inverter and each tap takes the weakest cell of its list (``clkinv_16``, ``clkinv_8``,
   ``clkinv_4``; ``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``) that keeps the latest leaf below it
   no later than the latest leaf of the tree.
#. A gate whose leaves still arrive more than 0.27 ns early gets one trim cell ahead of it
   (``clkbuf_2``, about 0.28 ns, or ``clkdlybuf4s15_2``, about 0.45 ns), the one that brings it
   nearest the middle of that window.
#. The gates (``sdlclkp_4``, ``sdlclkp_2``, ``sdlclkp_1``) and then the leaves (``clkbuf_16`` to
   ``clkbuf_2``) are sized in the same way as the finer steps.

The latest branch keeps its strongest cells throughout, so balancing never adds insertion delay.

Routing spreads the branches further than placement parasitics show: the release 1.1 candidate
went from 0.31 ns of nominal skew at placement to 0.50 ns routed, at ss. The ECO stage therefore
balances the tree once more on the extraction of the routed wires, before its own repair. It takes
the latest ``clk`` sink at ss, walks up its branch from the leaf, and resizes the first cell whose
next size up or down in its list (``sdlclkp_1`` to ``sdlclkp_4``; ``clkdlybuf4s15_2``, then
``clkbuf_2`` to ``clkbuf_16``; ``clkinv_4`` to ``clkinv_16``) leaves the spread no larger and
either makes it smaller or moves that sink earlier by at least 1 ps. Both neighbours are tried,
because a smaller ``clkbuf`` is the faster cell on a light leaf net. Where no cell on the latest
branch helps, the same walk starts from the earliest sink. The spread is the latest late arrival
less 0.95/1.05 of the earliest late arrival, which stands in for the earliest early arrival since
the stage holds both the slow and the fast corner. A cell changes size at most twice, and the east
leaf never, because it launches both the lanes and ``east_clk``. A resized cell's output net must
stay within the tree stage's sink limit (0.18 ns at ss) where it reaches a register or macro clock
pin, and within 90% of the 0.40 ns limit elsewhere, as must its input net. Before the walk, each
cell that drives ``clk`` sinks is made larger, size by size, while its routed sink net is over the
sink limit and the larger size lowers it, with the same hold on its input net; such a cell is
then left alone by the walk (since 3a5c783, after release 1.2, where one leaf net reached 0.217
ns at sign-off). The resized cells are legalized and their nets routed again with the stage's
other changes.
With the 5% derate and the common-path credit, two sinks of one region differ by the derate on
their last three stages (about 0.13 ns), and two sinks at opposite ends of the band by the derate
on six stages (about 0.28 ns), which added to the nominal skew gives the skew read with OCV.

The tree must stay within 3.5 ns of insertion delay and 0.7 ns of skew at ss, and every register
clock pin within 150 ps of slew at tt. Insertion delay is measured from the block's ``clk`` pin to
the clock pin of each sink. The constraints drive every input port through a
``sky130_fd_sc_hd__buf_4``, whose delay ahead of the pin belongs to the chip's clock source, not to
the tree, so the clock report gives it beside the insertion figures and does not count it
against the 3.5 ns. With the entries next to the pin it is about 0.3 ns at ss.

Each of the ``fe_clk`` and ``ring_clk`` pins drives an entry buffer beside it, so that the port's
driver sees one short wire, and the tree builder grows a local tree below it. The ``fe_clk`` tree is local to the west pin group and serves the capture flops, the write side
of the FIFO with its storage, and the synchronizers into ``fe_clk``, within 3.0 ns of insertion
delay and 0.5 ns of skew. The ``ring_clk`` tree serves the ring node and the ring end of the
bridge below the centre gap of the north row. The requirements give it no insertion or skew
limit, and the ring budgets count from its mean arrival at the registers.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Gated logic
     - Open while
   * - ``u_filter/u_line_gate``
     - delay line
     - a sample comes from the FIFO
   * - ``u_filter/g_coef[n].u_gate``, 64 gates
     - coefficient word n
     - a coefficient write lands on word n
   * - ``u_snap_writer/u_writer_gate``
     - snapshot writer
     - from the capture start to one cycle after the last write
   * - ``u_search/u_engine_gate``
     - address generator, read-data flops and butterfly pipeline of the search engine
     - a channel starts, and while a butterfly is in flight
   * - ``u_spec/u_spectrum_gate``
     - power, accumulation, floor, peak and compare, and the spectrum read-data flops
     - the power pipeline or the compare is busy, or a ring read of the spectrum is in flight
   * - ``u_snap_N/u_write_gate``, ``u_spec_N/u_write_gate``
     - ``clk0`` of macro N (write port)
     - the port's chip select is asserted (``w_en``)
   * - ``u_snap_N/u_read_gate``, ``u_spec_N/u_read_gate``
     - ``clk1`` of macro N (read port)
     - the port's chip select is asserted (``r_en``)

Every gate is a ``sky130_fd_sc_hd__sdlclkp_4`` in the ``clock_gate`` wrapper, with ``scan_en`` on
its test enable. Between sweeps the snapshot writer, the engine and the spectrum logic stay idle
with their gates closed.

Macro port clocks
^^^^^^^^^^^^^^^^^

Each port of each macro has a clock gate of its own in the ``sram_512x32`` wrapper. Its enable is
the port's chip select, uninverted (``w_en`` for ``clk0``, ``r_en`` for ``clk1``), so the gate
passes exactly the rising edges at which the macro samples its chip select asserted, and the
falling edge after each. The macro itself sees the same accesses as with a free clock. The reason
is power. The macro's view charges 13.81 pJ on every rising and every falling edge of each clock
pin, whatever the chip select, which is 2.21 mW a port at 80 MHz and 35.35 mW for the sixteen
ports. The release 1.1 power report (OpenSTA's groups at tt on the workload's activity) gives the
eight macros 35.49 mW of 105.67 mW, leakage included. In the macro itself the input registers and
clock buffers also switch on every edge, so a stopped clock saves power in silicon too, though the
view can't say how much.

The saving follows from each port's share of cycles with its chip select asserted in the workload
window of the release 1.1 sign-off run:

.. list-table:: Macro port power at tt on the workload, estimate
   :header-rows: 1

   * - Ports
     - Access share
     - Free clock
     - Gated clock
   * - snapshot write, 4 ports
     - 23.8%
     - 8.84 mW
     - 2.11 mW
   * - snapshot read, 4 ports
     - 23.8%
     - 8.84 mW
     - 2.11 mW
   * - spectrum write, 4 ports
     - 3.4%
     - 8.84 mW
     - 0.30 mW
   * - spectrum read, 4 ports
     - 1.7 to 1.8%
     - 8.84 mW
     - 0.16 mW
   * - all sixteen
     -
     - 35.35 mW
     - 4.67 mW

The estimate is 30.7 mW less macro power, about a fifth of the block's 146.69 mW at sign-off. The
leaf and the wire out to each macro pin stop with the gate, which takes a little more off the
clock network. Sign-off's own 5 mW a macro for the grid is a requirement and does not change.

Each port gate stands beside its pin's leaf at the band edge, so the branch keeps its seven
stages and the tree gains no level, and the leaf serves the pin alone. Where the always-enabled
copy on a macro pin's branch served that pin only, the port gate takes its place, with its tie
cell. Where it also served flop leaves (4 of the 16 pins in release 1.1), it stays for those, any
flop on the pin's leaf moves to a leaf of its own, and the port gate is added on the same tap. The
tree is then balanced again. The gate's clock is taken at the tap, ahead of the gate and leaf
stages that the flops' clocks pass, about 0.85 ns at ss, and ``sdlclkp_1`` needs up to 0.45 ns
of setup at ss. The enables come from the snapshot writer, the engine, the spectrum unit and the
register file's ring read request, each within a few gates of its register, and the write
inputs of release 1.1 had +4.39 ns of setup at ss, so about 3 ns remains.

In shift mode ``scan_en`` opens every port gate, as the always-enabled copy did, so the macros are
clocked as before. The macros hold no scan flop.

Read data between accesses
^^^^^^^^^^^^^^^^^^^^^^^^^^

The design uses ``dout1`` only in the cycle after a read of that port, when the read-data flops of
the engine or the spectrum unit take it, and a mux on the registered macro index picks the one
that was read. The flops take all four macros' data on every edge of their gated clock, so a
macro that was not read gives them stale or unknown data that nothing selects. With a free clock
the kit's model sets ``dout1`` unknown 1 ns after every rising edge and loads it after the falling
edge of a read. With a gated clock it keeps the last read data between reads. Neither reaches a
port. The four-state check therefore sets ``dout1`` of every macro unknown 1 ns after every
``clk`` edge by an ordinary assignment, as the model does with a free clock, so that it still
shows that no output depends on ``dout1`` between reads. A ``force`` would also hold it over the
data that a read loads, and fail every read.

Clock transition limit
^^^^^^^^^^^^^^^^^^^^^^

Flop and macro clock pins must stay within 150 ps of slew at tt. Clock gate inputs are not
register clock pins and are held by the tree's own limit below. In the kit's tables the slew of
``clkbuf_16`` at ss is 1.5 times that at tt, so 150 ps at tt is about 0.22 ns at ss at a leaf's
sinks, and the tree stage sizes the leaves to at most 0.18 ns at ss, which leaves room for routed
parasitics. Nets inside the tree drive only buffer, inverter and gate inputs, but a slow edge adds
delay that spreads between corners, so they are held to 0.40 ns at ss. Both constraints files set
a clock-path transition limit of 0.40 ns on ``clk``, ``fe_clk`` and ``ring_clk``, which the flow's
repair and sign-off apply at every corner. The tree stage builds to 80% of it (0.32 ns), and the
clock report checks 0.22 ns on the nets to flop and macro clock pins and 0.40 ns on the others
at ss.

Resets
~~~~~~

Each reset is asserted asynchronously and released by a two-flop ``reset_sync`` in its own domain.
The raw resets reach nothing else. Each end of a crossing learns that the other end is in reset
through a two-flop synchronizer of a hold flag from the other end, as listed below. It then
blocks transfers and clears or discards its crossing state synchronously, in its own clock, and
resumes once the flag falls. Toggles and Gray pointers cross through three flops, one more than
that blocking signal, so a change caused by the other end's reset never arrives before the block.

.. list-table::
   :header-rows: 1

   * - Crossing end
     - Flag that it sees
     - The flag is raised
   * - FIFO write side
     - hold flag of the read side
     - during a core reset and for 13 ``clk`` cycles after it
   * - FIFO read side
     - hold flag of the write side
     - during a front-end reset and for 13 ``fe_clk`` cycles after it, and while the write side
       is full
   * - Bridge, core end
     - synchronized reset of the ring end
     - during a ring reset
   * - Bridge, ring end
     - not-ready flag of the core end
     - during a core reset, then for at least 8 ``clk`` cycles and until the core end sees the
       request toggle low

Control flops carry an asynchronous reset from their domain's synchronizer. Data registers,
including the data registers of the crossings, carry none.

Modes and scan
~~~~~~~~~~~~~~

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1, and the
tester drives ``clk``, ``fe_clk`` and ``ring_clk`` at 25 MHz (40 ns). Every reset synchronizer is
then bypassed, and every clock gate passes its clock. Every scan chain stays inside one clock
domain, so shift mode needs no lockup latch and has no path between clocks.

.. list-table:: Scan chains at TAPS = 4
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Flops
   * - 0
     - ``fe_clk``
     - capture flops, FIFO write side and storage, synchronizers into ``fe_clk``, front-end
       reset synchronizer
     - 391
   * - 1
     - ``ring_clk``
     - ring node, ring end of the bridge, synchronizers into ``ring_clk``, ring reset
       synchronizer
     - 261
   * - 2 to 7
     - ``clk``
     - all other flops, in six slabs of equal count from west to east
     - 6,862 in all, 1,143 or 1,144 each

The counts are those of the synthesized netlist, 7,514 flops in all (the elaborated RTL has
7,575, and synthesis merges equal registers). Balanced chains would hold 940 each, so every
pattern shifts 22% longer than with balanced chains. The design review (R10) found this imbalance
and left it, because no requirement is affected. Its estimate of 200 flops for chain 0 left out
the 336 storage flops of the FIFO, which are written on ``fe_clk``.

Every flop becomes a scan flop of the same function after the floorplan. The chains are stitched
after global placement by location: each chain's flops are ordered up and down columns 64 um wide
(32 um for chains 0 and 1), west to east, and no chain ends on a flop of a synchronizer, so that
``scan_out`` never loads a synchronizer's first stage. The flow writes the chain list with each
chain's length and end flops next to the database.

Port timing
-----------

West lanes
~~~~~~~~~~

Each west lane changes 5.0 to 6.5 ns after a rising ``fe_clk`` edge at the pins and is captured
on the next rising edge. With the uncertainties, the data-minus-clock delay from the pins to a
capture flop may then lie anywhere from about -4.9 to +5.6 ns, less the flop's own hold and setup
times, so neither check binds. What binds is the lane band: at
each corner the data-minus-clock arrivals at the 21 capture flops must lie within 1.0 ns of each
other, so that every lane is sampled at the same point of its eye. The capture flops
(``fe_capture``) are therefore placed as one group beside the west pin group, each next to its
pin, with their clock pins on one leaf of the ``fe_clk`` tree, whose pin is at the centre of the
group. Each lane passes one ``buf_4`` at its pin and a short wire to its flop, the same cell and
similar lengths in every lane, and the band is their spread plus the skew of that leaf, which
placement must keep under 1.0 ns. A different buffer in one lane, or a capture flop placed away
from the group, would break it.

In shift mode the west lanes carry nothing. ``scan_en`` holds ``SCE`` of every capture flop
(``sdfxtp``) at 1, so the flop takes ``SCD``, and a change on ``D`` cannot reach it. The kit's
Liberty view gives the hold check from ``D`` to ``CLK`` without a condition on ``SCE``, so the
timer still checks ``D`` in shift mode, against the shift budget of 0 ns from the mean ``fe_clk``
arrival. That check guards nothing, and the timing stage leaves the 21 capture pins out of its
shift hold repair. Release 1.0 put a ``dlygate4sd1_1`` on every lane for it. On that layout, with
sign-off's parasitics, the shift hold slack at the capture pins is:

.. list-table::
   :header-rows: 1

   * - Layout
     - ss
     - tt
     - ff
   * - Release 1.0, with the 21 pads
     - +0.588 ns
     - +0.261 ns
     - +0.145 ns
   * - Pads taken out in a scratch timing session
     - +0.243 ns
     - +0.086 ns
     - +0.032 ns

The second row leaves out the short wire from the pad to the flop, which makes it a little
pessimistic. Sign-off, which times the check as the Liberty view gives it, therefore passes
without the pads. If a later layout misses it, a hold exception on these pins in the shift
constraints is the fix, for the reason above, and not a pad. In functional mode the 5.0 ns
minimum input delay leaves at least 4.15 ns of hold slack at the same pins. A capture cycle of a
scan test, with ``scan_en`` low, makes ``D`` live again. It is not a mode of this block, but the
second row shows that the lanes would meet hold there even with the shift budget's 0 ns.

East lanes
~~~~~~~~~~

Every east lane must change within 0.8 ns of its rising ``east_clk`` edge at the pins, at both
corners. The constraints check each lane against the ``east_clk`` edge that it leaves with, as an
output delay of +0.8 ns (min) and -0.8 ns (max). With 0.4 ns of setup and 0.05 ns of hold
uncertainty, data minus clock at the pins must lie between -0.8 + 0.05 = -0.75 ns and
0.8 - 0.4 = +0.40 ns, at ss and at ff. The window is 1.15 ns wide and centred on -0.175 ns.

The check against the edge that a lane leaves with is a timing exception (``set_multicycle_path``
0 for setup and -1 for hold on the east lanes). Without it the timer would take data launched by
``clk`` edge k against ``east_clk`` edge k + 1 for setup and edge k for hold, as for a receiver
that samples each word one period after it leaves. Here the word and its ``east_clk`` edge leave
together from edge k, so setup 0 moves the setup check to edge k, which would move the hold check
to edge k - 1, and hold -1 brings it back to edge k. Both checks then judge the same difference
of data minus clock at the pins, against +0.40 ns and -0.75 ns.

The exception holds only while ``east_clk`` follows ``clk`` edge for edge, without inversion,
division or a flop between them, so that edge k makes exactly one rising edge of ``east_clk``, and
while every lane is launched by a rising edge of ``clk`` and holds for the rest of the period. The
testbench asserts both at the pins in every run: ``east_clk`` equals ``clk`` at each of its changes
and a quarter period after each ``clk`` edge, it rises once per ``clk`` cycle, and every east lane
changes only at the instant of an ``east_clk`` rising edge. The testbench has no delays, so it
checks this structure, and the timing checks place the edges within the window. The assertions
stay on through core resets. The core reset clears ``east_valid`` and ``east_frame`` at once,
which is a reset path and not a launch, so a fall of those two lanes at the instant ``rst_n``
falls is the one change that they allow away from an ``east_clk`` edge. The interface document
says what the receiver sees then.

The 38 east flops (``east_tx``) are moved against the east edge, each beside its pin, after
global placement, and share one leaf buffer of the core tree. Every east flop has the smallest
drive (``sdfxtp_1``, and ``sdfrtp_1`` for ``east_valid`` and ``east_frame``) and drives exactly
two loads: the ``buf_4`` at its pin and a ``buf_2`` that takes the scan chain off its output.
Repair may resize only the scan-side buffers. The lanes then share one clock-to-output within
about 50 ps at ss. The first pass had mixed drives chosen by repair and up to 0.11 pF on some
outputs, and ``east_valid`` left 0.34 ns after the earliest lane; the reset flop itself is only 25
to 30 ps slower than the plain one at equal drive and load.

``east_clk`` is driven from the same leaf through ``u_east/u_east_clk_buf``, a matched delay of one
or two cells (``u_east/u_east_clk_delay`` and ``u_east/u_east_clk_delay_1``) and the same
``buf_4`` at its pin as the lanes, so that the clock path from the leaf to the ``east_clk`` pin
equals a lane's path plus about 0.175 ns. Data minus clock then sits in the middle of the window.
The insertion delay of the leaf cancels, because data and clock both start from it, and the lanes
and the clock path are built from similar cells and wires of similar length, with the ``east_clk``
pin at the centre of the group, so that they scale together between ss and ff. The clock-tree
stage picks the delay at ss from single cells (``clkbuf_2``, ``clkdlybuf4s15_1`` to
``clkdlybuf4s50_1``, ``dlygate4sd1_1`` to ``dlygate4sd3_1``) and pairs of ``clkdlybuf4s15_1`` and
``clkdlybuf4s18_1``, as the one with the largest smaller margin of setup and hold at the pins.

Floorplan and power
-------------------

Outline
~~~~~~~

The outline is 1.6 to 1, long from west to east, sized for 46% utilization of cells and macros at
the floorplan. The first full pass derived it from the synthesized cell area and the macro area
(8 x 683.1 x 416.54 um = 2,276,308 um2):

    core area = (cell area + macro area) / 0.46

    core height = sqrt(core area / 1.6), core width = 1.6 x core height

rounded to whole sites (0.46 um) and rows (2.72 um). The die adds outer channels of 96.14 um on
the west and east (1.6 x 60 um, rounded up to whole sites) and 65.28 um on the north and south.
The north and south channels are 24 whole rows, more than the 60 um planned, so that both macro
rows can be set on their grid (see Macro rows). The die is therefore 1.591:1, a little squarer
than the core's 1.599:1. The core carries the 1.6:1 outline, and the die only adds the channels.

From RTL freeze on, the die and the core are fixed at the first pass's coordinates in the table
below, and the floorplan no longer follows the cell area. A netlist a few flops larger would
otherwise round the core one site wider and move every macro, pin and strap. The floorplan check
holds the utilization at the floorplan within 44 to 48%, around the planned 46%, so a change of
the cell count that would need a new outline is caught there.

.. list-table:: Floorplan at TAPS = 4, fixed from RTL freeze (first pass, commit 5b9502b)
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area
     - 442,294 um2
   * - Core
     - 3,075.10 x 1,923.04 um, at (96.14, 65.28), 1.599:1
   * - Die
     - 3,267.38 x 2,053.60 um
   * - Utilization at the floorplan
     - 46.0%
   * - Gap between macros
     - 69.0 um, and 69.46 um (west) and 66.24 um (east) at the row ends
   * - Macro rows
     - south 100.96 to 517.50 um, north 1,536.16 to 1,952.70 um, each set back 12 cell rows
       and the halo from the core edge
   * - Band between the macro rows
     - 517.50 to 1,536.16 um, 1,018.66 um high

Macro rows
~~~~~~~~~~

The four snapshot macros form the north row in orientation MX, and the four spectrum macros form
the south row in R0. The orientations turn port 1 (read data, ``clk1``) of every macro toward the
band, and port 0 (write inputs, ``dout0`` unused) toward the core edge, which it reaches through
the gaps. Each row is set back from the core edge by a strip of 12 standard-cell rows (32.64 um)
and the 2 um halo, and every macro edge lies on the 6.9 um global-route grid counted from the die
origin. Global routing closes both vertical layers on the upper side of any gcell that a macro's
top edge cuts, so a top edge inside a gcell cuts the pins on that edge off from the wires outside.
The macro is 99 gcells wide, so its west and east edges are on the grid too.

The inner gaps are 69.0 um (10 gcells) and the row ends 69.46 um (west) and 66.24 um (east). The
strips, the gaps and the row ends hold rows for repeaters: every macro input on the far edge or a
side edge gets a buffer beside its pin in these rows, and repair puts the buffers of the long wires
there. The inputs on the near edge (``addr1[0]``, ``addr1[1]``) get theirs at the edge of the band.
Soft blockages keep global placement out of the macro rows, so no flop and no gated clock is placed
there. Each gap carries at most 53 macro nets, against 145 to 150 vertical tracks on met2 and met4
after the global-route adjustment, and the floorplan check holds that share under half.

The kit has a typical Liberty view of the macro only (TT, 1.8 V, 25 C). The flow derives a view
for each corner from it (``flow/sram_views.py``, run by ``make views``), which the flow, sign-off
and the hand-off all read. Each view scales the delay and transition tables by the corner's
factor, and each setup, hold, pulse-width and period check by the same factor unless that eases
the check, in which case the check keeps its typical value. The factor is taken from the kit's own
cells. Over the 124,500 delay entries of the ``sky130_fd_sc_hd`` views, each compared with its tt
value at the tt table's points, the ratio has a median of 1.79 at ss and 0.65 at ff. A slow corner
binds setup, so its factor is the ratio that nine entries in ten stay below, and a fast corner
binds hold, so its factor is the one that nine in ten stay above:

.. list-table:: SRAM view factors
   :header-rows: 1

   * - Corner
     - Delays and transitions
     - Setup, pulse width, period
     - Hold (typical -0.056 ns)
   * - ss_100C_1v60
     - x 2.17
     - x 2.17
     - typical
   * - tt_025C_1v80
     - x 1.00
     - x 1.00
     - typical
   * - ff_n40C_1v95
     - x 0.43
     - typical
     - x 0.43 (-0.024 ns)

The macro then carries the same 5% derate as every other cell. At ss read data leave ``dout1``
0.83 to 1.15 ns after the falling edge of ``clk1`` (0.38 to 0.53 ns in the typical view), and
``dout1`` may carry 27.6 fF, so a read leaves a little under half a period to the read-data flop.
The read-data flops of the engine and the spectrum unit therefore sit next to the port 1 pins.
The write inputs come from flops in the band through the gaps and have a full period. On release
1.1's layout and sign-off parasitics, ``make macro-pins`` with these views gives +0.348 ns on the
half-cycle read at ss (a clock-to-output of up to 1.404 ns tolerated, against 1.066 ns in the
view), +4.273 ns on the write inputs and +5.964 ns on the read address, and at least +0.308 ns of
input hold at ff.

Macro input slew
~~~~~~~~~~~~~~~~

The view gives its setup, hold and clock-to-output arcs for input slews of 0.00125, 0.005 and
0.04 ns only, with the same value across that range. It limits ``addr0``, ``addr1`` and ``wmask0``
to 0.04 ns, which is the largest index of those tables, and every other input to 0.5 ns. Any
slower edge is an extrapolation, so every macro input, clocks included, is held to a limit of the
block's own:

    macro input slew limit = 0.25 ns, at every corner

The macro times an input from the 50% point of its edge, but its own first gate switches somewhere
between 20% and 80% of the swing. On a ramp with a 20% to 80% slew s (the kit's measure), those
points lie s/2 before and after the 50% point, so a slow edge can move the real setup or hold by up
to half the slew. At the limit that is 0.125 ns, and the setup and hold slack at every macro input
must therefore be at least 0.125 ns at every corner. The view measures slew from 10% to 90%, in
which 0.25 ns reads as 0.33 ns, below its own 0.5 ns.

The buffering meets the limit with margin. Every input has a ``buf_2`` beside its pin, which drives
the 6.9 fF pin and a short stub, about 10 to 15 fF in all, with 0.10 to 0.13 ns of slew at ss from
the kit's tables. In release 1.1 (the run recorded in commit 4c6f21a) ``make macro-pins`` read at
most 0.125 ns on the data and address inputs and 0.196 ns on ``clk0`` at ss.

The view's own 0.04 ns could be met, but only with a strong inverter beside each of the 176 pins
that carry it (22 on each macro). In the kit's ss tables a ``clkinv_16`` driving 8 fF gives 0.025
to 0.033 ns while its own input slew stays within 0.1 ns, and it passes 0.04 ns at an input slew
of about 0.14 ns. Its input is 38 fF, more than five times the macro pin, so every such inverter
would need a strong driver of its own. Instead, the block takes the 0.25 ns limit, with the setup
and hold room above and the arcs that the paths tolerate (``make macro-pins``), as the basis for
every macro figure.

The flow's copy of the view (``make views``) sets 0.25 ns on all nine inputs in place of the
view's limits, so repair holds every stage to it. The timer here takes no slew limit on a pin, so
the constraints keep only the design-wide 1.0 ns, and sign-off holds ``addr0``, ``addr1`` and
``wmask0`` to that figure and the other inputs to the view's 0.5 ns. ``make macro-pins`` checks the
0.25 ns limit and the 0.125 ns of setup and hold slack on sign-off's parasitics at ss, tt and ff.

Middle band
~~~~~~~~~~~

The band carries the stream from west to east: capture and FIFO at the west edge, the filter in
the west third, the transform in the middle and ``east_tx`` against the east edge. The search
engine and the spectrum logic sit in the middle of the band between the two rows, next to the
port 1 pins that they read. The ring node, the bridge and the register file sit below the centre
gap of the north row, near the ring pins. Placement starts each of these modules spread over its
share of the band in this order, with the port flops held at their pins, and global placement
then keeps the order.

Pins
~~~~

Each group is centred on the middle of its edge. ``fe_clk`` and ``east_clk`` are at the centres
of their groups, and ``clk`` is above the centre gap of the north row.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch
     - Pins in order
   * - West, from south to north
     - met3
     - 2.72 um
     - ``fe_i[0]`` to ``fe_i[9]``, ``fe_frame``, ``fe_clk``, ``fe_q[0]`` to ``fe_q[9]``
   * - East, from north to south
     - met3
     - 2.72 um
     - ``east_i[0]`` to ``east_i[15]``, ``east_frame``, ``east_valid``, ``east_chan[0]``,
       ``east_clk``, ``east_chan[1]`` to ``east_chan[3]``, ``east_q[0]`` to ``east_q[15]``
   * - North, from west to east
     - met4
     - 2.76 um
     - ``ring_in[0]`` to ``ring_in[7]``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``,
       ``rst_n``, ``clk``, ``fe_rst_n``, ``irq``, ``ring_out_valid``, ``ring_out[0]`` to
       ``ring_out[7]``
   * - South, from west to east
     - met4
     - 2.76 um
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``test_mode``, ``scan_out[0]`` to
       ``scan_out[7]``

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The grid has met1 rails, 0.48 um wide, along every row, met4 vertical straps 1.6 um wide at a
27.14 um pitch over the standard cells, and met5 horizontal straps 1.6 um wide at a 27.2 um pitch
across the whole core and over the macros. Vias join met1 to met4 and met4 to met5, and each
macro's own met4 ring and straps are joined to the met5 straps above them. The block's ``VDD``
and ``VSS`` pins are on met5. Tap cells are at most 14 um apart in every row. Signals route on
met1 to met4 only, and clock nets on met3 and met4. The grid must keep the static IR drop within
3% of each rail, with 5 mW for each macro.

Sign-off's static analysis of release 1.1 (the run recorded in commit 4c6f21a), fed at both ends
of every met5 strap, ran at the typical corner's 1.80 V with the 146.69 mW of the workload. It
found a worst drop of 6.52 mV on ``VDD`` and 6.49 mV on ``VSS``. That is 0.36% of 1.80 V on
either rail, or 0.41% of the slow corner's 1.60 V.

The antenna rules are ratios of wire area to gate area, and the kit's SRAM LEF gives the macro's
inputs no gate area, so a net into a macro would have no gate to be measured against. The flow's
copy of the LEF (``make views``) therefore declares 0.06 um2 of gate on each of the 59 inputs. A
declared area below the real one overstates the ratio, so the figure is safe while it stays below
every real gate. The SRAM layout, measured with KLayout, has 0.600 um2 of gate behind every data,
address, mask and select input and 0.222 um2 behind ``clk0`` and ``clk1``, with no diffusion on any
input net. The 0.06 um2 is therefore at most 27% of a real gate, and it is also below the smallest
input of any sky130hd cell (0.126 um2).
