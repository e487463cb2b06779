# Coulee-SNF spectral noise filter

The SNF is the filter section of a readout ASIC that digitizes 32 wires of a
liquid-argon TPC, built on IHP SG13G2 at 116 MHz. It restores the RC
undershoot of each wire, flags signal regions, subtracts the coherent noise of
each group of 16 wires, suppresses narrowband harmonics in 256-point spectra
and delivers 128-sample blocks of every wire on one 64-bit valid/ready stream.
The partition `snf_part` serves eight wires and is hardened once and placed
four times under the top level `snf_top`, with 18 SRAM macros in all.

![Routed partition](runs/snf_part_routed.png)

The picture shows the routed partition (run snf_part_first_pass): four SRAM
strips flush with the west edge and the logic column on the east.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete, with `FFT_LEN` set to 128 after the first synthesis
(runs/first_synthesis.rst). The partition is routed to GDS and signed off in
full (SIGNOFF FAIL, 21 checks passed, DRC and antennas clean): its misses are
88 shorts where nets cross the delay SRAM strip, one LVS short, setup of
-0.375 ns on 20 endpoints, 33 slew and capacitance misses and three clock
pins over the clock slew limit (runs/snf_part_first_pass.rst). The top is
placed and has its own clock trunk (-1.856 ns after the tree, on the reset
inputs and the AXI read path), but is not routed and has no sign-off run.
RTL freeze has not been declared, because the top's misses may still call
for an RTL change. The open items stand in `signoff/pending`.

## Targets and results

The targets of the requirements are listed below against the measured results,
each with the run that gave it. Runs are listed in runs/runs.csv.

| Target | Required | Measured | Run |
|---|---|---|---|
| Delivered rate per wire | at least 1.99 MS/s | 2.0002 MS/s | signoff bench, snf_top, commit 0f13401 |
| Bench on the RTL | every run passes | 15 of 15 items (top), 14 of 14 (partition) | signoff bench, commit 0f13401 |
| Line and branch coverage | 90% each | 100% and 100% at both levels, three exclusions | signoff coverage, commit 0f13401 (runs/coverage_and_mutants.rst) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 16 of 20 at both levels | signoff mutants, commit 5796ea5 |
| Setup, partition, placed | no worse than -0.43 ns (final: 0) | +0.291 ns | snf_part_derived_outline |
| Setup, top, placed | no worse than -0.43 ns (final: 0) | +0.084 ns | snf_top_fences |
| Setup, top, clock tree | 0 | -1.856 ns, hold +0.038 ns (reset inputs and AXI read path) | snf_top_closed_channels (runs/snf_part_first_pass.rst) |
| Setup, partition, signed off | 0 | -0.375 ns at slow, 20 of 12,770 endpoints | snf_part_first_pass |
| Hold, partition, slow and fast | 0 | +0.062 ns | snf_part_first_pass |
| Scan chains | 20 within 10% | 1,555 to 1,673 flops (1.076) on the placed netlists, all 20 flushed by simulation; not yet read from final netlists | runs/scan_and_reset_sims.rst |
| Control outputs after reset | never unknown | none unknown in the four-state simulation | `make reset-x` in CI |
| Utilization over all levels | 52% on a 2:1 die | outline derived for 52% from placed areas plus 20% (SNF Specification, section 9.1); routed figure not yet measured, since the top is not routed | snf_top_median_fence |
| Partition utilization (own core) | about 58% | 54.3% routed, cells and SRAMs over the core (0.931 + 0.502 of 2.638 mm2) | snf_part_first_pass |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.147%; top not run | snf_part_first_pass |
| Power, partition | reported | 58.5 mW | snf_part_first_pass |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (drc, antenna, gatesim, equiv, power, ir among them); routing, lvs, slack, electrical open, clocks fails | snf_part_first_pass |
| Sign-off, top | SIGNOFF PASS | not run: the top is not routed | |
| Yield rule counts, all levels | 0 each | not run on final databases | |
| DRC, LVS | clean | partition: DRC clean, one LVS short; top not routed | snf_part_first_pass |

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
