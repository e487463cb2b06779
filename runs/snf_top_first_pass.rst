==================================================
Run record: first full pass of the top
==================================================

1. Run
======

The top was built from the committed flow by ``make route-top`` and
``make finish-top`` on 12 and 14 threads against the partition views written from
its final database (insertion 1.768 ns slow), and signed off in full with
``signoff run signoff/snf_top.toml --record`` (run snf_top_first_pass, flow
of commit 808425b). The partition is the one of run snf_part_first_pass.

2. Register file
================

After the clock tree of the earlier placement the top missed by 1.86 ns.
The register file had one clock gate for its 990 flops, which the placer
spread along the 5 mm south strip. That gated clock arrived 5.3 ns after
the root, and the trunk padded every other group to it. Its read
multiplexer spanned the strip as well, between the AXI address and the read
data register. The file now has a gate for the control registers and one
for each partition's eight wire registers, and it reads in two steps: each
partition's word and the word of the other registers are taken at the
address handshake, and the read data register takes their OR one AXI cycle
later. A read beside a write to the same register still returns the old
value. The reset inputs were timed from the registers' mean clock arrival,
so their bound started at the tree's latency, and they are now timed from
the clock edge.

==============================  ==============  ==============
Figure, clock-tree stage        Before          After
==============================  ==============  ==============
Setup                           -1.856 ns       +0.09 ns
Largest group latency, slow     5.34 ns         2.77 ns
rst_n to its synchronizer       -1.856 ns       +3.62 ns
==============================  ==============  ==============

3. Center channel
=================

The placement of the new register file put 1,370 of its cells in the
center channel, whose rows had been kept for the clock trunk, and on up
into the north strip. A global route of five rounds then overflowed by
118,365, almost all of it in and beside that channel. The channel now keeps
rows only in a 75.6 um window for the trunk's repeater, and the same trial
overflowed by 19,286, mostly in the north strip::

    (2000, 2400) 714   (2000, 2500) 651   (1750, 2400) 507   (2750, 2500) 405

Those gcells lie beside the output SRAMs. The partitions' block streams
reach the merge at the center along the north strip, where the SRAMs leave
only the upper layers for them, and some register-file cells are still
placed in the north strip. Seven AXI read paths now miss by up to 1.57 ns,
because the read words of partitions 0 and 3 and the read data registers
were placed in the north-west, far from the AXI pins. A fence for the AXI
slave and the read data registers by the pins was written but not run.

4. Figures
==========

The top's figures by stage are listed below. Slack is at the slow corner.
Global routing was bounded to 10 rounds and detailed routing to 4 passes,
since 50 rounds ended at 34,562 with detours that read -29 ns.

=================  =========  =========  =========  ==========================
Stage              WNS (ns)   TNS (ns)   Hold (ns)  Note
=================  =========  =========  =========  ==========================
Placed, legal      -1.227     -6.12      n/a        AXI read words
Clock tree         -1.566     -6.73      +0.039     largest latency 2.54 ns
Global route       -2.587     -25.98     -0.061     overflow 18,793, 10 rounds
After repair       -2.526     -25.75     -0.024     hold only, 1,644 diodes
Routed             -2.170     -237.70    -0.045     7,810 router violations
Final, after ECO   -2.238     -50.16     -0.037     7,480 violations, 50,256 cells
=================  =========  =========  =========  ==========================

5. Sign-off
===========

The sign-off ran with every check but drc, which ran on its own beside it,
on 8 jobs in 19 minutes, and gave SIGNOFF FAIL with 21 checks passed. The
top has no antenna miss, its static IR drop is 0.27% against 1.0%, and it
draws 274 mW, of which 235 mW are the four partitions and the two output
SRAMs. Checks structure and crossings failed only for entries that the
configuration lacked (the scan lockup latch, the constant OKAY responses,
address bits 1:0 and the two reset synchronizers), and passed once they
were listed (``--only structure,crossings``). The misses are listed below
and in signoff/pending.

============  ==========================================================
Check         Result
============  ==========================================================
routing       2,641 router rule misses and 144 shorts, in the north
              strip and the channels
lvs           4,050 top wires touching the partitions' inner Metal2,
              12 shorts
slack         setup -2.153 ns at slow (60 endpoints), hold -0.015 ns at
              fast (5), shift output setup -1.834 ns (3)
electrical    150 slew and 72 capacitance misses at slow
clocks        axi_clk port registers 0.96 ns from the mean; one clock
              pin at 154 ps at typical
levels        the partition's report predates commit 8ca4e62
drc           not finished on its own at the time of the record
============  ==========================================================

The project's checks ran on the same build. Flat timing of both final
netlists (``make flat-timing``) gave setup -2.247 ns at slow on 219
endpoints and hold -0.048 ns at fast on 17 in mode func, and -1.863 ns and
-0.047 ns in mode shift. The rule counts (``make rule-counts``) found no
padding miss and the counts below. The level figures (``make
level-figures``) read 48.72% utilization and 20 chains of 1,555 to 1,709
flops (1.099), and 187 of 10,062 port and boundary registers beyond the
clock limit. The scan shift simulation of the top's final netlist with the
partition's (``make scan-shift-top``) flushed all 20 chains.

==========================  ====================================  ================
Level                       Clock nets off Metal4 and Metal5      Reserved Metal5
==========================  ====================================  ================
snf_part                    1,095 shapes on 352 nets              0
snf_top                     1,727 shapes on 598 nets              17 shapes
Assembled                   6,107 shapes on 2,006 nets            17 shapes
==========================  ====================================  ================


6. Tried and not in the flow
============================

Two changes to the partition were judged at global route on copies of its
clock-tree database and are not in the flow:

============================================  ===============  ==============
Trial                                         Overflow         WNS at GR
============================================  ===============  ==============
Partition as built                            383              -4.896 ns
Metal4 blockage over the delay SRAM           113              -7.319 ns
First butterfly pair fenced in band A         28,316           -17.836 ns
============================================  ===============  ==============

The overflow at the delay SRAM comes from the SRAM's own read and write
nets: the placer puts part of the first butterfly pair above the strip and
part below it, and their nets cross the SRAM on Metal4 between its supply
pins. The blockage leaves 113 overflows at the SRAM's pin edge. The fence
pushed the overlap unit into the logic column and lost 1.2 ns at the
clock tree.

7. Not done
===========

The partition was not signed off again after the register-file change, so
check levels reads its older report. The AXI fence and a new plan for the
north strip were not run. Setup and slew repair after global routing were
left out at the top, and the router was stopped early, so the top's slack,
slew and routing figures are those of an unfinished route. The stricter
antenna deck for the partition-edge diodes was not run.
