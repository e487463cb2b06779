=======================================================================================
Run record: fifteenth pass, the reorder SRAM's clock leaf and the top's Metal5 estimate
=======================================================================================

1. Runs
=======

This pass mends the one miss that the finish-stage trial of the
fourteenth pass left at the partition (the reorder SRAM's clock pins)
and the setup miss of the top's AXI read decode paths, and builds both
levels again on clean build 1.10's folder.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
snf_top_axi_margin            snf_top   route         the route stage with 0.8 ns more setup uncertainty on axi_clk and the platform's Metal5 estimate (not committed), on clean_1_10's clock tree database, to detailed routing
snf_top_m5_estimate           snf_top   route         the route stage with Metal5 estimated at 0.190 fF/um and no AXI margin (not committed), on the same database, to repair at global route
snf_part_fifteenth            snf_part  tree repair   the partition of commit 77ce718 from clean_1_10's detailed routing: the route stage's tree repair of commit 64bde9b, its fix session and the finish stage with the SRAM clock driver move
snf_top_fifteenth             snf_top   floorplan     the top of commit 64ff276 on snf_part_fifteenth's views, from the floorplan (synthesis of clean_1_10)
============================  ========  ============  ==============================================================

Both builds ran in clean_1_10's build folder, with ``make finish-part``,
``make abstract-part`` and ``make finish-top`` at ``THREADS=8``. Make ran
every stage whose inputs had changed: at the partition the route stage's
tree repair session (``flow/lib/route_repair.tcl`` of commit 64bde9b had
not been run on the partition), the fix session and the finish stage;
at the top every stage from the floorplan, since the partition's views
changed. The top's route stage was started once at commit 1f700b4 and
stopped four minutes in, when the AXI margin was raised (section 3); it
ran again from its start at commit 64ff276.

2. The reorder SRAM's clock leaf
================================

Run snf_part_signoff_eco (run record of the fourteenth pass, section 6)
mended the two pins that failed clean_1_10's partition sign-off, and
broke the slew limit of the reorder SRAM's clock pins instead: 0.649 ns
against 0.595 ns at slow. A probe of both final databases with the
flow's slow extraction found the cause:

- The tree stage makes each SRAM's clock leaf buffer at the SRAM's clock
  pins. The reorder SRAM is mirrored, so its pins lie on its north edge,
  0.5 um below the south edge of the output band's fence. The buffer
  joins no group there, and the legalizer put it south of the delay SRAM
  below, 310 um from the pins (``clkbuf_macro_1_leaf`` at 333, 1153 um;
  pins at 333 and 362, 1454 um).
- In clean_1_10 that leaf net's route read 0.205 pF of wire and 0.236 ns
  at the pins. The ECO of the trial sized the leaf to
  ``sg13g2_buf_16`` and routed the net again, on Metal2 and Metal3 with
  a detour: 0.360 pF and 0.649 ns. The miss handler then had nothing to
  size, and left the net in every later round ("1 left").

The finish stage now moves such a driver (``move_macro_clock_driver`` in
``flow/lib/finish.tcl``, commit 77ce718): a clock net whose loads are the
pins of one SRAM and whose driving buffer stands more than 50 um from
them gets that buffer just outside the SRAM's edge nearest the pins,
sized to the tree's largest, and the buffer that feeds it is sized up
too, so that the long wire moves to the branch net above, which the ECO
routes on the clock layers. A session on clean_1_10's route database
that ran the move and the legalization alone put the leaf at 347.5,
1481.8 um, 27 um from the pins. In snf_part_fifteenth the first ECO
round moved it (FLW 116) and no later round found a miss on that net;
sign-off reads the reorder SRAM's clock pins within their limit, and
the worst slew of the partition is ``u_reorder_sram/u_macro/A_BM[25]``
at 0.5946 ns against 0.5952 ns at slow, a data pin, as before.

3. The top's long wires on Metal5
=================================

In clean_1_10 the AXI read decode paths of the register block met the
route stage's repair and lost up to 1.24 ns once routed: the path from
``s_axi_araddr[3]`` to ``u_regs/part_word[1][9]_reg`` read -0.641 ns
after detailed routing, and +0.60 ns at global route before repair on
the same netlist (read in run snf_top_axi_margin as -0.198 ns with
0.8 ns of added uncertainty). The nets of that
path read 2 to 3 times their global route load once routed: the
``sg13g2_buf_4`` net ``u_regs/net20107``, 1.2 mm long and routed
straight along Metal5, read 0.126 pF at global route and 0.354 pF
routed.

The cause is the platform's layer table, which gives Metal5
0.0857 fF/um. A least-squares fit of the extracted capacitance
(reference rules, typical) against each net's routed length per layer,
over the 3,745 nets of 200 um or more in clean_1_10's final top, gave:

=======  =================  ===========
Layer    Fit, fF/um         Table
=======  =================  ===========
Metal2   0.094              0.169
Metal3   0.197              0.183
Metal4   0.140              0.166
Metal5   0.168              0.0857
=======  =================  ===========

Two trials of the top's route stage on clean_1_10's clock tree
database weighed the two ways of giving the AXI paths their due:

- snf_top_axi_margin: 0.8 ns more setup uncertainty on axi_clk for the
  route stage, with the table's estimate. Repair at global route left
  every AXI endpoint above +1.0 ns; after detailed routing, in a probe
  with the flow's extraction, the worst three read -0.41, -0.32 and
  -0.31 ns. A margin alone does not serve, because the repair sizes
  the drivers for the loads that it estimates.
- snf_top_m5_estimate: Metal5 at 0.190 fF/um, no margin. Global route
  read the same path at -0.403 ns before repair, 0.24 ns from its
  routed figure, and repair left every AXI endpoint at +0.10 ns or more
  and the core's worst at -0.168 ns (``out_ready`` to
  ``u_outbuf/block_end_reg``).

