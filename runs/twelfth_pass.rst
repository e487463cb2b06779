========================================================================
Run record: twelfth pass, block transfer rate and reset clear paths
========================================================================

1. Runs
=======

This pass mends two faults of clean build 1.7 in one layout: blocks reached
the output buffer at less than half the stream's rate, so the stall
figures of the SNF Specification, section 6.3, did not hold, and no timing
run covered the paths through the flops' clear arcs (SNF Specification,
section 8.2). The bench runs used the sign-off's own Verilator build of
the bench.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
bench_drain_before            both      RTL           bench run ``drain`` on the RTL of commit 7faa29f (release 1.2)
bench_drain_after             both      RTL           bench run ``drain`` on the RTL with beat credits (commit 06a5939 and later)
drain_256                     both      RTL           ``make drain-256``: the same run on a copy of the RTL at ``FFT_LEN`` = 256
stall_lengths                 both      RTL           the run's guarantee part with 100 trials at stall lengths of 2,200 to 2,700 cycles
clear_probe                   snf_top   synthesis     clear-arc paths of the synthesized netlists of both levels, before and after the exceptions
clean_1_8                     both      synthesis     ``make signoff THREADS=8`` in a fresh clone (section 5)
============================  ========  ============  ==============================================================

2. Block transfer rate
======================

A partition sends a block by reading its reorder SRAM one 32-bit word a
cycle, in the cycles that the transform's writes leave free on port A, so a
64-bit beat takes at least two cycles and a block 66 to about 133 cycles.
The merge received one block at a time, and the output buffer sends a
header only once all 33 beats of its block are written. After a long stall
the buffer therefore ran dry between blocks while the partitions still held
complete blocks: ``out_valid`` low for 40 cycles no longer meant an empty
system, and the next stall began with most of the 15-block capacity in use.

The merge now grants every partition that holds a complete block while
buffer slots are free, keeps a queue of four beats for each and writes one
beat a cycle at its place in the block's slot. A partition reads a sample
beat only against a credit: the grant brings four, the header takes one,
and each of the block's first 29 beats written returns one as a further
``blk_grant`` pulse. The buffer keeps a completion flag for each slot and
reads the slots in the order of their grants. The partition's ports are
unchanged.

The bench run ``drain`` drives ticks every 58 cycles, stalls for 6,000
cycles once every wire has delivered, and times the 15 held blocks. Its
second part runs 24 trials: a stall of 2,400 to 2,500 cycles, ``out_ready``
high until ``out_valid`` has been low for 40 cycles, then a stall of
exactly 1,900 cycles, which must lose nothing::

    before: drain: last beat of block 15 left 755 cycles after out_ready rose, limit 495
    before: stall guarantee: 1900-cycle stalls lost blocks in 6 of 24 trials
    after:  drain: blocks 7 and 15 after the stall ended 231 and 495 cycles after out_ready rose
    after:  stall guarantee: 24 trials of 1900 cycles, 0 lost blocks, 0 trials with losses

At ``FFT_LEN`` = 256 (drain_256) the drain took 939 cycles before and 495
after, and no trial lost a block either time. With 120 trials the run
first reported 18 trials with losses: beyond 8,192 ticks the bench read
wrapped tick times and counted blocks dropped in later fill stalls against
early trials, while ``BLK_DROP`` did not move in those trials' windows. The
bench's tick record now holds 16,384 ticks and the check fails on a block
past it. With it, 120 trials lost nothing.

The guarantee part was then run with the stall length set from a plusarg
of a scratch copy of the bench (stall_lengths, 100 trials each):

==============  ===================  ===================================
Stall, cycles   Trials with losses   Earliest lost decision in the stall
==============  ===================  ===================================
2,200           0                    -
2,250           0                    -
2,300           0                    -
2,350           0                    -
2,400           14                   2,543 cycles
2,500           26                   2,539 cycles
2,700           44                   2,539 cycles
==============  ===================  ===================================

Section 6.3 of the specification now derives the first drop from the
slots that a decision needs (about 2,450 cycles into a stall in the worst
phase, and about 170 cycles more before a partition frees a slot after the
stall), which gives about 2,280 cycles against the measured 2,350 to
2,400. The guarantee of 1,900 cycles and its condition are unchanged.

Every other bench run passes, and the line, branch and mutant checks pass
at the top with the same survivors as before under new numbers (11, 99,
103, 106 and 110; Run record: coverage and mutant survivors, section 7.3).
No mutant of the new merge or credit logic survived.

3. Reset clear paths
====================

OpenSTA times a path through a flop's clear-to-output arc only with
``sta::set_preset_clr_arcs_enabled 1``. Sign-off turns on recovery and
removal only, so no run bounded when a cleared output reaches a port or a
register of another domain. ``sdc/snf_top_clear.sdc`` turns the arcs on for
every top stage and for flat timing, and the partition's final reports
read ``sdc/snf_part_clear.sdc``. Clears into registers, clock-gate enables
and macro inputs of the reset's own domain are false paths: the reset holds
that domain for at least four cycles, a cleared register stays cleared
until the release that recovery and removal time, and the four-state reset
simulation shows that registers without a clear are written before use.
The reset pins themselves are left out of those endpoints, so the 6,518
recovery and removal endpoints of the synthesized netlists stand before
and after the file is read.

With the exceptions, the paths left from the two synchronizers through
clear arcs end exactly at ``out_valid``, ``out_last`` and ``out_data``
(core reset), at the AXI ready and valid outputs and at the core's snap
registers (AXI reset), and at the status read register ``misc_word``
(core reset). Status reads now return 0 while the core reset is asserted,
which Interface section 4.5 already required at every edge after the
assertion, so the counters' clears have three core cycles to the read
register (a multicycle path with that reason). Flat timing reports each
class and fails when a class has no path, which a run with the arcs turned
off shows (``make flat-timing-bad``)::

    flat_timing.flat_func_slow.clear         FAIL  0 of 4 clear-path classes with negative slack, 4 with no path

4. Tree stage
=============

The first partition build on the new RTL stopped in the tree stage with
EST-0104 (inconsistent parasitics state) at the root buffer's
``insert_buffer``. The partition's twelve belt gateways for clock nets are
made in the database, outside the timer's edits, and the estimator kept its
change marks for their nets. A placement estimate after them clears the
marks (commit 6146bb6).
