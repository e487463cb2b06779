=====================================================
Run record: sixth pass, top electrical and ECO reroute
=====================================================

1. Runs
=======

The top of run snf_top_closure failed sign-off on routing, lvs and
electrical, and the routed database before its ECO had neither router
violations nor a short. This pass found why the ECO spoiled it and why
slew and capacitance misses reached the routed database, and tried the
fixes on the top alone before the release run.

=================  =======  ==============================================================
Run                Level    Build
=================  =======  ==============================================================
snf_top_margins    snf_top  the flow of commit 483d140 from the clock tree database of run
                            snf_top_closure, on the partition views of run
                            snf_part_closure, route and finish stages only, 6 threads
snf_top_sizing     snf_top  the flow of commit 695b42f from the routed database of run
                            snf_top_margins, finish stage only, 6 threads
=================  =======  ==============================================================


2. Cause
========

2.1 ECO reroute
---------------

The finish stage of run snf_top_closure mended one hold miss of 1 ps with
165 hold buffers, and then routed 1,979 nets again::

    [INFO RSZ-0032] Inserted 165 hold buffers.
    [INFO FLW-0066] 49603 unchanged cells held in place for the ECO legalization, 0 of them returned to their routed positions
    [INFO FLW-0082] 2007 moving cells padded by one site on each side
    [INFO FLW-0060] 1979 nets changed by the ECO

The ECO holds every cell that it neither added nor resized, except antenna
diodes, because diodes that antenna repair adds after routing may stand
beside a padded cell. The 1,644 diodes that the top places beside the
partitions' pins before global routing were left free with them. Each
moving cell gets one free site on each side, so every such diode that
abutted a neighbour moved, and its net was routed again. These nets end at
the partitions' pin rows, where the router left the short of
``g_link[1].u_link/stat_blk_drops[0]`` and the nets that sign-off found
over their slew and capacitance limits.

2.2 Misses reaching the routed database
---------------------------------------

Before the ECO, the routed database of run snf_top_closure had 24 misses,
none of them seen by repair at global route. They are small overshoots on
long nets, which detailed routing made up to 30% heavier than the global
route's estimate::

    u_merge/write_data[1]_reg/D                    2.51    2.66   -0.16 (VIOLATED)
    u_outbuf/u_outbuf_sram_lo/u_macro/A_DIN[16]    0.60    0.65   -0.06 (VIOLATED)
    place12183/X                                   0.30    0.39   -0.09 (VIOLATED)
    u_median_a/part_valid_reg/Q                    0.30    0.37   -0.07 (VIOLATED)


3. Fix
======

- The routed-database ECO holds the diodes beside the partitions' pins
  (``edge_diode_*``) like any other unchanged cell. Diodes that antenna
  repair added stay free.
- Repair at global route of the top works to 20% of slew and 30% of
  capacitance margin (``route_limits`` in ``flow/snf_top/eco.tcl``).
- Repair at global route of the top aims at 0.10 ns of hold. It reached
  0.090 ns before it stopped (RSZ-0064), and 0.040 ns after legalization,
  against 0.037 ns in run snf_top_closure, so this change gained nothing.
- With fewer nets rerouted, the ECO repairs the top's electrical misses
  again (``eco_electrical`` back at its default).


4. Result
=========

The figures of the flow's own reports are compared below.

=======================================  ===============  ===============
Figure                                   snf_top_closure  snf_top_margins
=======================================  ===============  ===============
Electrical misses found at global route  4 slew, 7 cap    28 slew, 56 cap
Buffers from that repair                 11               78
Routed setup, hold (ns)                  +0.044, -0.001   +0.058, +0.010
Electrical misses, routed                24               8
ECO hold buffers                         165              89
ECO moving cells, nets routed again      2,007, 1,979     159, 210
ECO electrical repair                    off              5 nets buffered,
                                                          2 at partition
                                                          pins left
Final setup, hold (ns)                   -0.132, +0.059   +0.037, +0.076
Electrical misses, final                 97               3
Router violations, final                 14               0
Cell area at the top (um2)               869,851          873,527
=======================================  ===============  ===============

The top's cell area grew by 3,676 um2, which adds 0.03 points to the
utilization of the level figures (52.04% in run snf_top_closure).

