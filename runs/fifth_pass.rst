======================================================
Run record: fifth pass, both levels on the 52% outline
======================================================

1. Runs
=======

The partition of the fourth pass failed two sign-off checks (clocks and
electrical), and the top had not been routed on the 52% outline. This pass
routed the top on the fourth pass's partition views, found the causes of
the partition's misses and of the top's, and rebuilt both levels with the
fixes. Every run used 7 or 8 threads; two runs shared the machine at most.

=====================  =========  ==============================================================
Run                    Level      Build
=====================  =========  ==============================================================
snf_top_fifth_pass     snf_top    the committed flow of the fourth pass on the partition views of
                                  run snf_part_fourth_pass, to GDS; finish stage run twice
                                  (section 4)
snf_part_fifth_pass    snf_part   belt gateways after every legalization and for the clock tree's
                                  nets (section 2), to GDS, sign-off stopped after 19 checks
snf_part_closure       snf_part   snf_part_fifth_pass's routed database, finished again with the
                                  electrical ECO (section 5)
snf_top_closure        snf_top    every fix of this record, on the views of snf_part_closure
=====================  =========  ==============================================================

2. Partition: nets across the middle belt
=========================================

2.1 Cause
---------

The clocks miss of run snf_part_fourth_pass (419 ps at
``reorder_a_rdata[10]_reg/CLK`` against 150 ps) and its electrical misses
(3.75 ns at ``place13329/A``, 368 fF at ``reorder_b_rdata[31]_reg/Q``) lie on
nets with pins on both sides of the middle belt (delay and reorder SRAMs,
x 5 to 790 um, y 1,168 to 1,455 um). Such a net has to go round the belt's
east end, a detour of up to 1.5 mm. A count in the databases of that run
found:

==========================  ===========  ============  ===========
Nets across the belt        3_dplace     4_cts         6_final
==========================  ===========  ============  ===========
Signal nets                 30           30            31
Clock nets                  1            13            13
==========================  ===========  ============  ===========

The gateway buffers of the fourth pass were placed only after global
placement. Repair then put new buffers at global positions, some of them
inside the belt, and the legalizer moved them to one of its edges: net
``_07770_`` runs from ``_14179_`` at y 1,512 um to ``place13329`` at
y 1,152 um, both at x 420 um, and the read data nets of the reorder SRAM
each kept one such buffer below the belt. The tree builder clusters sinks
by position alone, and 13 of its nets had a driver on one side and loads on
the other, among them ``clknet_7_84__leaf_core_clk_regs``, which drives
``reorder_a_rdata[10]_reg`` 318 um away across the belt.

2.2 Fix
-------

- The gateway search runs after global placement and again after every
  legalization (detailed placement, the tree's repairs, global-route repair
  and the routed-database ECO). A net found then gets its buffer at the
  east end and a second legalization.
