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
clean_1_2): three SRAM belts flush with the west edge, the transform
band between the overlap SRAM and the middle belt, the output band above
it, and the logic column on the east, through which the nets between the
bands pass the middle belt.

![Routed top](runs/snf_top_routed.png)

The second shows the routed top on the same outline (run clean_1_2):
the four partitions, the south strip with its fences of equal height and
the register block above them, and the north strip with the two output
SRAMs.

## Status

The design is **not signed off**.

**Release 1.0** is commit 696ff94 (tag `v1.0`). One `make signoff` from a
clean checkout of that commit (run release_1_0, runs/release_1_0.rst)
rebuilt both levels to GDS and gave **SIGNOFF PASS at both levels** (29 and
31 checks). Three of the project's own checks failed on that build: flat
timing, the level figures and the clock-layer yield rule. The RTL is frozen
at commit 8ca4e62, with `FFT_LEN` set to 128 (runs/first_synthesis.rst).
Both levels are built on the 52% outline of the SNF Specification, section
9.1, which the locked limits hold as a goal (die area at most
13,246,000 um2). The top's die is at that goal.

The current flow reads the constraints only once parasitics are loaded,
so that each port budget counts from the register nearest the routed mean
clock arrival, as the sign-off's does, and it splits the one clock leaf of
the top that spanned more than 800 um (runs/eighth_pass.rst). Its clean
build (run clean_1_2, commit 29633bf, runs/clean_1_2.rst) gave the results
below. The flow files of the current commit equal those of that build.

- **Partition: SIGNOFF PASS** (29 checks). Setup +1.049 ns, hold
  +0.061 ns, clock slew 140.7 ps, port skew 0.401 ns, 55.9 mW. The clock
  slew lies 9.3 ps under its limit, at a register that a belt gateway
  buffer drives over 780 um: a weak point, though it passes.
- **Top: SIGNOFF FAIL on one pin, every other check passes** (30 checks,
  the record and the levels among them). The miss is a slew of 2.522 ns
  against 2.507 ns at a partition edge diode on a configuration net that
  one buffer takes 2.5 mm to three partitions; the routed-database ECO
  leaves nets on partition pins alone. Setup +0.149 ns, hold +0.093 ns,
  output hold +0.079 ns, clock slew 98.9 ps, 259.8 mW. The ADC input hold
  miss of build 1.1 is gone.
- **Flat timing passes** in both modes at both corners: setup +0.028 ns,
  hold +0.031 ns.
- **Level figures pass**: utilization 51.58%, 0 of 10,082 port and
  boundary registers beyond the clock limit, chain ratio 1.099.
- **Scan shift, four-state reset and nested DRC pass.**
- **The clock-layer yield rule fails** with 228, 496 and 1,408 shapes
  (partition, top, assembled). Three different attempts were made at it
  (runs/fourth_pass.rst, runs/seventh_pass.rst). The best, which routes the
  tree nets alone before the signals, left 100 shapes at the partition's
  route stage and is not in the flow.

Repeaters on the top's nets longer than 1,500 um removed the top's slew
miss in a re-made top (build 1.3, not a clean build) but left another
partition net at 332 fF against 300 fF, so that change was reverted. Both
open items stand in `signoff/pending`. The hand-off views of release 1.0
(`make handoff HANDOFF_RUN=release_1_0`) remain the last ones built from a
signed-off top.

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

The clean builds of the later flows differ from release 1.0 in the
figures below: build 1.1 (run clean_1_1, commit 23225c2, with the
partition's figures recorded in commit 599d4fc) and build 1.2 (run
clean_1_2, commit 29633bf, with the partition's slack figures recorded in
commit 52d5d08).

| Figure | Release 1.0 | Build 1.1 | Build 1.2 | Run |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | clean_1_2 |
| Sign-off, top | SIGNOFF PASS, 31 checks | SIGNOFF FAIL: hold -0.030 ns (fast, 13 ADC inputs), routing Min Area markers | SIGNOFF FAIL: 1 slew miss, 2.522 ns against 2.507 ns (electrical); 30 checks pass | clean_1_2 |
| Partition setup, hold | +0.588 ns, +0.063 ns | +0.585 ns, +0.057 ns | +1.049 ns, +0.061 ns | signoff slack |
| Partition clock slew, port skew | 148.6 ps, 0.391 ns | 138.7 ps, 0.457 ns | 140.7 ps, 0.401 ns | signoff clocks |
| Top setup, hold, output hold | +0.094 ns, +0.046 ns, +0.019 ns | +0.257 ns, -0.030 ns, +0.099 ns | +0.149 ns, +0.093 ns, +0.079 ns | signoff slack |
| Top clock slew, port skew (core_clk) | 132.2 ps, 0.337 ns | 146.4 ps, 0.308 ns | 98.9 ps, 0.366 ns | signoff clocks |
| Power, partition and top | 60.4 mW, 280.6 mW | 55.9 mW, 260.0 mW | 55.9 mW, 259.8 mW | signoff power |
| Flat timing, worst setup and hold | -0.306 ns, -0.088 ns | +0.151 ns, -0.013 ns | +0.028 ns, +0.031 ns (passes) | `make flat-timing` |
| Utilization | 52.07% | 51.57% | 51.58% | `make level-figures` |
| Port registers beyond the clock limit | 495 of 10,090 | 0 of 10,082 | 0 of 10,082 | `make level-figures` |
| Clock-layer rule (partition, top, assembled) | 228, 395, 1,307 | 294, 439, 1,615 | 228, 496, 1,408 | `make rule-counts` |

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
