========================================================================
Run record: eleventh pass, input transition at the partition pins
========================================================================

1. Runs
=======

This pass takes up the flat timing item that clean build 1.6 left open
(Run record: tenth pass, tree nets routed again on the clock layers,
sections 6 and 7), and merges the feed-net change of that pass's trial
snf_top_feed_first. Trials ran with their own build folders and thread
counts, beside the clean build.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
snf_top_pin_slew              snf_top   final         static timing of the final top of clean_1_6: slew at every partition input pin (4 threads)
snf_top_limit_place           snf_top   placed        ``repair_design`` on the placed top of clean_1_6 with views carrying 0.5 ns and 0.3 ns input transition limits (4 threads each)
snf_part_slew_count           snf_part  final         count of pins over 1.5, 1.0 and 0.75 ns on the final partition of clean_1_6 (3 threads)
snf_top_view_limit            snf_top   floorplan     every top stage on the views of clean_1_6's final partition, written again with the limit (commits 6ca4dbe and 8c0bf73, 6 threads)
snf_top_eco_shortfall         snf_top   routed        finish stage of commit b5540b6 on the route database of snf_top_view_limit (6 threads)
clean_1_7                     both      synthesis     ``make signoff THREADS=8`` in a fresh clone, started at commit 8c0bf73 and resumed at b5540b6 (section 5)
============================  ========  ============  ==============================================================

2. Cause
========

The partition is closed with an ``sg13g2_buf_4`` driving each input, and
its Liberty views are written without a driving cell: each check in a view
is a single value, taken at an ideal edge. The kit's own transition limit
is 2.507 ns, so the top's repair left slow edges at the partitions' pins,
and the views did not see them.

On the final top of clean_1_6 (snf_top_pin_slew, slow corner, functional
constraints, propagated clocks), 651 of the 664 partition input pins had
an edge above 0.15 ns, 581 above 0.5 ns and 438 above 0.75 ns; the worst
were ``u_part3/cfg_mark_thr[0]`` at 2.07 ns and ``u_part1/in_data[28]`` at
1.90 ns. The reset path that failed flat timing is the most sensitive of
them: at 1.112 ns on ``u_part1/rst_n`` it read -0.065 ns flat against
+0.422 ns on the views, and +0.558 ns with the top's driver swapped for an
``sg13g2_buf_4`` in the timing graph (Run record: tenth pass, section 7).
The views' error is thus about 0.6 ns at that edge.

The partition's own reset tree ends in an ``sg13g2_buf_1`` at 299 fF and
1.88 ns. The partition's sign-off passes it, as the kit's limit allows;
on the final partition of clean_1_6 (snf_part_slew_count) 65 pins lie
above 1.5 ns, 620 above 1.0 ns and 1,566 above 0.75 ns. The partition is
left as it is in this pass (section 7).

3. Changes
==========

- **Transition limit in the views** (``flow/lib/abstract.tcl``, commits
  b4f4c24 and 6ca4dbe). After ``write_timing_model``, the abstract stage
  writes ``max_transition : 0.5`` into the pin group of each input port
  of the partition, in every corner's view, and stops with FLW-0072
  unless each port has exactly one pin group. The supply pins, which the
  views list as inputs too, get none; the first version counted 168 pin
  groups against 166 ports and stopped, as it should. A copy of the slow
  view with ``rst_n`` turned into an output stopped it with FLW-0072 (no
  input pin group for port rst_n). The top's repair then treats the
  limit like any other, and the top's sign-off checks it at every
  partition pin, since it reads the same views (SNF Integration Notes,
  section 3.3).
- **Feed nets first** (merge commit c1b4a97 of branch
  ``route-feed-first``). The top's four feed nets to the partitions'
  clock pins are routed first and alone in the signal session, so that
  signal runs along a partition's edge cannot take the Metal3 tracks
  beside a feed pin (Run record: tenth pass, section 4). The partition
  has no feed nets, and its route is unchanged.
- **Parasitics after SRAM detours** (``flow/lib/route.tcl``, commit
  8c0bf73). The route stage's detour buffers beside an SRAM are made in
  the database directly. The parasitics estimator marks their nets as
  changed, and the global-route estimate keeps the marks, so the next
  repair stopped with EST-0104 (inconsistent parasitics state) in the
  first start of snf_top_view_limit, the first top run in which a detour
  buffer was made. When a detour buffer is made, the stage now runs a
  placement estimate, which clears the marks, before the global-route
  estimate.