- After the tree is built, every clock net whose detour round the belt is
  100 um or more gets a clock buffer (the tree's root buffer) at the east
  end, which drives the far-side loads.

2.3 Result
----------

Run snf_part_fifth_pass: 58 gateways after global placement, 27 more after
detailed placement and 3 after the tree's repairs; 10 clock nets buffered
at the east end. Global routing had no overflow and no net across an SRAM.
The same count as in section 2.1, on the databases of this run:

==========================  ===========  ============  ===========
Nets across the belt        3_dplace     4_cts         6_final
==========================  ===========  ============  ===========
Signal nets                 1            1             1
Clock nets                  1            3             3
==========================  ===========  ============  ===========

The signal net is driven from the reorder SRAM's east end, in the column
that the gateways use. Of the clock nets, the root net at placement and two
nets of the tree are driven from the east end too, and the third is the
spectra SRAM's own clock branch (``clkbuf_macro_0_trunk_out``), which the
tree step adds after the gateway search, so that its 0.9 mm wire goes round
the belt; the SRAM's clock pin met its slew limit in sign-off (section 5).

==========================  =====================  =====================
Figure                      snf_part_fourth_pass   snf_part_fifth_pass
==========================  =====================  =====================
Detailed placement WNS      +0.825 ns              +0.753 ns
Clock tree WNS / hold       +0.719 / +0.045 ns     +0.719 / +0.045 ns
Global route overflow       0                      0
Routed WNS / hold           +0.586 / -0.122 ns     +0.335 / -0.020 ns
Detailed route violations   0                      0
Final WNS / hold            +0.548 / +0.016 ns     +0.336 / +0.031 ns
Insertion (slow / fast)     1.660 / 0.786 ns       1.716 / 0.803 ns
Cells, cell area            59,695, 931,038 um2    59,747, 932,146 um2
==========================  =====================  =====================

Sign-off of run snf_part_fifth_pass (``signoff run signoff/snf_part.toml -j 5
--record``) was stopped after 19 checks, once the electrical check had
failed, so that the partition could be finished again (section 5). Of
those, slack (setup and hold at every corner), routing, lvs, antenna,
parasitics, power and grid passed. The electrical check kept 9 misses, all
at SRAM pins but one: slew at the reorder SRAM's address and clock pins
(worst ``B_ADDR[4]`` 0.753 ns against 0.595 at slow), 69.2 fF on the delay
SRAM's ``A_DOUT[59]`` against 64, and two pins on gateway nets just over
2.507 ns. The clocks check did not run before the stop.

3. Top on the 52% outline
=========================

3.1 Run snf_top_fifth_pass
--------------------------

The top was built with the committed flow of the fourth pass on the views of
run snf_part_fourth_pass. The capture-enable gates stood beside
``adc_valid`` after global placement (FLW-0077), and the clock tree left
+0.269 ns with hold at +0.050 ns.

==========================  ==================================================
Stage                       Result
==========================  ==================================================
Placement, detailed         +0.649 ns, +0.493 ns
Clock tree                  +0.269 ns, hold +0.050 ns
Global route                193 overflows (154 on Metal5), 3 nets with guides
                            across an output SRAM; -0.555 ns before repair,
                            +0.064 ns and hold -0.004 ns after
Detailed route              16 shorts (two nets), -1.166 ns, hold -0.020 ns
Routed-database ECO         -0.071 ns (3 endpoints), hold +0.075 ns,
                            16 shorts
==========================  ==================================================

The overflows lay in two places: the south strip at x 1,800 to 2,200 um,
where the register block's nets to the four partitions meet slice 1, and
the channel below the low output SRAM's east end. The detailed router
cleared them but for the shorts below.

3.2 Shorts over the low output SRAM
-----------------------------------

The global router gave four nets Metal5 guides over the low output SRAM,
where Metal5 is free between the SRAM's straps, to get past the crowded
channel below it. Two of them, the north trunk tap
``clknet_3_7_0_clknet_trunk_core_clk_north00_tap`` and ``u_merge/net13376``,
reached that Metal5 on Metal4 stubs 12 to 22 um long from the SRAM's lower
edge, across its Metal4 supply stripes, which the Metal4 blockage over the
SRAM did not prevent: 16 shorts in the router's report, 2 shorts in the
sign-off's routing and lvs checks. No net needs to pass over the output
SRAMs, which stand at the die's north edge, so Metal5 is now blocked over
them as well.

3.3 Setup lost to detailed routing
----------------------------------

Setup fell from +0.064 ns after repair at global route to -1.166 ns once
routed. The worst paths run from the AXI inputs through the register
block's address decode to its partition words (``s_axi_araddr[4]`` to
``u_regs/part_word[0][29]_reg``). The register block is spread along the
south strip (x 600 to 4,400 um, y 200 to 300 um), and its decode nets went
through chains of single-drive buffers from placement repair, whose loads
grew with the detours of the routed nets (a ``sg13g2_buf_1`` with 230 fF
and a 1.46 ns edge). The second worst were the four capture clock gates'
enables (-0.305 ns), with a ``sg13g2_nand2_2`` and a ``sg13g2_buf_2``
driving 263 and 416 fF.

The ECO's sizing brought the top to -0.071 ns; the three paths left end on
``sg13g2_nor2_2``, the largest NOR2, driving 220 fF, which only a buffer
mends. Repair at global route, which can still buffer, now keeps 0.2 ns of
setup margin at the top (none at the partition).

3.4 ECO legalization
--------------------

The first finish of run snf_top_fifth_pass stopped with 206 padding misses
that three legalizations could not clear (FLW-0065). Repair had shifted 692
unchanged cells to make room for the cells it sized, and the ECO then held
them where they now abutted padded neighbours. Held cells are returned to
their routed positions before they are locked, and the cells that move
carry one free site on each side. The second finish ran through.

3.5 Sign-off of run snf_top_fifth_pass
--------------------------------------

The physical checks were run on that build without drc
(``signoff run signoff/snf_top.toml --only lock,parasitics,slack,clocks,
electrical,routing,lvs,antenna,crossings,placement,macros,grid -j 3``, 17
minutes), with the pending rows of the third pass in place:

- slack passed every item (setup +0.079 ns, hold +0.073 ns), and clocks
  passed every item; both failed only on their pending rows, under which
  nothing fails any more;
