==========================================
SNF Spectral Noise Filter: Specification
==========================================

1. Design
=========

The SNF is the filter section of a readout ASIC that digitizes 32 wires of a
liquid-argon TPC. It takes one 384-bit word of 32 twelve-bit ADC samples every
58 core cycles (2 MS/s per wire at 116 MHz), removes the RC undershoot of the
front-end coupling, flags signal regions, subtracts the coherent noise of each
group of 16 wires, suppresses narrowband harmonics in the frequency domain and
delivers the filtered samples as one 64-bit valid/ready stream of 128-sample
blocks per wire.

The block is built as two levels. The partition ``snf_part`` serves eight wires
and is hardened once and placed four times (``u_part0`` to ``u_part3``,
partition ``p`` serves wires 8p to 8p+7). The top level ``snf_top`` holds the
ADC capture, the front end, the two median units, the merge, the output buffer
and the AXI4-Lite register block.

The design is built with ``FFT_LEN`` = 128, the accepted transform length,
and the figures below are those of that configuration. The planned length
of 256 remains a setting of the package, and section 5.9 gives its
differences.

1.1 Main figures
----------------

The main sizes of the design are listed below.

=================================  ============================
Item                               Value
=================================  ============================
Wires                              32 (4 partitions x 8)
ADC tick                           58 core cycles, 2 MS/s a wire
Core clock                         116 MHz (8.62 ns)
Transform                          128 points, 64-sample hop,
                                   two blocks a wire slot
Transform occupancy                512 of 928 cycles (55.2%)
Output block                       1 header beat, 32 sample beats
Stream load                        33 beats in 232 cycles (14.2%)
SRAM macros                        18 (4 a partition, 2 at the top)
=================================  ============================

1.2 Size
--------

The requirements estimate the block at about 94,000 placed instances: 20,000
for each partition and 14,000 for the top's own cells. The first synthesis
missed that estimate at both transform lengths (SNF run record of the first
synthesis). The three complex twiddle multipliers take about 15,000 of the
transform's cells at either length, so the shorter transform removes only
delay flops, and the partition came to 35,911 cells at 128 against 40,519
at 256. The corrected planned size is therefore about 36,000 synthesized
cells a partition and 28,000 at the top, before scan, clock trees and
repair. No logic was added or removed to meet the estimate.

The counts are compared below. The routed counts are those of the present
release build, runs snf_part_detour and snf_top_third_pass, and count every
standard cell except fill, decap and antenna diodes. The growth after
synthesis comes from scan, the clock trees, repair and hold buffers and tie
cells. A routed partition holds 10,912 buffers and inverters and 6,157 tie
cells.

============================  ===========  ===============  ===============
Level                         Estimate     First synthesis  Routed
============================  ===========  ===============  ===============
snf_part, each                20,000       35,911           59,946
snf_top, own cells            14,000       27,708           49,835
Block, four partitions        about        171,352          289,619
and the top                   94,000
============================  ===========  ===============  ===============


2. Data Flow
============

2.1 Path of a sample
--------------------

A tick is registered at the south edge by ``snf_adc_capture`` and passed to the
four front-end slices, each of which handles the eight wires of one partition
in turn. A slice subtracts the wire's pedestal, restores the RC undershoot and
updates the wire's signal flag. The two median units then remove each group's
common offset, and each partition receives eight 16-bit samples and eight flags
(``in_valid``, ``in_data``, ``in_flag``) within the 58 cycles of the tick.

A partition stores 256 samples a wire in its overlap SRAM. Every 128 ticks a
wire forms two 128-point blocks from its newest 192 samples, one ending 64
ticks before the other. Each is scaled, transformed, tracked, masked and
transformed back, and the middle 64 samples of each inverse block are kept.
The two kept halves are joined into one 128-sample block, held in one of the
partition's two output slots and sent to the merge as one 33-beat block on
``blk_``. The merge writes the block into the output
buffer, which delivers it on ``out_``.

2.2 Schedule
------------

The eight wires of a partition are staggered by 16 ticks, and the four
partitions by 4 ticks, so that the 32 wires form their blocks evenly spread,
one every 4 ticks (232 cycles). Wire ``i`` of a partition with
``cfg_phase`` = ``p`` completes a block at every tick ``E`` that satisfies::

    E mod 128 = 16 i + 4 p + 3,   E >= 255,

where ticks are counted from 0, the first tick accepted after a core reset.
Tick E is the block's final tick. The wire's two 128-point blocks hold its
samples of ticks E-191 to E-64 and E-127 to E. A partition therefore starts
one wire's slot every 928 cycles. In that slot the transform runs four frames
of 128 words, one word a cycle: the forward frame of the first new block, the
inverse frame of the previous slot's first block, the forward frame of the
second new block and, 28 cycles later, the inverse frame of the previous
slot's second block. The 28 cycles let the first tracker pass finish its
writes to the reorder SRAM. The transform is stopped for the other 416
cycles.

Ticks must be at least 40 cycles apart, which the capture's acceptance rule
ensures. A block's inverse samples leave the transform only while the
partition's next forward frame enters it, so a block with final tick E is
complete only after tick E+32 has been accepted, at either transform length.

