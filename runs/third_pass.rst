==================================================
Run record: third pass of both levels
==================================================

1. Runs
=======

Four builds are recorded here. Each ran from the flow of the commit that
carries this record, less the changes named for it, on 8 threads (the
top's placing stages on 4).

=======================  =========  ==========================================================
Run                      Level      Build
=======================  =========  ==========================================================
snf_top_eco_hold         snf_top    the routed database of run snf_top_second_pass, final stage
                                    again with unchanged cells held in place during the ECO
snf_top_band             snf_top    from the floorplan, with the median fences as tall as the
                                    slices' and the held ECO, on the partition of run
                                    snf_part_rebuild (no SRAM detours, no scan_mode repair,
                                    routers bounded to 10 rounds and 8 passes)
snf_part_detour          snf_part   from global routing, with nets across an SRAM detoured
snf_top_third_pass       snf_top    the whole flow, on the views of run snf_part_detour
=======================  =========  ==========================================================

2. DRC of run snf_top_second_pass
=================================

The top's DRC was run on its own (``signoff run signoff/snf_top.toml
--only drc -j 4``) and ended in 64 minutes, since the deck now runs in three
parts at once. It ran 590 rules and found the markers below.

==================  ========  =====================
Rule                Markers   Inside a nested SRAM
==================  ========  =====================
metal1_pin_Offgrid  8,192     8,192
M2.b                133       56
M3.b                69        43
M3.e                5         5
M4.b                8         3
M5.b                2         0
V2.b                7         7
V3.b                1         1
==================  ========  =====================

Apart from the off-grid pins, 219 of the 226 markers lie inside the
partitions' outlines within 150 um of their south or north edges, where top nets were
forced across the partitions (the 1,405 top wires that lvs reported on the
partitions' Metal2), and 115 of them over the partitions' own SRAMs there.

The sign-off treats the kit's SRAMs as black boxes where they are placed,
so the partition's own DRC does not read their layout. At the top it
reads the partition's whole layout, SRAMs included, until a run of the
partition's own has passed drc and lvs on the same GDS, and the partition
of run snf_part_rebuild had an LVS short. The kit's own Metal1 pin shapes
of the single-port SRAMs lie off the 5 nm grid (for example at x = 4,742.709 um).
Read alone with the deck's off-grid rule in KLayout, each single-port SRAM
layout of the kit gives 1,024 such markers and the two-port one none, which
accounts for all 8,192 (two single-port SRAMs in each of four partitions).
The split above comes from ``make drc-nested``
(scripts/drc_nested.py), which sorts every marker by whether it lies inside
the outline of a kit SRAM within a partition instance, and fails when a
marker of a listed rule lies anywhere else. It is seen to fail on
tests/cases/drc_nested (``make drc-nested-bad``).

3. Held placement in the routed-database ECO
============================================

In run snf_top_second_pass the ECO resized 113 cells and added 79 hold
buffers, and its legalization then shifted their neighbours too, so 3,208
nets lost their wires and were routed again through the crowded band
above the slices. The finish stage now locks every cell that the repair
neither added nor resized (antenna diodes stay free, since only moving
them clears the padding beside them) and legalizes only the rest. The
setting is ``eco_hold_placed`` in the top's ECO settings. The partition
keeps the earlier legalization.

Run snf_top_eco_hold repeated the final stage on the same routed database.

========================  ====================  ==================
Figure                    snf_top_second_pass   snf_top_eco_hold
========================  ====================  ==================
Cells held in place       none                  50,562
Nets routed again         3,208                 1,042
Router violations, end    3,352                 1,884
Final WNS at slow         -12.550 ns            -0.360 ns
Final TNS at slow         -1,531.02 ns          -2.36 ns
Final hold                +0.031 ns             +0.007 ns
========================  ====================  ==================

Each of the two antenna rounds after the ECO's routing still raised the
router's violations (663 to 1,280 and then 1,884), because every round
reruns the router's first passes over the whole block.

4. The band above the south strip's fences
==========================================

Global routing of run snf_top_second_pass kept 7,889 overflows, and 95%
of them were horizontal. Binned by 250 x 100 um, the worst regions were
x = 1,000 to 1,250 um and x = 4,000 to 4,250 um, from the core's edge up
to the partitions (y below 400 um). These are the outer edges of the
median fences, which were 460.80 x 272.16 um and so reached 15 um short of
the partitions, while the slices' fences stop at 196.56 um. The band
above the slices, which holds the register block (7,500 cells spread along
the whole strip) and carries every net along the strip, was cut twice,
and its traffic had to pass over the medians' own wiring. The nets in the
worst gcells were mostly the register block's, the medians' and
``part_data_a``.

The median fences are now as tall as the slices' (640.32 x 196.56 um,
the same area), so the band runs unbroken from the west edge to the east
edge. Fence utilization stays between 43% and 54%. Run snf_top_band built
the whole top with this floorplan and the held ECO, on the partition of
run snf_part_rebuild and with the routers still bounded to 10 rounds and 8
passes.