The top's route stage now estimates Metal5 at the fit's 0.168 fF/um,
scaled by 1.12 at slow and 0.88 at fast as sign-off scales the
extraction, and times axi_clk with 0.5 ns more setup uncertainty than
the functional constraints, about twice the 0.24 ns that the corrected
estimate still missed (``flow/snf_top/route_rc.tcl``, an input of the
top's route stage alone; commits 1f700b4 and 64ff276). The later stages
read the extraction and the constraints again. The partition keeps the
table's values: its route stage's figures are within what its ECO
mends, and a change there would build it again from the route stage.

4. Partition: snf_part_fifteenth
================================

The tree repair session went 174, 6 and, after the antenna pass, 208
and 21 violations; the fix session went 15, 15, 15, 1, 1 and 0, and left
two tree nets with Metal1 to Metal3 wire beyond pin access (FLW 113),
which the finish stage's own fix session cleared. The finish stage's
ECO took four rounds:

===========  ==============  ==================  ================  ===================
Round        Setup, ns       Hold, ns            Electrical        Nets changed
===========  ==============  ==================  ================  ===================
eco_start    -2.273          -0.065 (4 misses)   72 misses         1,185
round 2      -1.494          +0.006              5 misses          1,623 (margin 1.546)
round 3      +0.608          +0.014              2 misses          91 (margin 0.459)
round 4      +0.607          +0.010              0 misses          none
final        +0.613          +0.017
===========  ==============  ==================  ================  ===================

The first round gave ``spectra_a_rdata[30]_reg`` its own clock leaf
(FLW 115) and moved the reorder SRAM's clock leaf (FLW 116). Round 2's
worst path ended at the reorder SRAM's ``B_ADDR[1]``, through the belt
gateway and a buffer that the first round put beside the pin; round 2
mended it. The ECO's tree repair went 114 and 9 violations and its fix
session 9, 9, 9 and 0. The final reports read +1.742 ns through the
clear arcs of the 6,225 reset pins. The views give a mean register
insertion delay of 1.654 ns at slow and 0.777 ns at fast.

4.1 Partition sign-off
----------------------

``signoff run signoff/snf_part.toml -j 6 --record``, 37 minutes:
**SIGNOFF PASS**, 28 checks passed; frozen, rebuilt, levels, goals,
faults and record not applicable. The record was written again
(``runs/signoff.csv``).

=============  ======  ============================================================
Check          Result  Figures
=============  ======  ============================================================
slack          PASS    setup +0.794 ns at slow (``tick_count[4]_reg`` to
                       ``u_ctrl/block_count[45]_reg``), hold +0.050 ns at fast
                       (``in_data[57]``), recovery +1.813 ns, removal +0.199 ns
clocks         PASS    port skew 0.345 ns at slow, 0.297 ns typical, 0.259 ns
                       fast (0 of 1,128 port registers over 0.5 ns); clock
                       slew 70.6 ps at typical (0 of 6,225 pins over 150 ps)
electrical     PASS    0 pins over; worst slew ``u_reorder_sram/u_macro/A_BM[25]``
                       0.5946 ns against 0.5952 ns at slow; worst load
                       ``A_DOUT[55]`` of the delay SRAM 57.97 fF against 64 fF
ir             PASS    VSS 0.237%, VDD 0.192% (at most 2%)
power          PASS    56.88 mW (workload, typical)
drc, lvs       PASS    3 of 3, 12 of 12 items
bench,         PASS    15 of 15, 24 of 24 items
gatesim
coverage,      PASS    lines and branches 100%; mutants 29 of 30, control 17 of 20
mutants
=============  ======  ============================================================

The surviving mutants are those listed before (Coverage and mutants,
section 9): 14 of the full draw, 96, 101 and 102 of the control draw.

5. Top: snf_top_fifteenth
=========================

The top was built from the floorplan on snf_part_fifteenth's views, at
commit 64ff276. Global routing ended with 16 overflows (3 on Metal3, 14
on Metal5 counted over both directions; clean_1_10: 23) and no net
across an SRAM.

===============  ==================  ==============================================
Stage            Setup, hold (ns)    Notes
===============  ==================  ==============================================
place            +0.181
dplace           +0.117              legalization read -0.073 before repair
cts              -0.180, +0.049      mean insertion 2.636 ns slow, 1.208 ns fast
groute           -0.987, -0.165      Metal5 corrected, axi_clk +0.5 ns (FLW 118, 119)
groute_repair    -0.281, +0.088      111 buffers, 38 cells sized, 449 hold buffers
route            +0.045, +0.007      tree repair 64, 0; the fix session had nothing
eco_start        +0.133, +0.007      12 electrical misses
round 2          +0.195, +0.066      5 electrical misses
round 3          +0.185, +0.080      1 electrical miss
round 4          +0.185, +0.080      1 electrical miss, 2 nets changed
final            +0.189, +0.077      0 electrical misses
===============  ==================  ==============================================

The groute and groute_repair rows are read with the route stage's own
estimate and AXI margin. The AXI read decode paths, which lost 1.24 ns
to routing in clean_1_10, no longer appear among the worst paths once
routed: the route stage's extraction read +0.045 ns at worst, on the
ADC inputs (``adc_data[204]`` to ``sample[204]_reg``), and the AXI
group's worst endpoint was a register path (``u_regs/misc_word[31]_reg``
to ``u_regs/pedestal[358]_reg``, +0.007 ns). The worst core path at
global route, ``out_ready`` to ``u_outbuf/block_end_reg``, read
+0.189 ns in the final reports.

