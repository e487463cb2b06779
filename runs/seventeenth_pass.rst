=========================================================================
Run record: seventeenth pass, latch queues, shared ties and the late ECO
=========================================================================

1. Runs
=======

This pass mends the two level figures that the merge's queues broke
(utilization 52.92% against 52%, scan chain ratio 1.280 against 1.10, run
snf_top_fifteenth), the two SRAM address nets of the partition that broke
the strict antenna rule, and reads the sixteenth pass's layouts again.
Flow runs were made at ``THREADS=8`` (the top) and 6 (the partition's late
ECO) in a build folder that holds a copy of snf_part_sixteenth's partition.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
snf_top_sixteenth             snf_top   (sign-off)    sign-off of the sixteenth pass's top (commit b60aace), which was built to its final views in that pass's folder
part_rtl2                     snf_part  (sign-off)    ``signoff run --only rtl`` alone on snf_part_sixteenth
snf_part_late                 snf_part  late ECO      snf_part_sixteenth from its finish stage's last database (6_3_fix.odb), through the late ECO stage of commit 157c2a9
snf_top_seventeenth           snf_top   synthesis     the top of commit 157c2a9 (latch queues, shared ties) on snf_part_late's views
============================  ========  ============  ==============================================================

2. Reading of the sixteenth pass
================================

Sign-off of snf_top_sixteenth (``-j 10``): 29 checks pass, among them
``crossings`` (4 of 4 items: the core reset synchronizer's first stage feeds
one flop), DRC, LVS and timing (setup +0.287 ns, hold +0.091 ns). ``levels``
failed, because the partition's own sign-off had failed, and ``record``
failed on the excepted endpoints (12 against 8 recorded), a figure that the
new run records.

The partition's ``rtl`` check had failed in the sixteenth pass's whole
sign-off run (481 of 5,369 registers, with 939 registers of the RTL and 898
of the netlist left without a partner). Run alone on the same layout (run
part_rtl2) it paired every register and passed in 640 s, with 492 of 20,112
compare points resting on random cycles. A second whole sign-off run beside
a flow run failed it again (480 registers, the same registers without a
partner). The partition's configuration now triples every tool's time-out,
as the top's does; the cause inside the check was not found.

The strict antenna check of snf_part_sixteenth's GDS (``make
antenna-strict-snf_part``) failed four gates on two nets of the reorder
SRAM, at ratios of 267 and 238 on Metal4 against 200. Neither net had a
diode: the repairs after ``place_edge_diodes`` had split 81 SRAM nets with
buffers, and left 98 block pins at the partition and 16 at the top without
a diode on their net.

3. Latch queues
===============

The merge's beat queues (four 64-bit beats for each partition) and the
partition input registers were 1,296 of the merge's 1,488 flops. The queue
entries are now latches that take each beat straight from the partition's
pins, open while ``core_clk`` is low in the beat's cycle (SNF Specification,
section 4.6). Beats are committed in the same cycles as before, so the
bench's results are unchanged; the latches are on no scan chain.

==========================================  ===============  ===============
Figure                                      Flop queues      Latch queues
==========================================  ===============  ===============
Merge flops                                 1,488            192
Merge latches                               0                1,040
Merge synthesized area                      110,473 um2      58,906 um2
Top flops after synthesis                   7,966            6,670
Top scan chains after stitching             1,992 each       1,667 and 1,668
==========================================  ===============  ===============

On the RTL: bench 16 of 16, coverage 9 of 9 and mutants 2 of 2 at the top,
``make reset-x reset-x-bad`` pass.

4. Shared ties and the late ECO
===============================

Every flop without a reset had a tie cell of its own (6.7 um2). The top now
joins the ties of each 20 um square within a fence, up to eight pins a tie,
after global placement: 2,527 of 4,412 ties were removed in
snf_top_seventeenth. The late ECO stage, after the finish stage, does the
same on the routed partition and gives a diode to each pin that the repairs
left bare (SNF Integration Notes, section 9). On snf_part_sixteenth:

====================================  ===========================
Figure                                snf_part_late
====================================  ===========================
Ties removed                          3,621 of 6,157
Diodes placed                         98
Nets routed again                     1,913, 0 violations left
Final setup, hold (flow)              +0.309 ns, +0.031 ns
Strict antenna check                  pass, 0 gates over 200
Sign-off                              SIGNOFF PASS, 28 checks
Sign-off setup, hold                  +0.542 ns, +0.059 ns
Port skew (slow), clock slew          0.488 ns, 71.1 ps
Power, cell area (sign-off)           57.45 mW, 910,408 um2
====================================  ===========================

