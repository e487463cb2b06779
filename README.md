# Coulee-SNF spectral noise filter

The SNF is the filter section of a readout ASIC that digitizes 32 wires of a
liquid-argon TPC, built on IHP SG13G2 at 116 MHz. It restores the RC
undershoot of each wire, flags signal regions, subtracts the coherent noise of
each group of 16 wires, suppresses narrowband harmonics in 256-point spectra
and delivers 128-sample blocks of every wire on one 64-bit valid/ready stream.
The partition `snf_part` serves eight wires and is hardened once and placed
four times under the top level `snf_top`, with 18 SRAM macros in all.

![Routed partition](runs/snf_part_routed.png)

The picture shows the routed partition (run snf_part_rebuild): four SRAM
strips flush with the west edge and the logic column on the east.

![Routed top](runs/snf_top_routed.png)

The second shows the routed top (run snf_top_second_pass): the four
partitions, the south strip with its fences, and the north strip with the
output SRAMs placed clear of the middle partitions' stream pins.

## Status

The design is **not signed off**. The RTL is frozen at commit 8ca4e62, with
`FFT_LEN` set to 128 (runs/first_synthesis.rst), and the outline for the
next pass is derived from the routed areas (SNF Specification, section 9.1).
Both levels were rebuilt from a clean build folder and routed to GDS. The
partition was signed off in full, and the top in every check but DRC
(runs/second_pass.rst):

- The partition (run snf_part_rebuild) repeats run snf_part_first_pass
  figure for figure and gives SIGNOFF OPEN with 23 checks passed: every
  failed check is on the pending list. Its misses are 88 shorts where nets
  cross the delay SRAM strip, one LVS short, setup of -0.375 ns on 20
  endpoints, 33 slew and capacitance misses and three clock pins over the
  slew limit.
- The top (run snf_top_second_pass) now has its output SRAMs clear of the
  middle partitions' stream pins, which cut the global-route overflow from
  18,793 to 7,889 and the router's misses from 7,480 to 3,352. Its slack
  is worse: the routed-database ECO's antenna rounds detoured nets through
  the crowded band above the slices, one AXI decode net reached 2.5 pF, and
  setup reads -12.27 ns on 374 endpoints, with 435 slew misses.
- The top's run of every check but drc gives SIGNOFF PARTIAL with 23
  checks passed (antenna, equiv, rtl, gatesim, mutants, power, ir among
  them). Its DRC was started in a full run and stopped after 32 minutes,
  since at this size it needs two hours or more, so no DRC result of the
  top exists.

The open items stand in `signoff/pending`.

## Targets and results

The targets of the requirements are listed below against the measured results,
each with the run that gave it. Runs are listed in runs/runs.csv.

| Target | Required | Measured | Run |
|---|---|---|---|
| Delivered rate per wire | at least 1.99 MS/s | 2.0002 MS/s | signoff bench, snf_top, commit 0f13401 |
| Bench on the RTL | every run passes | 15 of 15 items (top), 14 of 14 (partition) | signoff bench, commit 0f13401 |
| Line and branch coverage | 90% each | 100% and 100% at both levels, three exclusions | signoff coverage, commit 0f13401 (runs/coverage_and_mutants.rst) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 at both levels; 17 of 20 control mutants at the partition and 16 of 20 at the top | signoff mutants, commit a922d34 |
| Setup, partition, placed | no worse than -0.43 ns (final: 0) | +0.291 ns | snf_part_derived_outline |
| Setup, top, placed | no worse than -0.43 ns (final: 0) | +0.084 ns | snf_top_fences |
| Setup, top, clock tree | 0 | -0.067 ns, hold +0.026 ns | snf_top_second_pass |
| Setup, top, signed off | 0 | -12.265 ns at slow, 374 of 14,458 endpoints (a decode net detoured to 2.5 pF in the routed-database ECO); hold -0.008 ns at fast, 1 endpoint | snf_top_second_pass |
| Flat timing, both levels | 0 | func: setup -12.475 ns at slow (537 endpoints), hold -0.136 ns at fast (4); shift: setup -2.566 ns at slow (5), hold -0.237 ns at slow (19) and -0.191 ns at fast (30) | `make flat-timing`, snf_top_second_pass |
| Setup, partition, signed off | 0 | -0.375 ns at slow, 20 of 12,770 endpoints | snf_part_first_pass, snf_part_rebuild |
| Hold, partition, slow and fast | 0 | +0.062 ns | snf_part_first_pass, snf_part_rebuild |
| Scan chains | 20 within 10% | 1,555 to 1,709 flops (1.099) read from the final netlists, all 20 flushed by simulation of them | `make level-figures scan-shift`, snf_top_second_pass |
| Control outputs after reset | never unknown | none unknown in the four-state simulation | `make reset-x` in CI |
| Utilization over all levels | 52% on a 2:1 die | 48.80% routed on the present outline (48.72% in run snf_top_first_pass, from which the outline for 52% is derived, SNF Specification, section 9.1) | `make level-figures`, snf_top_second_pass |
| Partition utilization (own core) | about 58% | 54.3% routed, cells and SRAMs over the core (0.931 + 0.502 of 2.638 mm2) | snf_part_first_pass |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.147%; top 0.327% | snf_part_rebuild, snf_top_second_pass |
| Power, partition | reported | 58.5 mW | snf_part_rebuild |
| Power, top with partitions | reported | 274.6 mW | snf_top_second_pass |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass (drc, antenna, gatesim, equiv, mutants, power, ir among them); routing, lvs, slack, electrical and clocks fail and are on the pending list | snf_part_rebuild |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PARTIAL (every check but drc): 23 checks pass (antenna, ir, power, gatesim, equiv, rtl, mutants among them); routing, lvs, slack, clocks, electrical and levels open; drc stopped unfinished | snf_top_second_pass |
| Yield rule counts, all levels | 0 each | clock nets off Metal4 and Metal5: 1,095 shapes on 352 nets (partition), 1,739 on 658 (top), 6,119 on 2,066 (assembled); 4 top shapes on reserved Metal5 tracks; padding 0 | `make rule-counts`, snf_top_second_pass |
| DRC, LVS | clean | partition: DRC clean, one LVS short; top: 1,405 wires touching the partitions' inner Metal2 and 6 shorts, no DRC result | snf_part_rebuild, snf_top_second_pass |

## Test command

CI runs `bash .ci/run`, which calls

    make ci

It runs the model's tests, checks that the committed cases equal the
generator's output, and runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels and the four-state reset simulation with its damaged copies.
It then places the partition, runs `signoff run --early` at both levels and
holds the placed partition to the floorplan targets with
`scripts/check_floorplan.tcl`.

`make signoff` rebuilds every level to GDS and runs the sign-off and the
project's checks (flat timing, yield rule counts, level figures, scan shift
and reset simulations) on that build.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy and pytest, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Layout of the repository

The folders are listed below.

| Folder     | Contents                                                      |
|------------|---------------------------------------------------------------|
| rtl/       | SystemVerilog RTL, one module a file                          |
| tb/        | the self-checking top-level testbench                         |
| model/     | the bit-exact reference model and the case generator          |
| tests/     | cases generated by `model/gen_cases.py`                       |
| sdc/       | constraints by level and mode                                 |
| flow/      | the Tcl flow library and the per-level setup and floorplans   |
| scripts/   | project checks                                                |
| signoff/   | sign-off configurations, locked limits and open items         |
| designs/   | design descriptions for the sign-off                          |
| doc/       | specification, interface, design review                       |
| runs/      | run table, run records and layout pictures                    |