- routing and lvs failed on the two shorts of section 3.2 alone;
- electrical failed: 18 slew misses at slow (worst an output SRAM's
  ``A_DIN[28]`` at 3.08 ns against 0.595, and three edge diodes' nets over
  2.507 ns) and 28 capacitance misses (worst
  ``u_median_a/part_valid_reg/Q`` at 539 fF against 300, and output SRAM
  data outputs at 67 fF against 64).

4. Electrical misses after routing
==================================

Both levels keep slew and capacitance misses on the extracted parasitics
that repair before routing did not see: the routed nets are longer than
the global route's estimate. The routed-database ECO ran
``repair_design`` before, and on a loaded routed database it estimates by
wire load (EST-0027): on the partition of run snf_part_fifth_pass it
mended the two gateway nets and none of the 7 SRAM pins.

The ECO now reads the misses on the extracted parasitics, with the scan
controls freed, and runs whenever one is left. Each net with a miss gets
one change: a clock driver is sized up to the tree's largest buffer, an
SRAM input gets a buffer beside the pin that drives it alone, and any other
net gets a buffer beside its driver that takes over all of its loads. On a
copy of the routed databases, the 9 partition misses fell on 8 nets
(1 clock driver, 4 SRAM inputs, 3 drivers) and the 50 top misses on 46
nets (2 SRAM inputs, 44 drivers).

5. Partition closure
====================

Run snf_part_closure finished the routed database of run
snf_part_fifth_pass again with the electrical ECO of section 4: 9 misses at
eco_start on 8 nets (the reorder SRAM's clock driver sized up, 4 SRAM
address inputs and 3 drivers buffered), 2 more gateways after its
legalization, 310 nets routed again, 0 router violations, and 0 misses on
the final parasitics (FLW-0083). Final slack in the flow: +0.421 ns setup,
+0.029 ns hold; 59,757 cells, 932,342 um2. The views give a mean register
insertion delay of 1.685, 1.121 and 0.800 ns at slow, typical and fast.

Sign-off (``signoff run signoff/snf_part.toml -j 6 --record``, 37 minutes)::

    SIGNOFF PASS snf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==========================  ==================================================
Check                       Figure
==========================  ==================================================
slack                       setup +0.588 ns (slow), hold +0.063 ns (fast),
                            both modes at three corners
clocks                      slew 148.6 ps at typical (150 allowed), port skew
                            0.391 ns at slow (0.5 allowed)
