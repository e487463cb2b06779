========================================================================
Run record: thirteenth pass, layout of the credits RTL with timed clears
========================================================================

1. Runs
=======

This pass lays out the RTL of the block transfer rate mend and the reset
clear-path constraints (Run record: twelfth pass), which had not got past
the partition's route stage, and mends the three faults that stopped it:
the tree repair's stall, the partition's slow edges and the top's clear
path to ``out_valid``.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
snf_part_tree_rounds          snf_part  routed        a second round of the tree repair in the signals' layer range, all tree nets' guides cut to pin access (scratch script)
snf_part_tree_alone           snf_part  detailed      the moved tree nets routed alone on the clock layers with the other wires held, then the signals routed again with the tree held (scratch scripts)
snf_part_tree_alone_norule    snf_part  detailed      the first of those two sessions with the moved nets' spacing rule dropped
snf_part_tree_rule            snf_part  detailed      the route stage's tree repair as it stood, with the moved nets' spacing rule dropped (scratch script)
snf_part_eco_sizing           snf_part  routed        sizing-only setup repair on the routed trial database of snf_part_tree_layers, timer's estimate only
snf_top_valid_copy            snf_top   synthesis     top on views of the partition's tree stage, with the copy stage for ``out_valid``, to the clock tree
snf_top_north_density         snf_top   floorplan     the same with a placement density of 0.70, to global route
snf_top_tree_rounds           snf_top   detailed      two rounds of the tree repair in the signals' layer range on clean_1_9's top (scratch script)
clean_1_9                     both      synthesis     the layout of record: partition from the credits build's databases where their inputs are unchanged, top from synthesis
============================  ========  ============  ==============================================================

2. Tree repair
==============

The route stage's signal pass moved 12 of the partition's 390 tree nets
down to Metal2 and Metal3, and the tree repair that routes them again on
Metal4 and Metal5 did not converge (twelfth pass, section 5): with the
signals held to the clock layers in the same session, 261, 42 and 51
violations, then a pass on one thread for over 25 minutes. The trials of
this pass, each from the route stage's detailed-route database of run
snf_part_credits unless stated:

======================================================  ==========================  ==========================
Repair                                                  Violations after each pass  Tree nets left moved
======================================================  ==========================  ==========================
signals' layer range (snf_part_tree_layers)             231, 2, 1, 0                7
the same again on that result (snf_part_tree_rounds)    177, 2, 1, 0                the same 7
moved nets alone on the clock layers, other wires       303, 42, 51, 29, 29, then   0
held (snf_part_tree_alone, first session)               a stubborn-tile pass >3 min
signals routed again around the held tree               55, 55, 55 (stopped)        0
(snf_part_tree_alone, second session)
the first session without the moved nets' spacing       236, 8, 7                   0
rule (snf_part_tree_alone_norule)
the stage's repair without the moved nets' spacing      224, 8, 7, 0                0
rule (snf_part_tree_rule)
======================================================  ==========================  ==========================

Five of the 7 nets that went down in the signals' range run near the
middle belt's east end, where the belt gateways stand, with jogs of 1 to
21 um on Metal2 and Metal3. With the other wires held, 32 of the 51
violations lay on ``belt_clock_gateway_net_10``, 17 of them shorts with
Metal4 signal wires there, and 2 were shorts with a supply strap. The tree's rule of double
spacing on Metal4 and Metal5 (``flow/lib/route_tree.tcl``) left the
rerouted nets no way through; the finish stage's ECO already drops it for
its routes. The route stage's tree repair now drops it from the moved nets
only (commit b2c9ca7), which in the stage itself gave the same 224, 8, 7
and 0 violations and no tree net left moved.

The route stage is now four make stages with stamps of their own (global
route, tree pass, signal pass, tree repair), so that a change to one
session no longer reruns the others. With ``route.tcl`` changed, the
global route stage ran again from the credits build's clock tree
database and wrote a database byte for byte equal to the earlier one (md5
``6f3db61f8b057eae424fad11b6fa7f07``), so the tree and signal passes of
run snf_part_credits stood: their stamps were written from the inputs
that those passes had read, and make found them equal (section 5).