Sign-off of run snf_top_margins (``signoff run signoff/snf_top.toml -j 6``,
27 minutes, with the partition's sign-off of run snf_part_closure) passed
routing, lvs, slack, clocks, drc, ir and the rest, and failed electrical
alone::

    FAIL  electrical   17 of 19 items passed, 241 s
    PASS  routing      6 of 6 items passed, 736 s
    PASS  lvs          11 of 11 items passed, 1194 s
    SIGNOFF FAIL snf_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

    capacitance/func/slow_1p08V_125C  3 pins over; worst u_regs/place13005/X 318.6 fF (at most 300), place16053/X 315.1 fF (at most 300)

Its slack was +0.092 ns for setup at slow (``out_ready`` to the output
registers) and +0.048 ns for output hold at fast, clock slew 132.2 ps and
IR drop 0.252% (VDD) and 0.191% (VSS).

The three drivers are ``sg13g2_buf_1`` cells, whose limit is 300 fF. Two
drive partition pins, which the ECO leaves unbuffered. The third,
``u_regs/place13005``, was within its limit in the routed database and
over it after the ECO. The ECO therefore sizes up a buffer that drives a
capacitance miss (``sg13g2_buf_1`` to ``sg13g2_buf_2`` and so on), which
keeps its net and its route and also serves nets that join a partition
pin, and the top runs a second round on a new extraction.


5. Buffers sized in the ECO
===========================

Run snf_top_sizing finished the routed database of run snf_top_margins
again with the sizing rule and two rounds::

    [INFO FLW-0083] 8 slew and capacitance misses at eco_start
    [INFO FLW-0084] electrical misses on 7 nets: 0 clock drivers and 4 buffers sized up, 0 SRAM inputs and 3 drivers buffered, 0 left
    [INFO FLW-0060] 212 nets changed by the ECO
    [INFO FLW-0083] 1 slew and capacitance misses at eco_round_2
    [INFO FLW-0084] electrical misses on 1 nets: 0 clock drivers and 1 buffers sized up, 0 SRAM inputs and 0 drivers buffered, 0 left
    [INFO FLW-0060] 17 nets changed by the ECO
    [INFO FLW-0041] final: WNS 0.039 ns, TNS 0.00 ns
    [INFO FLW-0043] final: worst hold 0.080 ns, 0 hold misses
    [INFO FLW-0083] 0 slew and capacitance misses at final

The router ended both rounds with no violation. The top's sign-off
(``signoff run signoff/snf_top.toml -j 6``, 26 minutes, with the
partition's sign-off of run snf_part_closure) passed::

    SIGNOFF PASS snf_top: 31 passed; not applicable: frozen, rebuilt, faults

Its least slack of each kind is listed below.

=====================================  ==========  =====================================================
Check                                  Slack, ns   Path
=====================================  ==========  =====================================================
Setup, func, slow                      +0.094      ``out_ready`` to ``u_outbuf/out_data[54]_reg/D``
Hold, func, fast                       +0.106      a frontend register to a scan input
Output hold, func, fast                +0.051      ``u_outbuf/out_data[55]_reg`` to ``out_data[55]``
Output hold, shift, fast               +0.019      the same path
Hold, shift, fast                      +0.046      ``s_axi_wdata[20]`` to ``u_axi_slave/write_data[20]_reg``
=====================================  ==========  =====================================================

Clock slew was 132.2 ps, port skew 0.337 ns (core_clk) and 0.211 ns
(axi_clk) at slow, IR drop 0.252% (VDD) and 0.191% (VSS), and power
280.6 mW.

The project's checks on the same build (partition of run snf_part_closure,
top of run snf_top_sizing) gave the results below.

==============  =======  ==========================================================
Check           Result   Figures
==============  =======  ==========================================================
flat-timing     fail     func slow setup -0.306 ns (62 endpoints, ``out_ready`` to
                         the output registers), hold -0.086 ns at fast (output hold
                         at ``out_data``); shift setup met, hold -0.088 ns at fast
rule-counts     fail     clock layers 230, 395 and 1,315 shapes (partition, top,
                         assembled); padding and reserved Metal5 tracks 0
level-figures   fail     utilization 52.07%; 495 of 10,090 port and boundary
                         registers beyond the clock limit; chains pass (1.099)
scan-shift      pass     20 chains flushed through both final netlists
reset-x         pass     no control output unknown after reset
drc-nested      pass     no off-grid marker outside a kit SRAM in the top's DRC
==============  =======  ==========================================================

Flat timing and the port clock figure fail for one cause, the clock
arrival of the partitions' registers, 0.15 to 0.70 ns after the top's own
(integration notes, section 3.2). The clock-layer counts come from the
router's Metal1 to Metal3 jogs on clock nets. Neither was worked on in this
pass.


6. Open: clock arrival of the partitions
========================================

The tree stage hangs each partition's clock pin on the tree net whose
estimated arrival at the pin lies nearest to the top's register mean less
the partition's insertion delay (1.685 ns). In run snf_top_closure, whose
tree the runs of this pass kept, no net came near that target::

    [INFO FLW-0052] u_part3: branch core_clk_pin17441, 2565 um away, target 0.481 ns
    [INFO FLW-0052] u_part2: branch clknet_trunk_core_clk, 1309 um away, target 0.481 ns
    [INFO FLW-0052] u_part1: branch clknet_trunk_core_clk_south, 407 um away, target 0.481 ns
    [INFO FLW-0052] u_part0: branch clknet_trunk_core_clk_south0, 379 um away, target 0.481 ns

The root net itself arrives at about 0.15 ns, the south trunk at 0.50 ns,
and each feed adds two buffers and up to 2.6 mm of wire, so the partitions'
pins are clocked at 0.9 to 1.4 ns once routed. The target also came from
the register mean of the tree stage (2.166 ns), which was 2.368 ns once
routed. The top's registers must therefore be clocked later, by padding
the top's groups in the trunk balance up to the latest partition feed,
which the balance does not count today, or the feeds must leave the root
ahead of the trunk. Either changes the top's tree and needs a new run
from the tree stage.

