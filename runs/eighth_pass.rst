===============================================================
Run record: eighth pass, port budget reference and a wide leaf
===============================================================

1. Runs
=======

The top's runs below started from the placed database of run clean_1_1
and used the partition of clean_1_1 (its views and GDS). The partition's
run is the partition of a clean build of commit f2902f4, which was stopped
once the top's clock slew miss of section 3 was known. The clean build of
the result is run clean_1_2 (Run record: clean build 1.2).

==================  ========  ===========  ==================================================================
Run                 Level     From stage   Change
==================  ========  ===========  ==================================================================
snf_top_reference   snf_top   clock tree   constraints read after the parasitics (commit f2902f4)
snf_part_reference  snf_part  synthesis    the same, in a clean build of commit f2902f4; sign-off of the partition only
snf_top_far         snf_top   clock tree   as snf_top_reference, and the one leaf wider than 800 um split (commit 29633bf)
==================  ========  ===========  ==================================================================

2. ADC input hold at the top
============================

2.1 Cause
---------

Every port budget counts from the clock pin of one register, the one whose
clock arrival lies nearest the mean (``at_mean_arrival`` of the sign-off's
SDC helper, which sets ``-reference_pin``). The register is chosen when
the constraints are read. The tree, route and finish stages read them right
after loading the database, before any parasitics, so the choice was made
on clock arrivals without wire delay. The hold path of the top's worst
ADC input read as follows at the fast corner on the final database of
clean_1_1 (one corner loaded, constraints read before or after the SPEF;
launch arrival is the early arrival at the reference pin, capture the late
arrival at ``sample[166]_reg``).

==================================  ======================================  ==========  ===========  ==========
Session                             Reference register                      Launch      Capture      Hold slack
==================================  ======================================  ==========  ===========  ==========
Read before the SPEF (the flow)     ``g_slice[1].u_frontend/s1_u[18]_reg``  1.255 ns    1.330 ns     +0.078 ns
Read after the SPEF, fast only      ``u_merge/write_data[54]_reg``          1.112 ns    1.330 ns     -0.065 ns
Read after the SPEF, slow and fast  ``g_slice[3].u_frontend/s2_leak[0]``    1.102 ns    1.330 ns     -0.075 ns
Sign-off (own extraction)           ``u_median_b/part_data[141]_reg``       1.130 ns    1.313 ns     -0.030 ns
==================================  ======================================  ==========  ===========  ==========

The register chosen without parasitics lies 0.14 ns after the routed mean
at the fast corner, so the flow judged these inputs 0.1 ns better than the
sign-off did, and neither the route stage's repair nor the ECO touched
them. The capture registers themselves come out about 0.08 ns after the
mean at the fast corner, not 0.2 ns before it as the trunk balance aims
at the tree stage: the lead of the capture gates (Run record: clean
build 1.1, section 4) is lost to the routed wire below the gates. The
flow's other port paths were judged against the same wrong reference.

2.2 Fix
-------

``load_stage`` can now leave the constraints out. The tree stage estimates
the placement parasitics before it reads the constraints, the route stage
does the same after loading, and the finish stage reads the routed SPEF of
both corners first. The ADC inputs are then repaired with hold buffers at
global route and in the ECO, against the same reference that the sign-off
chooses to within about 0.03 ns.

The top's route stage then stopped with EST-0104 (inconsistent parasitics
state) in the electrical repair that follows the partition edge diodes:
the diodes are made in the database, outside the timer's edits, and the
stage now had a placement estimate. The stage estimates again after
making them. Before, that repair ran on wire-load models (EST-0027 in the
route log of clean_1_1).

2.3 Result
----------

Flow reports of the top (both corners in one session; hold at fast):

==============  ===========================  ===========================
Stage           clean_1_1                    snf_top_reference
==============  ===========================  ===========================
groute          hold -0.053 ns, 14 misses    hold -0.109 ns, 11 misses
groute_repair   hold +0.080 ns               hold +0.078 ns
route           setup -0.743, hold -0.049    setup -0.680, hold -0.095
eco_start       setup -0.743, hold -0.049    setup -0.677, hold -0.021
final           setup +0.015, hold +0.075    setup +0.104, hold +0.069
==============  ===========================  ===========================

The route stage's hold repair inserted 323 buffers in snf_top_reference,
against 1 in clean_1_1, and the ECO 188 against 202. Sign-off of
snf_top_reference (``--only slack,clocks,electrical,parasitics,corners``
and ``--only routing``; the partition's sign-off report was not in that
build, so ``levels`` and the full run were not made):

