==========================================
Run record: coverage and mutant survivors
==========================================

1. Runs
=======

The coverage and mutant checks of ``signoff`` were run at both levels
before and after the testbench changes of section 2, on the working tree of
commit 1560c1c with the median unit that registers its median (committed
since as 3066aef). The bench, coverage and default mutant checks were run
once more on commit 5796ea5, which registers the block-count strobe twice,
and their figures are those given as after. The mutants were drawn twice,
with the default draw and with ``--seed 2``. The commands were::

    signoff run signoff/snf_top.toml  --only coverage -j 3
    signoff run signoff/snf_part.toml --only coverage -j 3
    signoff run signoff/snf_top.toml  --only mutants  -j 3
    signoff run signoff/snf_part.toml --only mutants  -j 3
    signoff run signoff/snf_top.toml  --only mutants  -j 3 --seed 2
    signoff run signoff/snf_part.toml --only mutants  -j 3 --seed 2
    signoff run signoff/snf_top.toml  --only lock,design,bench -j 3
    signoff run signoff/snf_part.toml --only lock,design,bench -j 3

Both checks passed at both levels from the start. What remained were
saturation paths that no case reached, a drop counter that never counted
past 6, and 13 survivors of the default draw, together with the survivors
of the earlier record (Run record: first mutant runs).

2. Changes to the Testbench and Cases
=====================================

The changes are listed below. The partition now runs the same eleven cases
as the top, where it had six.

================  ==============================================================
Run               Change
================  ==============================================================
saturation        New case. Wire 2 is driven to the negative rail by a pedestal
                  of 4095 with BETA = 0xFFFF, and wire 27 to the positive rail by
                  full-scale codes, until rewrites of WIRE[w] release them. The
                  other pedestals are set 12 codes off, which gives group A a
                  median near +11 and group B one near -11, so z = y - m also
                  saturates. Eight wires, two a slice, have BETA of 4096 or more.
overrun           After the case's own checks, two further stalls of 640 and
                  3,700 ticks, each followed by 260 ticks with out_ready high.
                  BLK_DROP must then equal each partition's skipped sequence
                  numbers, limited to 255, and the drops must exceed 32 and 255.
harmonics         Eight wires, one for each position in a partition, get a
                  short box of 300 counts whose flag ends on the tick just
                  before the first half of their sixth block. That block must
                  stay unflagged. The case is 1,100 ticks long, so that every
                  sixth block is listed.
core_reset        A slow baseline wander of 40 counts on every wire, which keeps
                  the low bins of every block large.
both_resets       The same wander, and the lone core reset placed 40 cycles
                  after tick 776, while the transforms are inside a frame.
                  A core reset event with nonzero data is placed that many
                  cycles after the previous tick.
partition         stalls, axi, axi_reset, core_reset and saturation added.
================  ==============================================================

The long overrun gives these lines::

    long overrun 0: skips 43 43 43 43, BLK_DROP 0x2b2b2b2b
    long overrun 1: skips 271 271 271 272, BLK_DROP 0xffffffff

The new checks were seen to fail on altered copies of the RTL, built outside
the repository. With the test ``stat_blk_drops != 8'hFF`` replaced by 1 in
``snf_discard.sv`` the overrun run read ``BLK_DROP 0x100f0f0f`` and failed.
With the butterfly's saturation values changed to 0x8002 and 0x7ffd the
saturation run failed, for example with ``expected 0x80078001800c8001
received 0x80078002800c8002``. The RTL matched the model on every saturated
path, so no RTL fault was found.

3. Coverage
===========

The figures below are those of the coverage check.

=========  ========  =====================  ===================
Level      Figure    Before                 After
=========  ========  =====================  ===================
snf_top    lines     99.32% (1307 of 1316)  100% (1312 of 1312)
snf_top    branches  98.28% (628 of 639)    100% (631 of 631)
snf_part   lines     99.35% (918 of 924)    100% (918 of 918)
snf_part   branches  98.30% (462 of 470)    100% (462 of 462)
=========  ========  =====================  ===================