==================  ====================  ====================
Stage               snf_top_second_pass   snf_top_band
==================  ====================  ====================
Placed, legal       +0.073 ns             +0.126 ns
Clock tree          -0.067 ns             +0.150 ns
Global route        -2.047 ns, 7,889      +0.197 ns, 627
                    overflows             overflows
After repair        -0.084 ns             +0.175 ns
Routed              -1.416 ns, 871        -0.956 ns, 11
                    violations            violations
Final               -12.550 ns, 3,352     -0.573 ns, 22
                    violations            violations
Insertion delay     3.135 / 1.451 ns      2.461 / 1.139 ns
Cell area           889,388 um2           864,008 um2
==================  ====================  ====================

A sign-off of its physical checks (placement, macros, grid, routing,
antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, structure, crossings, levels and size) gave
the results below. Its power figure rests on default activity, since the
bench was not run.

============  ==========================================================
Check         Result
============  ==========================================================
routing       5 shorts and 14 Metal4 rule misses, all at the low output
              SRAM's lower edge (``buffer_write_valid``, ``b_dout[23]``
              and a clock branch); the partitions' edges are clean
lvs           one short, the same ``buffer_write_valid``; the 1,405
              wires across the partitions' Metal2 are gone
slack         func: setup -0.343 ns from ``adc_valid`` to a capture
              clock gate (2 endpoints); shift: output setup -1.52 ns from
              ``axi_rst_n`` to ``s_axi_arready`` through the reset
              bypass, hold -0.133 ns at fast from ``axi_rst_n`` to the
              AXI reset synchronizer
electrical    65 slew misses at slow, worst 25.2 ns on ``scan_mode``, whose
              58 loads were never buffered because the flow's SDC holds it
              at 0; 36 capacitance misses
clocks        passed; the pending row failed as stale
============  ==========================================================

5. Nets across the partition's delay SRAM
=========================================

The 88 shorts and the LVS short of run snf_part_rebuild have one cause.
The delay SRAM strip (784.48 x 64.36 um at x = 5.22 um, y = 562.80 um)
blocks Metal2 and Metal3 and fills Metal4 with its supply stripes, 2.81 um
wide on a 5.62 um pitch, so no net can pass over it upright. The placer
spreads the first butterfly pair over both sides of the strip (224 signal
and 18 clock nets have pins on both sides), and the global router took
most of them round the strip's east end but left 44 straight across it:
its first report lists 279 gcells over the strip at ``capacity:0 usage:1``,
and 383 overflows remained after 50 rounds. The detailed router keeps to
its guides, so 20 nets ended as single Metal4 wires inside the supply
stripes. Two of them (``_0026_`` and a clock branch) touch both VDD and
VSS stripes, which is the LVS short that the extractor reported at a tie
cell nearby.

