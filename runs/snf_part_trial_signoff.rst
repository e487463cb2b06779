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

2. Open
=======

The route must be clean before these checks can say more than that each
class of miss exists. DRC and LVS on this GDS were not part of this run.
