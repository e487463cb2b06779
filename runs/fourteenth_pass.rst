=========================================================================
Run record: fourteenth pass, port skew, tree repair and the top's early start
=========================================================================

1. Runs
=======

This pass mends the two faults that kept the layout of the credits RTL
(Run record: thirteenth pass) from sign-off: the partition's port skew and
the stall of the top's tree repair. A trial of building the top on the
partition's views from before its ECO was not kept.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
snf_part_gateway              snf_part  placement     the tree stage's gateway feeds (``flow/snf_part/clock.tcl``), on clean_1_9's placement, to the clock tree
snf_top_tree_fix              snf_top   detailed      the signal-range session after the tree repair (``flow/lib/route_fix.tcl``), on clean_1_9's top
snf_part_s17                  snf_part  synthesis     the partition of commit 097936a, to the route stage's last session; lost with its machine
snf_top_early_views           snf_top   synthesis     the top on the partition's views from its route stage (commit 097936a), to global route
clean_1_10                    both      synthesis     the layout of record, from an empty build folder
============================  ========  ============  ==============================================================

2. Port skew: the belt gateways
===============================

In run clean_1_9 the partition failed sign-off's port skew limit of
0.5 ns (0.818 ns at slow, 53 of 1,128 port registers over), with the late
registers behind the clock gateways at the middle belt's east end (run
record of the thirteenth pass, section 5). The tree stage puts a buffer,
the belt gateway, on each tree net that crosses the belt, so that the
wire runs round the belt's end; the tree builder never saw that detour,
and the registers behind the twelve gateways came 0.31 to 0.54 ns after
the block's mean arrival at the tree stage's estimate, and up to 0.80 ns
for single port registers.