After the first global route, flow/lib/crossings.tcl now finds every net
whose Metal2 to Metal4 guides lie more than one gcell inside a kit SRAM,
and gives it a buffer beside the SRAM's nearer open end, which drives the
pins on the far side. The incremental router then routes both halves round
that end. Run snf_part_detour restarted the partition from global routing.

=======================  =====================  =====================
Figure                   snf_part_rebuild       snf_part_detour
=======================  =====================  =====================
Nets across an SRAM      44                     41, all buffered
After repair (GR)        -0.964 ns              -0.464 ns
Routed                   -2.350 ns, 105         -1.565 ns, 0
                         violations             violations
Final                    -0.582 ns, 179         -1.422 ns, 0
                         violations             violations, 1 after
                                                the antenna rounds
Final hold               +0.032 ns              +0.007 ns
Insertion delay          1.802 / 0.863 ns       1.855 / 0.888 ns
Cell area                930,410 um2            933,427 um2
=======================  =====================  =====================

The full sign-off (``signoff run signoff/snf_part.toml -j 4 --record``,
47 minutes) found nothing in routing and lvs, whose pending rows then
failed as stale, and 23 other checks passed, drc, antenna, gatesim,
mutants, power and ir among them. A run of routing and lvs alone with the
rows removed confirms both. Slack got worse: setup reads -1.242 ns on 33
endpoints, from ``g_pair[0].g_sram.u_bf2i`` to ``g_pair[0].u_bf2ii``. The
data path now runs through two detour buffers and a 2.1 ns XNOR driving a
long net, and its launch clock through two clock detour buffers against
one for the capture clock. The clock detours also move the input register
``fft_in_inverse_reg`` 0.96 ns from the mean of the port registers. A
cleaner cure for the clock nets is to split the branches by side of the
strip before the tree is built, so that the tree balances them; it was
not tried.

6. Top on the new partition
===========================

Run snf_top_third_pass built the whole top with the flow of this record on
the views of run snf_part_detour. Against run snf_top_band it also
repairs ``scan_mode`` before global routing with its case lifted, detours
its SRAM crossings, and runs 30 global-route rounds and 16 detailed-route
passes (10 in the ECO).

=================  ==========  ==========  =========  ==============================
Stage              WNS (ns)    TNS (ns)    Hold (ns)  Note
=================  ==========  ==========  =========  ==============================
Placed, legal      +0.080      0.00        n/a
Clock tree         +0.086      0.00        +0.050
Global route       -0.113      -0.34       -0.156     overflow 807 after 30 rounds
After repair       +0.058      0.00        +0.047
Routed             -1.204      -20.56      -0.099     99 router violations after
                                                      the antenna round
Final, after ECO   -0.707      -2.04       +0.026     57 router violations, 567 nets
                                                      routed again
=================  ==========  ==========  =========  ==============================

The final database holds 49,835 cells and 0.867 mm2 of cell area, and its
mean register insertion delay is 2.534 ns slow and 1.189 ns fast. Of the
11 nets that the first global route left across an output SRAM, only one
had pins on both sides and got a detour buffer. The other 10, among them
branches of the north clock trunk (held to Metal4 and Metal5) and merge
nets such as ``u_merge/_011_``, have every pin below the SRAM, and the
router took them up through its Metal4 to the free Metal5 above it, so
they end as shorts.

7. Sign-off
===========

Both levels were signed off in full on this build with ``--record``: the
partition with ``-j 6`` (run again after its stale routing and lvs rows
were removed) and the top with ``-j 6`` (28 minutes). The top's first full
run, 74 minutes, was made before the partition's clean run existed, and
with shift-mode constraints that held the functional inputs at zero delay.
Its sdc check refused those (at least half the scan period is required),
and its DRC read the partition's layout, so that its only markers were
the 8,192 off-grid pins inside the kit's SRAMs (``make drc-nested`` on its
markers: all inside). The table gives the second run, on the committed
files, in which the partition is a black box accepted through its own
run.