The stagger keeps a wire's two blocks together in one slot, so that no kept
half waits in the reorder SRAM for its partner. Without it the two output
regions could not hold the eight half blocks waiting at once. The two blocks
use 192 of the 256 samples that the overlap SRAM holds for the wire, so both
are read before any of their samples is overwritten.


3. Number Formats
=================

Every quantity that crosses a unit is listed below. Signed values are two's
complement. ``>>>`` is an arithmetic right shift, which rounds toward minus
infinity.

====================  ======  ==========================================
Quantity              Width   Format
====================  ======  ==========================================
ADC sample ``a``      12      unsigned code
Pedestal ``P``        12      unsigned code
Difference ``d``      13      signed, a - P
Restoration ``U``     36      signed, u x 2^20
Coefficient ``beta``  16      unsigned, beta / 2^20 a tick
Front-end sample y    16      signed, saturated
Median ``m``          16      signed
Partition sample z    16      signed, saturated y - m
Transform word        16+16   signed real and imaginary parts
Twiddle               16+16   signed, 2^14 = 1.0
Log power ``L``       12      unsigned, 1/64 octave of power a unit
Average ``A``         12      unsigned, as ``L``
Output sample         16      signed, -32767 to 32767
====================  ======  ==========================================

The helper functions used below are defined as follows.

============  ===========================================================
Function      Definition
============  ===========================================================
sat_w(x)      x limited to -2^(w-1) .. 2^(w-1)-1
rs1(x)        (x + 1) >>> 1
rr(x, s)      x for s = 0, else (x + 2^(s-1)) >>> s
abs(x)        magnitude, abs(-32768) = 32768
bitrev_L(n)   the L-bit index n with its bits in reverse order
============  ===========================================================


4. Top Level
============

4.1 ADC capture
---------------

``adc_data`` bits 12w+11 to 12w carry the sample of wire w. ``adc_valid`` is a
one-cycle pulse, nominally every 58 cycles. The capture registers take
``adc_data`` in the cycle that ``adc_valid`` is high. A tick is accepted when
the core is out of reset, the start-up wait of section 8.3 has ended and the
previous accepted tick came at least 40 cycles earlier, which is the time the
front end needs for a tick. A tick that arrives sooner is dropped and counted
in ``TICK_DROP``. Ticks that arrive during reset or during the start-up wait
are ignored and not counted.

4.2 Pedestal and undershoot restoration
---------------------------------------

Each wire has its own pedestal ``P`` and coefficient ``beta`` (register
``WIRE[w]``) and its own restoration state ``U``. For each accepted tick, in
this order::

    d = a - P
    y = sat16(d + ((U + 2^19) >>> 20))
    U = sat36(U - (U >>> k) + beta x d)

``k`` is ``LEAK_SHIFT`` (``FE_CTRL``), common to all wires. The recursion is
leaky, with its pole at 1 - 2^-k, and ``U`` saturates, so that a pedestal
error decays instead of integrating without bound. ``beta`` = 0 turns the
restoration off. A wire's ``U`` is cleared when ``WIRE[w]`` is written, when
the register file is reset (``axi_rst_n``) and when the core is reset. Such a
clear takes effect from the next tick.

4.3 Signal flag
---------------

Each wire has a flag ``f`` with hysteresis. With the thresholds of ``THRESH``::

    f = f ? (abs(y) >= THR_LO) : (abs(y) >= THR_HI)

The flags are cleared by a core reset. A block of a wire is flagged when any of
its samples is flagged (section 5.2).

4.4 Median subtraction
----------------------

Group A is wires 0 to 15, group B wires 16 to 31. For each tick and group, let
``S`` be the samples ``y`` of the group's wires whose flag (as updated by this
tick) is 0, and ``n`` their number. If ``n`` >= ``MEDIAN_MIN`` and ``n`` >= 1,
the group's median ``m`` is the lower median of ``S``, the ``ceil(n/2)``-th
smallest value. Otherwise ``m`` is the group's previous median, which is 0 after
a core reset. Each wire of the group gets::

    z = sat16(y - m)

The unit finds the lower median by a 16-step search, one result bit a step from
the sign bit down, counting at each step the values of ``S`` that lie at or
below the trial value. Its result equals the definition above exactly.

4.5 Partition inputs
--------------------

Partition ``p`` receives, in one ``in_valid`` cycle per accepted tick,
``in_data`` bits 16i+15 to 16i = ``z`` of wire 8p+i and ``in_flag[i]`` = ``f``
of wire 8p+i. ``in_valid`` of a tick comes 33 cycles after its
``adc_valid``.

4.6 Merge and output buffer
---------------------------

