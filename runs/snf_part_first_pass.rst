==================================================
Run record: first full pass of the partition
==================================================

1. Run
======

The partition was built from the committed flow by ``make finish-part``
and ``make abstract-part`` on 8 threads, and signed off in full with
``signoff run signoff/snf_part.toml --record`` (run snf_part_first_pass,
flow of commit 41452dd). The top was carried to its clock tree on views
written from the partition's clock-tree database. Its global route was
stopped in its 31st round of 50 against overflow.

2. Cause of the earlier overflow
================================

The global route of the earlier trial overflowed by 45,844 on the
vertical layers because the scan chains ran in columns. The stitcher sorts
its flops by clock, band of rows and position along the band, with Tcl's
stable sort applied in turn, and it applied the keys in the wrong order,
so the position along the band became the first key. Each link of a chain
then joined two flops at nearly the same x across the whole height, and
thousands of scan nets crossed the SRAM strips. With the keys in order the
crossings of the placed netlist fell as listed below, and the top's
placement took about 5 minutes instead of 27.

==================================  ============  ============
SRAM strip                          Before        After
==================================  ============  ============
Delay SRAM, y = 562.8 to 627.2 um   2,719         225
Reorder SRAM, y = 1,236 to 1,456    2,043         139
==================================  ============  ============

A placement region for each logic band was tried as well. The placer
diverged with the three bands (GPL-0307), and with band A alone it met
the bands but lost 1.9 ns, since it keeps every other cell out of a
region. Pulling each unit's cells into its band after placement raised
the delay-strip crossings to 1,176, because most gates of a unit carry no
hierarchical name after synthesis. Neither is in the flow.

3. Figures
==========

The partition's figures by stage are listed below. Slack is at the slow
corner, hold at the worse of both. Route and final figures use the flow's
extraction, which now reads the kit's nominal rules with the capacitance
scaled by 1.12 at slow and 0.88 at fast, as sign-off does.

=================  =========  =========  =========  ==========================
Stage              WNS (ns)   TNS (ns)   Hold (ns)  Note
=================  =========  =========  =========  ==========================
Placed, legal      +0.420     0.00       n/a        56,502 cells
Clock tree         +0.290     0.00       +0.050     insertion 1.731 / 0.841 ns
Global route       -4.896     -268.41    -0.300     overflow 383 after 50 rounds
After repair       -0.964     -32.57     +0.051     70 buffers, 150 hold cells
Routed             -2.350     -101.76    -0.103     105 router violations
Final, after ECO   -0.582     -7.88      +0.032     560 nets resized or moved
Sign-off           -0.375     n/a        +0.062     20 of 12,770 endpoints
=================  =========  =========  =========  ==========================

Global routing used adjustments of 0.65, 0.50, 0.15 and 0.15 on Metal2 to
Metal5 and ended with 383 overflows (Metal4 342), all beside the delay SRAM
strip. Detailed routing reached 34 violations by its 15th pass and held
there, so it now stops after 24 passes. Antenna repair after routing then
left no violation, and the routed-database ECO (sizing only, with the
router bounded to 10 passes) ended with 179 router violations. The final
database holds 59,771 cells and 0.930 mm2 of cell area. The views written
from it in one session a corner give a mean register insertion delay of
1.768 ns slow, 1.191 ns typical and 0.860 ns fast.

4. Sign-off
===========

The full sign-off ran in 23 minutes on 8 jobs and gave SIGNOFF FAIL with 21
checks passed. Checks drc and antenna now pass, and fail only because
their pending rows were still in place. The misses are listed below and in
signoff/pending.

============  ==========================================================
Check         Result
============  ==========================================================
routing       88 Metal4 shorts where nets cross the delay SRAM strip
lvs           one short of VDD and VSS with a signal at a tie cell
slack         setup -0.375 ns at slow, 20 endpoints; hold met
electrical    24 slew and 9 capacitance misses, worst on the delay SRAM's
              A_DOUT[38] (122 fF against 64 fF)
clocks        391 ps clock slew at typical on three u_tracker registers
record        no earlier row; 16 figures written to runs/signoff.csv
============  ==========================================================

The scan shift simulation (``make scan-shift-part``, Verilator, two
seeds) flushed the four chains of the final netlist with 1,555, 1,556,
1,555 and 1,556 flops, as traced.

Power read 58.5 mW, and the static IR drop 0.147% against 2.0%. The shorts sit where the
global route kept its overflow, so the remaining crossings of the delay
strip are the next thing to remove::

    fail shorts: 22 shorts: VSS to u_fft/g_pair[0].g_sram.u_bf2i/net14711 on
    Metal4 at 139.200 563.640 um, VSS to clknet_5_5_0_core_clk_regs ...

5. Top level
============

The top's own trunk (flow/snf_top/clock.tcl) met +0.049 ns after its
repairs on the first fenced placement. Its first global route then
overflowed by 33,520, because the placer had spread the register block and
the AXI slave up the channels beside the partitions, and their nets crossed
the partitions. The channels other than the center one, which carries the
trunk, now have no rows, and the AXI pins lie on the west edge of the south
strip. On that placement the tree gave -1.856 ns and +0.038 ns hold. The
misses are the reset inputs to their synchronizers and the AXI read path,
and both come from the register block, which still spreads along the south
strip: its gated clock arrives 5.3 ns after the root, so the trunk pads
every other group to that latency, and its read multiplexer spans the
strip::

    -1.856 rst_n            u_core_rstsync/stage1_reg
    -1.744 s_axi_araddr[2]  s_axi_rdata[30]_reg

A band region for the register block above slices 0 and 1 was tried with
three layouts of the south strip. Repair stopped on the block's reset net
(RSZ-2008), the placer diverged, or legalization failed (DPL-0036), so the
band is not in the flow.

6. Not done
===========

The top was not routed to the end, and has no GDS and no sign-off run. The
flat timing, the rule counts and the level figures were not run on final
netlists, since the top has none, and the top's chains were not read
from a final netlist. The top was placed against views from the
partition's clock-tree database (insertion 1.193 ns slow), while the final
partition's views read 1.768 ns, so the top's tree is 0.58 ns short of the
partition's.