============  ==============================================  ==============================================
Check         snf_part (run snf_part_detour)                  snf_top (run snf_top_third_pass)
============  ==============================================  ==============================================
verdict       SIGNOFF OPEN, 25 checks passed                  SIGNOFF OPEN, 24 checks passed
routing       passed                                          10 shorts and 37 Metal4 rule misses over the
                                                              output SRAMs (section 6)
lvs           passed                                          one short of VDD and VSS with
                                                              u_merge/net15891, routed over the high
                                                              output SRAM
drc           passed                                          passed, with the partition as a black box
slack         setup -1.242 ns at slow, 33 of 12,770           func: setup -0.508 ns (15 endpoints, adc_valid
              endpoints                                       to the capture clock gates), output setup
                                                              -0.085 ns, hold -0.022 ns at fast (20 ADC
                                                              registers); shift: output setup -1.64 ns
                                                              (axi_rst_n to s_axi_arready), hold -0.120 ns,
                                                              removal -0.007 ns
electrical    47 slew, 17 capacitance misses                  47 slew, 50 capacitance misses
clocks        port registers up to 0.959 ns from the mean,    one clock pin at 160.5 ps at typical
              clock slew 374 ps on 2 pins
levels        not applicable                                  the partition's verdict is OPEN
power, ir     58.8 mW; drop 0.173% of 2.0%                    274.3 mW; drop 0.206% of 1.0%
============  ==============================================  ==============================================

8. Project checks
=================

The project's checks ran on the same build of both levels.

==========================  ===================================================
Check                       Result
==========================  ===================================================
``make flat-timing``        func: setup -1.422 ns at slow (243 endpoints, the
                            partition's own worst path in each copy), hold
                            +0.007 ns at fast; shift: hold -0.034 ns at fast
                            (1 endpoint), setup met
``make rule-counts``        clock nets off Metal4 and Metal5: partition 1,130
                            shapes on 357 nets, top 1,508 on 545, assembled
                            6,028 on 1,973; reserved Metal5 tracks and padding:
                            0 at every level
``make level-figures``      utilization 48.73%; 20 chains of 1,555 to 1,709
                            flops (1.099), none broken; 547 of 10,074 port
                            and boundary registers beyond the clock limit
``make scan-shift``         all 4 chains of the partition and all 20 of the
                            top flushed, two seeds each
``make drc-nested``         no off-grid Metal1 pin marker (the partition is a
                            black box); on the first full run's markers, all
                            8,192 inside the 16 kit SRAM outlines within the
                            partitions
==========================  ===================================================

The stricter antenna deck of the kit (the copy that does not count a
driver joined only by a higher metal, run by hand with KLayout on the top's
GDS, 34 minutes) found 36 gates at a cumulative ratio of 200 or more, 18
of them over 220 and the worst at 551.8, all within 30 um of the
partitions' south edges (for example at x = 4,872.62, y = 327.64 um,
inside partition 3). These are partition inputs whose top nets reach them
on upper metal; the sign-off's antenna check passed.

9. Not done
===========

The partition's clock branches across the delay SRAM should be split by
side before the tree is built, so that the tree balances them, and its
data nets across the strip need room near the east end; neither was
tried, so its slack and port skew stay open. At the top, 10 nets with all
their pins below an output SRAM were still routed over it, and the detour
does not handle them; a routing blockage or more room below the SRAMs'
inner ends is the next step. The ``adc_valid`` fan-out to the capture
clock gates needs buffering, which the routed-database ECO cannot add
(RSZ-0074). The top's shift-mode reset paths from ``axi_rst_n`` (an
input-to-output path through the reset bypass, and hold at the AXI reset
synchronizer) are not repaired by the flow, which times the functional
mode only. The derived outline was not built.
