==========================================================
Run record: seventh pass, partition clock feeds and leaves
==========================================================

1. Runs
=======

Each run below started from a database of release 1.0 (run release_1_0)
and changed one level from the named stage. The clean build of the result
is run clean_1_1 (runs/clean_1_1.rst).

================  ========  ==============  =========================================================
Run               Level     From stage      Change
================  ========  ==============  =========================================================
snf_top_feeds     snf_top   clock tree      partition feeds from the root, balanced with the top's groups; leaf sizing
snf_part_leaves   snf_part  clock tree      leaf sizing; a second ECO round
snf_part_fences   snf_part  route           Metal3 blockages round the tree pins (not kept)
snf_part_tree     snf_part  route           tree nets routed alone before the signals, with the blockages (not kept)
================  ========  ==============  =========================================================

2. Clock arrival of the partitions
==================================

2.1 Cause
---------

The tree stage of release 1.0 hung each partition's clock pin on an
existing tree net after the trunk had been balanced, aiming at the top's
register mean less the partition's insertion delay. No net arrived early
enough, so the partitions' registers were clocked 0.15 to 0.70 ns after
the top's (runs/sixth_pass.rst, section 6). Flat timing refers the port
budgets to the mean over every register of both levels, which the four
partitions dominate, so the top's own ports lost that offset.

2.2 Fix
-------

Each partition's clock pin now gets a run of its own: a buffer at the
root, a repeater every millimetre and a feed buffer at the pin. The feed
joins the trunk balance as a group whose arrival is the pin's arrival plus
the partition's insertion delay, less 0.20 ns. That lag is measured: from
placement estimates to routed parasitics, the top's registers gained
0.19 ns in release_1_0, and the partition pins, which sit at the end of
trunk wire already estimated on Metal4, less than 0.05 ns.

2.3 Result
----------

The table gives the flat design's mean register arrival by level at the
slow corner (``make flat-timing``, 6_final of each run, the partition of
release_1_0 in both).

=============  ===========  =============
Level          release_1_0  snf_top_feeds
=============  ===========  =============
top            2.368 ns     2.631 ns
u_part0        3.064 ns     2.662 ns
u_part1        2.594 ns     2.657 ns
u_part2        2.520 ns     2.534 ns
u_part3        2.674 ns     2.622 ns
all registers  2.649 ns     2.621 ns
axi_clk        2.645 ns     3.049 ns
=============  ===========  =============

The project checks on the same builds changed as follows.

=========================================  =================================  ==================================================
Check                                      release_1_0                        snf_top_feeds
=========================================  =================================  ==================================================
Flat func setup, slow                      -0.306 ns (``out_ready``)          -0.069 ns (``s_axi_araddr[8]`` to ``u_regs``)
Flat func hold, fast                       -0.086 ns (``out_data`` outputs)   +0.029 ns
Flat shift hold, fast                      -0.088 ns                          -0.048 ns (``s_axi_wstrb[1]``, 36 endpoints)
Top view, func setup, slow                 -0.006 ns                          -0.069 ns
Utilization                                52.07%                             51.91%
Port and boundary registers over limit     495 of 10,090                      0 of 10,090
=========================================  =================================  ==================================================

Flat and view timing now agree, so the partitions no longer move the
top's port budgets. The misses left belong to the top's own AXI inputs.
The top's sign-off timing of snf_top_feeds (``--only`` slack, clocks,
electrical) gave setup +0.027 ns on the same AXI path, clock slew 97.5 ps
(132.2 ps before), and one failing item::

    fail hold/shift/fast_1p32V_m40C: -0.002029 ns (at least 0), s_axi_wstrb[1] to u_axi_slave/write_strb[1]_reg/D; 3 of 14450 endpoints miss

2.4 The axi_clk branches
------------------------

axi_clk came out 0.42 ns after core_clk in snf_top_feeds and 0.28 ns
after it in release_1_0, although the balance had set both within one
step. Its branches gained 0.35 and 0.26 ns more than core_clk's from
placement estimates to routed parasitics. In shift mode one clock drives
both trees, and the AXI inputs' budget refers to the mean of all the
top's registers, so the late axi_clk registers lose hold there. The axi_clk
taps and the register block's gates now count 0.30 ns later in the
balance. This was tried at the tree stage only (mean 2.526 ns, partition
feeds 0.17 to 0.27 ns behind at the tree stage) and first routed in
run clean_1_1, where axi_clk came out at 2.647 ns against core_clk's
2.638 ns at the top.

3. Leaf buffers
===============