================================  ===========================  ===========================
Item                              clean_1_1                    snf_top_reference
================================  ===========================  ===========================
Setup, slow                       +0.257 ns                    +0.216 ns
Hold, fast, func                  -0.030 ns (13 ADC inputs)    +0.099 ns
Hold, fast, shift                 -0.017 ns                    +0.049 ns
Output hold, fast, func / shift   +0.099 / +0.160 ns           +0.057 / +0.026 ns
Port skew, core_clk / axi_clk     0.308 / 0.230 ns             0.351 / 0.333 ns
Clock slew, typical               146.4 ps                     187.6 ps (fail)
Routing                           fail (Min Area)              pass
================================  ===========================  ===========================

The partition of the clean build of f2902f4 (run snf_part_reference)
passed every sign-off check but the record: its setup slack rose from
+0.585 to +1.049 ns, since the port paths that had bound it were now
repaired against the right register. Its figures were recorded (commit
52d5d08, ``--only slack --record``). Hold +0.061 ns, output hold
+0.226 ns, port skew 0.401 ns, clock slew 140.7 ps at
``reorder_a_rdata[10]_reg``, power 55.92 mW, IR drop 0.257% (VDD).

3. A wide clock leaf at the top
===============================

3.1 Cause
---------

The clock slew miss of snf_top_reference is one register,
``s_axi_rdata[17]_reg``. Its leaf, below the axi_clk tap ``south001``,
drives seven registers from a buffer at x = 347 um: five at x = 84 to
122 um, one at 606 um and this one at 1,147 um, 1,079 um of span. The
south strip is thin and long, and the tree builder's clustering left the
leaf that wide. In clean_1_1 the same leaf read 146.4 ps, within 3.6 ps of
the limit; the routed wire of snf_top_reference gave 187.6 ps. The next
widest leaves of the tree stage span 710 um or less and read at most
77 ps routed.

======  ==========================================================  =============
Span    Leaf                                                        Routed slew
======  ==========================================================  =============
1079    ``clknet_2_3__leaf_clknet_trunk_axi_clk_south001_tap``      146 / 188 ps
710     ``clknet_3_1__leaf_g_slice[0]...g_wire[0]...gated_clk``     77 ps
680     ``clknet_3_3__leaf_g_slice[0]...g_wire[1]...gated_clk``     73 ps
500     ``clknet_5_24_0_clknet_trunk_core_clk_north11_tap``         64 ps
======  ==========================================================  =============

(Span of the tree stage of snf_top_reference; slew at the typical corner
on the final database of clean_1_1, except the second figure of the first
row, from snf_top_reference.)

3.2 Fix
-------

After the tree is built, a leaf that spans more than 800 um keeps the
group of sinks nearest its buffer, and every group farther than 300 um
from the buffer gets a buffer of its own at the group's centre (sinks
within 100 um of one another form a group). The leaf sizing then sizes
that buffer like any other leaf. At the tree stage of snf_top_far, one
leaf was split with one buffer (FLW-0059), which the sizing made a
``sg13g2_buf_4``. The trunk balance read the same group means.

3.3 Result
----------

The split leaf's far register is no longer the worst clock pin. Section 4
gives the run.

4. snf_top_far
==============

Flow reports of the top (both corners in one session; hold at fast):

==============  ===========================  ===========================
Stage           snf_top_reference            snf_top_far
==============  ===========================  ===========================
groute          hold -0.109 ns, 11 misses    hold -0.055 ns, 20 misses
groute_repair   hold +0.078 ns               hold +0.080 ns
route           setup -0.680, hold -0.095    setup -0.553, hold -0.143
eco_start       setup -0.677, hold -0.021    setup -0.295, hold -0.035
final           setup +0.104, hold +0.069    setup +0.053, hold +0.074
cell area       870,916 um2                  873,131 um2
==============  ===========================  ===========================

The route stage's hold repair inserted 351 buffers and the ECO 299. The
sign-off of snf_top_far was run with ``--only
slack,clocks,electrical,parasitics,corners`` and ``--only routing``, as
for snf_top_reference:

================================  ===========================  ===========================
Item                              snf_top_reference            snf_top_far
================================  ===========================  ===========================
Setup, slow                       +0.216 ns                    +0.167 ns (``s_axi_araddr[2]``)
Hold, fast, func and shift        +0.099 / +0.049 ns           +0.102 / +0.102 ns
Output hold, fast, func / shift   +0.057 / +0.026 ns           +0.070 / +0.055 ns (``out_data[12]``)
Port skew, core_clk / axi_clk     0.351 / 0.333 ns             0.377 / 0.304 ns
Clock slew, typical               187.6 ps (fail)              134.6 ps (``u_axi_slave/write_strb[2]_reg``)
Electrical, parasitics, corners   pass                         pass
Routing                           pass                         pass
================================  ===========================  ===========================

Every item of these checks passed. The slack check failed only on its
pending row, which no longer had a miss under it and was removed. The
other checks, the full sign-off and the project's checks were not run on
snf_top_far: they ran on the clean build (Run record: clean build 1.2).
