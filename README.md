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
snf_part_closure): three SRAM belts flush with the west edge, the transform
band between the overlap SRAM and the middle belt, the output band above
it, and the logic column on the east, through which the nets between the
bands pass the middle belt.

![Routed top](runs/snf_top_routed.png)

The second shows the routed top on the same outline (run snf_top_sizing):
the four partitions, the south strip with its fences of equal height and
the register block above them, and the north strip with the two output
SRAMs.

## Status

**Release 1.0** is commit 696ff94 (tag `v1.0`). One `make signoff` from a
clean checkout of that commit (run release_1_0, runs/release_1_0.rst)
rebuilt both levels to GDS and gave **SIGNOFF PASS at both levels**. The
design is **not signed off**, because three of the project's own checks
fail on that build: flat timing, the level figures (utilization and the
clock arrival at port registers) and the clock-layer yield rule. The RTL is
frozen at commit 8ca4e62, with `FFT_LEN` set to 128
(runs/first_synthesis.rst). Both levels are built on the 52% outline of the
SNF Specification, section 9.1, which the locked limits hold as a goal
(die area at most 13,246,000 um2); the top's die is at that goal.

- **Partition: SIGNOFF PASS** (29 checks), with the figures of run
  snf_part_closure.
- **Top: SIGNOFF PASS** (31 checks), with the figures of run
  snf_top_sizing, which tried the flow of this release on the top alone.
  The routed-database ECO no longer moves the diodes beside the
  partitions' pins (1,979 nets were routed again for 165 hold buffers in
  run snf_top_closure, 212 for 89 in this release), repair at global route
  works to slew and capacitance margins, and the ECO sizes up buffers over
  their capacitance limit in a second round (runs/sixth_pass.rst).
- Project checks on the same build: the scan shift (20 chains) and
  four-state reset simulations pass. Flat timing fails (func setup
  -0.306 ns from `out_ready` to the output buffer's registers at slow,
  output hold -0.086 ns at fast): it refers the port budgets to the mean
  clock arrival of every register, and the partitions' registers arrive
  0.15 to 0.70 ns after the top's. The level figures fail on utilization
  (52.07% against 52%) and on 495 of 10,090 port and boundary registers
  beyond the clock limit, and the clock-layer yield rule keeps 228, 395
  and 1,307 shapes (partition, top, assembled) against 0. These stand in
  `signoff/pending` under the checks' names.
- `make handoff HANDOFF_RUN=release_1_0` built the hand-off views of this
  build (runs/release_1_0.rst, section 5).

## Targets and results

The targets of the requirements are listed below against the measured
results. Every figure is from the build of release 1.0 (run release_1_0,
commit 696ff94), whose figures equal those of runs snf_part_closure and
snf_top_sizing (runs/fifth_pass.rst, runs/sixth_pass.rst). Runs are listed
in runs/runs.csv.

| Target | Required | Measured | Run |
|---|---|---|---|
| Delivered rate per wire | at least 1.99 MS/s | 2.0002 MS/s | signoff bench, both levels |
| Bench on the RTL | every run passes | 15 of 15 items (top), 14 of 14 (partition) | signoff bench |
| Line and branch coverage | 90% each | 100% and 100% at both levels, with listed exclusions | signoff coverage (runs/coverage_and_mutants.rst) |
| Mutants caught | 26 of 30, 14 of 20 | pass at both levels (29 of 30; control mutants 17 of 20 at the partition and 16 of 20 at the top) | signoff mutants |
| Setup and hold, partition, signed off | 0 | setup +0.588 ns (slow), hold +0.063 ns (fast), both modes, three corners | signoff slack, release_1_0 |
| Clock, partition | 150 ps slew, 0.5 ns port skew | 148.6 ps (typical), port skew 0.391 ns (slow) | signoff clocks, release_1_0 |
| Setup and hold, top, signed off | 0 | setup +0.094 ns (slow, `out_ready` to `u_outbuf/out_data[54]_reg`), hold +0.046 ns (fast, shift, `s_axi_wdata[20]`), output hold +0.019 ns (fast, shift, `out_data[55]`), both modes, three corners | signoff slack, release_1_0 |
| Clock, top | 150 ps slew, 0.5 ns port skew | 132.2 ps (typical); port skew 0.337 ns (core_clk) and 0.211 ns (axi_clk) at slow | signoff clocks, release_1_0 |
| Flat timing, both levels | 0, both modes, slow and fast | fails: func setup -0.306 ns at slow (62 endpoints, `out_ready` to the output registers), hold -0.044 ns at slow and -0.086 ns at fast (output hold at `out_data`); shift setup met, hold -0.088 ns at fast | `make flat-timing` |
| Electrical (slew, capacitance, fanout) | 0 misses | 0 at both levels | signoff electrical |
| Size | about 94,000 placed instances (requirements' estimate) | partition 59,757 cells, top 50,121 cells at its own level; the corrected plan is in the SNF Specification, section 1.2 | final stage of each level |
| SRAM macros | 18 | 4 per partition (16) and 2 at the top | floorplans of both levels |
| Die, utilization, channels | 2:1, 52%, channels of at most 60 um, die within 13,246,000 um2 | die 5,123.04 x 2,585.52 um (1.98:1, 13,245,722 um2); utilization 52.07% (cells of every level and the 18 macros over the top core; the check fails above 52%); channels 50.40 um; 495 of 10,090 port and boundary registers beyond the clock limit (fails) | `make level-figures` |
| Scan chains | 20 within 10% | 20 chains of 1,555 to 1,709 flops (1.099), all flushed by simulation of the final netlists | `make level-figures scan-shift` |
| Control outputs after reset | never unknown | none unknown in the four-state simulation | `make reset-x`, in CI and on this build |
| Static IR drop | 2.0% partition, 1.0% top | partition VDD 0.273%, VSS 0.179%; top VDD 0.252%, VSS 0.191% | signoff ir |
| Power | reported | partition 60.4 mW; top with partitions 280.6 mW | signoff power, workload run |
| Yield rule counts, all levels | 0 each | clock nets off Metal4 and Metal5: 228 shapes (partition), 395 (top), 1,307 (assembled); reserved Metal5 tracks 0; padding 0 | `make rule-counts` |
| DRC, LVS | clean | clean at both levels; the top's DRC reads the partition as a black box, whose own DRC is clean | signoff drc and lvs |
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | release_1_0 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks | release_1_0 |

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