The tree builder drives every leaf with sg13g2_buf_16, whose sinks see
about 30 ps at the slow corner on placement estimates and under 40 ps at
the typical corner when routed. Each leaf now takes the smallest clock
buffer that keeps its sinks within 80 ps at the slow corner. A leaf that
spans more than 120 um keeps its buffer, because the partition's
gateway leaves across its SRAM belt read 40 ps before routing and
152 ps after it. The sizing comes before the trunk balance at the top.

================================  ==============  ==============
Figure                            release_1_0     with sizing
================================  ==============  ==============
Partition leaves sized            -               632 (501 buf_8, 131 buf_4)
Partition area, tree stage        929,376 um2     914,329 um2
Partition area, final             932,342 um2     916,724 um2
Partition insertion delay, slow   1.685 ns        1.674 ns
Partition final setup and hold    +0.421, +0.029  +0.395, +0.031 ns
Top leaves sized                  -               790 (snf_top_feeds), 591 with the span limit
Top clock slew, typical           132.2 ps        97.5 ps (snf_top_feeds)
================================  ==============  ==============

The partition's first ECO round of snf_part_leaves left one slew miss
(``u_reorder_sram/u_macro/A_ADDR[1]``, 0.61 ns against 0.60 ns), which
its own rerouting had made. The ECO now runs a second round on a new
extraction unless a level sets otherwise, and that round buffered the
SRAM input. The partition's sign-off items slack, clocks, electrical and
routing passed on snf_part_leaves.

4. Clock-net layers, second and third attempts
===============================================

4.1 Cause
---------

Every Metal1 to Metal3 shape that the rule counts on the partition's
final database of release_1_0 (228 shapes on 108 of 372 nets) was sorted
by what it joins.
220 of them lie at sg13g2_buf_16 pins.

=========================================================  ======  ====  ===============
Class                                                      Shapes  Nets  From the pin
=========================================================  ======  ====  ===============
Metal3 step from the pin's via stack to the net's Metal4   123     70    2.0 to 5.0 um
The same step on Metal2                                    34      30    2.0 to 4.9 um
Long runs along the delay SRAM's south edge                39      5     5.6 to 356 um
Other long runs, off every guide                           32      15    5.7 to 206 um
=========================================================  ======  ====  ===============

A Metal4 stripe lies over the pin in only 10 cases, so blocked Metal4 is
not the cause. The detailed router widens each guide to whole global
cells (7.2 um) and follows guides only by cost, so cutting the lower
guides to 1.5 um round the pin does not reach inside the pin's cell.
Track assignment puts the net's Metal4 on any track of that cell, and the
router steps to it on Metal3 or Metal2.

4.2 Trials and results
----------------------

Run snf_part_fences put Metal3 blockages over the global cells of each
tree pin, open only over the pin and 2 um round it, for global and
detailed routing, and removed them before fill (10,330 blockages round
1,776 pins). Run snf_part_tree kept those blockages and routed the 372
tree nets in a detailed-route pass of their own before any other net,
with every other net's guides set aside, so that the signals could not
take the Metal4 tracks beside the tree pins. This OpenROAD build has no
setting for the global cell size, and a finer grid forced on the
detailed router alone (2.4 um) raised the count to 366 in a trial on
the tree nets. Both runs routed the tree-stage database of release_1_0
with 4 threads. The counts use the rule's own procedures on 5_route.odb.

==================================  ============  ===============  ==============
Route stage of snf_part             release_1_0   snf_part_fences  snf_part_tree
==================================  ============  ===============  ==============
Shapes (limit 0)                    228           188              100
Nets with shapes                    108           80               74
Beyond 5 um, beyond 10 um           75, 68        105, 95          25, 12
Metal3 and Metal2 steps             122, 31       49, 34           42, 33
Long runs by the delay SRAM         33            not split        0
Worst setup                         +0.335 ns     +0.330 ns        +0.388 ns
Worst hold, misses                  -0.020 ns, 3  -0.147 ns, 7     -0.126 ns, 6
Antenna violations left             0             1 net            0
Run time                            43 min        54 min           56 min
==================================  ============  ===============  ==============

The third attempt removed the long runs and most Metal3 steps, but left
the Metal2 steps, which no blockage may close because other cells' pins
are reached through Metal2. Its six hold misses are scan paths whose
capture clock passes a belt gateway leaf, so the tree's own routes moved
the latency. Neither change went further than the route stage, and
neither is in the flow. With three attempts made, the rule stays open
in signoff/pending with the count of run clean_1_1, and the best route-stage
figure (100 shapes at the partition) is that of snf_part_tree.

5. Not run
==========

snf_top_feeds was not signed off in full and has no GDS of its own. The
axi_clk setting and the span limit of the leaves were not routed before
run clean_1_1. snf_part_fences and snf_part_tree did not run the top or the
finish stage, and ``make rule-counts`` was not run on them.