The tree stage now feeds each gateway from an earlier net of the tree
(``after_early_branch`` in ``flow/snf_part/clock.tcl``, called by
``flow/lib/cts.tcl`` after the SRAMs' early branch). For each gateway it
takes the mean arrival of the registers below it; where that lies more
than 0.10 ns from the block's mean, it puts a buffer of its own,
``<gateway>_feed``, on the ungated tree net whose estimated arrival is
earlier by that difference, and moves the gateway's input there. Three
rounds move a feed again with its measured delay, and a tree buffer left
without loads is removed.

Run snf_part_gateway, tree stage on clean_1_9's placement (slow corner,
placement estimates with the flow's clock wire model):

=======================================  ==================  ==================
Figure                                   Without feeds       With feeds
=======================================  ==================  ==================
gateways' register means after the       +0.31 to +0.54 ns   -0.09 to +0.03 ns
block's mean
latest port register after the mean      +0.80 ns            +0.35 ns
tree buffers removed (left unloaded)     none                6
setup, hold after the tree               n/a                 +0.234, +0.050 ns
mean insertion delay, slow and fast      n/a                 1.726, 0.833 ns
=======================================  ==================  ==================

The tree stage took 7 minutes. The port skew itself is judged only by
sign-off on the routed and extracted partition (section 5).

3. Tree repair stall and the signal-range fix
=============================================

The top's tree repair in clean_1_9 went 14, 9, 8, 6, 6 and 6 violations
and then ran over 30 minutes on the same 6, two tree pins beside signal
wires on Metal3 which a session that routes on Metal4 and Metal5 alone
cannot move (run record of the thirteenth pass, section 6). The route
stage now ends the tree repair after five passes at most
(``-droute_end_iter`` of at most 4 in ``flow/lib/route_repair.tcl``) and
writes ``5_4_repair.odb``. A new session, ``flow/lib/route_fix.tcl``, reads
the repair's report: where it lists any violation, or where no report was
written, the detailed router runs once more in the signals' layer range,
with every tree net's guides cut to pin access and lifted to the clock
layers, so that it moves the signal wires; it writes ``5_route.odb``, the
route stage's parasitics and reports, and warns (FLW 113) of any tree net
that it moved down. The finish stage runs the same two sessions after its
ECO.

Run snf_top_tree_fix, the new session on clean_1_9's top after its
stalled repair: 6, 6, 6 and 0 violations, no tree net moved down, 12
minutes.

In run snf_part_s17 the partition's tree repair moved 10 of 395 tree nets
back to the clock layers in passes of 174, 6, 3, 3 and 0 violations, with
no tree net left moved; its antenna pass then left 4 violations (203, 9,
8, 4 and 4), which is the case the new session serves. That run's machine
was replaced while the session ran, and its result was not seen.

4. The top on early views
=========================

Run snf_top_early_views built the top's stages up to routing on views of
the partition written from its route stage, before its ECO, so that the
top could be placed and routed while the partition's finish stage ran.
Each corner's view was written in a session of its own. The trial was
stopped after global routing, and the change was taken out of the flow.

Before the ECO, the partition's reset tree drives its recovery pins with
slow edges (``fanout9806``, an ``sg13g2_buf_1`` with a 1.437 ns edge at the
route stage), and its own path from ``rst_n`` missed recovery by 0.144 ns.
The view written from that database asks for ``rst_n`` 4.288 ns ahead of
the clock edge. The top's repair then spent its moves on the four
partition ``rst_n`` pins, which it cannot mend, and left its own reset tree
to the front ends unrepaired:

==========  ===============================  ===================================
Stage       clean_1_9 (final views)          snf_top_early_views
==========  ===============================  ===================================
dplace      +0.394 ns                        -0.852 ns (``u_part3/rst_n``)
cts         +0.092 ns, hold +0.050 ns        -1.455 ns, hold +0.050 ns
groute      -0.444 ns                        -1.233 ns
==========  ===============================  ===================================

At the tree stage the worst path ran from the core reset synchronizer
through a chain of ``sg13g2_buf_1`` and ``buf_2`` into
``g_slice[0].u_frontend`` (recovery, -1.455 ns), and the repair reported
``Unable to repair all setup violations`` after 235 moves on
``u_part3/rst_n``. A view that is to stand in for the final one must carry
the final reset timing, so the top again waits for the partition's final
views.

5. Clean build 1.10
===================

Run clean_1_10 was built from an empty build folder under ``/var/cache``
in the main checkout. The partition was built by ``make finish-part``
at commit 097936a, whose partition stages, views and GDS are equal to
those of the later commits (only the top's stages and the Makefile's
stamp recipe changed after it), and its views by ``make abstract-part``
at commit 429ca74. The top was built from synthesis on the final views.

5.1 Partition
-------------

The tree stage repeated run snf_part_gateway exactly (the same twelve
feeds, six buffers removed, setup +0.234 ns, hold +0.050 ns). Global
routing ended with no overflow and no net across an SRAM. The route
stage's sessions went as below.

==============  =====================================================  ===========================
Session         Violations after each pass                             Tree nets moved down
==============  =====================================================  ===========================
tree            1,932, 37, 12, 2, 0
signals         18,119, 2,672, 1,736, 103, 4, 0; antenna passes        10 of 395
                864, 67, 38, 0 and 109, 20, 12, 0
tree repair     174, 6, 3, 3, 0; antenna pass 203, 9, 8, 4, 4          0 left
fix             4, 4, 4, 0                                             0
==============  =====================================================  ===========================

The route stage read -2.247 ns on the mask's scaling path and -0.065 ns
of hold (4 misses). The finish stage's ECO took three rounds:

===========  ==============  ==================  ================  ===================
Round        Setup, ns       Hold, ns            Electrical        Nets changed
===========  ==============  ==================  ================  ===================
eco_start    -2.247          -0.065 (4 misses)   71 misses         1,134
round 2      -1.353          -0.006 (1 miss)     17 misses         1,471 (margin 1.411)
round 3      -0.177          -0.079 (2 misses)   2 misses          166 (margin 1.001)
final        +0.555          +0.032 (0 misses)
===========  ==============  ==================  ================  ===================

The ECO's routes moved 8 tree nets down; its tree repair went 36, 10, 10
and 0 violations and left none moved, so the fix session had nothing to
do. Round 3's worst path ran from ``tick_count[4]_reg`` to
``u_ctrl/block_count[127]_reg`` through an ``sg13g2_nor2_1`` driving
0.122 pF with a 1.569 ns edge, which round 3 sized up.

The port registers' clock arrivals, in a probe of the final database
with the flow's slow extraction (the 1,122 registers that an input port
reaches or that reach an output port through logic alone), stand within
+0.297 and -0.220 ns of their mean of 1.818 ns. The same registers in run
clean_1_9 reached 0.786 ns after the mean in the flow's extraction. The
final views give a mean register insertion delay of 1.624 ns at slow,
1.081 ns at typical and 0.774 ns at fast.
