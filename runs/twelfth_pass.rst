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
snf_part_credits              snf_part  synthesis     ``make abstract-part THREADS=8`` in a fresh clone, stopped in the route stage (section 5)
snf_part_tree_threads         snf_part  routed        the route stage's tree repair session again from its input database, 6 threads
snf_part_tree_margin          snf_part  routed        the same with a pin access window of 3.0 um for the rerouted tree nets, 4 threads
snf_part_tree_layers          snf_part  routed        the same with the signal nets' layer range left open, 4 threads
snf_top_clear_place           snf_top   floorplan     top placed on views of snf_part_credits's tree stage, 4 threads
snf_top_sync_moved            snf_top   floorplan     the same with the core reset synchronizer moved beside the stream pins
snf_part_slew_limit           snf_part  floorplan     the partition from its floorplan with a design transition limit of 1.0 ns and the signal layers left open in the tree repair, 8 threads (a scratch clone)
snf_top_sync_copy             snf_top   synthesis     the same with a kept copy of the synchronizer's last stage for the output register, moved beside the stream pins with its bypass gates (RTL and flow in a scratch clone), then with the output register moved too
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
class and fails when a class has no path. Run on the synthesized netlists
of both levels without parasitics (clear_probe, with the parasitics read
left out of a scratch copy of the script), it found all four classes, and
with the arcs turned off it failed as below. ``make flat-timing-bad`` now
holds that damaged run; it has not run, since it needs a layout::

    flat_timing.flat_func_slow.clear         FAIL  0 of 4 clear-path classes with negative slack, 4 with no path

4. Tree stage
=============

The first partition build on the new RTL stopped in the tree stage with
EST-0104 (inconsistent parasitics state) at the root buffer's
``insert_buffer``. The partition's twelve belt gateways for clock nets are
made in the database, outside the timer's edits, and the estimator kept its
change marks for their nets. A placement estimate after them clears the
marks (commit 6146bb6).

5. Layout of the new RTL
========================

A build of the new RTL was started in a fresh clone (run snf_part_credits,
build folder /var/cache/snf_rel13), to be followed by the top and the
sign-off. It did not get past the partition's route stage.

The partition's stage reports, slow corner, were:

==============  ===================  ===========================================
Stage           Worst setup, ns      Worst path
==============  ===================  ===========================================
dplace          -0.998               mask scaling -0.493 ns among the named paths
cts             +0.235               mask scaling
groute          -2.594               recovery through the partition's reset tree
groute_repair   -0.662               recovery: ``rst_n`` through ``sg13g2_buf_1``
                                     and ``buf_2`` stages with 1.2 to 1.4 ns edges
==============  ===================  ===========================================

Detailed routing ended at 19:53. The tree repair that follows rerouted 12
of the 390 clock tree nets on the clock layers, with the signal nets held
to the same layers, and went from 180 to 42 to 51 violations. The router's
next pass then ran on one thread for over 25 minutes at 20% and was
stopped. The same session, run again from the same database at 6 threads
(snf_part_tree_threads), repeated 180, 42 and 51 exactly, and with the tree
nets' pin access window doubled to 3.0 um (snf_part_tree_margin) it gave
188, 42 and 51.

With the signal nets' own layer range left open in that pass
(snf_part_tree_layers, a copy of ``flow/lib/clock_guides.tcl`` outside the
repository), the pass went to 2,
1 and 0 violations, but 7 tree nets kept Metal1 to Metal3 wire beyond pin
access, which the clock-layer yield rule counts. Its extracted timing read
-1.598 ns on the mask's scaling path::

    u_mask/shift_q[0][10]_reg/Q   sg13g2_sdfrbpq_1  0.275 pF  1.726 ns edge   arrives 3.384 ns
    belt_gateway_119/X ... belt_gateway_155/X        (across the middle belt)  6.714 ns
    u_mask/write_data[28]_reg/D                                                11.411 ns (required 9.813)

The same path read +0.284 ns at the tree stage on the placement estimate,
where the flop's output took 0.93 ns instead of 1.52 ns. The partition's
nets keep the kit's transition limit of 2.507 ns, so nothing repaired the
slow edge before routing.

