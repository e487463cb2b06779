=====================================
Run record: first trial route of snf_part
=====================================

1. Run
======

The partition was taken from its clock-tree database through global
routing, antenna repair, a detailed route cut short after its first
optimization passes (the flow's trial mode), fill, the finishing stage and
the GDS stream-out. This gives a routed database, an extracted netlist and
a GDS to run the checks on, not a layout to sign off. The route stage took
about 80 min on 8 threads, most of it in the detailed router.

2. Result
=========

Global routing ended with 45,844 overflows, almost all on the vertical
layers (Metal2 14,860, Metal4 30,167). The detailed router ended with
133,418 violations, of which the report lists the first 20,000: 10,000
shorts, 10,000 Metal spacing, 136 cut shorts and 45 cut spacing. Of these,
2,524 lie in the 4.9 um strip between the die's west edge and the SRAMs,
where the router took vertical nets around the macros, and 14,272 over the
macro rows and bands. 423 nets still break the antenna rule. The
figures after extraction are listed below.

=======================================  ==================
Figure                                   After trial route
=======================================  ==================
WNS, slow (ns)                           -34.456
TNS, slow (ns)                           -38,212.9
Worst hold (ns)                          -2.213 (618 misses)
Mean register insertion, slow (ns)       6.379
Mean register insertion, fast (ns)       3.477
SRAM read paths (ns)                     -0.534
Cells                                    59,699
Cell area (mm2)                          0.930
Wire length (m)                          7.73
=======================================  ==================

The slack and insertion figures are those of a layout full of shorts and
detours, and read nothing about the design's timing. At the clock-tree
stage the same partition met setup and hold (+0.088 ns, +0.052 ns).

3. Cause
========

Every vertical net between the logic bands must pass through the east
column, since the SRAMs block Metal1 to Metal4 over 63% of the width and
Metal5 runs across. The placer packs the bands at a density of 0.72 and
puts its densest cells against the east edges of the narrower reorder and
spectra SRAMs, where the overflow is worst (x = 680 to 790 um, y = 1,137 to
1,440 um).

4. Sign-off on the trial route
==============================

``signoff run signoff/snf_part.toml`` was run with the logic, layout and
timing checks that need no GDS (out folder build/signoff/lead_part_trial,
7 min 21 s on 6 jobs). Thirteen checks passed: size, structure, equiv,
crossings, placement, macros, grid, parasitics, corners, clocks, sdc,
constrained and exceptions. Four failed, and each stands in
signoff/pending with its figure.

============  ==================================================================
Check         Result
============  ==================================================================
routing       4 of 21 items; 11,361 Metal2, 6,612 Metal4, 677 Metal3 and 576
              Metal5 spacing misses, 136 cut shorts
antenna       423 nets over the ratio, up to 386 against 200
slack         setup -5.700 ns (``sweep_addr[0]`` to ``sweep_addr[7]``, 1,223
              endpoints), hold -0.316 ns at fast (202 endpoints)
electrical    1 of 19 items; 4,790 slew and 1,830 capacitance misses at slow,
              fanout 32 on two transform line clock buffers
============  ==================================================================

Sign-off's own extraction reads setup at -5.700 ns where the flow's read
-34.456 ns, so the flow's extraction rules overstate this layout's
parasitics and must be compared with sign-off's before the next run. Not
run: gatesim, rtl, frozen, power, ir, drc, lvs, rebuilt, levels and goals,
and the function checks that CI runs.

5. Open
=======

The partition needs room for its vertical routing before it can route
clean: a lower placement density, routing channels kept free beside the
SRAMs' east edges, and the west strip beside the macros closed to routing.
DRC and LVS were not run on this GDS.
