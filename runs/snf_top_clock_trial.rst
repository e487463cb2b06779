=====================================================
Run record: first clock trees and the first global route
=====================================================

1. Run
======

Two clock-tree trials were run on copies of the fenced top placement
(run snf_top_fences), each by the cts stage script on 4 threads. The first
read partition views written from the placed partition, the second views
written from the partition's clock-tree database with propagated clocks.
The second trial was then carried into global routing, with the partition
views still those of its clock-tree database.

2. Cause
========

The first trial set the partitions' clock pins 6.6 ns ahead of the top's
registers, because a view of a partition without a tree reads its clock pin
as a 9.86 pF load with clock tree paths of 0 to 13.3 ns. Hold repair then
inserted 9,207 buffers, and legalization moved front-end cells far enough
to cost 3.7 ns.

In the second trial the partition insertion delay read 1.122 ns, and the
partition pins were fed at 2.42 to 2.54 ns against a register mean of
3.68 ns. Hold repair still inserted 2,128 buffers, and the legalizer then
moved 24,631 cells (HPWL +10%, up to 626 um), because buffers that repair
places inside a fence belong to no group and were pushed out. With such
cells joined to the fence they lie in, legalization moved cells 391 um at
most and HPWL rose 1%.

The tree itself is the larger problem. Its root is the ``core_clk`` pin at
the south center, and its latency runs from 1.47 ns at the median units to
4.81 ns at the output buffer in the north strip. At the fast corner the
output registers were clocked 0.60 ns after the register mean, so hold
repair put delay cells on ``out_ready`` that cost 1.3 ns of setup::

     2    0.015    0.120    0.708   10.289 v u_outbuf/hold20644/X (sg13g2_dlygate4sd3_1)
     3    0.072    0.464    0.996   11.730 ^ u_outbuf/hold20645/X (sg13g2_dlygate4sd3_1)
                                    -1.322   slack (VIOLATED)

3. Figures
==========

The figures of the three stages are listed below.

=======================================  ============  ============  ============
Figure                                   Placed        Trial 1       Trial 2
=======================================  ============  ============  ============
WNS after the tree, before repair (ns)   +0.084        -2.895        -0.890
WNS after repair (ns)                    n/a           -3.711        -1.322
TNS after repair (ns)                    0.00          -354.98       -27.92
Worst hold after repair (ns)             n/a           +0.010        -0.042
Hold buffers                             0             9,207         2,128
Mean register insertion, slow (ns)       n/a           4.394         3.679
Mean register insertion, fast (ns)       n/a           2.057         1.702
Cells                                    47,680        n/a           53,364
Cell area (mm2)                          0.807         n/a           0.946
=======================================  ============  ============  ============

4. Partition
============

The partition's own first tree met setup and hold (+0.088 ns, +0.052 ns
with a mean register insertion delay of 2.217 ns slow and 1.024 ns fast).
Its global route overflowed on the vertical layers (Metal2 14,860 and
Metal4 30,167 of 45,844 overflows), at the east edges of the narrower
reorder and spectra SRAMs, where every vertical net between the bands and
the east column passes. The detours took setup to -3.868 ns at global
route. Detailed routing of that database had not ended when this record
was written.

5. Open
=======

Global routing of trial 2 was stopped after 1 h 50 min on one thread. It
was still in its 50 extra iterations against overflow (past the 25th), so
the top has no routed database and its congestion map was not read. The top needs a tree of its own
design: a balanced trunk from the south center to taps in the south strip,
the channels and the north strip, with the leaves built below the taps, so
that the output and AXI registers lie within 300 ps of the mean at both
corners. The partition views must come from the routed partition.