With the saturation case and the long overrun but before the exclusions
were written, the figures were 99.70% of lines and 99.22% of branches at
the top, and 99.57% and 98.94% at the partition.

Before the changes, coverage/uncovered.txt at the top held these lines,
among others::

    rtl/snf_discard.sv:183     snf_discard     else       if (stat_blk_drops != 8'hFF)
    rtl/snf_frontend.sv:209    snf_frontend    cond_else  ? s1_sum[15:0]
    rtl/snf_median.sv:160      snf_median      cond_else  ? difference[15:0]
    rtl/snf_part_ctrl.sv:215   snf_part_ctrl   cond_then  scale_of = (b >= 13) ? 4'd0 : 4'(13 - b);
    rtl/snf_reorder.sv:190     snf_reorder     if         else if (out_re == -16'sd32768)

After them, only the three excluded places were left.

3.1 Exclusions
--------------

The exclusions stand in both configurations, at the end of
signoff/snf_top.toml and signoff/snf_part.toml. Each covers code that no
input of mode func reaches.

==================  ===================================  ==================================================
Module              Code                                 Reason
==================  ===================================  ==================================================
snf_reorder         conjugation of an imaginary part of  Bins 0 and N/2 are real. Bin k of a block of 16-bit
                    -32768 (two lines)                   samples has an imaginary part of at most
                                                         32768 x (1/N) x sum abs(sin(2 pi k n / N)), which
                                                         is 20,857 at N = 128, as the model gives for the
                                                         worst block at every k. Masking only attenuates.
snf_tracker_logpow  level limited to 4095                The power is at most 2^31, so Lm is at most 1,984,
                                                         and 128 x (L_STAGES - h) adds at most 896.
snf_rstsync         scan_mode bypass                     Mode func holds scan_mode at 0. The bypass acts in
                                                         shift mode, which the scan shift simulation of the
                                                         netlists drives.
==================  ===================================  ==================================================

4. Mutants
==========

The figures below count the caught mutants. The bars are 26 of 30 over all
modules and 14 of 20 in control logic.

=========  =======  =========  ==========  ==========
Level      Draw     Seed       Before      After
=========  =======  =========  ==========  ==========
snf_top    all      default    27 of 30    29 of 30
snf_top    control  default    16 of 20    16 of 20
snf_part   all      default    29 of 30    29 of 30
snf_part   control  default    15 of 20    16 of 20
snf_top    all      2          26 of 30    26 of 30
snf_top    control  2          18 of 20    18 of 20
snf_part   all      2          29 of 30    29 of 30
snf_part   control  2          19 of 20    19 of 20
=========  =======  =========  ==========  ==========

The mutant numbers below are those of the runs on 1560c1c. On 5796ea5 the
default draw at the top holds one more mutant of the output buffer, so top
7 and top 10 are numbered 8 and 11 there, with the same verdicts. The
seed 2 figures before are those of the testbench with every change but the
harmonics boxes. In that run part 99 of seed 2 was set aside by the
check's own analysis, and in the run after it was a survivor, so the
partition's control figure stayed at 19 although part 96 is now caught.

On 8ca4e62, which changed the register file, the top's default draw
numbers the first butterfly's ``diff_im`` saturation mutant (top 10 below)
11, and the other top survivors keep their numbers. The top's mutant check
on that commit with the new testbench passed with survivors 11, 98, 101,
104 and 108.

4.1 Survivors answered
----------------------

The survivors below are now caught in the mutant check.

=====  ====  ======  ========================================================  ===================
Level  Seed  Number  Mutant                                                    Caught by
=====  ====  ======  ========================================================  ===================
top    def.  4       ``coef_sin`` of the pair 1 twiddle in ``u_part0`` never   both_resets,
                     reset                                                     core_reset
top    def.  7       ``s2_pp[3]`` bit 6 stuck at 0 in front-end slice 0,       saturation
                     which only a BETA of 4096 or more reaches
part   def.  103     masked-bin count bit 4 stuck at 0 at its clear            axi, with up to 28
                                                                               masked bins a block
part   2     96      ``tick`` inverted as the condition of the stretch flag    harmonics
                     ``hop_flag[2]``, which then takes in_flag between ticks
part   def.  99      ``kept_element`` inverted in ``fill_first``, which        overrun, slot
                     decides a slot 19 cycles early                            window trials
=====  ====  ======  ========================================================  ===================

Of the survivors of the earlier record, part 102 is the same mutant as part
103 above. Part 105 (``stat_blk_drops[5]``) and part 109 (the saturation
test stuck at 1) are answered by the long overrun, which counts to 43 and
to 255 and compares every partition's count with the skipped sequence
numbers. Top 4 is the same mutant as top 4 above. Top 9 (a butterfly
saturation value) is answered for the stages that saturate by the
saturation run, in which 297 results of inverse butterflies saturate in the
model. The earlier overrun of 36,000 cycles, which failed with "the overrun
dropped no block", was not repeated, because the long stalls now follow the
case's own checks.

4.2 Survivors still open
------------------------

No test was written for the survivors below. Each needs a state that no
input sequence within the specification gives.

=====  ====  ======  =============================================  ==============================================
Level  Seed  Number  Mutant                                         Reason
=====  ====  ======  =============================================  ==============================================
top    def.  10      saturation value -32768 of ``diff_im`` in the  The first inverse butterfly gives
                     first butterfly of ``u_part3``                 -X[m].im - X[64-m].im, which reaches full
                                                                    scale only for a quarter-rate tone between
                                                                    the rails of z. The front end cannot produce
                                                                    it, since d has 12 bits and U grows by at most
                                                                    256 a tick.
top    2     21      ``limited > 32767`` stuck at 0 for the same    As for top 10.
                     ``diff_im``
top    def.  98,     ``wait_first_scale`` loaded in every cycle,    The header's first scale changes only at a
             101     in ``u_part0`` and ``u_part2``                 block end. Block ends are at least 656 cycles
                                                                    apart and none falls between hdr_load (136
                                                                    cycles after one) and the decision, which
                                                                    follows hdr_load by 143 cycles.
top    def.  104     median ``rank`` loaded in every cycle          The flags of a group hold from the start of the
                                                                    search to its end, 17 cycles later, and change
                                                                    no sooner than 40 cycles after the tick.
top    def.  108     ``reads_left`` stuck at 1                      It adds at most two reads of the reorder memory
                                                                    after a block's last word. Their data reach no
                                                                    beat, because sending falls at the last beat.
top    2     6       ``u_state`` of wire 30 never reset             The wire's clock gate is open during a core
                                                                    reset and the reset pipeline feeds zeros, so U
                                                                    is cleared through the datapath within the
                                                                    minimum reset of 4 cycles.
top    2     11      ``out_valid`` of the closing butterfly in      The flop is clocked during the reset and takes
                     ``u_part0`` never reset                        0 from its reset inputs at the first edge.
top    2     29      output buffer write enable stuck at 1          The idle writes land on the word at write_addr,
                                                                    which is either in a free slot or the first
                                                                    word of the slot being read, which has already
                                                                    been fetched.
top    2     93      ``fwd_flag`` of ``u_part2`` never reset        It is loaded one cycle after the first block
                                                                    end, before any use, and the first inverse
                                                                    frames after a reset are not live.
top    2     105     ``fft_in_inverse`` high in idle cycles         The frame kind changes only in cycles without
                                                                    a valid word, in which no stage stores it.
part   def.  14      tracker window clock gate always on            Every flop behind the gate loads only on step,
                                                                    or is a pipeline stage that each pass refills
                                                                    before mark_valid.
part   def.  96      ``fill_live`` never reset                      After a core reset the first slot's inverse
                                                                    frames are empty, and fill_start clears
                                                                    fill_live 19 cycles before the first inverse
                                                                    sample leaves the transform.
part   def.  101     first-stage ``count[4]`` stuck at 0 while      Frames enter the first stage without gaps, so
                     idle                                           count is a multiple of 128 whenever in_valid
                                                                    is low.
part   def.  102     ``out_inverse`` of the pair 2 butterfly never  It is rewritten in the first cycle after the
                     reset                                          reset, and out_valid is 0 until then.
part   2     14      ``cfg_phase_q`` never reset                    cfg_phase is tied, and the flop takes it at
                                                                    every edge, in reset as well.
part   2     99      ``in_valid`` stuck at 1 in the closing         The closing step's count is even whenever its
                     butterfly's ``held_inverse`` load              input is idle, so combine is 0 then.
=====  ====  ======  =============================================  ==============================================

The earlier record's part 14, 96, 100 and 101 and top 96, 99, 102 and 106
are the same mutants as part 14, 96, 101 and 102 and top 98, 101, 104 and
108 of the default draw above.

4.3 Slot decision of part 99
----------------------------

The mutant decides one cycle after ``fill_start`` instead of at the first
kept sample, 19 cycles before the correct decision. The specification gave
the decision only against the tick as the partition receives it and let
``in_valid`` come up to 50 cycles after ``adc_valid``, so no check at the
pins could tell the two apart. It now gives ``in_valid`` 33 cycles after
``adc_valid``, the decision 1,240 cycles after ``adc_valid`` of a block's
final tick, and the output buffer's rule that a header leaves only once its
block's 33 beats are written (SNF Specification, sections 4.5 and 4.6).

The overrun run now checks every slot decision against these figures. A
block whose header was on ``out_data`` before a decision has left its
partition's slot, so a block that finds at most one earlier block of its
partition still waiting must be kept. Nine trials follow the long overrun.
Each holds ``out_ready`` low from 4,360 cycles before a decision of
partition 0 and releases it 436 to 420 cycles before, two cycles later each
trial, so that the head slot's last beat sweeps across the decision. The
outcomes, read with the mutant applied by hand in a copy outside the
repository, are listed below.

================  ========================  ================  ================
Release before    Head slot's last beat     Correct RTL       Mutant 99
decision          against the decision
================  ========================  ================  ================
436 cycles        40 cycles before          kept              kept
434 cycles        32 cycles before          kept              kept
432 cycles        24 cycles before          kept              kept
430 cycles        16 cycles before          kept              dropped, caught
428 cycles        8 cycles before           kept              dropped, caught
426 to 420        0 to 7 cycles after       dropped           dropped
================  ========================  ================  ================

The correct RTL passes with 313 blocks checked in the overrun run. The
mutant fails it with "wire 2 sequence 45 dropped with a free slot" at seeds
1 to 7. In the partition's mutant check on the new testbench
(``signoff run signoff/snf_part.toml --only lock,design,bench,coverage,mutants``),
part 99 is no longer a survivor. The survivors left are 14, 96, 101 and 102,
all listed in section 4.2.

5. Bench Time
=============

Each level now runs eleven of the twelve runs allowed. The bench checks
passed at both levels (15 of 15 items at the top, 14 of 14 at the
partition) with bench_wire_msps 2.0002 on 5796ea5. The runs took 13.6 s
together at the top and 16.5 s at the partition, against the limit of
40 s, and between 15 and 18 s in earlier checks on a busier machine. The
overrun run takes 3 to 5 s of it, most of it in the long stalls, and
core_reset about 6 s.

6. Not Checked
==============

Gate-level simulation of the new runs was not run. The two altered copies
of section 2 were built by hand and are not part of any check. The open
survivors rest on the analysis in the table, not on a proof. The figures
quoted there (no gaps inside a frame at the first stage, a search of 17
cycles with no flag change in it, 143 cycles from hdr_load to the decision,
and 19 cycles from fill_start to the first inverse sample after a reset)
were read in the workload, core_reset, both_resets and overrun runs by a
copy of the testbench with internal probes, outside the repository.


7. Second Round of Survivors
============================

7.1 Runs
--------

The mutant checks were run again at both levels and with both draws,
first on the testbench and cases of commit 4aab94d and then on those of
the working tree, which carry the changes of section 7.2. The RTL was the
same in both. Each run had its own output folder, for example::

    signoff run signoff/snf_top.toml  --only mutants -j 3 --out /tmp/h3/mut_top
    signoff run signoff/snf_top.toml  --only mutants -j 3 --seed 2 --out /tmp/h3/mut_top_s2
    signoff run signoff/snf_part.toml --only mutants -j 3 --out /tmp/h3/mut_part
    signoff run signoff/snf_part.toml --only mutants -j 3 --seed 2 --out /tmp/h3/mut_part_s2

Some runs used one or two jobs instead of three, which changes their time
and not their verdicts. Every run passed. At the top, the default draw took
727 s before (three jobs) and 2,034 s after (one job), and seed 2 took
1,161 s and 1,173 s (two jobs each). At the partition the runs took 279 to
368 s (two jobs) before and after. The counts of caught mutants are
listed below, against bars of 26 of 30 and 14 of 20.

=========  =======  =======  ==========  ==========
Level      Draw     Seed     Before      After
=========  =======  =======  ==========  ==========
snf_top    all      default  29 of 30    29 of 30
snf_top    control  default  16 of 20    16 of 20
snf_top    all      2        26 of 30    27 of 30
snf_top    control  2        17 of 20    17 of 20
snf_part   all      default  29 of 30    29 of 30
snf_part   control  default  17 of 20    17 of 20
snf_part   all      2        29 of 30    29 of 30
snf_part   control  2        20 of 20    20 of 20
=========  =======  =======  ==========  ==========

The draws on 4aab94d differ from those of section 4 in a few places. At the
top, seed 2 now draws ``cfg_mask_en_q`` of ``u_part3`` never reset (95),
and proves 13 and 30 equivalent. At the partition, seed 2 proves 93 and 99
equivalent, so the survivor part 99 of section 4.2 is gone.

7.2 New Tests
-------------

The new tests are listed below. Those of the reset runs are described in
the Run record: reset tests.

============  ============================================================  ==========================
Run           Test                                                          Answers
============  ============================================================  ==========================
overrun       Three stalls of 2,600 cycles, each beginning with beat 30 of  top, seed 2, mutant 29
              33 of a block in the output register. The prefetch then
              holds the block's last three beats, its slot is freed, and
              the buffer fills up to the next block's header before that
              header is read. The header must still carry the marker when
              it leaves.
both_resets   Random start before the power-up resets, a core reset in      none of the survivors
              each cycle of a WIRE write and a MEDIAN read, and the first
              tick 601 cycles after each core reset ends (Run record:
              reset tests).
axi_reset     An AXI reset in each core cycle of a WIRE write and a MEDIAN  none of the survivors
              read (Run record: reset tests).
core_reset    ADC strobes up to the first cycle after the reset ends, and   none of the survivors
              the first tick 601 cycles after it ends.
============  ============================================================  ==========================

Top 29 of seed 2 holds the output buffer's write enable at 1, so that
idle cycles write the merge's last beat at ``write_addr``. Section 4.2 took
that word to be either free or already fetched. A stall that begins on the
fourth beat from the end of a block breaks this. The slot is freed while the
next block's header is still unread, and once the buffer is full
``write_addr`` points at that header. With the mutant applied, the overrun
run fails with::

    ERROR at cycle 396496: header without marker: 0x000a00300004fffe
    ERROR at cycle 396528: wire 4 sequence 48 follows a dropped block without the gap bit

7.3 Survivors Still Open
------------------------

No test was written for the survivors below, because no input sequence
within the specification reaches them. The reasons rest on analysis, not
on a proof.

=====  ====  ======  ========================================  ==================================================
Level  Seed  Number  Mutant                                    Reason
=====  ====  ======  ========================================  ==================================================
top    def.  11      saturation value -32768 of diff_im in     As in section 4.2. The difference of the imaginary
                     the first butterfly of u_part3 (bit 1     parts of bins k and k+64 is 2/N times a sum over
                     inverted)                                 the block's odd samples weighted by sin(2 pi k n /
                                                               N). It reaches full scale only if the odd samples
                                                               alternate between the rails of z every two ticks.
top    2     21      limited > 32767 stuck at 0 for the same   As for top 11.
                     diff_im
top    def.  98,     hdr_load stuck at 1 for wait_first_scale  As in section 4.2 (top 98 and 101).
             101     in u_part0 and u_part2
top    def.  104     median init stuck at 1 for rank           As in section 4.2.
top    def.  108     reads_left stuck at 1 in u_part2          As in section 4.2.
top    2     6       u_state of wire 30 never reset            As in section 4.2. Also survives the random start
                                                               of both_resets and the 22 resets of its transfer
                                                               sweep.
top    2     11      out_valid of the closing butterfly in     As in section 4.2.
                     u_part0 never reset
top    2     93      fwd_flag of u_part2 never reset           As in section 4.2.
top    2     95      cfg_mask_en_q of u_part3 never reset      The port register takes cfg_mask_en at the first
                                                               edge after the reset and is read only at a block
                                                               end, which needs a tick, at least 600 cycles after
                                                               the reset.
top    2     105     fft_in_inverse high in idle cycles        As in section 4.2.
                     (inv_pipe[1] stuck at 1)
part   def.  14      tracker window clock gate always on       As in section 4.2.
part   def.  96      fill_live never reset                     As in section 4.2. Also survives the 24 core
                                                               resets of both_resets.
part   def.  101     first-stage count[4] stuck at 0 while     As in section 4.2.
                     idle
part   def.  102     out_inverse of the pair 2 butterfly       As in section 4.2.
                     never reset
part   2     14      cfg_phase_q never reset                   As in section 4.2.
=====  ====  ======  ========================================  ==================================================

7.4 Bench Time
--------------

The new tests add 55,304 simulated cycles to the eleven runs at seed 1, 3.7%
of 1,514,978. Most of them are in ``both_resets`` (76,036 to 112,452) and
``overrun`` (393,538 to 416,506). ``core_reset`` is 4,362 cycles shorter,
because its ticks now resume 601 cycles after each reset instead of 700.
The workload run is unchanged at 68,780 cycles. The eleven runs took 14 to
21 s of CPU time with either testbench on a loaded machine, so the change
was below the spread of the measurement. ``core_reset`` (5 to 6 s) and
``overrun`` (4 to 6 s) remain the longest runs, under the 15 s that the
mutant check allows each run.

The bench and coverage checks passed on the new testbench at the top
(``signoff run signoff/snf_top.toml --only lock,design,bench,coverage -j 1``),
with 15 of 15 bench items, 100% of lines (1,323 of 1,323) and 100% of
branches (635 of 635), and ``bench_wire_msps`` of 2.0002. Its eleven runs
took 17.5 s together, against 24.7 s and 18.1 s for the old testbench in the
last sign-off runs of the top and the partition. The partition's checks
(``-j 2``) passed alike, with 14 of 14 bench items, 918 of 918 lines and 462
of 462 branches, and runs of 14.6 s together.

7.5 Not Checked
---------------

The reasons for the open survivors were not proved. Top 6, 11 and 93 of
seed 2 were also run by hand with the new testbench from all zeros and all
ones, and 21 and 105 from all zeros, and all survived. Gate-level
simulation was not run on the new testbench.


8. Beat Credits
===============

The mutant checks were run again on the RTL with beat credits and the
``drain`` run (``signoff run --only lock,design,bench,coverage,mutants`` at
both levels, default seed). Coverage stays at 100% line and branch with the
listed exclusions. The draws changed with the RTL.

=========  =======  ==========  ====================================
Level      Draw     Caught      Survivors
=========  =======  ==========  ====================================
snf_top    all      29 of 30    11
snf_top    control  16 of 20    99, 103, 106, 110 (93 equivalent, 100 set aside)
snf_part   all      29 of 30    14
snf_part   control  16 of 20    96, 99, 101, 102
=========  =======  ==========  ====================================

Top 99, 103, 106 and 110 are the survivors 98, 101, 104 and 108 of
section 7.3 under new numbers. No mutant of the merge's queues and
credits or of the partition's credit count survived.

Part 99 (``kept_element`` inverted in ``fill_first``, a slot decision 19
cycles early) survives again. The overrun run's window trials were moved
to a release 270 cycles before the decision, where the head slot's last
beat now falls 16 cycles before to 5 cycles after it, and the mutant then
drops the trials that the correct RTL keeps. The check cannot demand the
kept blocks from the pins any longer: with several partitions received at
once, a block's header leaves the buffer about 70 cycles or more after its
slot is freed, so the stream no longer bounds the freeing to the decision's
19 cycles. ``BLK_DROP``, which would show the decision's cycle, is
saturated at 255 by the long overrun before the window trials, as a trial
of reads around each decision showed. No test was written; the survivor
is open.


9. Slot Decision Timing and Status Reads
========================================

9.1 Part 99
-----------

The mutant check draws each mutant from the text of its own expression, so
the default draw of the partition keeps its numbers while other code
changes. On f316dd1 it gave the survivors of section 8 again, among them
part 99 (``rtl/snf_reorder.sv:179``, ``kept_element`` inverted in
``kept_element && fill_pending``). With the mutant, ``fill_first`` fires one
cycle after ``fill_start`` instead of at the first kept sample. In a long
stall both slots are held at either moment, so the mutant drops the same
blocks as the RTL, and only the cycle of the drop differs.

The drop count shows that cycle. A drop is counted in ``stat_blk_drops`` at
the decision, which lies 1,240 cycles after ``adc_valid`` of the block's
final tick (SNF Specification, section 5.8). The south-edge link register
adds one edge, so a read accepted 3 or more cycles after the decision
returns the new count, and with the mutant one accepted 16 cycles before it
already does. In the overrun run ``BLK_DROP`` is saturated by the long
overrun before the window trials, but in the drain run it stays at 12 or
less.

The drain run now reads ``BLK_DROP`` 7 or 8 cycles before and 16 or 17
cycles after every slot decision from the start of its 6,000-cycle stall
to 1,000 cycles after the stall. A partition's count may rise between two
reads only if the span from 4 cycles before one of its own decisions to
12 cycles after it overlaps the time between the reads. At least one drop
must be seen between the two reads around its decision. The correct RTL gives::

    drop watch: 30 slot decisions, 60 reads, 16 drops counted between the reads around them

A copy with the mutant applied by hand, outside the repository, fails the
drain run with, among 17 errors::

    ERROR at cycle 202528: BLK_DROP of partition 3 rose by 1 between edges 30749 and 30957, with 0 of its slot decisions in reach
    drop watch: 30 slot decisions, 60 reads, 0 drops counted between the reads around them

In the mutant check the drain run catches part 99.

9.2 Status Reads Cut by a Core Reset
------------------------------------

In ``both_resets`` the reads of ``TICK_DROP``, ``BLK_DROP`` and ``BLOCKS``
that are accepted one edge after a core reset takes effect found 0 before
the reset as well. Each read now follows a segment in which its counter
rises, as listed below. The transfer sweep of section 7.2 moves one tick
later, the last segment keeps its 436 ticks, and the case grows from 1,560
to 1,920 ticks. The bench fails a read that must return 0 when the register
read 0 just before the reset.

==========  =====  ============================================  =================
Register    Tick   Preparation                                   Read before reset
==========  =====  ============================================  =================
BLOCKS      1100   blocks of the segment that starts at 777      0x00000006
TICK_DROP   1123   a second strobe 10 cycles after tick 1122     0x00000001
BLK_DROP    1484   out_ready low for the last 100 of 361 ticks   0x02020102
==========  =====  ============================================  =================

The three reads still return 0 with or without the status mask in
``snf_regs``. The counters (``tick_drops``, ``blocks`` and the link
register's ``blk_drops``) and the median registers are cleared
asynchronously by the synchronized core reset, so they are 0 from the edge
at which the reset takes effect, one edge before the read takes them. A copy
with all four masks removed passed ``both_resets``, the MEDIAN reads at
offsets -3 and -2 included. The mask matters only where a clear arrives
late, which the clear-arc timing of SNF Specification, section 8.2, covers
and a zero-delay simulation cannot show. A copy whose ``blk_drops`` takes
the reset at its next clock edge and has no mask fails the new case with::

    ERROR at cycle 105846: read of 0x024 with a core reset at offset -2 returned 0x02020102, expected 0x00000000

and passes the case as it was before.

9.3 Figures
-----------

Both levels were run on commit b63edf5 with these commands::

    signoff run signoff/snf_part.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench_part
    signoff run signoff/snf_top.toml  --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench_top

The figures before are those of the same commands on f316dd1, the
partition in the repository and the top in an exported copy, without the
lock check. All checks passed at both levels, and the draws were the same
before and after. The caught mutants and survivors are listed below.

=========  =======  ========  ========  ======================================
Level      Draw     Before    After     Survivors after
=========  =======  ========  ========  ======================================
snf_part   all      29 of 30  29 of 30  14
snf_part   control  16 of 20  17 of 20  96, 101, 102
snf_top    all      29 of 30  29 of 30  11
snf_top    control  16 of 20  16 of 20  99, 103, 106, 110 (93 equivalent,
                                        100 set aside)
=========  =======  ========  ========  ======================================

The other figures after the change are listed below. Coverage and bench
items were the same before. The times are those of a machine shared with a
layout run, and the whole commands before took 7 min 20 s and 12 min 23 s.

==============================  ===================  ===================
Figure                          snf_part             snf_top
==============================  ===================  ===================
Bench items                     15 of 15             16 of 16
Lines covered                   925 of 925           1,380 of 1,380
Branches covered                464 of 464           659 of 659
Simulation of the twelve runs   24.1 s, now 24.7 s   25.4 s, now 26.2 s
Bench check                     127 s                115 s
Coverage check                  126 s                124 s
Mutant check                    439 s                750 s
Whole command                   7 min 20 s           12 min 31 s
==============================  ===================  ===================

``both_resets`` takes 135,178 cycles where it took 114,298. The drain run
keeps its 202,528 cycles. ``make ci-model`` passed, with 18 model tests and
no change to tests/cases after the generator. It was run with
``PYTHON=/usr/bin/python3``, because the ``python3`` first on the path has
no pytest.

9.4 Not Checked
---------------

The SNF Interface Specification gives the edge at which ``BLOCKS``,
``TICK_DROP`` and ``MEDIAN`` count, but not that of ``BLK_DROP``. The drain
run therefore allows a count from 4 cycles before to 12 cycles after its
decision, and the 3 cycles seen in the RTL rest on its link register. The
seed 2 draws, gate-level simulation and the drain run at ``FFT_LEN`` = 256
were not run. The mutant and mask copies of sections 9.1 and 9.2 were built
by hand and are not part of any check.
