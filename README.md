# Coulee-SNF spectral noise filter

The SNF is the filter section of a readout ASIC that digitizes 32 wires of a
liquid-argon TPC, built on IHP SG13G2 at 116 MHz. It restores the RC
undershoot of each wire, flags signal regions, subtracts the coherent noise of
each group of 16 wires, suppresses narrowband harmonics in 256-point spectra
and delivers 128-sample blocks of every wire on one 64-bit valid/ready stream.
The partition `snf_part` serves eight wires and is hardened once and placed
four times under the top level `snf_top`, with 18 SRAM macros in all.

![Placed partition](runs/snf_part_placed.png)

The picture shows the placed partition on its derived outline (run
snf_part_derived_outline): four SRAM strips flush with the west edge and the
logic column on the east.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete, with `FFT_LEN` set to 128 after the first synthesis
(runs/first_synthesis.rst). Both levels are synthesized and placed on the
outline derived in the SNF Specification, section 9.1, and meet the placed
timing target. The partition has a trial route and a GDS, but its global route
overflows where nets cross the inner SRAM strips and the route is not clean
(runs/snf_part_route.rst, runs/snf_part_trial_signoff.rst). The top has
clock-tree trials and no routed database, because its tree is unbalanced
(runs/snf_top_clock_trial.rst). RTL freeze has not been declared. The open
items stand in `signoff/pending`.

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
| Setup, top, clock tree | 0 | -1.322 ns (trial) | snf_top_clock_trial.rst |
| Hold, slow and fast | 0 | repaired at the clock-tree stage; not measured on a routed build | |
| Scan chains | 20 within 10% | 1,555 to 1,673 flops (1.076), all 20 flushed by simulation | runs/scan_and_reset_sims.rst |
| Control outputs after reset | never unknown | none unknown in the four-state simulation | `make reset-x` in CI |
| Utilization over all levels | 52% on a 2:1 die | outline derived for 52% from placed areas plus 20% (SNF Specification, section 9.1); routed figure not yet measured | snf_top_median_fence |
| Partition utilization (own core) | about 58% | 51.4% placed | snf_part_derived_outline |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.18% (trial route); top not run | snf_part_trial_route |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL on the trial route: 22 checks pass (gatesim, rtl, power 67.3 mW, ir 0.18% among them); routing, antenna, drc, lvs, slack and electrical fail, record has no row | snf_part_trial_route |
| Yield rule counts, partition | 0 each | padding 0; clock nets 1,623 lower-layer shapes on 242 nets; reserved Metal5 30 crossings (trial route) | runs/project_checks.rst |
| Yield rule counts, top and assembled | 0 each | not run on a routed build | |
| DRC, LVS | clean | partition: 16,535 DRC violations and 1,360 LVS shorts on the trial route; top not run | snf_part_trial_route |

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
