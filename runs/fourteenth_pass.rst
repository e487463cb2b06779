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
snf_part_signoff_eco          snf_part  finish        the finish stage with clock leaves for slow register clock pins and up to two further ECO rounds (commit 9111d66, tree repair of 64bde9b), on clean_1_10's route database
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

In clean_1_10 the top's tree repair went 70 and 26 violations, and its
third pass then ran on one thread for over 18 minutes (the partition
trial's ECO repair did the same on 15 violations). Both were stopped, and
the tree repair now ends after two passes (commit 64bde9b). The top's
route stage was resumed from its detailed-route database with that
change: the tree repair went 70 and 26 violations and left no tree net
moved, and the fix session went 26, 26, 26 and 0 in the signals' layer
range, with one tree net (``u_regs/clknet_pad22209``) moved down to
Metal3 beyond pin access (FLW 113).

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

5.2 Partition sign-off
----------------------

The partition's sign-off (``signoff run signoff/snf_part.toml -j 6
--record``, 42 minutes) gave SIGNOFF FAIL: 26 checks passed, 2 failed,
each on one pin, and the record was written again (``runs/signoff.csv``,
whose partition figures were those of clean build 1.4).

=============  ======  ============================================================
Check          Result  Figures
=============  ======  ============================================================
slack          PASS    setup +0.727 ns, hold +0.060 ns (36 of 36 items)
clocks         FAIL    port skew 0.339 ns at slow (``u_tracker/read_pipe[1]_reg``
                       at 1.995 ns, mean 1.657 ns), 0.298 ns at typical, 0 of
                       1,128 port registers over; clock slew 157.4 ps at typical
                       on ``spectra_a_rdata[30]_reg/CLK`` against 150 ps, 1 of
                       6,225 pins over
electrical     FAIL    ``u_fft/g_pair[0].g_sram.u_bf2i/u_delay/u_macro/A_DOUT[55]``
                       65.12 fF against 64 fF at slow, 17 of 19 items pass
drc, lvs       PASS    3 of 3, 12 of 12 items
ir, power      PASS    56.84 mW
bench, gatesim PASS    15 of 15, 24 of 24 items
coverage,      PASS    8 of 8, 2 of 2 items
mutants
=============  ======  ============================================================

The port skew mend holds: 0.339 ns against 0.818 ns in clean_1_9. The
two misses have causes of their own:

- ``spectra_a_rdata[30]_reg`` hangs on ``belt_clock_gateway_net_11``, the
  net from gateway 11 at the belt's east end to three leaf buffers about
  500 um north, where the tree builder left it on an upper net. Its edge
  is 188 ps at slow, where no other register pin exceeds 76 ps. The flow
  has no check on register clock edges against sign-off's 150 ps.
- The SRAM output drives ``memory_rdata[55]_reg`` 235 um away. The flow's
  own extraction reads 65.3 fF, and its final reports counted the miss
  (``1 slew and capacitance misses at final``), but the ECO's last round
  had already run, so nothing repaired it.

The finish stage now gives any register whose clock edge exceeds 0.14 ns
at slow a leaf buffer of its own, and the ECO runs up to two rounds past
its count while the last one changed the block (commit 9111d66). Run
snf_part_signoff_eco runs that finish stage on clean_1_10's route
database (section 6).

5.3 Top
-------

The top was built from synthesis on the partition's final views. Its
stages up to the route stage's detailed route ran at commit 429ca74, its
tree repair, fix session and finish stage at commit 64bde9b (section 3),
with make told to hold the partition's final files as they were (``-o``),
since the tree repair's change is also an input of the partition's
stages. Global routing ended with 23 overflows and no net across an SRAM.

===============  ==================  ==============================================
Stage            Setup, hold (ns)    Notes
===============  ==================  ==============================================
place            +0.274
dplace           +0.006
cts              +0.051, +0.046      mean insertion 2.587 ns slow, 1.185 ns fast
groute_repair    -0.079, +0.058
route            -0.641, -0.040      tree repair 70, 26; fix 26, 26, 26, 0
eco_start        -0.869, -0.040      final views, 7 electrical misses
round 2          -0.053, +0.078      12 electrical misses
round 3          -0.059, +0.080      0 electrical misses, the last round
final            -0.163, +0.080      0 electrical misses
===============  ==================  ==============================================

