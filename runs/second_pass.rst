==================================================
Run record: second pass of both levels
==================================================

1. Runs
=======

Both levels were rebuilt from a clean build folder. The partition was
built by ``make finish-part abstract-part`` on 8 threads from commit
31ed982 (run snf_part_rebuild), and signed off in full with ``signoff run
signoff/snf_part.toml -j 4 --record``. The top was built by ``make
finish-top`` against that partition's views (run snf_top_second_pass,
flow of commit aa7cbbf) and signed off twice: in full with ``signoff run
signoff/snf_top.toml -j 11``, which was stopped in its DRC, and with every
check but drc and ``--record`` (``--only`` with the other check names,
``-j 9``).

2. Partition rebuilt
====================

The partition's flow and RTL are those of run snf_part_first_pass, and
the rebuild gave the same figures at every stage: placement +0.420 ns,
clock tree +0.290 ns, global route 383 overflows and -4.896 ns, -0.964 ns
after repair, final -0.582 ns with hold +0.032 ns, and a mean register
insertion delay of 1.768 ns slow, 0.860 ns fast. It took 75 minutes from
synthesis to the three timing views.

Its full sign-off (44 minutes on 4 jobs) gave SIGNOFF OPEN with 23 checks
passed: every failed check is on the pending list, with the figures of
run snf_part_first_pass (88 shorts at the delay SRAM strip, one LVS short,
setup -0.375 ns on 20 endpoints, 24 slew and 9 capacitance misses, three
clock pins at 391 ps). Check levels was not applicable at the partition.
The mutant check passed as before; its survivors are those of the Run
record: coverage and mutant survivors.

3. Output SRAMs of the top
==========================

Each trial below ran on the placed top (floorplan, placement and
detailed placement of the committed flow) with views written from the
partition's clock-tree database, followed by a ten-round global route with
the flow's layer adjustments and no clock tree. The trial script is not
part of the flow.

==================================================  ===========  ==========  ==========
Trial                                               Placed WNS   Overflow    WNS at GR
==================================================  ===========  ==========  ==========
SRAMs at the center, 161 um gap (earlier plan)      -2.544 ns    16,747      -2.44 ns
  with an AXI fence: slave, read data, misc word    -0.619 ns    52,118      -2.58 ns
  with the read words of every partition as well    -2.446 ns    84,392      -4.43 ns
SRAMs clear of partitions 1 and 2's stream pins     -0.267 ns    2,932       -1.41 ns
  with the AXI fence: slave, read data, misc word   -0.454 ns    27,268      -0.41 ns
==================================================  ===========  ==========  ==========

With both SRAMs at the center, the streams of partitions 0, 2 and 3 and
both SRAMs' pin nets (spread over their 703 um bottom edges) shared the
strips under the SRAMs, where only Metal5 runs across. The overflow was
densest beside the low SRAM's west end and under both SRAMs, and part of it
was forced across partition 1 where no channel was left. The SRAMs now end
50.4 um west of partition 1's stream pins and start 50.4 um east of
partition 2's (x = 1,427.52 and 3,601.44 um), so those two streams reach
the merge over open rows and the streams of partitions 0 and 3 pass under
one SRAM each.

On the flow's own placement (the partition's final views, which change
the timing-driven placement) the same ten-round trial kept 3,898
overflows, and 7,922 after the clock tree and the partition-edge diodes.
More rounds make it worse on this floorplan: the first build of this pass
ran 20 rounds after the tree and ended at 122,868 overflows and -17.4 ns,
most of them in the band between the slices and the partitions, as 50
rounds had ended at 34,562 against 18,793 after 10 on the earlier
floorplan. The flow stops global routing after 10 rounds.

The AXI fence (630 um of the band above the slices, by the AXI pins)
without the read words cut the read misses at placement (-0.619 against
-2.544 ns), but every variant tripled the overflow or worse, most of it in the band between slice 0, median A and slice 1, so it
is not in the flow. A fence over the whole band for the register block
made the legalizer move the unfenced capture registers and repair buffers
up to 2.5 mm (wire length +71%), since it keeps every cell out of a fence
that does not hold it; it was stopped at detailed placement.

4. Top figures
==============

The top's figures by stage are listed below, slack at the slow corner and
hold at the worse of both. The flow's placing stages ran on 4 threads and
its routing on 12.

