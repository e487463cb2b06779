=====================================
Run record: snf_part clock tree and trial route
=====================================

1. Run
======

The partition on the enlarged outline (1,255.68 x 2,147.04 um) was taken
from its legal placement by ``make cts-part`` and then by a trial route,
``ROUTE_TRIAL=1 make route-part finish-part``, on 8 threads. The trial
route accepts congestion and stops detailed routing after two iterations,
so that the final stage, the GDS stream and the views could be run on a
layout that does not yet route. Its database is not a candidate for
sign-off. The run times on this machine are listed below.

==========================================  ===========
Step                                        Time
==========================================  ===========
Clock tree, hold and setup repair           3 min 30 s
Global route, 10 congestion iterations      13 min
Hold repair, antenna diodes                 5 min
Detailed route, iterations 0 and 1          61 min 45 s
Fill, database, two extractions             4 min
Final stage, three extractions, GDS         9 min
==========================================  ===========

2. Clock tree
=============

The tree is built for the registers alone. The six SRAM clock pins are
taken off the root net first, and each SRAM is then hung on the tree net
whose estimated arrival lies nearest to 0.6 ns ahead of the registers'
mean, through two buffers so that the long wire between them is a branch
net on Metal4 and Metal5. A buffer at the core_clk pin drives the wire to
the tree's root buffers, which the tree builder puts amid their sinks. The
clock gates sit on the tree's macro branch, ahead of their gated subtrees,
and no gate shares a leaf net with registers.

The figures at the end of the stage are listed below. Insertion delays are
the mean over the 6,222 registers with the flow's constraints and Metal4
wire, before routing.

========================================  ============  ============
Buffer distance at the upper levels       100 um        200 um
========================================  ============  ============
Register tree depth (buffers)             13 to 14      9 to 10
Insertion delay, slow (ns)                2.047         1.751
Insertion delay, fast (ns)                0.982         0.849
SRAM clock pins, slow (ns)                1.34 to 1.40  1.06 to 1.18
Late register arrival, slow (ns)          1.84 to 2.28  1.59 to 2.01
WNS after repair (ns)                     +0.089        +0.138
Worst hold, both corners (ns)             +0.050        +0.050
Hold buffers                              274           161
Cell area (um2)                           931,703       924,796
========================================  ============  ============

The flow keeps 200 um. The scan enable was still one net of 6,222 loads
after placement, because the functional case analysis holds it constant
and repair skips it. It is buffered in this stage, with scan_en freed,
which took 1,109 buffers, and hold is repaired in the same state, so that
the shift mode's scan paths are covered. A session with the shift
constraints on the same database found no hold miss (worst +0.04 ns).

3. Global routing
=================

Global routing does not converge. The first attempt used the adjustments
usual for this kit (0.65 on Metal2, 0.5 on Metal3, 0.15 above)::

    Metal2          199302        196715           98.70%             1 / 18 / 35527
    Metal4          493278        432512           87.68%             1 / 22 / 70890
    Total          1464553       1036700           70.79%            18 / 43 / 113614

The overflow is nearly all on the vertical layers, in two belts across the
whole width: over the delay SRAM and band A (y = 450 to 650 um) and over
the reorder SRAM (y = 1,230 to 1,460 um). Of 48,464 vertical overflow
units in a second attempt, 31,084 lie on gcells over the SRAMs, where the
router gives Metal2 and Metal4 no capacity at all.

The cause is the number of nets that cross the two inner SRAM strips. The
global router blocks each SRAM on Metal1 to Metal4 over its whole outline,
so such a net can only climb through the east column, about 450 um of
vertical tracks on Metal2 and Metal4 (some 1,900 tracks before any
adjustment). The crossings counted on the placed netlist are listed below,
with the count that would remain if every unit stood in the band that the
plan gives it (band A: overlap buffer and first transform stage; transform
band: the rest of the transform; band B: tracker, mask, discard and
reorder logic).

====================================  ===========  ================
SRAM strip                            As placed    Units in bands
====================================  ===========  ================
Delay SRAM, y = 562.8 to 627.2 um     2,719        1,235
Reorder SRAM, y = 1,236.5 to 1,456.3  2,043        1,273
====================================  ===========  ================