3. Partition timing
===================

The routed partition of snf_part_credits read -1.598 ns on the mask's
scaling path, from an ``sg13g2_sdfrbpq_1`` driving 0.275 pF with a
1.73 ns edge across the middle belt, and about 120 paths of the tracker's
window selects failed with it, through chains of ``sg13g2_buf_1`` and
``buf_2`` with 1 to 1.8 ns edges (TNS -80.69 ns). Those figures are the
route stage's own, before the finish stage's ECO. On that database a
sizing-only setup repair (snf_part_eco_sizing, the timer's estimate)
resized 42 cells and swapped 3 pin pairs and read +0.125 ns, so the ECO
was left as it is and the partition was finished with it.

In clean_1_9 the ECO took three rounds:

===========  ==============  ==================  ================  ====================================
Round        Setup, ns       Hold, ns            Electrical        Nets routed again
===========  ==============  ==================  ================  ====================================
eco_start    -1.598          -0.037 (1 miss)     53 misses         1,006 (44 drivers buffered)
round 2      -0.931          -0.026 (3 misses)   18 misses         1,021 (setup margin 0.986 ns)
round 3      +0.687          +0.016              2 misses          2 nets' drivers changed
final        +0.685          +0.029 (0 misses)
===========  ==============  ==================  ================  ====================================

Each round's detailed route ended at 0 violations. The ECO's routes moved
9 tree nets down, and its tree repair routed them again: 102, 10, 6 and 0
violations, no tree net left moved. The final reports, with the clear
arcs on, read +1.669 ns as the worst setup slack through the 6,225 reset
pins' clear arcs. The partition keeps the kit's transition limit of
2.507 ns on its nets; the ECO's electrical repair and sizing mended the
slow edges that the route stage showed.

4. Top: clear path to out_valid and the north strip
===================================================

At placement on the partition's tree-stage views the core reset's clear
reached ``out_valid`` through a tree of seven ``sg13g2_buf_16`` from the
synchronizer by the ``rst_n`` pin in the south-west corner, about 4 mm
away: -0.800 ns against the 2.757 ns that the stream's output budget
leaves after the edge (-0.912 ns to ``out_data[34]``). ``snf_rstsync`` now
has a second last stage for ``out_valid`` alone (parameter ``COPY``),
which samples the same first stage, so that both change at the same edge;
both carry ``keep``, or synthesis merges them. The top's floorplan locks
it and its bypass gates below the ``out_valid`` pin through global
placement. ``out_data`` and ``out_last`` count only where ``out_valid`` is
1 (SNF Specification, section 6.2), so their clears are false paths with
that reason in ``sdc/snf_top_clear.sdc``; flat timing's class is now
``core_to_out_valid``.

===========================  ===============  =========================================
Run, stage                   out_valid clear  Recovery into u_part0 to u_part3, ns
===========================  ===============  =========================================
snf_top_valid_copy, place    +0.816 ns        +1.470, +1.666, +1.139, +1.074 (ideal)
snf_top_valid_copy, cts      +1.170 ns        +0.633, +0.558, +0.426, +0.552
clean_1_9, dplace            +1.198 ns        +1.269, +2.164, +1.109, +1.055 (ideal)
===========================  ===============  =========================================

With the copy locked by the pin, the placer moved the synchronizer's
first and last stages to the north strip as well (about 2.3 mm east and
2.3 mm north of the ``rst_n`` pin); the pin's path to the first stage
keeps its 4.31 ns maximum delay, and the recovery figures above include
the longer way to the south strip.

The route stage's global route of snf_top_valid_copy kept 2,922
overflows, 2,299 of the 2,464 congested gcells with no capacity (over the
partitions), and 21 nets across an output SRAM. The merge's beat queues
(7,811 cells, 146,021 um2 of the merge against about 40,000 um2 of the
output buffer's logic) filled the gap between the output SRAMs at the
placement density of 0.60, and the placer spread the rest under the SRAMs
and past their outer ends. Global routes (snf_top_north_density, without
repair, 30 rounds):

==========================================  =======================================
Placement and adjustments                   Congested gcells (with no capacity)
==========================================  =======================================
0.60, Metal2 0.65, Metal3 0.50, no tree     1,177 (1,123)
0.60, Metal2 0.40, Metal3 0.30, no tree     2 (0)
0.70, Metal2 0.65, Metal3 0.50, no tree     25 (5)
0.70, Metal2 0.65, Metal3 0.50, tree,       538 overflows, 9 nets across an SRAM
route stage with repair
0.70, Metal2 0.40, Metal3 0.30, tree        3 (0)
0.70, Metal2 0.50, Metal3 0.40, tree        48 (20)
==========================================  =======================================

The top now places at 0.70 (``flow/snf_top/setup.tcl``) and its global
route takes adjustments of 0.40 and 0.30 on Metal2 and Metal3
(``before_global_route`` in ``flow/snf_top/eco.tcl``).

5. Clean build 1.9
==================

Run clean_1_9 was built with ``build`` linked to a folder under
``/var/cache`` in the main checkout, at commits b2c9ca7 (partition) and
3f32319 (top), with nothing uncommitted in ``rtl``, ``sdc``, ``flow``,
``signoff`` or the ``Makefile``. The partition's stages from floorplan to
the signal pass were taken from run snf_part_credits: their stamps hold
the md5 of every input, those inputs are equal to the files of these
commits (synthesis ran again and wrote the same netlist, and the global
route ran again and wrote the same database, section 2), and the stamps
of the tree and signal passes were written from those same inputs. The
tree repair, the finish stage, the GDS and the views ran in this build.
The partition's sign-off ran on it while the top was built. The routed
partition's picture, ``runs/snf_part_routed_clean_1_9.png``, was written by
``flow/lib/image.tcl`` with ``IMAGE_FROM=6_final`` and cut to 32 colors, as
``make images-routed`` does.

Partition sign-off (``signoff run signoff/snf_part.toml -j 4``): SIGNOFF
FAIL, 27 checks passed, 2 failed (clocks, record), 5 not applicable.
Signed-off setup +0.968 ns, hold +0.061 ns, power 56.874 mW.

=============  ======  ==========================================================
Check          Result  Figures
=============  ======  ==========================================================
slack          PASS    36 of 36 items
electrical     PASS    19 of 19 items
drc, lvs       PASS    3 of 3, 12 of 12 items
ir, power      PASS    2 of 2, 3 of 3 items
bench,         PASS    15 of 15, 8 of 8, 2 of 2, 24 of 24 items
coverage,
mutants,
gatesim
record         FAIL    wire length 2.934e6 um against 2.533e6 um in
                       runs/signoff.csv, which holds the figures of clean
                       build 1.4; the figures were not recorded again, since
                       the build fails ``clocks``
clocks         FAIL    port skew 0.818 ns at slow and 0.603 ns at typical, against
                       0.5 ns: ``u_tracker/read_pipe[1]_reg/CLK`` at 2.478 ns
                       against a mean of 1.66 ns; 53 and 17 of 1,128 port
                       registers over
=============  ======  ==========================================================

The late port registers are registers of the output band whose reset
comes from the ``rst_n`` pin (``u_tracker/read_pipe``, ``pass_count``,
``primed``) and output-band registers such as ``u_mask/valid_pipe``. Their
clock crosses the middle belt: on ``u_tracker/read_pipe[1]_reg`` the path
runs through ``clkbuf_6_43_0`` and ``clkbuf_7_86__f`` to
``belt_clock_gateway_8`` (``sg13g2_buf_16``, 0.280 pF across the belt) and
the leaf ``clkbuf_leaf_117`` (``sg13g2_buf_4``, sized down by the tree
stage's leaf rule), and arrives at 2.627 ns in the flow's extraction,
against 2.411 ns at the route stage: the ECO's tree repair routed
``clknet_6_43_0`` and ``clknet_7_86__leaf`` again without the spacing rule,
and their capacitance rose from 0.161 to 0.234 pF and from 0.179 to
0.219 pF. At the route stage this register already stood about 0.75 ns
after the mean, so the tree itself, built on this placement, puts these
registers late; clean build 1.7 read 0.421 ns with the same flow. The
tree stage does not balance port registers against their mean, and no
stage reports port skew. Both are open.

The late port registers sit under ten leaf buffers of the output band's
west part (x 300 to 700 um, y 1,460 to 1,630 um), all fed across the
middle belt. In the flow's own extraction their mean is 1.841 ns and 53
registers stand more than 0.45 ns after it; only 3 of those have a leaf
that arrives within 0.15 ns of the mean, and has a free load, within
60 um. Moving registers between leaves by ECO would therefore not mend
the skew: the branch itself must arrive about 0.35 ns earlier, which is
work for the tree stage (an early branch for those registers, as the SRAM
clock pins have, or a shorter way across the belt).

6. Top of clean build 1.9
=========================

The top was built from synthesis on the partition's final views, with the
placement density of 0.70 and the Metal2 and Metal3 adjustments of 0.40
and 0.30 (section 4):

================  ==================  =====================================================
Stage             Setup, hold (ns)    Notes
================  ==================  =====================================================
place             +0.408
dplace            +0.394              ``out_valid`` clear +1.198 ns (ideal clocks)
cts               +0.092, +0.050      ``out_valid`` clear +1.463 ns; recovery into the
                                      partitions +0.430, +1.098, +0.569, +0.339 ns (a
                                      probe on the tree database)
groute            -0.444, -0.012      68 overflows, no net across an SRAM
groute_repair     +0.205, +0.057
================  ==================  =====================================================

The signal pass went 26,551, 8,089, 6,809, 726, 17, 2, 2 and 0
violations, and its two antenna passes ended at 0. The tree repair found
7 of the top's 651 tree nets moved down (among them
``clknet_0_g_slice[1].u_frontend/snap_clk`` and two trunk taps) and went
14, 9, 8, 6, 6 and 6 violations (Metal3 spacing and shorts, and Metal4
spacing); its sixth pass, the router's first on stubborn tiles, ran for
over 30 minutes on those 6 and the build was stopped there. The top has
no spacing rule on its tree nets, so
the mend of section 2 does not apply there; the Metal3 violations lie
where the session's layer range (Metal4 and Metal5) gives the signals no
way out. The top's finish stage, sign-off, flat timing, rule counts,
level figures and scan simulation have not run on this build.

From the top's detailed-route database, the repair in the signals' layer
range with every tree net's guides cut to pin access (the scratch script
of snf_part_tree_rounds, run snf_top_tree_rounds) went 8 and 0
violations and left 3 of the 7 nets moved
(``clknet_3_5__leaf_u_regs/g_part[0].u_clkgate/gated_clk``,
``clknet_3_6_0_clknet_trunk_core_clk_south110_tap`` and
``clknet_pad22060``); a second round went 2 and 0 and left the same 3.

7. Open and not run
===================

- The partition's port skew (section 5) fails sign-off; the tree stage
  must bring the output band's west branch about 0.35 ns earlier, and no
  stage checks port skew yet. The tree-stage estimate already showed it
  (``u_tracker/read_pipe[1]_reg`` 0.62 ns after the mean of the port
  registers).
- ``runs/signoff.csv`` still holds the figures of clean build 1.4, so the
  partition's ``record`` check fails on wire length.
- The top's tree repair stalls on 6 violations in the clock layers'
  session, as the partition's did before its mend.
- No sign-off, flat timing or rule count of the top of this RTL. Release
  1.2 stays the signed-off layout.
- The flat-timing damage run with the clear arcs off (``make
  flat-timing-bad``) has not run on a layout.