=================  ==========  ==========  =========  ==============================
Stage              WNS (ns)    TNS (ns)    Hold (ns)  Note
=================  ==========  ==========  =========  ==============================
Placed, legal      +0.073      0.00        n/a
Clock tree         -0.067      -0.07       +0.026
Global route       -2.047      -24.49      -0.108     overflow 7,889 after 10 rounds
After repair       -0.084      -0.20       +0.050
Routed             -1.416      -102.56     -0.195     871 router violations after 8
                                                      passes, 1,631 after the
                                                      antenna round
Final, after ECO   -12.550     -1531.02    +0.031     3,352 router violations,
                                                      3,208 nets changed
=================  ==========  ==========  =========  ==============================

The final database holds 50,984 cells and 0.889 mm2 of cell area, and its
mean register insertion delay is 3.135 ns slow and 1.451 ns fast. The
routed-database ECO repaired hold, but each of its two antenna rounds sent
the router back over the whole block, and its misses rose from 1,287 to
3,352. Nets that it routed again through the band above the slices took
long detours there: the decode net that the AXI address drives into the
misc word (u_regs/net16270, driver at x = 537 um, loads up to x = 1,693
um) reads 2.55 pF, and its gate takes 13.6 ns at slow. The same band holds
most of the remaining overflow and the shorts to the partitions' south
edges.

5. Sign-off of the top
======================

The run of every check but drc took 25 minutes and gave SIGNOFF PARTIAL
(not signed off) with 23 checks passed, among them antenna, equiv, rtl,
gatesim, mutants, power (274.6 mW) and ir (0.327% static drop against 1.0%).
The full run gave the same items before it was stopped. Its DRC read the
340 MB GDS for 26 minutes, and its metal rules then ran at about 1.5
minutes each, so the deck would have needed two hours or more: it was
stopped after 32 minutes, and no DRC result of the top exists.

============  ==========================================================
Check         Result
============  ==========================================================
routing       1,114 router rule misses and 95 shorts, most at the
              partitions' south edges between slice 0, median A and
              slice 1 and beside partition 3
lvs           1,405 top wires touching the partitions' inner Metal2, and
              6 shorts; nothing shows the partition's GDS clean
slack         setup -12.265 ns at slow (374 endpoints), recovery -0.725
              ns (15), output setup -9.34 ns at the scan outputs, hold
              -0.008 ns at fast (1)
electrical    435 slew and 105 capacitance misses at slow
clocks        axi_clk port registers 0.555 ns from the mean (48 of 229),
              clock slew 390 ps at typical on 25 merge registers
levels        the partition's sign-off is OPEN, not PASS
drc           not run to its end (above)
============  ==========================================================

Against run snf_top_first_pass, the routing misses fell from 2,641 rule
misses and 144 shorts to 1,114 and 95, and the LVS faults from 4,050 wires
and 12 shorts to 1,405 and 6, while slack, slew and capacitance got worse.
Each miss stands in signoff/pending with these figures.

6. Project checks
=================

The project's checks ran on the same build of both levels.

==========================  ===================================================
Check                       Result
==========================  ===================================================
``make flat-timing``        func: setup -12.475 ns at slow (537 endpoints),
                            hold -0.136 ns at fast (4); shift: setup -2.566 ns
                            at slow (5), hold -0.237 ns at slow (19) and
                            -0.191 ns at fast (30); every view session passed
                            its input checks
``make rule-counts``        clock nets off Metal4 and Metal5: partition 1,095
                            shapes on 352 nets, top 1,739 on 658, assembled
                            6,119 on 2,066; reserved Metal5 tracks: top 4
                            shapes; padding: 0 at every level
``make level-figures``      utilization 48.80%; 20 chains of 1,555 to 1,709
                            flops (1.099), none broken; 200 of 10,074 port
                            and boundary registers beyond the clock limit
``make scan-shift``         all chains of the partition and all 20 of the
                            top flushed, two seeds each
==========================  ===================================================

7. Not done
===========

The top's routers are still bounded (10 rounds, 8 passes, 6 in the
ECO), and the routed-database ECO's antenna rounds undo part of the
routing: a next pass should repair antennas before the ECO's routing or
route only the changed nets, and give the band above the slices room for
the register block's nets, whose detours cause the slack and slew misses.
The partition was not changed, so its delay-strip overflow, shorts, LVS
short and slack stay open. The derived outline was not built. The stricter
antenna deck for the partition-edge diodes was not run.
