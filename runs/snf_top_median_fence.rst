======================================================
Run record: derived outline and fenced median units
======================================================

1. Run
======

Both levels were placed again on the outline derived in the SNF
Specification, section 9.1 (partition 1,255.68 x 2,147.04 um, top die
5,314.56 x 2,661.12 um). The median unit now registers the median before it
subtracts, and each median unit is held in a fence under its channel. The
partition ran through ``make dplace-part`` on 6 threads, the top through the
floorplan, place and dplace scripts on 4 threads with the partition views
written from the new partition's detailed placement.

2. Cause
========

On the earlier run the worst path was the median of group A, from
``u_median_a/use_new_reg`` to ``u_median_a/part_data[206]_reg`` (-1.008 ns).
The choice between the new and the previous median fed the 16 subtractors in
the same cycle. With that choice registered, the path was still long
(-5.268 ns on the earlier outline), because the placer had spread the unit
from x = 0.66 to 2.29 mm toward the input pins of partitions 0 and 1, and
its carry chains ran over nets of 0.12 to 0.2 pF::

     1    0.124    1.598    1.326    2.229 ^ u_median_a/_8053_/Y (sg13g2_xnor2_1)
     1    0.127    1.752    1.527   12.605 v u_median_a/_8167_/Y (sg13g2_nand3_1)
                                    -5.268   slack (VIOLATED)

The first version of the split compared the value with an unsigned copy of
the median, so a negative median saturated every sample. All ten bench runs
failed on it (block mismatch at wire 31, scale 0 against 5) before the cast
was corrected.

3. Fix
======

The median is registered at the end of the search and subtracted in the
next cycle, which moves ``in_valid`` one cycle later (well inside the 50
cycles of the SNF Specification, section 4.5). Each median unit is placed in
an inclusive fence of 460.80 x 272.16 um under its channel. The partition
outline was enlarged at the same time, so both levels were placed afresh.

========================================  ===============  ===============
Figure                                    Before           After
========================================  ===============  ===============
Top WNS after detailed placement (ns)     -1.008           -0.061
Top TNS after detailed placement (ns)     -4.09            -0.07
Median (ns)                               -1.008           +0.639
Front end (ns)                            +0.767           -0.061
out_ready (ns)                            +0.153           -0.007
Output stream (ns)                        +0.263           +1.556
Output SRAM read (ns)                     +2.221           +2.362
Top cells, placed                         47,097           49,192
Top cell area, placed (mm2)               0.797            0.823
Partition WNS after detailed placement    +0.230           +0.291
Partition cells, placed                   56,556           56,616
Partition cell area, placed (mm2)         0.852            0.853
Partition utilization (own core)          72.4%            51.4%
========================================  ===============  ===============

The partition's worst path is now in the transform's twiddle multipliers
(+0.291 ns), its SRAM read paths have 1.104 ns and the block stream 1.926 ns.

4. Open
=======

The front end's worst path (slice 1, ``s1_d[2]_reg`` to ``s2_pp[46]_reg``)
still crosses nets of up to 0.4 pF, since the slices are not fenced. Hold
was neither repaired nor reported at this stage, and the clock trees were
not built. The top was placed by its three stage scripts run directly, not
through make, while the partition's later stages were being built.
