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

5. Clean build 1.7
==================

Build 1.7 (run clean_1_7) was made by ``make signoff THREADS=8`` in a fresh
clone with ``build`` linked to an empty folder. It was started twice:

- at 06:43 UTC with commit 8c0bf73. The partition was built from
  synthesis to its views (06:43 to 07:41) and signed off, and the top was
  built from synthesis to its final database (07:41 to 09:01). Its final
  reports read setup -0.013 ns on the same path as snf_top_view_limit, so
  the build was stopped during the top's sign-off;
- at 09:07 UTC with commit b5540b6, which differs from 8c0bf73 only in
  ``flow/lib/finish.tcl`` (and in documents). The finish stage is the only
  stage that reads that file, so ``make`` ran the partition's finish stage
  and the top's finish stage again, and then the sign-off and the
  project's checks, which ended at 10:32 UTC with exit status 0.

Every stage of the build was thus made by files equal to those of commit
b5540b6. The partition's final netlist is the same file as that of
clean_1_6 (same md5), in both starts; its finish stage in the second start
wrote the same final database, so its views were not written again. The
top's stages up to the route stage gave the same figures as
snf_top_view_limit, at 8 threads against 6, and its finish stage the same
figures as snf_top_eco_shortfall: setup read 0.127 ns below the first
round's estimate at the second round, which then repaired to 0.147 ns,
and the third round's extraction read +0.081 ns with no miss.

A second clean build (run clean_1_8) was started at 10:32 UTC in another
fresh clone at commit 255a3dc, whose flow files equal b5540b6's, to make
the build in a single start. It had not ended when this record was
written.

6. Results of clean build 1.7
=============================

Sign-off and the project's checks on the same build::

    SIGNOFF PASS snf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS snf_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing summary: checks passed
    rule counts: checks passed
    level figures: checks passed
    SCAN PASS: 20 chains
    RESET-X PASS
    every marker of metal1_pin_Offgrid lies inside a nested kit SRAM

==========================================  ======================  ======================
Figure                                      clean_1_6               clean_1_7
==========================================  ======================  ======================
Partition sign-off                          PASS, 29 checks         PASS, 29 checks
Partition setup, hold                       +1.028, +0.053 ns       +1.028, +0.053 ns
Partition clock slew, port skew             136.2 ps, 0.421 ns      136.2 ps, 0.421 ns
Partition worst capacitance                 299.4 fF                299.4 fF (limit 300)
Partition power, IR drop (VDD)              55.6 mW, 0.228%         55.6 mW, 0.228%
Top sign-off                                PASS, 31 checks         PASS, 31 checks
Top setup, hold, output hold                +0.112, +0.099,         +0.153, +0.101,
                                            +0.082 ns               +0.083 ns
Top setup path                              ``out_ready`` to        ``out_ready`` to
                                            ``u_outbuf``            ``u_outbuf/out_data[9]_reg``
Top clock slew                              87.6 ps                 102.6 ps
Top port skew, core_clk and axi_clk         0.270, 0.254 ns         0.314, 0.216 ns
Top worst capacitance                       298.7 fF                296.9 fF (limit 300)
Top power with partitions, IR (VDD, VSS)    258.2 mW, 0.194%,       258.3 mW, 0.181%,
                                            0.210%                  0.158%
Placed cells (part, top)                    59,786, 52,643          59,786, 53,653
Partition input pins above 0.5 ns           581 of 664              0 of 664 (limit 0.5 ns)
Flat timing, func slow setup                **-0.065 ns**           **+0.079 ns**
Flat timing, hold (fast)                    +0.027 ns               +0.027 ns
Flat timing, shift setup (slow)             passes                  +11.653 ns
Reset recovery into u_part0 to u_part3      -0.065 ns at u_part1    +0.982, +1.675, +0.358,
                                                                    +0.852 ns
Rule counts (part, top, assembled)          0, 0, 0 each rule       0, 0, 0 each rule
Level figures                               51.55%, 0 of 10,082,    51.62%, 0 of 10,082,
                                            1.099                   1.099
Scan shift, reset-x, nested DRC             pass                    pass
==========================================  ======================  ======================

The top's worst slew pin is an SRAM address pin (0.5877 ns against the
SRAM's own 0.5952 ns at slow); the worst partition input pin read
0.483 ns in snf_top_eco_shortfall, whose final database the build
repeats. The top has 1,010 more placed cells than in clean_1_6; its
placement repair alone inserted 451 more buffers (4,653 against 4,202).

Clean build 1.7 meets every exit criterion of the closure: SIGNOFF PASS at
both levels, flat timing in both modes at both corners, 0, 0 and 0 for
each yield rule at every level and assembled, the level figures, the
scan shift and four-state reset simulations and the nested DRC check,
all on the same build. Nothing stands in ``signoff/pending``.

The sign-off's record check compares the main figures with
``runs/signoff.csv``, which holds those of clean build 1.4; it passed at
both levels (within 2%), and the file was not renewed from this build.

The hand-off (``make handoff HANDOFF_RUN=clean_1_7``) first handed off
nothing: the partition's views were older than its final database, which
the second start had written again with the same content, so that
``make``, judging by content, had not written the views again. With the
abstract stage's stamp removed, ``make abstract-part`` wrote the views
again from the same database; every view file kept its md5, and the
hand-off then wrote 37 files for commit b5540b6 with a clean tree
(SNF Integration Notes, section 12).

7. Not done, and next
=====================

- Build 1.7 was made in two starts (section 5). Run clean_1_8 makes the
  same flow in one start; its result is not in this record.
- The partition's own nets keep the kit's transition limit of 2.507 ns:
  65 pins above 1.5 ns and 620 above 1.0 ns in clean_1_6, among them the
  last stage of its reset tree (``place16067``, an ``sg13g2_buf_1`` at
  299.4 fF and 1.88 ns). They pass sign-off and flat timing; a design
  limit below the kit's was not tried.
- The top's register block keeps chains of ``sg13g2_buf_1`` repair
  buffers on high-fanout enables (``u_regs/place14703`` to ``place14709``),
  whose delay moves with each extraction; the ECO now repairs with the
  measured shortfall, and the path read +0.153 ns at sign-off and
  +0.079 ns in flat timing, where sign-off's own extraction and the
  flow's differ by about 0.15 ns on it.
- The hand-off judges its views by date, the flow by content (section
  6); a stage that writes the same database again makes the hand-off
  refuse views that are current.
- Weak points that pass: the worst capacitance pins, 299.4 fF at the
  partition and 296.9 fF at the top (limit 300 fF), are signal nets; the
  top's setup margin is +0.153 ns, and flat timing's +0.079 ns.
