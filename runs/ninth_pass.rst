====================================================================
Run record: ninth pass, clock tree routed alone on the clock layers
====================================================================

1. Runs
=======

This pass is the fourth attempt at the clock-layer yield rule (the first
three are in "Run record: fourth pass, the 52% outline", section 3, and
"Run record: seventh pass, partition clock feeds and leaves", section 4). The flow of this pass is
on branch ``route-tree-first`` (commit f3b0d01) and is not in the main
flow, because the partition's clock slew fails on it (section 5). The
trials started from databases of clean build 1.5 (run clean_1_5); run
exp_tree_first started from an empty build folder.

=======================  ========  ============  ===================================================================
Run                      Level     From stage    Change
=======================  ========  ============  ===================================================================
snf_part_tree_alone      snf_part  routed        tree nets alone, other wiring and guides removed, Metal4 and Metal5 as the routing layers (trial, 4 threads)
snf_part_same_session    snf_part  clock tree    tree pass and signal pass in one session (commit 5cc14b9), stopped
snf_top_held             snf_top   tree pass     tree nets held as special nets in the signal session (commits 18a1a61, 5695aed), from a tree-pass database of commit 18a1a61
snf_top_tree_first       snf_top   clock tree    the flow of commit f3b0d01, route stage only, partition views of clean_1_5 (6 threads)
exp_tree_first           both      synthesis     ``make signoff`` of commit f3b0d01 in a fresh clone (section 5)
=======================  ========  ============  ===================================================================

2. Cause
========

The counts of clean build 1.5 were 228 shapes at the partition, 496 at
the top and 1,408 assembled. Every shape was sorted by the pin it lies
nearest to (final databases of clean_1_5):

==========================================  ========  =======
Shapes of restricted nets                   snf_part  snf_top
==========================================  ========  =======
Metal3 and Via3, up to 5 um from a pin      141       210
Metal2 and Via2, up to 5 um from a pin      27        96
Beyond 5 um of a pin                        60        190
At a pin of an sg13g2_buf_16                147       270
==========================================  ========  =======

The detailed router widens every guide to whole global cells (7.2 um)
and follows guides by cost only. Track assignment puts a tree net's
Metal4 on any track of the pin's global cell, and the router steps to it
on Metal3 or Metal2; where Metal4 is full, it runs on Metal3. Guides cut
to pin access, Metal3 fences and a first pass of the tree nets on all
layers each left the router free to choose those layers, and the best of
them still left 100 shapes.

3. Change
=========

The branch's route stage takes the layer choice away from the router: the tree
nets route first and alone, with Metal4 and Metal5 as the only routing
layers. The router then reaches each Metal1 pin by a stack of Via1 to
Via3 on the pin, inside the 2 um of pin access, and draws no Metal1 to
Metal3 wire. The other nets route after them on Metal2 to Metal5.

The trial snf_part_tree_alone showed the principle on the partition's
routed database of clean_1_5, with every other net's wiring and guides
removed: 372 tree nets routed in 178 s with 0 violations after five
passes, 0 um of Metal1 to Metal3 wire, and 0 shapes by the rule's own
procedures. The same trial on all layers, on the database of release
1.0 in the third attempt, had left 167 shapes.

Three things had to be settled before the change could run in the flow:

- A detailed router keeps its layer range and pin access from its first
  run to the end of the session. In snf_part_same_session, the signal
  pass that followed the tree pass routed from Metal4 too: its first pass
  stood at 65,236 violations at 30% after 18 minutes, and the run was
  stopped. The tree pass therefore runs in a session of its own
  (``flow/lib/route_tree.tcl``), and the signals in the next one
  (``flow/lib/route_detail.tcl``). Each reads the database that the one
  before wrote.
- The tree nets' guides are cut to pin access (``clip_clock_guides``) for
  the tree pass only, and the global router's guides are put back after
  it (commit 3c81776). Later sessions rebuild global routes from the
  guides, and with the cut ones antenna repair stopped with ANT-0015
  (Metal1 joined to Metal3 directly) in snf_top_held.