The ECO ran four rounds (two past its count, each of which changed the
block) and gave two register clock pins a leaf of their own in its
first round. Its tree repair found no tree net moved down, and its fix
session ended with no violation. The final reports read +1.299 ns
through the clear arcs of the 6,749 reset pins of core_clk and
+10.261 ns through the 1,216 of axi_clk; the mean register insertion
delay is 2.714 ns at slow and 1.222 ns at fast. The cell area is
1,000,567 um2 (58,445 cells, 13,622 of them buffers, 7,965 flops).

6. Flat timing and the project's checks
=======================================

``make flat-timing CHECK_JOBS=3`` (6.5 minutes) passed every session on
the final netlists and parasitics of both levels:

=========  ==============  ===========  ===========  ===========
Scope      Mode, corner    Setup, ns    Hold, ns     Result
=========  ==============  ===========  ===========  ===========
flat       func, slow      +0.157       +0.128       pass
flat       func, fast      +1.703       +0.032       pass
flat       shift, slow     +11.784      +0.128       pass
flat       shift, fast     +16.642      +0.032       pass
view       func, slow      +0.194       +0.203       pass
view       func, fast      +1.746       +0.081       pass
view       shift, slow     +11.804      +0.203       pass
view       shift, fast     +16.672      +0.047       pass
=========  ==============  ===========  ===========  ===========

The worst setup path at slow runs from ``out_ready`` to
``u_outbuf/read_index[1]_reg``; the worst hold at fast from a register
of ``u_part1``'s mask to its scaling unit. The four clear-path classes
of the SNF Specification, section 8.2, all have paths and positive
slack in the flat sessions:

=====================  ==================  ==================
Class                  Slow, setup/hold    Fast, setup/hold
=====================  ==================  ==================
core_to_out_valid      +1.603, +0.934      +2.354, +0.299
core_to_status_reads   +17.292, +2.709     +22.496, +1.006
axi_to_axi_ports       +4.837, +1.227      +7.132, +0.405
axi_to_core_snaps      +0.758, +2.083      +5.294, +0.765
=====================  ==================  ==================

``make rule-counts`` passed: 0 clock-layer shapes on the 395 restricted
nets of the partition, the 691 of the top and the 2,271 assembled, 0
padded neighbours and 0 shapes near the reserved Metal5 tracks at every
level.

``make level-figures`` failed two of its four checks:

- **Utilization 52.92% against 52%.** The cells of every level and the
  18 macros cover 6,914,773 um2 of the top core's 13,066,271 um2 (top
  1,000,567 um2 of cells, each partition 928,526 um2). Clean build 1.7,
  on release 1.2's RTL, read 51.62%. The difference is mostly the
  top's own logic: the merge now holds a queue for every partition
  (SNF Specification, section 5.8), and the top has 7,965 flops, where
  its four chains held at most 1,709 flops each in clean build 1.7. The outline is fixed, so the target is
  met again only by less cell area, about 120,000 um2 (1.7% of the
  cells).
