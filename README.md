# Coulee-SNF spectral noise filter

The SNF is the filter section of a readout ASIC that digitizes 32 wires of a
liquid-argon TPC, built on IHP SG13G2 at 116 MHz. It restores the RC
undershoot of each wire, flags signal regions, subtracts the coherent noise of
each group of 16 wires, suppresses narrowband harmonics in 256-point spectra
and delivers 128-sample blocks of every wire on one 64-bit valid/ready stream.
The partition `snf_part` serves eight wires and is hardened once and placed
four times under the top level `snf_top`, with 18 SRAM macros in all.

![Routed partition](runs/snf_part_routed.png)

The picture shows the routed partition on the 52% outline (run
snf_part_fourth_pass): three SRAM belts flush with the west edge, the
transform band between the overlap SRAM and the middle belt, the output band
above it, and the logic column on the east.

![Routed top](runs/snf_top_routed.png)

The second shows the routed top of the previous outline (run
snf_top_third_pass), which has not yet been rebuilt on the 52% outline: the four
partitions, the south strip with its fences of equal height, and the north
strip with the output SRAMs placed clear of the middle partitions' stream
pins.

## Status

The design is **not signed off**. The RTL is frozen at commit 8ca4e62, with
`FFT_LEN` set to 128 (runs/first_synthesis.rst). The outline is the 52%
outline of the SNF Specification, section 9.1, which the locked limits now
hold as a goal (die area at most 13,246,000 um2).

- The partition was rebuilt on that outline in three SRAM belts, with its
  output units fenced and gateway buffers at the middle belt's east end
  (runs/fourth_pass.rst, run snf_part_fourth_pass). No net crosses an SRAM,
  global routing has no overflow, detailed routing ends clean, and the final
  slack is +0.548 ns setup and +0.016 ns hold. Its sign-off gives SIGNOFF
  FAIL with 26 checks passed, slack, routing, lvs and drc among them. The
  clocks check (3 register clock pins at 419 ps) and the electrical check
  (10 slew and 5 capacitance misses at the reorder SRAM's read registers)
  fail and stand in `signoff/pending`.
- The top has **not** been routed on the new outline. A trial on the
  partition's clock-tree views reached global routing with 174 overflows
  and +0.216 ns, and a second trial that cut the rows under the output
  SRAMs kept 15,130 overflows and was stopped. The flow as committed
  (without the row cut) has not run the top to GDS. The top's figures and
  pending rows below are those of run snf_top_third_pass on the 48.7%
  outline (runs/third_pass.rst).
- The shift-mode resets are now specified (the tester holds both high,
  SNF Specification, section 8.4) and held at 1 in the shift constraints;
  this has not yet been timed on a routed top.
- The clock-layer rule's guides are cut to pin access before each detailed
  route. On copies of the earlier routed databases this took the rule's
  shapes from 1,130 to 238 at the partition and from 1,508 to 454 at the
  top; `make rule-counts` has not run on the new build.
- `make handoff` builds the hand-off views from one build and fails on a
  damaged one (`make handoff-bad`). It has not been run on a signed-off
  build, and release 1.0 has not been made.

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
| Setup, top, clock tree | 0 | +0.086 ns, hold +0.050 ns | snf_top_third_pass |
| Setup, top, signed off | 0 | func: -0.508 ns at slow, 15 of 14,458 endpoints (adc_valid to the capture clock gates), hold -0.022 ns at fast (20); shift: output setup -1.64 ns (axi_rst_n to s_axi_arready), hold -0.120 ns | snf_top_third_pass |
| Flat timing, both levels | 0 | func: setup -1.422 ns at slow (243 endpoints, the partition's worst path in each copy), hold +0.007 ns at fast; shift: setup met, hold -0.034 ns at fast (1) | `make flat-timing`, snf_top_third_pass |
| Setup, partition, signed off | 0 | -1.242 ns at slow, 33 of 12,770 endpoints | snf_part_detour |
| Hold, partition, slow and fast | 0 | +0.042 ns | snf_part_detour |
| Scan chains | 20 within 10% | 1,555 to 1,709 flops (1.099) read from the final netlists, all 20 flushed by simulation of them | `make level-figures scan-shift`, snf_top_third_pass |
| Control outputs after reset | never unknown | none unknown in the four-state simulation | `make reset-x` in CI |
| Utilization over all levels | 52% on a 2:1 die | 48.73% routed on the present outline (48.72% in run snf_top_first_pass, from which the outline for 52% is derived, SNF Specification, section 9.1) | `make level-figures`, snf_top_third_pass |
| Partition utilization (own core) | about 58% | 54.3% routed, cells and SRAMs over the core (0.931 + 0.502 of 2.638 mm2) | snf_part_first_pass |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.173%; top 0.206% | snf_part_detour, snf_top_third_pass |
| Power, partition | reported | 58.8 mW | snf_part_detour |
| Power, top with partitions | reported | 274.3 mW | snf_top_third_pass |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass (routing, lvs, drc, antenna, gatesim, equiv, mutants, power, ir among them); slack, electrical and clocks fail and are on the pending list | snf_part_detour |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass (drc, sdc, antenna, ir, power, gatesim, equiv, rtl, mutants among them); routing, lvs, slack, clocks, electrical and levels fail and are on the pending list | snf_top_third_pass |
| Yield rule counts, all levels | 0 each | clock nets off Metal4 and Metal5: 1,130 shapes on 357 nets (partition), 1,508 on 545 (top), 6,028 on 1,973 (assembled); reserved Metal5 tracks 0; padding 0 | `make rule-counts`, snf_top_third_pass |
| DRC, LVS | clean | partition: both clean; top: DRC clean with the partition as a black box, LVS one short of a merge net routed over an output SRAM | snf_part_detour, snf_top_third_pass |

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
and reset simulations, and the nested SRAM markers of the top's DRC) on
that build.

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
| tests/     | cases generated by `model/gen_cases.py`, and marker files for |
|            | the checks' failing runs                                      |
| sdc/       | constraints by level and mode                                 |
| flow/      | the Tcl flow library and the per-level setup and floorplans   |
| scripts/   | project checks                                                |
| signoff/   | sign-off configurations, locked limits and open items         |
| designs/   | design descriptions for the sign-off                          |
| doc/       | specification, interface, design review                       |
| runs/      | run table, run records and layout pictures                    |
