==========================================
Run record: clean build 1.4 (release 1.1)
==========================================

1. Run
======

Build 1.4 (run clean_1_4) was made by one ``make signoff`` with
``THREADS=8`` in a fresh clone of commit ece8aa9, with ``build`` linked to
an empty folder. It started at 13:58 UTC and ended at 16:00 UTC (122
minutes). Nothing else was built in that folder, and no stage was run by
hand.

While the run built the top's clock tree, the clone was advanced to
commit cecc981, which only takes the top's slew row off
``signoff/pending``. No flow stage reads that file, and the commit was in
place before either sign-off started. Release 1.1 is commit cecc981 (tag
``v1.1``).

Build 1.4 differs from clean build 1.2 (Run record: clean build 1.2) in
one flow file, ``flow/lib/finish.tcl`` (section 2). The partition's final
DEF and fast Liberty view, and the top's tree database, equal those of
clean_1_2 byte for byte (MD5), so every stage up to the top's route is
that of clean_1_2.

2. Change: partition-net drivers in the routed-database ECO
===========================================================

The one sign-off miss of clean_1_2 was a slew of 2.522 ns against
2.507 ns at a partition edge diode on ``net15391``, which one
``sg13g2_buf_4`` drives 2.5 mm along the south strip to three partitions
(Run record: clean build 1.2, section 4). The routed-database ECO left
every net that joins a partition pin as routed, because buffers placed
beside the partitions' pin rows had once left shorts inside a partition's
outline.

The ECO now sizes the driver of such a net (slew or capacitance miss, not
a clock net) up to the strongest cell of its own function that the flow
may use, for example ``sg13g2_buf_4`` to ``sg13g2_buf_16`` or
``sg13g2_nand2_1`` to ``sg13g2_nand2_2``. No cell is added, and no wire is
added at a partition's edge. Where no stronger cell exists (a register
without a free stronger variant), the net stays as routed and the ECO says
so (FLW-0086). Clock nets that join a partition pin keep their skip.

Before the change was made, the driver was resized in a scratch session
on the routed database and the routed parasitics of clean_1_2 (slow
corner), with the wires left as they were::

    driver         driver pin slew   far partition pin
    sg13g2_buf_4   0.772 ns          2.531 ns
    sg13g2_buf_8   0.206 ns          2.190 ns
    sg13g2_buf_16  0.125 ns          2.029 ns

The ECO, run on the route database of clean_1_2 (run exp_top_drivers,
6 threads, section 6), reported::

    [INFO FLW-0083] 30 slew and capacitance misses at eco_start
    [INFO FLW-0087] slew miss on net15391, which joins a partition pin: place15391 sized from sg13g2_buf_4 to sg13g2_buf_16
    [INFO FLW-0084] electrical misses on 27 nets: 0 clock drivers, 6 buffers and 1 partition-net drivers sized up, 0 SRAM inputs and 20 drivers buffered, 0 left
    [INFO FLW-0083] 1 slew and capacitance misses at eco_round_2
    [INFO FLW-0083] 0 slew and capacitance misses at final

The resized buffer was legalized 23 um south of its old place, so the net
was routed again. On the final parasitics the far partition pin reads
0.538 ns and the driver 0.128 ns. Build 1.4's finish log holds the same
lines, and its final DEF equals that of exp_top_drivers (MD5), although
that run used 6 threads and build 1.4 used 8.

3. Stage times
==============

The times below are the end of each stage's log, or of the sign-off's
report.

=========  ==========================================  =========
Level      Stage                                       Ended
=========  ==========================================  =========
snf_part   synthesis, floorplan, placement             14:02
snf_part   clock tree                                  14:05
snf_part   route                                       14:22
snf_part   finish (two ECO rounds) and GDS             14:32
snf_part   timing views, one corner a session          14:33
snf_top    synthesis, floorplan, placement             14:37
snf_top    clock tree                                  14:43
snf_top    route                                       15:16
snf_top    finish (two ECO rounds) and GDS             15:33
snf_part   sign-off, beside the top's build            15:04
snf_top    sign-off                                    15:51
both       project checks                              16:00
=========  ==========================================  =========

4. Sign-off
===========

The partition's sign-off gave::

    SIGNOFF PASS snf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's sign-off gave::

    PASS  electrical   19 of 19 items passed, 102 s
    PASS  lvs          11 of 11 items passed, 1052 s
            note: black boxes, not checked inside: snf_part (passed in .../signoff/snf_part/report.json)
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS snf_top: 31 passed; not applicable: frozen, rebuilt, faults

