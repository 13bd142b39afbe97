Helena-CHN specification
========================

Helena-CHN is the acquisition front end of an orbiter relay receiver. It takes the complex baseband
of the 390 to 450 MHz proximity band at 80 MS/s, splits it into sixteen 5 MHz channels with a
critically sampled polyphase filter bank, and sends the channels east at one complex sample per
core cycle. Beside the stream, a search engine takes a snapshot of every channel, transforms it,
accumulates the power spectrum, and queues a hail report when a channel's peak stands above its
noise floor. Settings, coefficients and reports travel on a byte-wide register ring.

The block is one level, ``helena_chn``, on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. Ports, registers, the ring packet and the behaviour of each reset are given in the
interface document. This document gives the arithmetic, the clocking and the implementation.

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

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - FIFO read register to the delay line
     - 1
   * - Multiply, two stages
     - 2
   * - Adder tree, rounding and saturation
     - 2
   * - Transform, last input to first output
     - to be set by the RTL
   * - Sixteen outputs of the block
     - 15
   * - Reorder to natural order
     - to be set by the RTL
   * - Rounding and east flops
     - 2
   * - Total
     - at most 48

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
of the other 127 bins. The report word is given in the interface document.

Schedule
~~~~~~~~

A channel takes 7 stages of 64 butterflies, with a drain between stages so that no read passes a
pending write, and then the power drain and the compare. The count is set by the RTL and is at most
640 cycles. A sweep takes the capture, at most 16 cycles of waiting for channel 0 plus 2048, and 16
channel searches, within 12,288 cycles.

Clocks and resets
-----------------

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

Each reset is asserted asynchronously and released by a two-flop ``reset_sync`` in its own domain.
The raw resets reach nothing else. Each end of a crossing learns that the other domain is in reset
through a two-flop synchronizer of the other domain's synchronized reset. It then blocks
transfers and clears its crossing state synchronously, in its own clock, and releases it once the
other domain is out of reset. Toggles and Gray pointers cross through three flops, one more than
that blocking signal, so a change caused by the other end's reset never arrives before the block.

The crossing FIFO holds 16 words of 21 bits. Its read side starts when it sees 6 words. When the
read side finds it empty, or the write side finds it full, both ends restart through the same
scheme, and reading starts again at 6 words. The register bridge is a two-phase request and
acknowledge handshake: the ring end holds address, data and command stable from its request
toggle to the acknowledge, and the core end holds the read data stable from its acknowledge
toggle to the next request.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Every reset synchronizer is then bypassed,
and every clock gate passes its clock. The snapshot writer, the engine, the spectrum logic, the
delay line and the coefficient bank are behind clock gates.