The ECO's tree repair went 6 and 8 violations and its fix session 8 to 0,
with no tree net moved down. The final reports read +0.732 ns through the
core reset's clear arcs (6,749 reset pins) and +10.051 ns through the AXI
reset's (1,216 pins). The setup miss lies on the AXI read decode, from
``s_axi_araddr[11]`` to ``u_regs/misc_word[22]_reg`` in the ``axi_clk``
domain, through an ``sg13g2_nand2_2`` driving 0.274 pF with a 1.34 ns
edge. The last round read -0.059 ns and repaired by its own estimate, and
nothing checked its result, which is the fault that the finish stage's
further rounds mend (section 6); the top of this build was finished before
that change.

A sign-off run of the top's timing alone (``signoff run
signoff/snf_top.toml --only slack,clocks,electrical -j 6``) read:

===========  ======  =======================================================
Check        Result  Figures
===========  ======  =======================================================
slack        FAIL    setup -0.008 ns at slow (the same path), 1 of 16,718
                     endpoints; 35 of 36 items pass
electrical   PASS    19 of 19 items
clocks       PASS    13 of 13 items, port skew 0.259 ns, clock slew 87.6 ps
===========  ======  =======================================================

The top's full sign-off, DRC and LVS among its checks, has not run.

6. Finish stage for the last pins
=================================

Run snf_part_signoff_eco ran the finish stage of commit 9111d66, with the
tree repair of commit 64bde9b, on clean_1_10's route database, in a build
folder of its own, and wrote views from it. At ``eco_start`` the new
check gave ``spectra_a_rdata[30]_reg`` a leaf buffer of its own (FLW 115),
and the ECO took four rounds:

===========  ==============  ==================  ================
Round        Setup, ns       Hold, ns            Electrical
===========  ==============  ==================  ================
eco_start    -2.247          -0.065              72 misses
round 2      -1.111          -0.002              20 misses
round 3      -0.648          +0.014              8 misses
round 4      +0.880          +0.025              2 misses, 1 net left
final        +0.878          +0.033              2 misses
===========  ==============  ==================  ================

Its tree repair went 152 and 15 violations and its fix session 15, 15, 15
and 0, with one tree net moved down (``belt_clock_gateway_5_feed_out``,
FLW 113). A sign-off run of timing alone (``--only
slack,clocks,electrical -j 6``):

===========  ======  =======================================================
Check        Result  Figures
===========  ======  =======================================================
slack        PASS    setup +1.096 ns, hold +0.066 ns
clocks       PASS    10 of 10 items; the register clock pin is mended
electrical   FAIL    ``u_reorder_sram/u_macro`` ``A_CLK`` and ``B_CLK`` at
                     0.649 ns against 0.595 ns (slow), 13 of 19 items pass
===========  ======  =======================================================

The capacitance miss of clean_1_10 is gone, but the reorder SRAM's clock
net now breaks the SRAM pins' slew limit at every corner. It is the net
that round 4 left (``1 left``): the miss handler sizes a clock net's
driver up to the root buffer and skips the net when the driver is one
already, so nothing repaired it. Why this net's edge rose in the trial and
not in clean_1_10 has not been looked into.

7. Open and not run
===================

- Neither level of this RTL is signed off. The partition of clean_1_10
  fails on two pins (section 5.2). The finish stage's change mends those
  two, and the trial then fails on the reorder SRAM's clock pins
  (section 6).
- The top of clean_1_10 misses setup by 0.008 ns at sign-off on one AXI
  path, which the finish stage's further rounds were written to catch but
  did not run on this top. Its full sign-off has not run.
- The top of clean_1_10 was built on the partition of clean_1_10, not on
  the trial's, and make at the last commit would rebuild the partition's
  finish stage and then the top from its floorplan: the results above are
  not those of a single clean build of the last commit.
- Flat timing (``make flat-timing``) was started on this build; only its
  session with the partition's views, function mode and slow corner had
  ended when this record was written. Its clear-path classes pass
  (``core_to_out_valid`` +1.136 ns, ``core_to_status_reads`` +17.59 ns,
  ``axi_to_axi_ports`` +4.817 ns, ``axi_to_core_snaps`` +0.570 ns), hold
  reads +0.214 ns, and setup fails by 0.158 ns on the AXI path of
  section 5.3. The flat sessions, the fast corner, the damage run
  (``make flat-timing-bad``), the yield rule counts, the level figures,
  the scan shift and reset simulations and the nested DRC check were not
  run on this build, and no routed picture of it was written.
- The SNF Interface Specification gives the edge at which ``BLOCKS``,
  ``TICK_DROP`` and ``MEDIAN`` count, but not that of ``BLK_DROP``
  (Run record: coverage and mutants, section 9.4).
- A copy of ``snf_regs`` without the status-read mask still passes case
  ``both_resets``, because the counters clear at the edge where the reset
  takes effect; the mask is covered only by the clear-arc timing.