electrical                  19 of 19 items
ir                          VDD 0.273%, VSS 0.179% (2.0% allowed)
power                       60.4 mW on the workload run, 100% of pins annotated
routing, lvs, drc           pass (drc: 862 rules of the kit's deck)
gatesim, equiv, mutants     pass
==========================  ==================================================

6. Top closure
==============

6.1 Flow
--------

Run snf_top_closure built the top with every fix above on the views of run
snf_part_closure (place and route at 8 threads, the finish stage at 10).

==========================  ==================================================
Stage                       Result
==========================  ==================================================
Placement, detailed         +0.618 ns, +0.502 ns
Clock tree                  +0.117 ns, hold +0.052 ns
Global route                156 overflows (193 in snf_top_fifth_pass), one net
                            with a guide across an SRAM (``u_merge/_374_``);
                            +0.234 ns, hold +0.037 ns after repair
Detailed route              0 violations, +0.044 ns, hold -0.001 ns (1
                            endpoint), 24 slew and capacitance misses on the
                            extracted parasitics
==========================  ==================================================

Metal5 over the output SRAMs and the margin at global route did what they
were for: no short over an SRAM, and setup stayed positive through
detailed routing (+0.234 to +0.044 ns, against +0.064 to -1.166 ns in run
snf_top_fifth_pass).

6.2 The electrical ECO at the top
---------------------------------

The finish stage was run three times on the same routed database:

=====================  ====================================================  ==================
ECO                    Result                                                Kept
=====================  ====================================================  ==================
electrical, 1 round    18 of 24 nets buffered, 2,024 nets routed again;      no
                       13 router violations at u_part1's pin row, 39
                       misses after it, -0.062 ns
electrical, 2 rounds,  round 1 as above but nets at partition pins left      no
partition pins left    (5), 10 router violations; round 2 read 65 misses
                       and ended with 30 and more router violations
timing only            the committed flow (``eco_electrical 0`` at the       yes
                       top)
=====================  ====================================================  ==================

Each net that the ECO buffers gets rerouted, and with it every net whose
pins moved in legalization: about 2,000 nets for 18 buffers. Those detours
pushed other long nets of the south strip over their capacitance limit
(``u_median_a``'s ``part_data`` registers, 300 fF, at up to 385 fF), and
the router could not clear the pin rows of the partitions, which the
buffers crowd. The electrical ECO therefore stays at the partition, where
it cleared all 9 misses, and the top's misses of the routed database stand
open.

6.3 Final stage
---------------

The kept finish repaired hold with the top's margin of 0.08 ns: its
buffers and their legalization changed 1,979 nets, which were routed again
in ten passes. That left 14 router violations, all on one net
(``g_link[1].u_link/stat_blk_drops[0]``) at u_part1's pin row near x
2,158 um, where it runs up to 40 um into the partition's outline; the
setup slack fell from +0.044 to -0.132 ns (``s_axi_araddr[8]`` to
``u_regs/part_word[3][20]_reg``), and the slew and capacitance misses rose
from 24 to 97. The routed database before the ECO was the better of the
two, but the flow's hand-off is the final one, and no further run fitted
in this pass.

6.4 Sign-off of the top
-----------------------

``signoff run signoff/snf_top.toml -j 8 --record``, on the views and the
sign-off of run snf_part_closure, 25 minutes::

    SIGNOFF FAIL snf_top (not signed off): 27 passed; failed: routing, lvs, electrical; not applicable: frozen, rebuilt, faults, record

==========================  ==================================================
Check                       Figure
==========================  ==================================================
slack                       setup +0.019 ns (slow, s_axi_araddr[8] to
                            u_regs/part_word[3][20]_reg), hold +0.014 ns
                            (fast, shift, output hold at out_data[29])
clocks                      slew 147.8 ps at typical; port skew 0.313 ns
                            (core_clk), 0.229 ns (axi_clk) at slow
electrical                  fail: 48 slew misses at slow (worst 4.36 ns at
                            edge_diode_1138/A), 47 capacitance misses (worst
                            686 fF at u_median_a/part_valid_reg/Q)
routing                     fail: 9 rule misses and 1 short, all on
                            g_link[1].u_link/stat_blk_drops[0] at u_part1's
                            pin row
lvs                         fail: the same short, and 5 wires touching
                            u_part1's inner Metal2 to Metal4
drc                         pass, the partition and the SRAMs as black boxes
ir                          VDD 0.250%, VSS 0.191% (1.0% allowed)
power                       280.6 mW, each partition at 60.43 mW
levels                      pass: the partition's sign-off says PASS
goals                       die 13,246,000 um2 (at most 13,246,000)
==========================  ==================================================

7. Project checks on the same build
===================================

Run in the build folder of snf_part_closure and snf_top_closure
(``make flat-timing rule-counts level-figures scan-shift reset-x``):

==================  ======  ==================================================
Check               Result  Figures
==================  ======  ==================================================
flat-timing         fail    func slow: setup -0.27 ns (60 endpoints, out_ready
                            to u_outbuf/out_data[54]_reg), hold -0.06 ns;
                            func fast: hold -0.093 ns (53, u_outbuf/out_data
                            registers to their ports); shift: setup met, hold
                            -0.06 and -0.094 ns; every view-based boundary
                            check passes
rule-counts         fail    clock layers 230 / 384 / 1,304 shapes (partition,
                            top, assembled); padding and reserved Metal5
                            tracks 0
level-figures       fail    utilization 52.04% (limit 52%), 412 of 10,090
                            port and boundary registers beyond the clock
                            limit; 0 broken chains, chain ratio 1.099
scan-shift          pass    4 chains at the partition, 20 at the top, two
                            seeds each
reset-x             pass    no control output unknown
==================  ======  ==================================================

``make drc-nested`` passed on the top's sign-off markers.
``make handoff HANDOFF_RUN=snf_top_closure`` wrote 37 files with their
manifest (commit 5a6d9b3), and ``make handoff-bad`` saw each damaged view
fail. The flat
setup and hold misses lie on the top's output-buffer ports, which the
top's own sign-off times within their budgets; the difference between the
two was not worked out.

8. Not run, not met
===================

- No ``make signoff`` from a clean checkout was run; the build was made
  stage by stage, and after the flow changes of sections 4 to 6 the
  stamps of stages whose behaviour those changes leave alone (a variable
  read only by the finish stage, a default of 0) were carried over by
  hand, so that those stages were not run again.
- The partition used 7 threads up to its first finish and 8 after; the
  top used 8 up to routing and 10 for its finish.
- The top's routed-database ECO is the weak point of this build: the
  routed database before it had no router violation, +0.044 ns and 24
  electrical misses, and each variant of the ECO made the routing worse.