A top was placed on views written from that partition's tree stage
(snf_top_clear_place, ``PART_VIEWS=4_cts``) to read the clear paths early. At global placement, with ideal clocks:

==============================  =========  ===============================================
Class                           Slack, ns  Worst path
==============================  =========  ===============================================
core reset to stream outputs    -0.748     ``u_core_rstsync/stage2_reg`` to ``out_data[34]``
core reset to status reads      +15.227    to ``u_regs/misc_word[19]_reg``
AXI reset to AXI outputs        +3.245     to ``s_axi_arready``
AXI reset to core snaps         +2.286     to ``g_slice[3].u_frontend/pedestal_q[70]_reg``
==============================  =========  ===============================================

The placement stage's repair left the stream class at -0.914 ns. Its path
runs from the synchronizer through the scan bypass mux and seven
``sg13g2_buf_16`` across the die to the output register's clear pin
(3.505 ns arrival against 2.757 ns required). The synchronizer sits near
its many loads, and the output register by the stream pins on the north
edge. Moving the synchronizer and its bypass mux beside the stream pins
after global placement (snf_top_sync_moved) gave -3.268 ns on the stream class and -3.216 ns of
recovery at ``u_part3/rst_n``, and was dropped.

A kept copy of the synchronizer's last stage, sampling the same first
stage and clearing only the output register, was then tried with the copy
and its two bypass gates moved beside the stream pins (snf_top_sync_copy).
Synthesis merges the copy with the last stage unless both carry
``keep``. The partitions' recovery stayed as in snf_top_clear_place (+1.83
to +2.75 ns after the placement repair), but the stream class read
-1.000 ns after the repair, against -0.914 ns without the copy: the output
register itself sits about a millimetre from the stream pins, so the clear
crosses that distance on the way in and the data on the way out::

    u_core_rstsync/g_copy.stage2_copy_reg/Q      0.362
    _519_ (bypass gate), three buf_16 on 0.28 pF  2.677
    u_outbuf/out_data[8]_reg/Q                    3.366
    out_data[8]                                   3.757 (required 2.757)

Moving the 66 output register flops there as well gave -1.674 ns at
global placement: the timing-driven placement had already buffered the
copy's net where the flops stood, and its buffers stayed behind, with
0.26 to 0.29 pF on each. The copy was not kept. The output register needs
to stand by the stream pins from the start of placement, with its clear
from a stage placed beside it.

A partition with a design transition limit of 1.0 ns
(``set_max_transition`` in a copy of the partition's functional SDC) and
the signal layers left open in the tree repair was then built from its
floorplan (snf_part_slew_limit). The limit helped timing until global
route and cost routability:

==============  ========================  ================================
Stage           snf_part_credits          snf_part_slew_limit
==============  ========================  ================================
place           -2.972 ns                 +0.066 ns
dplace          -0.998 ns                 -2.026 ns
cts             +0.235 ns                 +0.056 ns
groute_repair   -0.662 ns                 -0.406 ns
detailed route  stopped in tree repair    321 violations after 24 passes
==============  ========================  ================================

Detailed routing of earlier builds ended at about 34 violations. The
session's second detailed route ended at 675 violations, and the tree
repair after it (11 of 397 tree nets) was still running when this record
was written, so the trial's result is not recorded.

6. Open and not run
===================

- No layout of the new RTL exists. Sign-off, flat timing with the clear
  arcs, the rule counts, the level figures and the scan and reset
  simulations were not run on it. Release 1.2 stays the signed-off
  layout, of the earlier RTL, whose clear paths were never timed.
- The tree repair's stall, the partition's slow edges and the stream
  class of clear paths need a fix each before a layout can pass. For the
  last, the output register must stand by the stream pins, with its clear
  from a synchronizer stage beside it (section 5).
- Part 99 of the mutant draw survives again (Run record: coverage and
  mutant survivors, section 8).
- The result of run clean_1_8 (Run record: eleventh pass, section 5) was
  lost with the machine that ran it.