- A hardened block's clock pin lies on Metal2 at the block's edge, where
  a via stack stands on the block's obstruction: the first tree pass at
  the top left 20 shorts on the four feed nets. Nets with a block pin
  route with the signals, as before.

snf_top_held also held the tree nets as special nets during the signal
pass, so that the router could not move them. With commit 18a1a61, the
top's antenna repair after the signal route crashed in the global
router's access point lookup (``findPinAccessPointPositions``). With
commit 5695aed, which also cleared the held pins' access points, that
start passed, and antenna repair stopped with ANT-0015 (the cut guides,
settled above). The first start of exp_tree_first (commit 3c81776) then
crashed at the end of the partition's signal route, while the router
wrote access points (``updateDbAccessPoints``). Each crash read the access
points of pins on held nets, which the router does not renew for nets
that it does not route; that is the likely cause, and it was not traced
further. Holding was dropped (commit f3b0d01). The signal session's first
pass routes only nets without wiring, so the tree's wiring stands unless
a violation lies on it.

4. Results at the route stage
=============================

Counts by the rule's own procedures on each level's own route-stage
database (``5_route.odb``). The top of snf_top_tree_first read the
partition views of clean_1_5; that of exp_tree_first read its own.

==========================  ===============  ===============  ==================  ===============
Route stage                 clean_1_5        exp_tree_first   snf_top_tree_first  exp_tree_first
                            snf_part         snf_part         snf_top             snf_top
==========================  ===============  ===============  ==================  ===============
Shapes (limit 0)            233              1                23                  24
Worst setup                 +0.718 ns        +0.682 ns        -0.937 ns           -0.473 ns
Worst hold, misses          -0.026 ns, 2     -0.029 ns, 4     -0.012 ns, 2        -0.004 ns, 2
Router violations, end      0                0                0                   0
==========================  ===============  ===============  ==================  ===============

The top of clean_1_5 had 496 shapes at its route stage, a worst setup of
-0.836 ns and a worst hold of -0.002 ns (1 miss); the finish stage's ECO
closes both at every level. Global routing of the top ended with 110
overflows in exp_tree_first against 172 in clean_1_5; the tree pass
comes after global routing, and the two tops read different partition
views.

The partition's one shape is a Metal2 run on ``clknet_6_42_0_core_clk_regs``
that ends 6.2 um from a buffer output: the signal session moved that tree
net to clear a violation. At the top of snf_top_tree_first, 4 of the 23
shapes lie on the four feed nets to the partitions' clock pins, which the
tree pass leaves to the signals (Metal2 runs of 12.0 to 15.7 um, where
clean_1_5 had none: those nets no longer get guides cut to pin access),
and 19 on six tree nets that the signal session moved. At the top of
exp_tree_first, 8 of the 24 lie on the feed nets and 16 on three moved
tree nets (10 of them on ``clknet_0_g_slice[0].u_frontend/snap_clk``). Router violations after each pass are in the logs
``route_tree.log`` and ``route_detail.log`` of each level.

5. Run exp_tree_first
=====================

Run exp_tree_first was one ``make signoff THREADS=8`` in a fresh clone
with ``build`` linked to an empty folder, started six times. It stopped
once with DRT-0218 and once with a crash in the partition's route stage
(section 3), and was stopped three times when a fix that the top's
trials had found, or a comment, was committed. Each start resumed at the
partition's route stage; the stages before it were made once, by files
equal to those of commit f3b0d01.

The finish stage's routed-database ECO reroutes the nets whose pins it
changes and the nets that lie on its violations, with the signal layers.
At the partition it moved two tree nets and added 17 shapes:

============================  ==========  ================
Clock-layer rule, final       clean_1_5   exp_tree_first
============================  ==========  ================
snf_part                      228         18
snf_top                       496         24
Assembled                     1,408       96
============================  ==========  ================