The merge grants the partitions in round robin, starting after the partition
granted last, and reserves one of the output buffer's seven 33-beat slots for
each grant. Every partition that holds a complete block is granted while slots
are free, so up to four blocks are received at once. Each partition's beats
pass through a queue of four beats, and the merge writes one beat a cycle into
the buffer, at its place in the block's slot, taking the queues in turn. The
queue entries are latches that take a beat straight from the partition's pins:
an entry is open while ``core_clk`` is low and closes at the rising edge that
ends the beat's cycle, and only the beat marks ``blk_valid`` and ``blk_last``
are registered. The latches are on no scan chain. The merge
rewrites bits 20:19 of the header with the partition's number. Blocks leave
the buffer in the order of their grants, and a block's header is sent on
``out_data`` only once all 33 of its beats have been written.

The output buffer is two 256x32 two-port SRAMs used as one 256x64 memory. A
three-entry prefetch FIFO and the output register lie behind it. ``out_ready``
reaches only the output register's load enable and the FIFO's read pointer.
SRAM reads are issued from registered FIFO state, so that a beat leaves on
every cycle while ``out_ready`` is high and beats are buffered.


5. Partition
============

5.1 Overlap buffer
------------------

The overlap SRAM (512x64) holds the newest 256 samples of each of the eight
wires: wire ``i`` owns words 64i to 64i+63, and a word holds four consecutive
samples of one wire, the oldest in bits 15:0. Samples are collected in four-tick
staging registers and written one word a wire every four ticks.

5.2 Block formation and scaling
-------------------------------

At a wire's final tick ``E`` (section 2.2) the partition takes the
configuration inputs for both of the wire's blocks. Each block ends at a tick
``F``, which is E-64 for the first block and E for the second. The partition
records the block's flag (any ``in_flag`` of the wire in ticks F-127 to F)
and computes the block's scale ``h``::

    peak = max of abs(z) over the block's 128 samples
    h    = the largest integer in 0..15 with peak x 2^h <= 16383, else 0

The transform input is ``x[n] = z[F-127+n] x 2^h`` (real, imaginary part 0),
which fits 16 bits. A wire forms no block, and leaves the tracker alone, until
it has received 256 samples since the core reset, which is the case for the
first time at the first ``E`` >= 255.

5.3 Transform
-------------

The transform is a radix-2^2 single-delay-feedback pipeline, shared by the
forward and the inverse transform, one complex word a cycle. Its arithmetic
is defined below on an array ``v[0..N-1]`` of complex words, N = ``FFT_LEN``
and L = log2 N. The pipeline must give exactly these results, in the order
``v[0], v[1], ...``, where ``v[n]`` holds bin or sample ``bitrev_L(n)``.

The stages are taken in pairs s = 0, 1, ..., each pair working on blocks of
M = N / 4^s consecutive elements, with position ``m`` within its block.