The sign-off run (``-j 5``, beside the top's flow run) was the first with
the tripled time-outs; its ``rtl`` check paired every register and passed
(7 of 7 items, 4,885 s into the run). The figures are recorded in
runs/signoff.csv.

5. Top
======

snf_top_seventeenth was built from synthesis on snf_part_late's views. It
was started once on the views written before the partition's late ECO and
stopped in its route stage, since the ECO changed the views' port timing
by up to 20 ps (the LEF was unchanged). Its finish stage was stopped in
its first ECO round, after the sizing repair, once the cause of the setup
misses below was found, so the top has no final database in this pass.

====================================  ===========================  ===========================
Figure                                snf_top_sixteenth            snf_top_seventeenth
====================================  ===========================  ===========================
Hold buffers at the clock tree        781                          962
Setup after global route repair       -0.154 ns                    -0.625 ns
Setup, hold after routing             +0.123 ns, +0.036 ns         -0.893 ns, -0.499 ns
First ECO sizing, setup estimate      +0.123 ns, no setup miss     -0.821 ns
Top cells after routing               (final: 998,934 um2)         896,319 um2
Merge cells after routing             (final: 146,206 um2)         75,904 um2
====================================  ===========================  ===========================

With the partition's final cells (904,644 um2, four copies) and the 18
macros over the top core, the routed top's cell sum gives a utilization of
51.39%, by the definition of the SNF Specification, section 9.1. This sum
was read from the route stage's database by a cell-area script, not by
``make level-figures``, which needs the final top.

``make flat-timing level-figures CHECK_STAGE=4_cts`` on the clock tree
databases of both levels (the partition's of snf_part_sixteenth):

========================================  =====================================================
Figure                                    Result
========================================  =====================================================
Utilization                               51.76%, pass (limit 52%)
Chains                                    longest 1,668, shortest 1,556, ratio 1.072, pass;
                                          0 chains broken, 0 flops on no chain
Port and boundary register clocks         fail: 6,810 of 13,212 beyond the limit
Flat timing                               fail: 3, 2, 2 and 2 failed checks in func slow,
                                          func fast, shift slow and shift fast
========================================  =====================================================

The setup misses lie on two kinds of path, read with the flow's own
constraints on the routed database (propagated clocks, the route stage's
extraction):

- into the merge's buffer write register (``u_merge/write_data``), from the
  queue latches; and
- from ``out_ready`` into the output register (``u_outbuf/out_data``),
  -0.785 ns.

The cause is the latch enables' clock. It comes from ``core_clk`` through
an inverter and one clock gate an entry, and the clock tree builder did
not balance it with the registers' tree. At slow the mean latency of the
1,040 latch enables was 4.72 ns, against 2.70 ns at the 5,090 other
registers and 2.52 ns at the output buffer's 364. The latches then launch
late, and they move the mean arrival that the port budgets count from
(``at_mean_arrival``), by about 0.3 ns, so that ``out_ready``'s budget
starts later. A trial on the routed database with the latch read paths
constrained as two-cycle paths (an entry is read one cycle after it closes
at the earliest) read -0.785 ns at worst, on the output register's paths,
against -0.893 ns without the constraint.

6. Checks and what is open
==========================

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
Bench, top and partition                    16 of 16 and 15 of 15
``make drain-256``                          pass: blocks 7 and 15 after 231 and 495 cycles,
                                            24 stalls of 1,900 cycles, 0 lost
Coverage, mutants (CI trial, commit         9 of 9 and 2 of 2 at both levels; top 29 of 30 and
aeec9d0)                                    16 of 20 control, partition 29 of 30 and 17 of 20
``make reset-x reset-x-bad``                pass
Strict antenna, snf_part_late               pass, 0 gates over 200
CI trial of commit aeec9d0                  pass, 37 min 48 s
==========================================  ====================================================

The surviving mutants of this draw are misses of the benches: a constant
bit of the butterfly's saturation value (``snf_fft_butterfly.sv``, line
30), ``hdr_load`` stuck at 1 in two partitions' discard units
(``snf_discard.sv``, line 63), ``reads_left`` stuck at 1 there (line 216)
and ``init`` stuck at 1 in a median unit (``snf_median.sv``, line 109).

Open:

- The top of this commit is not signed off. Its latch enables need a tree
  balanced with the registers', and the latch read paths a two-cycle
  constraint backed by an assertion, before the top is laid out again.
- Utilization and chain lengths are read by ``make level-figures`` at the
  clock tree stage only, not on a final top, and the chains are not
  flushed in simulation.
- The strict antenna check, flat timing, yield rule counts and the scan
  shift simulation were not run on a top of this commit.
- The cause of the partition's ``rtl`` failures in whole sign-off runs
  without the tripled time-outs was not found inside the check.
