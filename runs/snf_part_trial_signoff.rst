==============================================
Run record: sign-off of the partition's trial route
==============================================

1. Run
======

The partition's trial route (run snf_part_trial_route, where the detailed
router was stopped after two iterations with 133,418 violations) was judged
by the sign-off on its final database.

``signoff run signoff/snf_part.toml`` was run with the logic, layout and
timing checks that need no GDS (out folder build/signoff/lead_part_trial,
7 min 21 s on 6 jobs). Thirteen checks passed: size, structure, equiv,
crossings, placement, macros, grid, parasitics, corners, clocks, sdc,
constrained and exceptions. Four failed, and each stands in
signoff/pending with its figure.

============  ==================================================================
Check         Result
============  ==================================================================
routing       4 of 21 items; 11,361 Metal2, 6,612 Metal4, 677 Metal3 and 576
              Metal5 spacing misses, 136 cut shorts
antenna       423 nets over the ratio, up to 386 against 200
slack         setup -5.700 ns (``sweep_addr[0]`` to ``sweep_addr[7]``, 1,223
              endpoints), hold -0.316 ns at fast (202 endpoints)
electrical    1 of 19 items; 4,790 slew and 1,830 capacitance misses at slow,
              fanout 32 on two transform line clock buffers
============  ==================================================================

Sign-off's own extraction reads setup at -5.700 ns where the flow's read
-34.456 ns, so the flow's extraction rules overstate this layout's
parasitics and must be compared with sign-off's before the next run. Not
run: gatesim, rtl, frozen, power, ir, drc, lvs, rebuilt, levels and goals,
and the function checks that CI runs.

2. Full run
===========

A full ``signoff run signoff/snf_part.toml`` on the same database and its
GDS followed (out folder build/signoff/be_part_full, 37 min). Its verdict is
SIGNOFF FAIL. Twenty-two checks passed, among them gatesim, rtl, power
(67.3 mW on the workload) and ir (0.18% static drop against 2.0%). Six
failed and one could not run, as listed below. The partition's own
utilization reads 54.4%.

============  ==================================================================
Check         Result
============  ==================================================================
routing       40,388 shorts and spacing misses (Metal2 spacing 11,361, Metal4
              short 8,269)
antenna       423 nets, ratio up to 386 against 200
drc           16,535 violations in 17 rules, mostly routing spacing (M2.b
              10,762, M4.b 3,540); TM1.a 9 times on the grid's TopMetal1 rail
              stack pads at the top row
lvs           1,360 shorts, 205 wires touching an SRAM's inner Metal3
slack         setup -5.700 ns; hold -0.078 ns slow, -0.229 ns typical,
              -0.316 ns fast, in both modes
electrical    4,790 slew and 1,830 capacitance misses at slow
record        error: runs/signoff.csv holds no row
============  ==================================================================

Only TM1.a points at the design rather than at the unfinished route. All
seven stand in signoff/pending.

3. Open
=======

The route must be clean before these checks can say more than that each
class of miss exists. DRC and LVS on this GDS were not part of this run.