16 of the partition's 18 final shapes lie on one net,
``clknet_6_43_0_core_clk_regs`` (550 um from ``clkbuf_6_43_0`` to
``belt_clock_gateway_0``), whose pins the ECO did not change: its detailed
route moved the net to clear a violation and ran it on Metal3. The other
two lie on ``clknet_6_42_0_core_clk_regs`` (from the route stage) and
``belt_clock_gateway_net_4``, whose pins the ECO moved. At the top the
ECO added no shape (24 before and after). The top's ECO ended at
-0.021 ns of setup and +0.080 ns of hold in the flow's own timing, where
clean_1_5 ended at +0.028 ns and +0.081 ns.

Sign-off of the partition on exp_tree_first:

======================  ==================  ====================================
Figure                  clean_1_5           exp_tree_first
======================  ==================  ====================================
Sign-off                PASS, 29 checks     **FAIL**: 28 pass, clocks fails
Clock slew (typical)    140.7 ps            **167.9 ps** (limit 150 ps)
Setup, hold             +1.049, +0.061 ns   +1.009, +0.053 ns
Port skew               0.401 ns            0.455 ns
Power, IR drop (VDD)    55.9 mW, 0.257%     55.9 mW, 0.259%
Placed cells            59,797              59,820
======================  ==================  ====================================

The slew miss lies on the weak point named since clean build 1.2: the
register that the belt gateway buffer ``belt_clock_gateway_5`` drives
over 1.06 mm of Metal4 and Metal5. The net's wire is as long as in
clean_1_5 (341 um of Metal4 and 719 um of Metal5, against 345 and 718),
but its extracted capacitance rose from 145.5 fF to 172.2 fF at the
typical corner (``6_final_typ.spef``). The pin that fails is
``reorder_a_rdata[10]_reg/CLK``. The design's total wire capacitance did
not change (379.1 pF against 378.9 pF), but some long tree nets gained
capacitance: ``belt_clock_gateway_net_6`` rose from 114.6 to 154.1 fF and
``clknet_7_92__leaf_core_clk_regs`` from 102.4 to 138.1 fF. The likely
cause, not yet shown by a coupling report, is that the tree nets, routed
alone first, take the shortest tracks through the design, and the
signals then fill the tracks on both sides of them.

The top's sign-off and the project's checks on the same build:

==========================  ==================  ====================================
Figure                      clean_1_5           exp_tree_first
==========================  ==================  ====================================
Sign-off, top               PASS, 31 checks     **FAIL**: 29 pass; electrical, levels
Capacitance, worst pin      298 fF              **300.6 fF** (limit 300), ``place12178/X``
Setup, hold (top)           +0.144, +0.093 ns   +0.103, +0.101 ns
Clock slew, port skew       98.9 ps, 0.366 ns   90.6 ps, 0.416 ns
Power (with partitions)     259.8 mW            260.3 mW
Placed cells (top)          52,698              52,846
Flat timing                 passes, +0.022 ns   **fails**: -0.021 ns (func, slow)
Level figures               pass                pass
Scan shift, reset-x         pass                pass
Nested DRC                  passes              passes
Rule counts                 228, 496, 1,408     18, 24, 96 (clock layers); 0 and 0 for the other two rules
==========================  ==================  ====================================

The top's ``levels`` check fails because the partition's sign-off fails.
The flat setup miss is the path ``s_axi_araddr[3]`` to
``u_regs/part_word[3][20]_reg/D``, the top's worst setup path since
clean build 1.2, 21 ps short (the top's own sign-off, with the
partition's views, reads +0.103 ns). The capacitance miss and the flat
miss lie on weak points that had 2 fF and 22 ps of margin in clean_1_5;
neither path is a tree net.

6. Not done, and next
=====================

The flow of this pass is not in the main flow: it trades the rule's count
for a clock slew miss at the partition, which the main flow passes
(140.7 ps). The main flow stays that of clean build 1.5. The next
attempt, on the branch:

- space the tree nets from the signals (a non-default rule of double
  spacing for the tree nets in the tree pass), and read the long tree
  nets' capacitance at the route stage against clean_1_5;
- cut the feed nets' guides to pin access for the signal session, as the
  main flow does, and put the global router's guides back before antenna
  repair;
- route the tree nets that the ECO moves again on the clock layers,
  in a session of their own after the ECO's detailed route.

