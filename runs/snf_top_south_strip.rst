=====================================
Run record: snf_top with a taller south strip
=====================================

1. Run
======

The top level was built again by ``make dplace-top`` after the front end
was split into four product slices and the median fetches its key bits
ahead. The partition and its views were unchanged. On the planned outline
the new front end placed at -5.31 ns, and the south strip was then made
taller. This run took 13 min 56 s on 8 threads: 8 s for the floorplan,
8 min 37 s for global placement with scan stitching and repair, and 1 min
23 s for detailed placement with setup repair.

2. Cause
========

The south strip of the plan is 156 um of rows under the partitions, about
0.69 mm2, and the front end, capture, medians and register block now take
most of it. The placer spilled the slices into the north strip. Slice 1 had
its 7,712 cells spread from x = 1.0 to 4.1 mm, most of them at y = 2.1 mm,
and repair strung 40 buffers along the longest product path::

     1    0.126    1.624    1.327    3.232 ^ g_slice[1].u_frontend/_5773_/Y (sg13g2_xnor2_1)
     1    0.005    0.050    0.164    7.492 ^ g_slice[1].u_frontend/rebuffer27556/X (sg13g2_buf_1)
                                    -5.309   slack (VIOLATED)

3. Fix
======

The partition origins were moved from y = 181.44 to 302.40 um (20 rows of
the 15.12 um grid), which gives 287 um of south strip, and the die grew to
4,452.48 x 2,358.72 um (1.89:1). The flow also takes out the inner links of
such rebuffer chains after repair and repairs again by sizing alone. The
figures before and after are listed below.

==================================  =============  =============
Figure                              170 um strip   287 um strip
==================================  =============  =============
WNS after global placement (ns)     -6.269         -3.533
WNS after detailed placement (ns)   -5.309         -1.008
TNS after detailed placement (ns)   -185.69        -4.09
Front end (ns)                      -5.309         +0.767
Median (ns)                         -0.490         -1.008
out_ready (ns)                      +0.016         +0.153
Output stream (ns)                  +0.003         +0.263
SRAM read (ns)                      +1.520         +2.221
Cells, placed                       50,735         47,097
Cell area, placed (mm2)             0.863          0.797
Utilization over all levels         66.0%          61.9%
==================================  =============  =============

The top's own cells at synthesis are now 36,915 (26,725 logic, 3,447
buffers and inverters, 6,687 flops), and its four chains hold 1,671 and
1,672 flops, so all 20 chains lie within 7.5% of each other.

4. Open
=======

The only setup miss left is the median search of group A, from
``u_median_a/use_new_reg`` to ``u_median_a/part_data[206]_reg`` (-1.008 ns,
about 30 gates and three nets of 0.12 to 0.16 pF). The 2:1 outline and the
52% utilization are both missed, so the outline is set afresh at RTL freeze.
Hold at the output SRAMs' write inputs (-0.62 ns with ideal clocks), the
clock tree, routing and the rule counts were not run, and the partition
figures rest on views from its placed database.
