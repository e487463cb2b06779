==============================================
Run record: snf_top with fenced front-end slices
==============================================

1. Run
======

The top was placed again on the derived outline with a fence for each
front-end slice beside the median fences, and with the block-count strobe of
the output buffer registered twice. The partition views were those of the
partition's detailed placement. Floorplan, placement and detailed placement
ran by their stage scripts on 6 threads and took 11 s, 28 min and 101 s.
Global placement took most of the time, since the routability-driven placer
iterates each of the six regions.

2. Cause
========

A first clock-tree trial on the unfenced placement read -3.711 ns in the
front end of slice 3. The slice's registers were spread over 2 mm, so the
launch and capture leaves of one path were 1.1 ns apart, and the path's
nets reached 0.16 pF on single-strength gates::

     8    0.163    1.025    1.045    6.123 ^ g_slice[3].u_frontend/s1_beta[15]_reg/Q (sg13g2_sdfrbpq_1)
     2    0.101    1.372    1.510    8.868 ^ g_slice[3].u_frontend/_4966_/Y (sg13g2_a22oi_1)
                                    -3.711   slack (VIOLATED)

With the slices fenced, ``out_ready`` failed instead (-1.446 ns). Its
register ``u_outbuf/block_sent_reg`` sat at (1,341, 983) um, pulled toward
the block counter, 3 mm from the pin.

3. Fix
======

Each slice is held in an inclusive fence of 196.56 um under its partition,
which leaves a band above it for the register block and the capture
registers. The strobe is registered a second time, so that the flop that
samples ``out_ready`` stays by the pin. The bench passes with 15 of 15 items.

================================  ==============  ==============
Figure                            Median fences   All fences
================================  ==============  ==============
WNS after global placement (ns)   -1.185          -0.159
WNS after detailed placement (ns) -0.061          +0.084
TNS after detailed placement (ns) -0.07           0.00
Front end (ns)                    -0.061          +0.233
Median (ns)                       +0.639          +0.248
out_ready (ns)                    -0.007          +0.480
Output stream (ns)                +1.556          +0.837
Output SRAM read (ns)             +2.362          +2.352
Cells, placed                     49,192          47,680
Cell area, placed (mm2)           0.823           0.807
================================  ==============  ==============

4. Open
=======

The clock-tree trial also inserted 9,207 hold buffers, because the partition
views then came from a placed partition without a clock tree and set the
partitions' clock pins 6.6 ns early. The top's tree waits for views of the
routed partition. The register block still spans the whole south strip
(x = 6 to 4,948 um), since it feeds every slice.
