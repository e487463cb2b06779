===========================
Run record: clean build 1.2
===========================

1. Run
======

Build 1.2 (run clean_1_2) was made by one ``make signoff`` with
``THREADS=8`` in a fresh clone of commit 29633bf, with ``build`` linked to
an empty folder. It carries the changes of the SNF run record of the eighth
pass: port budgets read after the parasitics, and the wide clock leaf
split. The run started at 09:59 UTC. Nothing else was built in that
folder, and no stage was run by hand.

While the run built the partition, the clone was advanced twice, to
commit 52d5d08 (the partition's slack figures recorded from the identical
partition of run snf_part_reference) and to c52225f (the top's slack row
taken off the pending list). Both commits change only ``runs/signoff.csv``
and ``signoff/pending``, which no flow stage reads, and both were in place
before either sign-off started. The partition's final DEF and fast view
equal those of snf_part_reference byte for byte (MD5).

2. Stage times
==============

The times below are the end of each stage's log.

=========  ==========================================  =========
Level      Stage                                       Ended
=========  ==========================================  =========
snf_part   synthesis, floorplan, placement             10:05
snf_part   clock tree                                  10:09
snf_part   route                                       10:33
snf_part   finish (two ECO rounds) and GDS             10:44
snf_part   timing views, one corner a session          10:45
snf_top    synthesis, floorplan, placement             10:50
snf_top    clock tree                                  10:56
snf_top    route                                       11:34
snf_top    finish (two ECO rounds) and GDS             11:54
snf_part   sign-off, beside the top's build            11:16
snf_top    sign-off                                    12:15
both       project checks                              12:22
=========  ==========================================  =========

3. Sign-off
===========

The partition's sign-off gave::

    SIGNOFF PASS snf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's sign-off gave::

    FAIL  electrical   17 of 19 items passed, 120 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst edge_diode_1481/A 2.522 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst edge_diode_1481/A 2.522 ns (at most 2.507)
    SIGNOFF FAIL snf_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

Every other check of the top passed, the record and the levels among them.
The main figures are listed below.

===========================  =============================  =============================
Figure                       snf_part                       snf_top
===========================  =============================  =============================
Setup, slow                  +1.049 ns                      +0.149 ns (``s_axi_araddr[3]``)
Hold, fast                   +0.061 ns                      +0.093 ns (shift), +0.101 ns (func)
Output hold, fast            +0.226 ns                      +0.079 ns (shift), +0.088 ns (func)
Clock slew, typical          140.7 ps                       98.9 ps
Port skew, slow              0.401 ns                       0.366 ns (core_clk), 0.333 ns (axi_clk)
IR drop, VDD and VSS         0.257% and 0.173%              0.180% and 0.157%
Power                        55.9 mW                        259.8 mW
Cell area (sign-off)         916,853 um2                    883,473 um2
Electrical misses            0                              1 (slew, 0.6% over)
===========================  =============================  =============================

4. Cause of the top's electrical miss
=====================================

The pin is a partition edge diode on ``net15391``, which carries
``cfg_mark_thr[7]`` from one ``sg13g2_buf_4`` at x = 2,192 um to the pins
of partitions 1, 2 and 3 along the south strip, 2.5 mm of wire. Its slew
at the slow corner was 0.77 ns at the driver and 2.53 ns at the far
partition. In clean_1_1 the same net (``net15435``) read 0.94 ns at the
far end: its detailed route there had 1,575 ohm and 0.35 pF, against
3,267 ohm and 0.58 pF in clean_1_2 (the slow SPEF of each build). The
route stage's repair judged the net on global-route parasitics, and the
routed-database ECO leaves nets that join a partition pin alone. The
tree database of clean_1_2 held 62 signal nets of more than 1,500 um of
half-perimeter; in the final database 13 of them were partition
broadcasts driven by one ``sg13g2_buf_4``.

Commit ba865e6 then put repeaters on every net longer than 1,500 um
before global routing (``repair_design -max_wire_length``). On the tree
database of clean_1_2 that found 61 long wires and inserted 63 buffers.
Build 1.3 (section 7) re-made the top with it. It cleared this miss and
left another, so the change was reverted (commit 2e8b3bc), and the flow
is again that of clean_1_2. The miss stays in ``signoff/pending``.

