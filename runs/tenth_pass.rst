========================================================================
Run record: tenth pass, tree nets routed again on the clock layers
========================================================================

1. Runs
=======

This pass is the fifth attempt at the clock-layer yield rule. It starts
from the flow of the ninth pass (branch ``route-tree-first``, "Run record:
ninth pass, clock tree routed alone on the clock layers"), whose build
left 18, 24 and 96 shapes but failed the partition's clock slew, and
takes up the three next steps named in its section 6. The flow of this
pass was made on branch ``route-tree-repair`` and merged into the main
branch (merge commit eaafca8). Trials ran the route stage's sessions by
hand, each with its own build folder.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
snf_part_tree_spacing         snf_part  clock tree    spacing rule for the tree nets in the tree pass (commit f0c5baf), route stage only
snf_part_tree_repair          snf_part  routed        tree repair session on the route database of snf_part_tree_spacing (6 threads)
snf_part_handoff_trial        snf_part  final         hand-off session on the final database of clean_1_5 (3 threads)
snf_part_eco_trial            snf_part  routed        finish stage of commit 60ae356 on the database of snf_part_tree_repair, stopped
snf_top_tree_spacing          snf_top   global route  route-stage sessions of commit 60ae356 with the spacing rule, on the global-route database of snf_top_tree_first (ninth pass) and the partition views of clean_1_5, stopped
snf_top_tree_repair           snf_top   global route  the same with commit 3b9519f, no spacing rule at the top
snf_top_feed_first            snf_top   tree pass     feed nets routed first in the signal session (branch ``route-feed-first``, commit d5a4910), on the tree-pass database of snf_top_tree_repair
clean_1_6                     both      synthesis     ``make signoff THREADS=8`` in a fresh clone, ending at commit 3b9519f (section 5)
============================  ========  ============  ==============================================================

2. Causes
=========

Two causes were named in the ninth pass:

- **Capacitance of long tree nets.** Routed alone first, the tree nets took
  the shortest tracks, and the signals then filled the tracks on both sides
  of them. ``belt_clock_gateway_net_5`` (1.06 mm) rose from 145.5 to
  172.2 fF and its register failed the partition's clock slew (167.9 ps
  against 150 ps).
- **Tree nets moved by later routes.** Every detailed route that runs in the
  signals' layer range (the signal pass, its antenna repair, the ECO)
  routes again the nets that a violation lies on, and may take a tree net
  down to Metal2 and Metal3. The feed nets to the partitions' clock pins
  routed with the signals on the global router's guides.

3. Changes
==========

- **Spacing rule** (``flow/lib/route_tree.tcl``). The partition's tree nets
  carry a non-default rule of twice the spacing on Metal4 and Metal5 in
  the tree pass, and keep it through the signal pass, so that signals stay
  one track further away. The top leaves it out (``tree_spacing_rule 0``
  in ``flow/snf_top/clock.tcl``, section 4).
- **Tree repair** (``flow/lib/route_repair.tcl``, ``reroute_tree_nets`` in
  ``flow/lib/clock_guides.tcl``). A session of its own after the signal
  session of the route stage, and again after the ECO of the finish
  stage, finds the tree nets with Metal1 to Metal3 wire beyond 2 um of a
  pin, removes their wiring and routes them again with Metal4 and Metal5
  as the only routing layers and guides cut to pin access. The other
  nets keep their wiring and guides; the router routes again only those
  that a violation lies on, in the same layer range. Antenna repair and
  fill follow in the same session.
- **Feed nets** (``flow/lib/route_detail.tcl``). The four feed nets to the
  partitions' clock pins get guides cut to pin access for the signal pass
  only; the global router's guides are put back before antenna repair.
- **Hand-off session** (``flow/lib/finish_handoff.tcl``). After the ECO and
  the tree repair, the final database, DEF, netlist, parasitics and
  reports are written in a session of its own. It reads the constraints
  after the final parasitics, because the port budgets are set from the
  registers' mean clock arrival when the constraints are read. On the
  final database of clean_1_5 it gave the same final timing as that
  build's finish stage (setup +0.723 ns, hold +0.031 ns, 0 electrical
  misses at the partition, run snf_part_handoff_trial); read before the
  parasitics, it had given -0.001 ns of hold.
- **Routing layers.** The block keeps the routing layers that were set
  last. The tree repair sets the signals' range back before it writes
  the database, and the finish stage and the hand-off session set the
  range themselves (section 4).

4. Trials
=========

**Spacing rule.** In snf_part_tree_spacing the tree pass ended with 0
violations, and the route stage with 0 router violations, setup +0.706 ns
and hold +0.006 ns (0 misses). The long tree nets' capacitance at the slow
corner, route stage:

======================================  =========  ==============  =====================
Net (route stage, slow corner)          clean_1_5  exp_tree_first  snf_part_tree_spacing
======================================  =========  ==============  =====================
``belt_clock_gateway_net_5``            152.5 fF   174.9 fF        114.3 fF
``clknet_7_92__leaf_core_clk_regs``     107.2 fF   138.5 fF        65.4 fF
======================================  =========  ==============  =====================

