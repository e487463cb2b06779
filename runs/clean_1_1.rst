===========================
Run record: clean build 1.1
===========================

1. Run
======

Build 1.1 (run clean_1_1) was made from commit 23225c2 by one ``make
signoff`` in a fresh clone of that commit, with ``build`` linked to an
empty folder and ``THREADS=8``. It carries the partition clock feeds, the
leaf sizing and the axi_clk setting of runs/seventh_pass.rst. The run
started at 05:12 UTC. Nothing else was built in that folder, and no stage
was run by hand. It is not a release, because the top's sign-off fails.

Commit 23225c2 still held the partition's sign-off figures of release
1.0, so the partition's sign-off in the run failed only on the record
(power 55.93 mW against 60.43 mW recorded). The figures of the identical
partition of run snf_part_leaves were then recorded (commit 599d4fc,
``signoff --record``), and the partition's sign-off was run again on the
build of clean_1_1 with them. ``runs/signoff.csv`` is no input of any flow
stage, so a clean build of 599d4fc gives the same databases.

2. Stage times
==============

The times below are the end of each stage's log.

=========  ==========================================  =========
Level      Stage                                       Ended
=========  ==========================================  =========
snf_part   synthesis, floorplan, placement             05:17
snf_part   clock tree                                  05:21
snf_part   route                                       05:54
snf_part   finish (two ECO rounds) and GDS             06:14
snf_part   timing views, one corner a session          06:15
snf_top    synthesis, floorplan, placement             06:21
snf_top    clock tree                                  06:27
snf_top    route                                       06:55
snf_top    finish (two ECO rounds) and GDS             07:07
snf_top    sign-off                                    07:27
=========  ==========================================  =========

3. Sign-off
===========

The partition's sign-off on the recorded figures gave::

    SIGNOFF PASS snf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's sign-off gave::

    FAIL  routing      5 of 8 items passed, 712 s
            fail rules/Min_Area/Metal2: 7707 in .../routing/violations.txt: _011_ at 77.280 274.680 um, ...
    FAIL  slack        34 of 36 items passed, 127 s
            fail hold/func/fast_1p32V_m40C: -0.029758 ns (at least 0), adc_data[166] to sample[166]_reg/D; 13 of 14454 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.016692 ns (at least 0), adc_data[166] to sample[166]_reg/D; 12 of 14450 endpoints miss
    SIGNOFF FAIL snf_top (not signed off): 27 passed; failed: routing, slack, levels, record

The levels check failed because the partition's first sign-off had
failed, and the record because the top's figures of release 1.0 were
still recorded. The main figures of both levels are listed below.

===========================  =============================  =============================
Figure                       snf_part                       snf_top
===========================  =============================  =============================
Setup, slow                  +0.585 ns                      +0.257 ns (``s_axi_araddr[2]``)
Hold, fast                   +0.057 ns                      -0.030 ns (ADC inputs, 13 endpoints)
Output hold, fast            +0.228 ns                      +0.099 ns (func), +0.160 ns (shift)
Clock slew, typical          138.7 ps                       146.4 ps
Port skew, slow              0.457 ns                       0.308 ns (core_clk), 0.230 ns (axi_clk)
IR drop, VDD and VSS         0.266% and 0.181%              0.224% and 0.177%
Power                        55.9 mW                        260.0 mW
Cell area (sign-off)         917,241 um2                    881,341 um2
===========================  =============================  =============================

4. Causes of the top's misses
=============================

The ADC capture gates are meant to lead the register mean by 0.2 ns.
The trunk balance pads every group up to its latest group less the
group's lead, and with the partition feeds and the SRAM feeds among the
groups the latest lay 0.14 ns above the register mean at the tree stage
(2.620 against 2.479 ns), against 0.09 ns in release 1.0. The gates'
actual lead over the mean fell to about 0.1 ns, and the fast corner's
hold at the ADC inputs lost the rest. The flow's own final report read
+0.075 ns on these paths, with both corners loaded. The next change is to
lead these groups against the register mean instead of the latest group.

The routing check read 9,815 Min Area markers on Metal2 to Metal4, each
about 0.21 x 0.29 um, at stacked via pads (for example net17089 at
(6.1, 17.9) um, a Via1 on Via2 stack). Each of its three tile runs stopped
near 10,000 markers, so the count is a lower bound. The final DEF held 606
patch rectangles, against 92,968 in release 1.0. Extraction drops the
router's patches from the database, and the ECO's second round extracts
before it decides whether to repair. In release 1.0 that round repaired a
miss, so its detailed route put the patches back. In clean_1_1 it found no
miss, so the patches stayed lost. The second round now extracts a saved
copy of the database in a session of its own (``flow/lib/extract_copy.tcl``).
Run snf_top_patches repeated the top's finish stage of clean_1_1 with that
change: the final DEF held 92,737 patch rectangles, timing was unchanged
(+0.015 ns and +0.075 ns in the flow's report), and the sign-off's routing
check passed every rule item (``--only`` routing, slack, clocks,
electrical, parasitics, corners, lvs). Its LVS passed 11 of 12 items. The
twelfth failed only because that copy of the build held no sign-off report
of the partition. The slack check read the same ADC hold misses. No full
sign-off and no project check ran on snf_top_patches.

5. Project checks
=================

The table lists the project's own checks on the build of clean_1_1.

==================  ======  ==================================================
Check               Result  Figures
==================  ======  ==================================================
flat-timing         fail    setup +0.151 ns (func, slow); hold -0.013 ns
                            (func) and -0.007 ns (shift) at fast, on the ADC
                            inputs of section 4
level-figures       pass    utilization 51.57%, 0 of 10,082 port and
                            boundary registers beyond the clock limit,
                            chain ratio 1.099
rule-counts         fail    clock layers 294, 439 and 1,615 shapes
                            (partition, top, assembled); padding and
                            reserved Metal5 tracks 0
==================  ======  ==================================================

The flat design's mean register arrival at slow was 2.638 ns at the top
and 2.817, 2.653, 2.664 and 2.675 ns in the four partitions, with axi_clk
at 2.647 ns. The scan shift, reset and nested DRC results are given in
section 6.