5. Project checks
=================

==================  ======  ==================================================
Check               Result  Figures
==================  ======  ==================================================
flat-timing         fail    every session passed: setup +0.028 ns (func,
                            slow), hold +0.031 ns (func and shift, fast); the
                            summary then stopped on a script error (a
                            top-level ``return``), fixed in commit 03bd8de
                            and run again on this build (section 6)
level-figures       pass    utilization 51.58%, 0 of 10,082 port and
                            boundary registers beyond the clock limit,
                            chain ratio 1.099
rule-counts         fail    clock layers 228, 496 and 1,408 shapes
                            (partition, top, assembled); padding and
                            reserved Metal5 tracks 0
scan-shift          pass    4 chains (partition) and 20 chains (top)
                            flushed, two seeds each
reset-x             pass    no unknown on the control outputs
drc-nested          pass    every metal1_pin_Offgrid marker lies inside a
                            nested kit SRAM
==================  ======  ==================================================

6. Flat timing again
====================

With the summary's script error fixed (commit 03bd8de, which changes no
flow input), ``make flat-timing`` was run again on the build of clean_1_2::

    flat_timing.flat.func_slow               PASS  0 failed checks, see flat_func_slow.rpt
    flat_timing.flat.func_fast               PASS  0 failed checks, see flat_func_fast.rpt
    flat_timing.flat.shift_slow              PASS  0 failed checks, see flat_shift_slow.rpt
    flat_timing.flat.shift_fast              PASS  0 failed checks, see flat_shift_fast.rpt
    flat timing summary: checks passed

with the view sessions and the stage item passing as well. Worst figures:
setup +0.028 ns (func, slow), hold +0.031 ns (func and shift, fast).

7. Build 1.3
============

Build 1.3 (run build_1_3) was made by ``make signoff THREADS=8`` in a
clone of commit ba865e6, in a copy of the build folder of clean_1_2 (the
copy kept the files' dates and stamps). The stamps left the partition as
built; ``make`` re-streamed the partition's GDS and re-made the top from
placement, because ``flow/snf_top/eco.tcl`` is an input of every top stage
from placement on. The top's placed and tree databases equal those of
clean_1_2 byte for byte (MD5), so build 1.3 differs from clean_1_2 from
the route stage on. It is not a clean build.

=========================  ===========================  ===========================
Item                       clean_1_2                    build_1_3
=========================  ===========================  ===========================
Long wires repaired        none                         61 nets, 63 buffers
Flow, final                setup +0.034, hold +0.081    setup +0.082, hold +0.080
Flow, misses at final      0                            1 (``part_valid_a``,
                                                        which the ECO leaves alone)
Sign-off, partition        PASS, 29 checks              PASS, 29 checks
Sign-off, top              FAIL, electrical only; 30    FAIL, electrical only; 30
                           checks pass                  checks pass
Sign-off, top electrical   slew 2.522 ns against 2.507  capacitance 332.1 fF
                           (``edge_diode_1481/A``)      against 300
                                                        (``u_median_a/part_valid_reg/Q``)
=========================  ===========================  ===========================

``part_valid_a`` runs from a register in the median unit to partitions 0
and 1. In clean_1_2 the route stage's repair had given it a capacitance
buffer (``max_cap19385``, an ``sg13g2_buf_8``), and its pins read 0.67 ns
of slew. In build 1.3 no buffer was left on it: the register drove both
partitions over 1.3 mm, 332 fF, with 2.1 ns of slew. Why the route
stage's repairs left it without a buffer in build 1.3 was not traced.
Since the change moved the miss instead of removing it, it was reverted. The remaining cause is common to both builds: a net that
joins a partition pin is judged before detailed routing only, with global-
route parasitics, and the routed-database ECO does not touch it. Sizing
the driver of such a net in the ECO, which changes no wire at the
partition's pins, is the next change; it was not made or run.