But the signal session moved 10 tree nets down (68 shapes, against 1 in
exp_tree_first), 15 of them on ``belt_clock_gateway_net_3``: with the
wider spacing, more of the signals' violations lay on tree nets.

**Tree repair.** On the route database of snf_part_tree_spacing, the
repair session (snf_part_tree_repair) found the same 10 nets, removed
their wiring and routed them again on Metal4 and Metal5 in about five
minutes: 182, 2, 1 and 0 violations after its four passes, 0 tree nets
left with Metal1 to Metal3 wire beyond pin access, 0 antenna violations,
and 0 shapes by the rule's own procedures. The route stage's timing did
not change (setup +0.706 ns, hold +0.006 ns, 0 misses). The other nets'
wiring stood: the router routed again only those that a violation lay
on.

**Routing layers.** The first finish trial on that database
(snf_part_eco_trial) and the first start of clean_1_6 routed the ECO's
nets on Metal4 and Metal5 only: the block keeps the routing layers that
were set last, and the repair session had set the clock layers for its
own route. The ECO's passes then stood at 3,650, 1,206 and 1,167
violations (with the spacing rule) and 3,344 and 1,094 (without it),
mostly Metal4 shorts, where the same ECO had ended at 0 after four
passes in exp_tree_first. Both were stopped. With the signals' range set
again, the ECO's passes went 932, 110, 90 and 0.

**The top.** With the spacing rule (snf_top_tree_spacing, 6 threads), the
top's signal pass took 20 min 28 s against 9 min 03 s without it
(exp_tree_first, 8 threads); one pass of the antenna-repair route held
one worker for 21 minutes; and the tree repair kept 2 violations into the
router's stubborn-tile passes, where the trial was stopped after more
than 10 minutes. The top's clock slew was 90.6 ps against 150 ps without
the rule, so the top leaves it out. Without it (snf_top_tree_repair),
the signal pass ended at 0 violations, the repair session routed 9 moved
tree nets again (36, 1 and 0 violations) and left 0, and the route stage
ended with 3 shapes, all on ``clknet_trunk_u_part0_feed``.

**Feed nets.** Three of the four feed nets climb to Metal4 0.42 um below
the partition's clock pin. The fourth, to ``u_part0``, runs 2.2 um of
Metal2 and climbs 2.25 um from the pin, 0.25 um beyond pin access. Routed
again alone on the routed trial database with its guides cut to 1.0 um,
it took the same path (0 violations): the four Metal3 tracks from 0.42 to
1.68 um below the pin carry runs of 150 to 420 um of four signal nets
along the partition's edge (``g_link[0].u_link/stat_blk_drops[3]``,
``[4]`` and ``[6]``, and ``part_data_a[73]``), which the signal pass
routed at the same time as the feed net. In snf_top_feed_first the signal
session routed the four feed nets first and alone, in its own layer
range, and the signals after them: all four climbed within pin access
and the top's route stage held 0 shapes. That change is on branch
``route-feed-first`` and not in the flow (section 7).

5. Clean build 1.6
==================

Build 1.6 (run clean_1_6) was made by ``make signoff THREADS=8`` in a fresh
clone with ``build`` linked to an empty folder, from 01:31 to 05:18 UTC. It
was started three times:

- with commit 60ae356. While the partition's route stage ran, the clone
  was moved to commit d06e567, which drops the spacing rule for the ECO;
  the partition's finish stage then ran with it and was stopped, because
  its ECO routed on the clock layers only (section 4);
- with commit 0066f87, which sets the routing layers in the finish stage;
  resumed at the partition's finish stage, whose ECO then converged, and
  stopped there when the top was given no spacing rule;
- with commit 3b9519f; resumed at the partition's route stage, which ran
  again because its files had changed, and ran to the end.

Synthesis, floorplan, placement and clock tree of the partition were made
once, in the first start, by files equal in all three commits. Every stage
of the top was made in the third start. Commit 3b9519f is the flow of the
main branch after this pass (merge commit eaafca8).

The route stage's tree repair found 10 moved tree nets at the partition
(182, 2, 1 and 0 violations; 0 left) and 4 at the top (16 and 0; 0 left).
The repair after the ECO found none at either level. The top's feed nets
all climbed within pin access in this build.

6. Results of clean build 1.6
=============================

Sign-off and the project's checks on the same build::

    SIGNOFF PASS snf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS snf_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing summary: 1 checks failed
    rule counts: checks passed
    level figures: checks passed
    SCAN PASS: 20 chains
    RESET-X PASS
    every marker of metal1_pin_Offgrid lies inside a nested kit SRAM

``make signoff`` ended with exit 2, because ``make flat-timing`` failed.