- **Scan chain ratio 1.280 against 1.10.** The top's four chains hold
  1,992 flops each and the partitions' chains 1,556 or 1,557. With four
  chains at each level (requirements: "four scan chains per partition
  and four at the top, lengths within 10%"), the top's chains stay within
  10% of the partitions' only with at most 6,848 flops at the top.
- Port and boundary register clocks (0 of 10,068 beyond the limit in
  every mode and corner) and the chains' integrity (0 broken or
  misrouted, 0 flops on no chain) pass.

Both misses come from the block transfer mend's RTL and were not
measured in clean build 1.10, whose level figures were not run. Neither
is mended in this pass; both stay open.

``make scan-shift`` flushed the four chains of the partition's final
netlist and all 20 chains of the assembled final netlists (two seeds,
4,240 shift cycles); ``make reset-x`` passed (no control output unknown
after reset); ``make flat-timing-bad`` saw every damaged input fail;
``make drc-nested``, run after the top's sign-off had written its DRC
markers, found every ``metal1_pin_Offgrid`` marker inside one of the 16
kit SRAM outlines of the four partition instances. The routed pictures
of both levels were drawn again from these final databases.

7. Top sign-off
===============

``signoff run signoff/snf_top.toml -j 12 --record``, 31 minutes:
**SIGNOFF FAIL**, 29 checks passed and ``crossings`` failed; frozen,
rebuilt, faults and record not applicable. The record was written again
(``runs/signoff.csv``).

=============  ======  ============================================================
Check          Result  Figures
=============  ======  ============================================================
crossings      FAIL    ``reset/rst_n``: stage 1 of 2 (``u_core_rstsync.stage1_reg``)
                       must feed one flip-flop of its own clock and nothing else,
                       and feeds ``u_core_rstsync.g_copy.stage2_copy_reg`` and
                       ``u_core_rstsync.stage2_reg``; ``reset/axi_rst_n``, clocked
                       and unlisted pass
slack          PASS    setup +0.292 ns at slow (``out_ready`` to
                       ``u_outbuf/read_index[1]_reg``), hold +0.096 ns func and
                       +0.082 ns shift at fast, output hold +0.104 ns
                       (``s_axi_rdata[15]``), recovery +1.380 ns, removal
                       +0.298 ns (``out_valid_reg``, from the copy stage)
clocks         PASS    port skew 0.204 ns (core_clk) and 0.207 ns (axi_clk) at
                       slow; clock slew 71.2 ps at typical, 0 of 7,966 pins over
electrical     PASS    0 pins over; worst slew 0.5759 ns against 0.5952 ns on an
                       output SRAM's ``A_DIN[8]``
ir             PASS    VSS 0.193%, VDD 0.250% (at most 1%)
power          PASS    271.6 mW with the four partitions (workload, typical)
drc, lvs       PASS    3 of 3, 11 of 11 items
levels, goals  PASS    the partition's report says PASS; 2.0002 MS/s, die
                       13,246,000 um2 at most
mutants        PASS    29 of 30 (survivor 11), control 16 of 20 (survivors 99,
                       103, 106 and 110; 93 proved equivalent, 100 set aside)
=============  ======  ============================================================

The failure is the design's, not the layout's. The core reset
synchronizer's second last stage (``g_copy`` in ``rtl/snf_rstsync.sv``,
which gives ``out_valid`` its clear from a flop beside the stream pins)
samples the first stage beside ``stage2``. When the first stage goes
metastable, the two second stages can resolve to different values, so
that ``out_valid`` is cleared or released one cycle apart from the rest
of the core. The module's own comment states that both last stages
change at the same edge; that holds only while the first stage is
settled. No check of the project had found it: CI runs only the lock,
design, bench, coverage and mutants checks, and clean build 1.10's top
was not signed off in full.

A mend that keeps the crossing rule and the clear-arc timing takes the
copy after the synchronizer, from ``stage2``, and gives the main reset
the same extra stage, so that both outputs sample a settled value at
the same edge; the reset then asserts and releases one edge later, which
the SNF Specification, section 8.2, and the Interface Specification,
section 4.5, must then state. It changes the RTL, so both levels are
built again from synthesis. It was not made in this pass.

8. Open items
=============

- The top fails sign-off on ``crossings`` (section 7): the core reset
  synchronizer's copy stage.
- Utilization 52.92% against the target of 52%, and scan chain ratio
  1.280 against 1.10 (section 6), both from the merge's queues.
- Surviving mutants: partition 14, 96, 101 and 102; top 11, 99, 103, 106
  and 110 (Coverage and mutants, sections 8 and 9).
- The partition's worst slew stands 0.6 ps under its limit (a reorder
  SRAM data pin, 0.5946 ns against 0.5952 ns at slow), and its hold at
  fast +0.050 ns.
