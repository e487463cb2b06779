=====================================
Run record: snf_top first placement
=====================================

1. Run
======

The top level was built by ``make dplace-top`` on 8 threads from the RTL
of the same checkout as the partition's first placement, with the four
partitions placed from the views of that placed partition. The outline is
the planned one: 4,452.48 x 2,237.76 um, partitions side by side from
x = 70.56 um at a pitch of 1,090.56 um (50.4 um channels) with their origins
at y = 181.44 um, and the two output SRAMs at the north center with a
161.28 um gap. Timing is that of the functional mode at the slow corner with
ideal clocks, scan flops, clock gates, 5% derates and 0.26 ns of setup
uncertainty. Paths inside the partitions are not part of it.

The run took 12 min 41 s: 1 min for the floorplan, 8 min for timing-driven
global placement with scan stitching and repair, and 4 min for detailed
placement with setup repair.

2. Cell counts
==============

The counts of the top's own cells are listed below, with the same
definitions as for the partition.

=======================  ==========  ==========
Item                     Synthesis   Placed
=======================  ==========  ==========
Cells                    33,767      47,295
Logic                    24,119      24,119
Buffers and inverters    3,057       12,252
Flops                    6,535       6,535
Clock gates              41          41
Padded cells             9,078       9,079
Cell area (mm2)          0.570       0.826
=======================  ==========  ==========

The four top chains hold 1,633 and 1,634 flops with one lockup latch where
chain 0 passes from axi_clk to core_clk. With the partitions' 1,555 and
1,556, all 20 chains lie within 5.1% of each other.

3. Timing
=========

The worst setup slack after each step is listed below.

==================================  ========  ========
Step                                WNS (ns)  TNS (ns)
==================================  ========  ========
Global placement and repair_design  -2.641    -349.57
Legalized                           -3.125    -555.77
repair_timing and legalized again   -1.447    -15.05
==================================  ========  ========

The structures that the plan names were read by name after detailed
placement, with the results below.

==============  ===============================================  ==========
Structure       Worst path                                       Slack (ns)
==============  ===============================================  ==========
out_ready       port out_ready to u_outbuf/out_data[59]_reg      +0.100
Output stream   output register to port out_*                    +0.088
SRAM read       u_outbuf_sram_* read to its capture flop         +1.436
Front end       s1_d[3]_reg to s2_pp_lo[16]_reg, slice 2         -1.447
Median          u_median_a/step[0]_reg to equal[12]_reg          -0.634
==============  ===============================================  ==========

The front-end product stage misses by 1.45 ns. About 20 gates lie on the
path, and six nets of 0.12 to 0.19 pF between them show the slice spread
over the south strip::

     1    0.155    1.987    1.499    2.585 ^ g_slice[2].u_frontend/_4703_/Y (sg13g2_xnor2_1)
                                     9.411   data arrival time

The median's bitwise search step misses by 0.63 ns. The axi_clk read path
from s_axi_araddr to s_axi_rdata met with 5 ps to spare.

4. Faults found and fixed
=========================

The first top placement left scan_mode free. It then stood in front of the
reset bypass, which feeds every reset pin and the front end's clears, and
gave -8.65 ns (``scan_mode -> u_regs/_10636_ (recovery check against
rising-edge clock axi_clk)``). The flow now holds the functional mode.

The synchronizers' first stages were unconstrained endpoints
(``Warning: There are 2 unconstrained endpoints.  _1043_/D  _1045_/D``),
because a set_max_delay from an unclocked port times nothing. rst_n and
axi_rst_n now get an arrival at their own clocks under the same bound.

Removing the plain rail stacks by height took the TopMetal1 to TopMetal2
vias of VSS, whose straps lie on rail rows at this pitch, and the whole net
fell apart (``PSM-0069 Check connectivity failed on VSS``). Only vias below
TopMetal1 are now removed.

The out_ready endpoint was first placed 2 mm south with the merge logic
that it also drives (``Q net block_sent fanout 7``, flop at y = 151 um) and
missed by 0.30 ns. Regions for the merge, the output buffer and each
front-end slice were then tried. Inclusive regions were ignored by the
placer (3,893 of the 4,480 cells of slice 0 lay outside theirs). Exclusive
regions stopped timing-driven placement (``CRITICAL RSZ-2008 buffering pin
_495_/X: wire step options empty``), and without timing weights the median
and AXI paths fell to -12.7 and -13.1 ns and detailed placement crashed.
The regions were removed. With the current RTL and timing-driven placement
out_ready meets by 0.10 ns.

5. Open
=======

Setup misses by 1.45 ns against the target of -0.43 ns, in the front-end
product stage and the median search, which need another register stage or
a tighter placement of each slice. Hold is not repaired: with ideal clocks
the output SRAMs' write inputs miss by up to 0.67 ns. Utilization over all
levels and the floorplan check of the top were not yet judged against the
52% target. The partition views come from its placed database, so all top
figures are estimates. The clock tree, routing, IR drop and the rule counts
were not run.