==========================================  ======================  ======================
Figure                                      clean_1_5               clean_1_6
==========================================  ======================  ======================
Clock-layer rule (part, top, assembled)     228, 496, 1,408         **0, 0, 0**
Padding and reserved Metal5 rules           0 and 0                 0 and 0
Route-stage shapes (part, top)              233, 496                0, 0
Partition sign-off                          PASS, 29 checks         PASS, 29 checks
Partition setup, hold                       +1.049, +0.061 ns       +1.028, +0.053 ns
Partition clock slew, port skew             140.7 ps, 0.401 ns      136.2 ps, 0.421 ns
Partition worst capacitance                 296.8 fF                299.4 fF (limit 300)
Partition power, IR drop (VDD)              55.9 mW, 0.257%         55.6 mW, 0.228%
Top sign-off                                PASS, 31 checks         PASS, 31 checks
Top setup, hold, output hold                +0.144, +0.093,         +0.112, +0.099,
                                            +0.079 ns               +0.082 ns
Top clock slew, port skew (core_clk)        98.9 ps, 0.366 ns       87.6 ps, 0.270 ns
Top worst capacitance                       298 fF                  298.7 fF (limit 300)
Top power with partitions, IR (VDD)         259.8 mW, 0.180%        258.2 mW, 0.194%
Placed cells (part, top)                    59,797, 52,698          59,786, 52,643
Flat timing, func slow setup                +0.022 ns               **-0.065 ns** (2 endpoints)
Flat timing, hold (fast)                    +0.031 ns               +0.027 ns
Level figures                               51.58%, 0 of 10,082,    51.55%, 0 of 10,082,
                                            1.099                   1.099
Scan shift, reset-x, nested DRC             pass                    pass
==========================================  ======================  ======================

The long tree nets' capacitance at the typical corner (``6_final_typ.spef``):

======================================  =========  ==============  =========
Net (final, typical corner)             clean_1_5  exp_tree_first  clean_1_6
======================================  =========  ==============  =========
``belt_clock_gateway_net_5``            145.5 fF   172.2 fF        115.5 fF
``belt_clock_gateway_net_6``            114.6 fF   154.1 fF        136.4 fF
``clknet_7_92__leaf_core_clk_regs``     102.4 fF   138.1 fF        74.0 fF
======================================  =========  ==============  =========

**The flat timing miss.** The two failing endpoints are reset-recovery
checks in ``u_part1``: ``u_core_rstsync/stage2_reg`` to
``u_part1/sweep_addr[1]_reg/RESET_B`` at -0.065 ns (func, slow; TNS
-0.130 ns). The top's check on the partition's views reads +0.422 ns for
the same path to ``u_part1/rst_n``. In the flat path the top drives the
partition's ``rst_n`` from ``fanout19365``, an ``sg13g2_buf_1`` with 8
loads, at 1.112 ns of slew, where the partition's constraints assume an
``sg13g2_buf_4`` driver at every input; inside the partition the reset
tree ends in ``place16067``, an ``sg13g2_buf_1`` that drives 299 fF at
1.88 ns of slew, and the register's recovery time at that slew is
0.947 ns. The same path read +0.257 ns in clean_1_5 and the reset path to
``u_part2`` +0.067 ns in exp_tree_first: the margin of this path has
moved by 0.3 ns from build to build with the top's placement. The cause
is structural (a weak driver at the partition's reset input that the
partition's budget does not see, and a weak last stage of the partition's
reset tree), and it is not fixed in this pass.

7. Not done, and next
=====================

- The flat timing miss (section 6) is open and stands in
  ``signoff/pending``. The fix belongs at its cause: a limit on the
  transition at the partitions' input pins in the top's constraints, equal
  to what the partition's budget assumes, so that the top's repair sizes
  the reset drivers; and a stronger last stage in the partition's reset
  tree. Neither is in the flow. A static timing trial on the final
  netlists and parasitics of clean_1_6 (func, slow, propagated clocks, the
  top's functional constraints; cells swapped in the timing graph only,
  wires as routed) read the path at -0.065 ns as the flat check does, at
  +0.558 ns with ``fanout19365`` as an ``sg13g2_buf_4``, and at +2.033 ns
  with ``u_part1/place16067`` an ``sg13g2_buf_4`` as well. The next worst
  reset-recovery paths then read +0.45 ns (``u_part2``) and +0.55 ns
  (``u_part3``).
- The feed-net change of snf_top_feed_first is on branch
  ``route-feed-first`` (commit d5a4910) and was tried at the top's route
  stage only. Clean build 1.6 did not need it, but the trial shows that
  the feed nets' count depends on which signals take the tracks beside
  the partition's pins.
- The route-stage database of clean build 1.6 (``5_route.odb``) carries
  Metal4 to Metal5 as the block's routing layers, because its tree repair
  ran before commit 3b9519f set them back. No later stage reads them:
  the finish stage sets its own.
- The spacing rule makes the router slower at the partition too: its
  signal pass took 22 min 22 s in clean_1_6 against 10 min 25 s in
  clean_1_5, 13 minutes of it in one pass held by one worker.
- Weak points that pass: the worst capacitance pins, 299.4 fF at the
  partition and 298.7 fF at the top (limit 300 fF), are signal nets; the
  top's setup margin is +0.112 ns.