=============  ==================================================================
Step           Operation within each block of M elements
=============  ==================================================================
BF2I           for m < M/2: a = v[m], b = v[m + M/2]; v[m] = B(a + b); v[m + M/2] = B(a - b)
BF2II          in each half of the block, for m' < M/4: a = v[m'], b = v[m' + M/4];
               in the upper half first b = -j b (exactly: re' = im, im' = -re);
               v[m'] = B(a + b); v[m' + M/4] = B(a - b)
Twiddle        only if M > 4: v[m] = T(v[m], W_M^(r x K[q])), with q = m div (M/4),
               r = m mod (M/4), K = [0, 2, 1, 3]
=============  ==================================================================

With an odd L (N = 128) one single radix-2 step ends the chain, a BF2I with
M = 2. The butterfly sums are formed in full width. ``B`` scales them:

=========  ==========================================
Frame      B(x), on each part
=========  ==========================================
Forward    sat16(rs1(x)), halving at each of the L steps
Inverse    sat16(x), no scaling
=========  ==========================================

The twiddle factor ``W_M^e`` = cos(2 pi e / M) - j sin(2 pi e / M) is held as
``C = floor(16384 cos(2 pi e / M) + 0.5)`` and
``S = floor(16384 sin(2 pi e / M) + 0.5)``. The product of ``x + jy`` is::

    T.re = sat16((x C + y S + 2^13) >>> 14)
    T.im = sat16((y C - x S + 2^13) >>> 14)

At N = 128 the chain has three pairs, each followed by a twiddle multiplier
(M = 128, 32, 8), and the closing radix-2 step. Each multiplier is pipelined
over two register stages. The first delay (64 words) is the 64x64 SRAM, read
and written on alternate cycles, two complex words a memory word, so 32 of its
words are used. The later delays are flops, and their clock gate is closed
while no sample is in flight.

**Forward frame.** The input is ``x[n]`` of section 5.2. The output bins are
X[k] = DFT(x)[k] / N, exactly as rounded above.

**Inverse frame.** The input is ``conj(Y[n])`` in natural order, with the
negation saturated (-(-32768) = 32767), and the output sample ``t`` is the real
part of the result at ``v[n]``, t = ``bitrev_L(n)``. No scaling takes place, so
the output equals the block's ``z x 2^h`` where no bin was masked, within the
rounding of the forward frame.

5.4 Log power
-------------

For bins k = 0 to N/2 of the forward frame, with ``P = X.re^2 + X.im^2``::

    Lm = 0                                    if P = 0
    Lm = 64 e + f                             otherwise
         e = floor(log2 P),  f = floor(P x 2^6 / 2^e) - 64
    L  = Lm + 128 x (L_STAGES - h), limited to 0..4095

``L_STAGES`` is L (7 at N = 128). ``L`` is thus the bin's power in the unscaled
domain, in units of 1/64 octave of power, with a piecewise-linear mantissa.
Its multiplications take two register stages each.

5.5 Harmonic tracker
--------------------

The tracker keeps, for each wire and each bin k = 0 to N/2 - 1, an average
``A`` (12 bits), a mark ``mk`` (1 bit) and a confirmation count ``c`` (3 bits),
as one 16-bit field of the spectra SRAM: bits 11:0 ``A``, bit 12 ``mk``, bits
15:13 ``c``. Word 64i + k/2 holds bins k (bits 15:0) and k+1 (bits 31:16) of
wire ``i``, for even k, so that words 64i to 64i+31 are used at N = 128. Bin
N/2 is not tracked and is never masked. Each wire also has a flag
``primed``, cleared by a core reset.

For each block, with the configuration taken at its wire's final tick, and
for the first of a wire's two blocks before the second:

1. Update (only if the block is not flagged and ``TRACK_EN`` = 1). For each
   bin, ``A' = primed ? A + ((L - A) >>> a) : L``, with ``a`` =
   ``AVG_SHIFT``. Otherwise ``A' = A``.
2. Background. ``B[k] = (A'[kl] + A'[kh]) >> 1``, with kl = k-2 (k+2 for
   k < 2) and kh = k+2 (k-2 for k > N/2 - 3). Neighbours at distance 2 are
   used, so that a line between two bins, which raises both, still stands
   above its background.
3. Marks (only if the block was updated in step 1 and the wire was already
   primed). ``cand = (A'[k] - B[k] > MARK_THR)``; ``mk' = cand``;
   ``c' = cand ? min(c + 1, 7) : max(c - 1, 0)``. Otherwise ``mk' = mk`` and
   ``c' = c``.
4. A block updated in step 1 sets the wire's ``primed``.

The new state is written back. A wire's first signal-free block loads the
average directly and sets no mark, because one block's power alone is too
noisy to mark from. Marks are formed from the second signal-free block on.

5.6 Mask
--------

A bin k with 1 <= k < N/2 is selected when ``MASK_EN`` = 1 and::

    the block is not flagged and mk' = 1, or
    the block is flagged and c' >= CONFIRM.

A selected bin is scaled to its background, and never amplified. With
``D = L[k] - B[k]``::

    D <= 0:   X'[k] = X[k]
    D > 0:    sh = min(D >> 7, 16),  fr = D mod 128
              G  = floor(32768 x 2^(-fr/128) + 0.5)
              X'[k].re = rr((X.re x G + 2^14) >>> 15, sh), and the same for im

Unselected bins, bin 0 and bin N/2 pass unchanged. Bin 0 is tracked but
never masked, because it carries the block's mean, which the pulse of a
flagged block raises legitimately. The header's masked-bin count is
the number of selected bins with D > 0, summed over the wire's two blocks.
Its multiplications take two register stages each.

The inverse input is the Hermitian extension of the masked half spectrum:
``Y[k] = X'[k]`` for 0 <= k <= N/2, and ``Y[N-k] = conj(X'[k])`` for
1 <= k < N/2, with the negation saturated.

5.7 Kept samples
----------------

Of the inverse output, samples t = N/4 to 3N/4 - 1 are kept (32 to 95 at
N = 128). Keeping the middle half places every kept sample at least N/4
samples from the block's ends, where the masking filter's circular response
wraps round. Each kept sample is::

    o = rr(re, h), limited to -32767 .. 32767

with the block's own ``h``, so that no sample beat can carry the header marker
in bits 15:0. The kept halves of the wire's two blocks, ticks E-159 to E-96
and E-95 to E-32, are joined in that order into one 128-sample output block,
which is flagged if either block is.

5.8 Output slots and the block interface
----------------------------------------

The kept samples of a block are written into one of the partition's two output
slots. The slot is taken in the cycle that the block's first kept sample
leaves the transform, and it is free again once its last beat has been sent.
If both slots hold blocks at that moment, the block is dropped whole. Its
tracker update, made before, stands. The drop is counted in
``stat_blk_drops`` (8 bits, saturating), the wire's sequence number still
advances, and the wire's next delivered block carries the gap bit.

The decision point lies 279 cycles after ``in_valid`` of tick E+16 (1,207
cycles after ``in_valid`` of E at 58-cycle ticks), where the first block's
kept samples leave the transform while the next slot's second forward frame
enters. At 58-cycle ticks the output block is complete about 800 cycles after
the decision.

While it holds a complete block that has not been granted, the partition drives
``blk_valid`` = 1 as its request. The merge answers with a one-cycle
``blk_grant``. The partition keeps ``blk_valid`` at 1 in the grant cycle and
the cycle after, drives it to 0 in the second cycle after the grant, and sends
the header beat in the third. It sends exactly one block, the oldest it
holds, as 33 beats, each marked by ``blk_valid`` = 1, with ``blk_last`` = 1
on the 33rd. Gaps between sample beats are allowed. The merge ignores the
granted partition's ``blk_valid`` up to the second cycle after the grant, and
from the third cycle on takes each cycle with ``blk_valid`` = 1 as a beat
until ``blk_last``. A slot is free again once its last beat has been sent.

Sample beats are paced by credits. The grant gives the partition four
credits, of which the header takes one, and it starts reading a sample beat
only with a credit in hand. While the block is sent, every further
``blk_grant`` pulse returns one credit. The merge returns a credit for each
beat that it writes into the output buffer, except the block's last four,
so 29 pulses follow the grant and none comes after the block's last beat.
The partition reads its reorder SRAM one 32-bit word a cycle, in the cycles
that the transform's writes leave free, so one block takes at least 66
cycles, and about 133 while the transform runs.

5.9 Transform length 256
------------------------

The planned length of 256 is kept as a setting of the package. At
``FFT_LEN`` = 256 a wire's slot runs one block of 256 points, ending at E and
holding the samples of ticks E-255 to E, with one scale, flag, tracker update
(128 tracked bins) and mask. Its kept samples 64 to 191, ticks E-191 to E-64,
form the output block directly, and the header's scale is that block's ``h``.
In the slot the transform takes the 256 samples of the new block's forward
frame and, directly after them, the 256 bins of the previous block's inverse
frame, and it is stopped for the remaining 416 cycles, so the occupancy is
unchanged.

The other figures that change are listed below.

=================================  ==========================================
Item                               At ``FFT_LEN`` = 256
=================================  ==========================================
Transform chain                    four pairs, twiddle multipliers after the
                                   first three (M = 256, 64, 16)
First delay                        128 words, all 64 words of the delay SRAM
``L_STAGES``                       8
Spectra SRAM                       all 64 words of each wire
Header masked-bin count            0 to 127
Slot decision                      24 cycles after ``in_valid`` of tick
                                   E+32, 255 cycles before the block is
                                   complete
Partition, first synthesis         40,519 cells
=================================  ==========================================

At this length the 16-tick stagger is required for a second reason. The
overlap SRAM holds exactly 256 samples of a wire, and the oldest quarter of a
block is overwritten 4 ticks after the block is complete. The block is read
oldest sample first, and the first quarter has been read 64 cycles after the
read starts.


6. Output Stream
================

6.1 Block format
----------------

A block on ``out_data`` is one header beat followed by 32 sample beats, with
``out_last`` on the last. Sample beat b (1 to 32) carries kept samples 4(b-1)
to 4(b-1)+3, the oldest in bits 15:0. The header fields are listed below.

=========  ============  ========================================================
Bits       Field         Meaning
=========  ============  ========================================================
15:0       marker        0x8000, which no sample beat carries in these bits
20:16      wire          wire number 0 to 31
21         flagged       the block was flagged
22         gap           the wire's previous block was dropped, or this is the
                         wire's first block since a core reset
30:23      masked        number of masked bins of both blocks (0 to 126)
31         reserved      0
47:32      sequence      per-wire block count since the core reset, from 0,
                         dropped blocks included
51:48      scale         ``h`` of the second block
63:52      reserved      0
=========  ============  ========================================================

6.2 Handshake
-------------

A beat is transferred at a rising edge of ``core_clk`` where ``out_valid`` and
``out_ready`` are both 1. While ``out_valid`` is 1 and ``out_ready`` is 0,
``out_data`` and ``out_last`` hold. ``out_valid`` never falls without a
transfer, except by a core reset, which clears it at a clock edge.

6.3 Longest stall
-----------------

The figures of this section are derived for ticks 58 cycles apart and hold
there. Blocks then reach the merge one every 232 cycles, and a block's slot is
decided about 800 cycles before the block is complete (section 5.8). Held
blocks reach the output buffer at up to one beat a cycle, because several
partitions send at once (section 4.6). A drain therefore runs at the stream's
rate, and ``out_valid`` stays low for 40 cycles while ``out_ready`` is high
only once no complete block is held, apart from one that is still being
written into the buffer.

During a not-ready interval the buffer's seven slots take the next seven
blocks, and later blocks stay in their partitions. A decision drops its block
when both of its partition's slots are held, which happens first at the 15th
decision after that of the first block completed in the interval. That
decision comes at least 15 x 232 - 800 = 2,680 cycles after the interval
starts, or about 2,450 cycles when a block still being written takes one of
the seven buffer slots. After ``out_ready`` rises, a partition frees a slot
only when the buffer has released one and the partition's block has been
received, about 170 cycles later. An interval therefore loses nothing up to
about 2,280 cycles. Measured from the condition below, with 100 trials at
each length (run record of the twelfth pass, section 2), intervals of 2,350 cycles lost nothing and intervals of 2,400
cycles lost blocks in 14 trials. At ``FFT_LEN`` = 256 the decision comes 255
cycles before the block is complete, which leaves a wider margin.

The guaranteed value is **1,900 consecutive cycles** of ``out_ready`` = 0,
starting with ``out_valid`` low for at least 40 cycles while ``out_ready`` is
high, with no block lost. A longer interval drops blocks, which the gap bits
and ``BLK_DROP`` report. After an interval that fills every slot, the 15 held
blocks leave in 495 cycles of ``out_ready`` = 1, as measured at both transform
lengths by the bench run ``drain``.


6.4 Pass-through error
----------------------

With ``MASK_EN`` = 0, every output sample equals the partition sample ``z`` of
its tick within the bound below, which the model's tests check. The error comes
from the rounding of the forward butterflies and twiddle products, which the
unscaled inverse adds up. The worst input is a full-scale impulse, where the
errors of all bins add in one sample. Noise-like blocks stay near a third of
the bound.

==========  ==============================
FFT_LEN     Bound on abs(o - z)
==========  ==============================
128         80 x 2^-h + 0.5
256         144 x 2^-h + 0.5
==========  ==============================

Blocks whose peak stays below 256 (h of 6 or more) pass within 1 unit.


7. Registers and Configuration
==============================

The register block sits in the ``axi_clk`` domain at 12-bit addresses. Its map
is given in full in the SNF Interface Specification. The figures that the
processing uses are listed below with their defaults.

===============  ==========  =====  =======  =======================================
Field            Register    Bits   Default  Use
===============  ==========  =====  =======  =======================================
MASK_EN          CTRL        0      1        masking on
TRACK_EN         CTRL        1      1        tracker updates on
THR_HI           THRESH      15:0   60       flag set level
THR_LO           THRESH      31:16  30       flag clear level
LEAK_SHIFT       FE_CTRL     3:0    12       ``k`` of the restoration
MEDIAN_MIN       FE_CTRL     12:8   4        least unflagged count for a new median
AVG_SHIFT        TRACK       2:0    3        ``a`` of the average
MARK_THR         TRACK       17:8   192      mark level above background
CONFIRM          TRACK       22:20  3        count that confirms a mark
PEDESTAL         WIRE[w]     11:0   0        pedestal of wire w
BETA             WIRE[w]     31:16  0        restoration coefficient of wire w
===============  ==========  =====  =======  =======================================

The front end and the median units take the configuration once a tick, and
the SNF Interface Specification, section 4.2, gives the edge that decides
whether a write is in effect for a tick. A partition takes the configuration
in effect for a wire's final tick ``E`` and keeps it for both of the wire's
blocks, so that a write during a block changes only later blocks.


8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The clocks are listed below. None is asynchronous to another.

=========  ====================  ========  ==================================
Clock      Source                Period    Domain
=========  ====================  ========  ==================================
core_clk   port core_clk         8.62 ns   all processing, both levels
axi_clk    port axi_clk          17.24 ns  AXI slave and register file
scan_clk   ports core_clk,       40 ns     shift mode
           axi_clk
=========  ====================  ========  ==================================

``axi_clk`` is ``core_clk`` divided by 2 by the chip, with rising edges
aligned, and is a generated clock of ``core_clk`` in the constraints. Paths
between the two are timed as synchronous with no exception: a path from
``axi_clk`` to ``core_clk`` has one core period, and a path from ``core_clk``
to ``axi_clk`` has one core period from the core edge that precedes the AXI
edge.

8.2 Resets
----------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
synchronized to its clock by two flops, for assertion and release alike, and
the synchronized reset drives the asynchronous reset pins of its domain. Every
reset therefore asserts and releases at a clock edge, and its release is timed
as recovery and removal within one cycle. The partitions receive the
synchronized core reset. A synchronizer's first stage feeds its second stage
alone. The core reset's second stage feeds two last stages: one drives the
core's reset, and its copy clears ``out_valid`` alone and stands beside the
stream pins. Both last stages sample the settled second stage, so they change
at the same edge, one edge after the second stage. In shift mode
``scan_mode`` bypasses the synchronizers.

Paths through the clear arcs are timed by the flow and by flat timing. Those
into ``out_valid``, the AXI outputs and, from the AXI reset through the
register file's defaults, the snap registers of the core domain must settle
within one cycle. ``out_data`` and ``out_last`` count only at an edge where
``out_valid`` is 1 (section 6.2), so their clears are not timed. Status reads
return 0 while the core reset is asserted, so a counter's clear has three
core cycles to reach the read register. Clears into registers of the reset's
own domain are not timed, because the reset holds that domain for at least
four cycles (table below).

=============  ===========  ================================================
Reset          Minimum low  Effect of this reset alone
=============  ===========  ================================================
rst_n          4 core_clk   clears all processing, status counters, the
               cycles       merge and the output buffer, and cuts short any
                            block on ``out_data``. The register file keeps
                            its contents. The start-up sweep follows.
axi_rst_n      4 axi_clk    returns the register file to its defaults and
               cycles       clears every wire's restoration state.
                            Processing goes on, the front end takes the
                            defaults at its next tick and each partition at
                            its next block.
=============  ===========  ================================================

The AXI reset takes effect at the second rising edge of ``axi_clk`` after the
pin falls and ends at the second rising edge after the pin rises. The core
reset takes effect at the third rising edge of ``core_clk`` after the pin
falls and ends at the third rising edge after the pin rises. The AXI ports
accept no transfer (``AWREADY``, ``WREADY`` and ``ARREADY`` are 0) while the
register file is in reset. ``out_valid`` is 0 and ticks are ignored while the
core is in reset.

8.3 Start-up sweep
------------------

After a core reset each partition writes zeros into every word of its overlap
and spectra SRAMs, which takes 512 cycles. Memories have no reset, and the
sweep makes a wire's first block independent of their power-up contents.

The capture waits a fixed 600 core cycles, which covers the sweep. A strobe
sampled at any of the first 600 core edges after the edge at which the core
reset ends is ignored, and ticks are accepted from the 601st edge.

8.4 Modes
---------

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. Mode ``shift`` holds
both at 1 and drives ``scan_clk`` on both clock ports. ``scan_mode`` bypasses
the reset synchronizers and enables the clock gates' test input, apart from
the gates of the merge's queue latches, whose test input is tied low since no
latch is on a chain. The tester
holds ``rst_n`` and ``axi_rst_n`` high for the whole of a shift, because with
the synchronizers bypassed a reset edge reaches the reset pins of the flops
in the cycle that it arrives. The shift constraints hold both at 1, so no
reset path is timed in that mode. A reset is applied only with ``scan_en`` at
0, either in mode ``func`` or between shifts, where the tester gives it at
least the minimum length of section 8.2. Each
partition has four scan chains and the top has four. The top exposes
``scan_in[19:0]`` and ``scan_out[19:0]``: chains 0 to 3 are the top's own,
chain 4+4p+i is chain i of partition p. All 20 chains lie within 10% in length.


9. Floorplan
============

9.1 Size
--------

Utilization is defined over the top core as all standard cells of every level
(fill excluded) and all 18 macros. The target is 52% on a 2:1 die. The first
outline came from an estimate of 0.51 mm2 of cells a partition and 0.42 mm2 at
the top. The placed netlists came out at 0.85 and 0.80 mm2, so the outline was
derived again from the placed cell areas, with the plan's allowance of 20% for
the clock trees and the repair and hold buffers. The derivation is given in the
table below.

==============================================  =================
Item                                            Area
==============================================  =================
Partition cells, placed with scan               0.853 mm2 each
Top cells, placed with scan                     0.799 mm2
Trees and repairs (20%)                         0.842 mm2
All standard cells                              5.05 mm2
Partition SRAMs (512x64, 2 x 512x32, 64x64)     0.502 mm2 each
Output SRAMs (2 x 256x32)                       0.193 mm2
All macros                                      2.20 mm2
Total                                           7.25 mm2
Core at 52%                                     13.9 mm2
==============================================  =================

At 2:1 this gives a die of about 5.3 x 2.65 mm. The strips of the top keep
their placed heights (287 um south, 197 um north) and the channels their 50.4
um, so the partitions take the rest. The outline that results is listed below.

==============================  ======================  ====================
Item                            Size (um)               Note
==============================  ======================  ====================
Top die                         5,314.56 x 2,661.12     1.997:1
Top core                        5,304.96 x 2,630.88     13.96 mm2
Partition die                   1,255.68 x 2,147.04     142 rows of 15.12 um
Partition origins (x)           70.56 + 1,306.08 p      p = 0 to 3
Partition origins (y)           302.40
Channels                        50.40
==============================  ======================  ====================

The partition's own utilization by the same definition is 51.4% when placed,
which leaves room for the trees and the padding. Placement padding adds empty
sites, not cell area.

The RTL was frozen at commit 8ca4e62, and the first routed build of both
levels (runs snf_part_first_pass and snf_top_first_pass) gives the areas
from which the outline is derived again. On the present outline they come
to 48.7%, so the core shrinks to 52% at 2:1, with the strips and channels
kept. The derivation is given in the table below.

==============================================  =================
Item                                            Area
==============================================  =================
Partition cells, routed                         0.930 mm2 each
Top cells, routed, with edge diodes             0.878 mm2
All standard cells                              4.60 mm2
All macros                                      2.20 mm2
Total                                           6.80 mm2
Core at 52%                                     13.08 mm2
==============================================  =================

The outline that results is listed below. It holds 52.0% by the plan's
definition, and the partition's own figure rises to 57.2%.

==============================  ======================  ====================
Item                            Size (um)               Note
==============================  ======================  ====================
Top die                         5,123.04 x 2,585.52     1.981:1
Top core                        5,113.44 x 2,555.28     13.07 mm2
Partition die                   1,207.68 x 2,071.44     137 rows of 15.12 um
Partition origins (x)           70.56 + 1,258.08 p      p = 0 to 3
Partition origins (y)           302.40
Channels                        50.40
==============================  ======================  ====================

9.2 Top level
-------------

The four partitions stand side by side in a row, with channels of 50.4 um
(60 um at most), each 1,207.68 x 2,071.44 um. A south strip of 287 um
holds the ADC capture registers along the pins, one front-end slice under
each partition, the median units under the channels between partitions 0 and
1 and between 2 and 3, and the register block, whose wire registers stand
by the front-end slice that they configure. The slices and the median units
are held in fences of equal height (196.56 um; the median fences are 640.32
um wide), so that the band of about 90 um above them runs unbroken along the
strip. The register block and the nets that run along the strip use that
band. The AXI pins and the resets lie on the west edge of the south
strip. The channels beside the partitions hold no rows, so that no cell is
placed where its nets would have to cross a partition. The center channel
keeps only a window of 75.6 um, 1 mm north of the clock root, for the
trunk's repeater. A north strip of 197 um holds the two output SRAMs with their
pins facing down toward the merge and, between them, the merge, the
prefetch FIFO, the output register and the ``out_`` pins, which keep to
160 um at the die's center. Each partition's block stream leaves its north
edge in the east column, and the SRAMs block Metal1 to Metal4, so the SRAMs
stand 50.4 um clear of the stream pins of partitions 1 and 2: the low SRAM
ends west of partition 1's pins and the high one starts east of partition
2's (x = 1,427.52 and 3,601.44 um). The streams of partitions 1 and 2 reach
the merge over open rows, and those of partitions 0 and 3 pass under one
SRAM each.

9.3 Partition
-------------

The macros stand in three belts flush with the partition's west edge, with
the logic bands between them. From south to north these are the overlap
SRAM (pins up), the transform band, the delay SRAM (pins down) with the
reorder SRAM (pins up) on its back, the output band, and the spectra SRAM
(pins down). The first butterfly pair and its delay SRAM thus share the
transform band, and only the transform's output, the inverse frame's input
and the control unit's pass and header fields run between the bands, round
the middle belt's east end. The delay and reorder SRAMs stand 2.84 um apart,
because their Metal4 supply stripes run to their edges on different pitches.
The macros are unrotated or mirrored about x only, so that Metal5 straps
cross their upright Metal4 supply pins. A logic column of at least 220 um
along the east edge joins the bands, and the partition's clock tree is rooted
there. ``core_clk``, ``rst_n`` and the input pins are on the south edge in
the east column, the ``blk_`` pins on the north edge in the east column.

The band heights follow the synthesized cell areas of the units that each
band holds, so that both bands are placed at the same density. Each band
counts the east column beside its own SRAMs and half of it beside the middle
belt. The placement's target density is the padded cell area over the rows'
area plus 0.10. The figures of the present netlist are given in the table
below.

==============================================  =================
Item                                            Value
==============================================  =================
Transform units (overlap, control, transform)   0.546 mm2
Output units (reorder, tracker, mask, discard)  0.136 mm2
Other top-level cells, shared in proportion     0.098 mm2
Transform band height                           1,122.4 um
Output band height                              180.1 um
Padded cells over row area                      45.2%
Target density                                  0.55
==============================================  =================

9.4 Layers and yield rules
--------------------------

Signals route on Metal2 to Metal5 at both levels, with Metal1 for pin
access only. Metal4 is blocked over every SRAM, since the SRAM views leave
gaps between their Metal4 supply stripes that a router would otherwise use,
so a net passes over an SRAM on Metal5 or goes round it. The partition grid is on
Metal5 and TopMetal1, the top grid on TopMetal1 and TopMetal2. One Metal5
track in four (a 1.68 um period from the die origin) is kept free across the
whole outline by routing blockages, for the chip's trigger and slow-control
routing. Partition origins lie on a 15.12 um y grid so that the reserved
tracks and the rows line up. Metal5 straps are at most 1.0 um wide and lie
between reserved tracks.

The product line's yield rules are applied in every run:

- nets that drive clock buffers, clock gates or partition clock pins route on
  Metal4 and Metal5 only, beyond pin access;
- flops, latches, clock gates, muxes and cells with four or more inputs keep
  one empty site on each side;
- the reserved Metal5 tracks carry no shape.


10. Timing Budgets
==================

The paths below set the clock. Setup is signed off at the slow corner
(1.08 V, 125 C) with 5% OCV and 260 ps uncertainty, hold at the slow and fast
corners with 50 ps uncertainty.

==========================================  ===============================================
Path                                        Budget at the slow corner
==========================================  ===============================================
SRAM read to capture flop                   8.62 - 0.26 - 6.6 x 1.05 = 1.43 ns for clock
                                            skew, wire and setup (512-word macros)
out_ready to output register and FIFO       8.62 x 0.35 - 0.26 = 2.76 ns
pointer
Complex multiply, log power, mask scaling   two register stages each
Partition boundary                          registered on both sides, half the period on
                                            each side in the partition constraints
axi_clk to core_clk                         one core period, synchronous
==========================================  ===============================================

The top's clock tree feeds the partition clock pins earlier by the
partition's insertion delay. The static IR-drop budget of 3% is shared as
2.0% in the partition and 1.0% at the top, because the drops of the two
levels add.