===========================  =============================  =============================================
Figure                       snf_part                       snf_top
===========================  =============================  =============================================
Setup, slow                  +1.049 ns                      +0.144 ns (``s_axi_araddr[3]`` to ``u_regs``)
Hold, fast                   +0.061 ns                      +0.093 ns (shift), +0.101 ns (func)
Output hold, fast            +0.226 ns                      +0.079 ns (shift), +0.088 ns (func)
Output setup, slow           +1.113 ns                      +1.362 ns (``u_part0/scan_out[3]``)
Clock slew, typical          140.7 ps                       98.9 ps
Port skew, slow              0.401 ns                       0.366 ns (core_clk), 0.333 ns (axi_clk)
IR drop, VDD and VSS         0.257% and 0.173%              0.180% and 0.157%
Power (workload, typical)    55.9 mW                        259.8 mW, the four partitions included
Cell area (sign-off)         916,853 um2                    883,509 um2
Placed cells                 59,797                         52,698
Electrical misses            0                              0
Worst capacitance            296.8 fF of 300 fF             298 fF of 300 fF (``place15931/X``)
Mutants caught (control)     29 of 30 (17 of 20)            29 of 30 (16 of 20)
===========================  =============================  =============================================

The top's slack figures were then recorded (``signoff run
signoff/snf_top.toml --only slack --record``, own output folder): setup
+0.144 ns and hold +0.079 ns in place of the +0.257 ns and -0.030 ns of
clean_1_1. The partition's figures are those already recorded from its
identical build.

5. Project checks
=================

``make signoff`` ended with exit 2, because ``make rule-counts`` failed
(the clock-layer rule, which stays in ``signoff/pending``).

==================  ======  ==================================================
Check               Result  Figures
==================  ======  ==================================================
flat-timing         pass    flat: setup +0.022 ns (func, slow), hold
                            +0.031 ns (func and shift, fast); views: setup
                            +0.022 ns, hold +0.052 ns
level-figures       pass    utilization 51.58%, 0 of 10,082 port and
                            boundary registers beyond the clock limit,
                            chain ratio 1.099 (1,555 to 1,709 flops)
rule-counts         fail    clock layers 228, 496 and 1,408 shapes
                            (partition, top, assembled); padding and
                            reserved Metal5 tracks 0 at every level
scan-shift          pass    4 chains (partition) and 20 chains (top)
                            flushed, two seeds each
reset-x             pass    no unknown on the control outputs
drc-nested          pass    every metal1_pin_Offgrid marker lies inside a
                            nested kit SRAM
==================  ======  ==================================================

6. Run exp_top_drivers
======================

The finish stage of the top was run alone on a copy of the build folder
of clean_1_2 (clone of commit ece8aa9, 6 threads), then its GDS, then the
top's sign-off with its own output folder. The copy held no sign-off
output of the partition, so the checks that read it could not pass there:
lvs stopped on the partition (no run of its own judged it), drc read the
partition's SRAM pins as the top's own (8,192 metal1_pin_Offgrid
markers), levels failed for the same reason, and the record read the top's
power without the partitions (36.2 mW). Electrical failed only on the
pending row, which then had nothing under it. Every other check passed,
slack, clocks and routing among them. These results decided the commit
that took the row off the list. exp_top_drivers is not a clean build.

7. Hand-off
===========

``make handoff HANDOFF_RUN=clean_1_4`` on this build, at commit cecc981,
wrote 37 files::

    handoff: 37 files in build/handoff, run clean_1_4, commit cecc98176736 (clean)
    handoff: chains of the assembled top 1555 to 1709 flops, ratio 1.099

``make handoff-bad`` on the same build saw every damaged view fail::

    handoff-bad: every damaged view failed the hand-off

8. Open and weak points
=======================

- The clock-layer yield rule fails (228, 496 and 1,408 shapes against 0).
  Three attempts are recorded in the SNF run record of the seventh pass,
  section 4, and none is in the flow.
- The partition's clock slew lies 9.3 ps under its limit, at a register
  that a belt gateway buffer drives over 780 um.
- The worst capacitance at the top is 298 fF against 300 fF, and at the
  partition 296.8 fF. Both pass, with 2 fF and 3.2 fF to spare.
- The top's flat setup margin is 22 ps (``make flat-timing``).
- The ECO's incremental global route is given
  ``-congestion_report_file $reports/eco_congestion.rpt``, but no such
  report is written. A file named by the byte 0x04 appears instead in the
  working folder, holding the route stage's congestion report byte for
  byte (seen in this build and in exp_top_drivers). It is not tracked, and
  the hand-off counts tracked files only; it was deleted from the clone
  before the hand-off. The flow of release 1.1 still passes the option;
  commit 9fec31a removes it (Run record: clean build 1.5).
