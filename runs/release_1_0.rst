=========================
Run record: release 1.0
=========================

1. Run
======

Release 1.0 was built from commit 696ff94 (tag ``v1.0``) by one
``make signoff`` in a fresh clone of that commit, with ``build`` linked to
an empty folder and ``THREADS=8``. The partition's sign-off ran with 6 jobs
while the top was built, and the top's with 12. The run started at
23:32 UTC and ended at 02:20 UTC (168 minutes). Nothing else was built in that
folder, and no stage was run by hand. ``make signoff`` ended with exit
status 2, because three project checks failed (section 4).

An earlier clean run of commit f4c18a6, whose flow differs only in the
routed-database ECO, was stopped once the partition had been signed off
(run snf_part_clean, SIGNOFF PASS with 29 checks and the figures below).

2. Stage times
==============

The times below are the end of each stage's log.

=========  ==========================================  =========
Level      Stage                                       Ended
=========  ==========================================  =========
snf_part   synthesis                                   23:32
snf_part   floorplan, placement, detailed placement    23:38
snf_part   clock tree                                  23:43
snf_part   route                                       00:27
snf_part   finish (ECO, hand-off files) and GDS        00:42
snf_part   timing views, one corner a session          00:43
snf_top    synthesis, floorplan, placement             00:47
snf_top    clock tree                                  00:55
snf_top    route                                       01:29
snf_top    finish (two ECO rounds) and GDS             01:50
snf_part   sign-off, beside the top's build            01:16
snf_top    sign-off                                    02:10
both       project checks                              02:20
=========  ==========================================  =========

3. Sign-off
===========

The partition's sign-off gave::

    SIGNOFF PASS snf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's sign-off gave::

    SIGNOFF PASS snf_top: 31 passed; not applicable: frozen, rebuilt, faults

The main figures of both levels are listed below.

===========================  =============================  =============================
Figure                       snf_part                       snf_top
===========================  =============================  =============================
Setup, slow                  +0.588 ns                      +0.094 ns
Hold, fast                   +0.063 ns                      +0.046 ns (shift), +0.019 ns
                                                            output hold (shift)
Clock slew, typical          148.6 ps                       132.2 ps
Port skew, slow              0.391 ns                       0.337 ns (core_clk)
Electrical misses            0                              0
IR drop, VDD and VSS         0.273%, 0.179% (limit 2.0%)    0.252%, 0.191% (limit 1.0%)
Power, workload, typical     60.4 mW                        280.6 mW (with partitions)
Cells, final                 59,757                         50,121
Routing, lvs, drc            pass                           pass
===========================  =============================  =============================

Every sign-off figure of the partition equals that of run
snf_part_closure, and every figure of the top equals that of run
snf_top_sizing. The partition's clock-layer count differs (228 shapes
against 230, section 4).

4. Project checks
=================

The checks that ``make signoff`` runs after the sign-off gave the results
below.

==============  =======  ==========================================================
Check           Result   Figures
==============  =======  ==========================================================
flat-timing     fail     func slow setup -0.306 ns (62 endpoints, ``out_ready`` to
                         the output registers), hold -0.044 ns at slow and
                         -0.086 ns at fast (output hold at ``out_data``); shift
                         setup met, hold -0.088 ns at fast
rule-counts     fail     clock layers 228, 395 and 1,307 shapes (partition, top,
                         assembled); padding and reserved Metal5 tracks 0
level-figures   fail     utilization 52.07%; 495 of 10,090 port and boundary
                         registers beyond the clock limit; 20 chains of 1,555
                         to 1,709 flops (1.099) pass
scan-shift      pass     20 chains flushed through both final netlists
reset-x         pass     no control output unknown after reset
drc-nested      pass     every off-grid marker lies inside a nested kit SRAM
==============  =======  ==========================================================

5. Hand-off
===========

``make handoff HANDOFF_RUN=release_1_0`` on this build wrote 37 files::

    handoff: 37 files in build/handoff, run release_1_0, commit 696ff94facc4 (clean)
    handoff: chains of the assembled top 1555 to 1709 flops, ratio 1.099

``make handoff-bad`` on the same build saw every damaged view fail (a
missing SPEF, an old Liberty view, an empty insertion file, a supply pin
off TopMetal1, an obstruction layer missing from the LEF and the partition
missing from the top's GDS)::

    handoff-bad: every damaged view failed the hand-off

6. Not run or not met
=====================

- The design is not signed off: flat timing, the level figures
  (utilization and port register clocks) and the clock-layer yield rule
  fail, and stand in ``signoff/pending``.
- The stricter antenna deck is not part of the run. It was run on the
  top's GDS of run snf_top_sizing, which came from the same flow
  (integration notes, section 9).
