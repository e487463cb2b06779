===================================================
Run record: project checks on the clock-tree builds
===================================================

1. Run
======

The three project checks were run on copies of two pairs of databases at
the clock-tree stage, since no level had been routed yet. The pairs are
listed below.

====  ==================================  =================================
Pair  Partition                           Top
====  ==================================  =================================
A     ``4_cts.odb`` of 03:56, views from  ``4_cts.odb`` of 03:35, tree
      its placement (02:51)               built against the views of A
B     ``4_cts.odb`` of 04:47, views       ``4_cts.odb`` of 05:10, tree
      written with it (04:47)             built against the views of B
====  ==================================  =================================

At this stage ``scripts/placed_views.tcl`` writes each level's netlist and
a SPEF of parasitics estimated from placement, and the flat sessions read
those in place of the extracted ones. Every timing figure below is
therefore an estimate, and the clock layer rule could not be judged
because no net had wiring. The commands and their run times, one thread a
session, are listed below.

=================================================  ==================  ===========
Command                                            Sessions            Time
=================================================  ==================  ===========
``make flat-timing CHECK_STAGE=4_cts``             8, four at a time   3.3-4.3 min
``make rule-counts CHECK_STAGE=4_cts``             1                   10 s
``make level-figures CHECK_STAGE=4_cts``           1                   11 s
=================================================  ==================  ===========

2. Flat timing
==============

Both levels were linked in one OpenSTA session per mode and corner, with
the four copies of the partition netlist and their parasitics read under
``u_part0`` to ``u_part3``. In both pairs every leaf cell linked (301,113
in A, 291,858 in B), every loaded driver was annotated, no constraint
matched nothing and no endpoint was unconstrained. The worst slack of each
flat session is listed below.

==============  ================  ================  ================  ================
Session         A setup (ns)      A hold (ns)       B setup (ns)      B hold (ns)
==============  ================  ================  ================  ================
func, slow      -4.521            -2.826            -2.001            -0.955
func, fast      +0.578            -2.309            +0.727            -1.455
shift, slow     -2.560            -2.826            -1.916            -0.955
shift, fast     -1.164            -2.309            -0.924            -1.455
==============  ================  ================  ================  ================

The boundary paths are where the flat run and the top's own timing part.
The table below gives, over the four copies at the slow corner in the
functional mode, the flat slack less the slack that the top reads through
the partition's Liberty view.

===================================  ==============  ==============
Pin group                            A (ns)          B (ns)
===================================  ==============  ==============
in_* setup (top to first register)   -4.16 to -3.88  +0.33 to +0.72
cfg_* setup                          -3.56 to -3.30  +0.46 to +0.59
blk_* setup (partition to merge)     +3.26 to +3.31  -1.02 to -1.00
blk_* hold                           -3.06 to -3.01  +0.84 to +0.86
===================================  ==============  ==============

In pair A the view was 3.2 to 4.2 ns optimistic on partition inputs, and
the merge missed hold by up to 2.8 ns in the flat run, which the top's own
timing did not show. The views of A were written from the placed
partition, before its tree existed. Their ``core_clk`` pin has a
capacitance of 9.86 pF (the untreed clock net) and a clock tree path of 0
to 13.3 ns, so the top built its tree for a load that the routed partition
does not present. The arrival of the top's tree at the partition clock
pins, as the view sessions read it at the slow corner, is listed below.

================  ============  ============
Pin               A late (ns)   B late (ns)
================  ============  ============
u_part0/core_clk  7.451         2.650
u_part1/core_clk  6.746         2.894
u_part2/core_clk  7.037         2.872
u_part3/core_clk  7.824         2.765
================  ============  ============

The views of B present 0.017 pF on ``core_clk``, as written from a
partition with its tree. The flat and view boundary slack then agree
within 1.1 ns, and the merge's hold is met in the flat run (+0.51 ns
worst on ``blk_*``). In A the top repaired hold against the old views with
delay cells, which the flat run shows on the boundary path::

     1    0.053    0.297    1.081    7.523 v hold32118/X (sg13g2_dlygate4sd3_1)
     ...
     1    0.022    0.161    0.853   11.499 v u_part0/hold17736/X (sg13g2_dlygate4sd3_1)
                                    12.298 ^ u_part0/in_data_q[54]_reg/CLK (sg13g2_sdfrbpq_1)
                                    -0.118   slack (VIOLATED)

The worst flat setup path of B runs from ``out_ready`` to
``u_outbuf/out_data[41]_reg`` at -2.00 ns, against -1.16 ns in the view
session. The SDC's ``at_mean_arrival`` picks its reference register over
both levels in the flat session, so the top's port paths are timed there
against the flat mean (4.92 ns) rather than the top's own (4.13 ns).

The SRAM reads of all 16 partition macros met at both corners in both
pairs (setup +1.47 ns worst, in ``u_spectra_sram``). The top's
``u_outbuf_sram_lo`` missed setup by 0.41 ns at slow in A and met with
+1.81 ns in B.

3. Yield rule counts
====================

The counts are taken on each level and on the assembled top, in which the
cells and Metal5 shapes of the partition are moved to each copy's origin.
They were the same in both pairs and are listed below.

=================  =====  ========  =======  =========
Rule               Limit  snf_part  snf_top  Assembled
=================  =====  ========  =======  =========
Clock layers       0      not run   not run  not run
Padding            0      0         0        0
Reserved Metal5    0      0         0        0
=================  =====  ========  =======  =========