- **ECO margin from the measured shortfall** (``flow/lib/finish.tcl``,
  commit b5540b6). Each ECO round after the first repairs setup to the
  level's margin plus the amount by which the new extraction read the
  setup slack below the last repair's own estimate, and one more round
  follows a round that changed the block (section 4). The partition's
  second round changes nothing, so its ECO is as before.
- The guide set-aside and the unrouted-net check that
  ``flow/lib/clock_guides.tcl`` repeated are two procedures
  (``guides_aside``, ``require_routed``).

4. Trials
=========

**Limit value.** On the placed top of clean_1_6 (snf_top_limit_place),
``repair_design`` with views carrying 0.5 ns found 533 slew violations
and inserted 564 buffers on 533 nets in 8 s, leaving 12 pins over the
limit: the scan controls, which are constant in the flow's mode and are
repaired after the tree (``repair_electrical``). At 0.3 ns it inserted
643 buffers on 606 nets. Placement slack stayed at +0.641 ns in both.
0.5 ns is taken: it bounds the views' error on the reset path at about a
quarter of a nanosecond, and leaves the top's later repairs some room
before the sign-off's check.

**The top with the limit** (snf_top_view_limit). Every top stage ran
again on the views with the limit. The first start stopped at the route
stage's repair with EST-0104, after one SRAM detour buffer (section 3);
the second ran to the end. Against clean_1_6:

======================================  ======================  ======================
Figure (flow reports, slow corner)      clean_1_6               snf_top_view_limit
======================================  ======================  ======================
Placement repair: slew violations,      357; 4,202 buffers on   735; 4,653 buffers on
buffers                                 1,061 nets              1,438 nets
Setup after placement, after the tree   +0.641, +0.363 ns       +0.657, +0.320 ns
Setup at global route, after repair     +0.266, +0.165 ns       +0.150, +0.095 ns
Setup after detailed routing            -0.420 ns               -0.148 ns
ECO start, second round, final          -0.384, +0.023,         -0.110, -0.068,
                                        +0.023 ns               -0.013 ns
Partition input pins above 0.5 ns       581 of 664              0 of 664 (worst 0.483 ns)
======================================  ======================  ======================

The top's sign-off of timing on that final database (``signoff run
--only corners,parasitics,slack,clocks,electrical``) passed: setup
+0.136 ns, hold +0.083 ns, and electrical 19 of 19 items, the limit at
every partition pin among them. Flat timing failed by 0.012 ns at func,
slow (2 endpoints), on a path that does not touch a partition:
``s_axi_arvalid`` to ``u_regs/misc_word[30]_reg/D``, through seven
``sg13g2_buf_1`` and ``sg13g2_buf_2`` repair buffers
(``u_regs/place14703`` to ``place14709``) of about 0.9 to 1.1 ns each on
the register block's read-enable fan-out. The reset-recovery paths into
the four partitions, which clean_1_6 failed, read +0.97, +1.663, +0.345
and +0.84 ns. Sign-off reads the same path at +0.136 ns with its own
extraction; the flow's final report read -0.013 ns, as flat timing did.

The route stage's setup repair did not see the path, which lay above its
0.2 ns margin at global route. The ECO found it after extraction and
sized it to its 0.02 ns margin by its own estimate in each round: the
first round ended at +0.059 ns and the second round's extraction read
-0.068 ns; the second ended at +0.073 ns and the final reports read
-0.013 ns. The nets of the chain are long and their drivers weak, so the
estimate of the changed nets fell short each time by more than the
margin.

**The ECO with the measured shortfall** (snf_top_eco_shortfall). The
finish stage of commit b5540b6, on the same route database: the first
round as before (-0.110 ns at its start, 5 cells sized up, 455 hold
buffers); the second round's extraction read -0.068 ns, 0.127 ns below
the first round's estimate, and repaired setup to 0.147 ns; the third
round's extraction read +0.081 ns with no miss (0.077 ns below the second
round's estimate) and changed nothing. The final reports read setup
+0.067 ns, hold +0.080 ns and 0 electrical misses. On that database:

- flat timing passes: func slow setup +0.079 ns (``out_ready`` to
  ``u_outbuf/out_data[9]_reg``), func fast hold +0.027 ns, shift slow
  setup +11.653 ns and hold +0.112 ns, shift fast hold +0.027 ns; the
  reset paths into the partitions +0.982, +1.675, +0.358 and +0.852 ns;
- ``make rule-counts`` passes, with 0 for each rule at every level and
  assembled.
