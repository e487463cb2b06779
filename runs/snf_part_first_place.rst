=====================================
Run record: snf_part first placement
=====================================

1. Run
======

The partition was built from the RTL with ``FFT_LEN`` = 128 by ``make
dplace-part`` on 8 threads, through synthesis, floorplan, global placement,
scan stitching and detailed placement. The floorplan is the planned one:
1,040.16 x 1,844.64 um, four SRAM strips flush with the west edge and a
logic column of 235 um on the east. Timing is that of the functional mode at
the slow corner (1.08 V, 125 C) with ideal clocks, scan flops, clock gates,
5% derates and 0.26 ns of setup uncertainty.

The run times on this machine are listed below.

==================================  ==========
Stage                               Time
==================================  ==========
Synthesis                           0 min 30 s
Floorplan, scan flops and grid      0 min 05 s
Global placement, chains, repair    2 min 37 s
Detailed placement and repair       0 min 47 s
Three timing views and the LEF      0 min 21 s
==================================  ==========

2. Cell counts
==============

The counts after synthesis leave out the synthesis buffers, which the flow
removes, and the macros. "Logic" is every cell other than buffers,
inverters, flops, clock gates and ties. The first synthesis was at
``FFT_LEN`` = 256, before the length was set to 128.

=======================  ==========  ==========  ==========
Item                     256, synth  128, synth  128, placed
=======================  ==========  ==========  ==========
Cells                    52,434      46,928      56,556
Logic                    38,971      36,063      36,063
Buffers and inverters    5,187       4,617       8,106
Flops                    8,248       6,222       6,222
Clock gates              9           8           8
Padded cells             11,412      9,305       9,305
Cell area (mm2)          0.817       0.690       0.852
=======================  ==========  ==========  ==========

The tie cells (one for each flop without a reset, 7,517 at 256) make up most
of the difference between the synthesized and the placed count besides the
repair buffers.

3. Timing
=========

The worst setup slack after each step is listed below.

==================================  ========  ========
Step                                WNS (ns)  TNS (ns)
==================================  ========  ========
Global placement and repair_design  +0.159    0.00
Legalized                           -0.010    -0.01
repair_timing and legalized again   +0.230    0.00
==================================  ========  ========

The structures that the plan names were read by name after detailed
placement, with the results below.

==============  ==============================================  =========
Structure       Worst path                                      Slack (ns)
==============  ==============================================  =========
SRAM read       u_spectra_sram/u_macro to spectra_a_rdata[16]   +1.105
Multipliers     twiddle coef_sin[0] to im_sin_high[15], pair 2  +0.230
Log power       square_part[5] to u_square/low_part[24]         +0.679
Mask scaling    scale_part[8] to u_scale/low_part[24]           +1.018
Block stream    blk_data[17]_reg to port blk_data[17]           +1.898
==============  ==============================================  =========

The SRAM read path matches the plan's budget: the access is 6.92 ns with the
5% derate and the wire from the macro pin to its capture flop adds 2 ps::

     1    0.013    0.080    6.919    6.919 ^ u_reorder_sram/u_macro/A_DOUT[24]
                           -0.336    8.024   library setup time

4. Faults found and fixed
=========================

The first placement at 256 left the scan enable and scan_mode free, as a
stock flow does. The worst paths were then the scan_en tree into 8,248 SE
pins (``-1.090  scan_en -> u_fft/g_pair[2].g_twiddle.u_twiddle/_14827_``),
and at the top the reset bypass put scan_mode in front of every reset and
front-end clear (-8.65 ns). The flow now times the functional mode with its
case analysis, and the shift paths are left to hold repair after the tree.

Legalization at 256 failed on one cell of the transform band with a 200 um
displacement limit (``DPL-0036 Detailed placement failed``). A limit of
500 um passed. Repair before legalization reported +0.248 ns and the legal
placement then read -0.668 ns, so repair now runs on legal positions and is
legalized again.

The floorplan check found 2,988 supply shapes on reserved Metal5 tracks. The
offset of ``add_pdn_stripe`` is that of the strap center, not its edge, so
the SRAM straps sat 0.5 um low. With the offset at 0.84 um every strap lies
between reserved tracks. Removing the plain rail stacks by their height alone
also took the SRAM grid's vias on rows of the same height
(``PSM-0069 Check connectivity failed on VSS``). They are now removed only
under a rail of the same net.

5. Open
=======

The partition does not fit its planned density. Cells and macros fill 72.4%
of the core against the 60% held by the floorplan check, and 62.3% of the
area beside the macros, against the plan's estimate of 0.51 mm2 of cells.
Hold is not repaired: with ideal clocks the SRAM write inputs miss hold by up
to 0.616 ns (library hold 0.888 ns at ``u_reorder_sram``). The clock tree,
routing, IR drop and the rule counts were not run. The views for the top are
written from this placed database, so the top's figures that rest on them
are estimates.