Most of the placed crossings come from the 1,024-flop line of
``u_fft/g_pair[0].u_bf2ii``, which the placer spread through band A while
its readers sit in the transform band and band B (336 nets alone go to
``u_tracker``). Lower adjustments only moved the overflow, as listed below.

===================================  ========  ========  ========
Adjustment (Metal2, 3, 4, 5)         Metal2    Metal4    Total
===================================  ========  ========  ========
0.65, 0.50, 0.15, 0.15 (2 iter.)     35,527    70,890    113,614
0.30, 0.25, 0.05, 0.10 (2 iter.)     17,813    30,644    51,151
0.30, 0.30, 0.10, 0.10 (10 iter.)    14,860    30,167    45,844
===================================  ========  ========  ========

4. Trial route
==============

The trial kept 0.30, 0.30, 0.10 and 0.10 and took the congested guides to
detailed routing. Antenna repair at global routing added 846 diodes and
left no violation there. Detailed routing ended its second iteration with
133,418 violations (226,703 after the first) and 7.76 m of wire. The
extracted timing of that layout is not meaningful, because the shorts
merge nets (one flop output drives 1.85 pF)::

     5    1.845   11.510    6.678   13.019 ^ sweep_addr[0]_reg/Q (sg13g2_sdfrbpq_1)
                                   -34.456   slack (VIOLATED)

The final stage wrote every hand-off file from it: 6_final.odb, .def, .v,
the GDS (645,698 via instances, every via defined), and the SPEF of the
slow, typical and fast corners from the kit's maximum, nominal and minimum
RC rules. The views for the top are written from the clock tree database
instead (``make abstract-part PART_VIEWS=4_cts``), since those from the
trial would give the top a clock-to-output of about 8 ns.

5. Faults found and fixed
=========================

The global router spent a full round of congestion iterations on each of
the 1,367 clock nets whose double-spacing rule it gave up in turn
(``GRT-0273 Disabled NDR (to reduce congestion)``), and after five rounds
in 25 minutes was no nearer the end. The tree is now built with
``-apply_ndr none``.

Design repair after global routing made no progress in 15 minutes while the
incremental router was open, because every change was routed again at
once. The repairs now run first, and the incremental router is opened only
around the legalization.

The GDS stream lost the grid's own rail stack vias (``Warning: Invalid via
name: snf_rail_via4``), which exist only in the database's technology. The
final stage now writes its technology LEF beside the DEF for the stream,
and the stream refuses a DEF that names a via with no definition
(``make check-gds-bad`` runs it with the kit's technology LEF and passes
only when it fails).

The tree builder left two small gated nets of the transform's line
registers without leaf buffers, so one branch buffer drove 16 registers
and another 32, against the fanout limit of 8. After the tree, the loads
of any clock net over the limit are now split in halves across their
longer side until each group holds eight, and each group gets its own
buffer. On the same placement this touched exactly those two nets and left
the insertion delay and slack unchanged. The trial route predates it.

6. Open
=======

The partition does not route with this placement, and no stage after
placement can mend it. The plan's own band assignment still leaves about
1,250 nets through each belt, so a placement region for each band (and a
count of the crossings in the floorplan check) is the next step. The
core_clk and rst_n pins reach 0.4 um below the die (y = -0.4 to 0.4 um),
which the router reports as ``GRT-0036 Pin core_clk is outside die area``.
The timing ECO of the final stage was not exercised, since a trial route
skips it. The insertion delay read with the views' constraints (1.217 ns
slow, 0.778 ns typical, 0.538 ns fast) is 0.5 ns below the flow's figure
of 1.751 ns, which the derates and the port's driving cell explain only in
part (1.34 ns with both), so the top's balancing is not settled. In the
trial route 265 of 347 clock branch nets have wire on Metal2 or Metal3
more than 1 um from a pin, and 30 signal wire pieces overlap the reserved
Metal5 tracks; both counts come from the unfinished detailed route.