In B the clock layer rule found 465 restricted nets in the partition and
965 at the top (2,825 assembled), none of them routed. Restricted nets
are those that drive a clock buffer, inverter, clock gate or partition
clock pin. Leaf nets, and the tree's dummy loads whose outputs are open,
are not restricted.

4. Level figures
================

Utilization by the plan's definition in B is listed below (areas in um2).

===========  ======  =========  =========  ======
Level        Copies  Cells      Macros     Count
===========  ======  =========  =========  ======
snf_top      1       945,943    192,533    2
snf_part     4       931,703    501,892    4
Total                4,672,757  2,200,100  18
===========  ======  =========  =========  ======

Over the top core of 5,304.96 x 2,630.88 um this is 49.24% (limit 52%),
before routing repair. In A it was 50.33%.

The mean clock arrival of each level, slow corner and functional mode, is
listed below.

========  =============  ==========  ==========
Level     Registers (B)  A (ns)      B (ns)
========  =============  ==========  ==========
snf_top   5,619          5.012       4.126
u_part0   6,222          3.856       4.960
u_part1   6,222          3.183       5.186
u_part2   6,222          3.429       5.183
u_part3   6,222          4.224       5.075
========  =============  ==========  ==========

In B the copies lie within 0.23 ns of each other, against 1.04 ns in A,
but the top's registers are clocked about 1 ns before the partitions'. Of
9,514 register entries on port and boundary paths over the four sessions,
2,101 lie beyond 3% of the period or 500 ps from the flat mean (2,718 of
9,510 in A). They are mostly the top's port and boundary registers at
about -1.0 ns and the merge's capture registers at up to +1.25 ns. Against
the top's own mean the top's port registers still lie up to 0.91 ns off,
and the merge's capture registers up to 2.04 ns.

All 20 chains traced from ``scan_out`` to their own ``scan_in`` in both
pairs, with 1,672 or 1,673 flops at the top and 1,555 or 1,556 in each
copy (ratio 1.076, limit 1.10), and every scan flop on a chain. Chain 0
holds the one lockup latch. The top's chains pass 231 to 850 buffers and
hold delay cells.

5. Trial-routed partition
=========================

A trial route of the partition (``5_route.odb`` of 06:47, with
``5_route_slow.spef`` and ``_fast.spef`` from extraction) became available
at the end. Its router log ends with 133,418 violations::

    Short                0  44914     10  10787     20  48788    106   4198

so the figures in this section only show that the checks read routed
data. The rule counts were taken on it (``PART_STAGE=5_route``) with the
top of pair B, whose nets are not yet routed. They are listed below.

=======================================  ========  =========
Count                                    snf_part  Assembled
=======================================  ========  =========
Clock layers, beyond 2 um of a pin       1,623     6,492
Same, beyond 5 um                        860       3,440
Same, beyond 10 um                       473       1,892
Padding                                  0         0
Reserved Metal5                          30        120
=======================================  ========  =========

The clock layer shapes lie on 242 of the 347 restricted nets, 1,004
Metal2 and Metal3 wires and 619 vias, with wires of 4.5 um median and up
to 168 um. The nets with the most shapes are the tree's
``clknet_7_*_core_clk_regs`` nets (up to 49 each) and the transform's
gated line clocks (up to 43).
The wider windows show that they are routing on the lower layers, not pin
access that a 2 um window cuts short. The reserved-track shapes are 30
wrong-way Metal5 jogs, 0.2 um wide and 1.5 to 2.7 um long, on 12 signal
nets, each crossing one reserved track despite its blockage.

The extracted SPEF was also read in one flat session with the partition's
netlist from this database and the top of pair B. Every loaded driver of
the 755,574 leaf cells (fill included) was annotated, with each copy's
SPEF read under its instance path. The session took 4.4 min and 3.4 GB.

6. Faults found in the checks
=============================

The first chain trace stopped at the first hold delay cell
(``sg13g2_dlygate4sd3_1``) on every chain, because only buffers and
inverters were followed. Delay cells are now traced like buffers. The
results on pair A before and after are listed below.

==================  ==========  ==========
Item                Before      After
==================  ==========  ==========
Chains traced       0 of 20     20 of 20
Flops on no chain   30,458      0
==================  ==========  ==========

The placed views were first made with the database as a prerequisite.
Because the flow's stages always check their input stamps, that rule
started the partition flow again from synthesis. The database is now
tested inside the recipe, so a check never starts a flow stage.

7. Damaged inputs
=================

Each damaged target was run on pair A. The results are listed below.

=============================  ===========================================  ========  =======
Target                         Damage                                       Result    Time
=============================  ===========================================  ========  =======
``flat-timing-bad``            missing SPEF, u_part3 parasitics left out,   fails     1.7 min
                               a constraint on a missing register
``rule-counts-bad``            Metal2 run on core_clk, cell against a       fails     10 s
                               padded cell, Metal5 piece on a track
``level-figures-bad``          partition chain 2 cut open                   fails     12 s
``level-figures-bad-clock``    boundary register clocked 3.0 ns late        fails     11 s
=============================  ===========================================  ========  =======

``rule-counts-bad`` and ``level-figures-bad`` need no timing and suit CI.
``flat-timing-bad`` also fits on placed databases, after the placed views
(a few seconds). ``level-figures-bad-clock`` needs one flat session first
(about 3 min) unless ``flat-timing`` has run.

8. Not checked
==============

No ``6_final`` database existed at either level, so the checks have not
read a final netlist, and the top's wiring has not been counted. The clock
layer rule takes pin access as Metal1 to Metal3 shapes wholly within
2.0 um of a pin of the net. Section 5 shows the counts at wider windows,
but no window was chosen to fit them.
