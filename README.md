# Coulee-SNF spectral noise filter

The SNF is the filter section of a readout ASIC that digitizes 32 wires of a
liquid-argon TPC, built on IHP SG13G2 at 116 MHz. It restores the RC
undershoot of each wire, flags signal regions, subtracts the coherent noise of
each group of 16 wires, suppresses narrowband harmonics in 128-point spectra
and delivers 128-sample blocks of every wire on one 64-bit valid/ready stream.
The partition `snf_part` serves eight wires and is hardened once and placed
four times under the top level `snf_top`, with 18 SRAM macros in all.

![Routed partition](runs/snf_part_routed.png)

The picture shows the routed partition on the 52% outline (run
snf_part_late): three SRAM
belts flush with the west edge, the transform band between the overlap
SRAM and the middle belt, the output band above it, and the logic column
on the east, through which the nets between the bands pass the middle
belt.

![Routed top](runs/snf_top_routed.png)

The second shows the routed top of earlier RTL, with the merge's queues in
flops, on the same outline (run snf_top_fifteenth):
the four partitions, the south strip with its fences of equal height and
the register block above them, and the north strip with the two output
SRAMs.

## Status

**The signed-off layout is still release 1.2 (tag `v1.2`), built from
earlier RTL. At this commit the partition is signed off (SIGNOFF PASS, run
snf_part_late); the top is routed (run snf_top_seventeenth) and is not
signed off: the flow reads setup misses of up to 0.89 ns after routing,
and its finish stage was stopped in its first ECO round.**

What this commit holds against release 1.2 (SNF Specification, sections
4.6, 5.8 and 8.2):

- **Block transfers** at the stream's rate: the merge receives every
  partition that holds a complete block at once, paced by beat credits on
  `blk_grant`, through a queue of four beats a partition. The queue entries
  are latches that take each beat from the partition's pins, on no scan
  chain. The bench run `drain` shows the 15 held blocks leaving in 495
  cycles at both transform lengths, and 24 stalls of 1,900 cycles begun as
  soon as the condition allows lose nothing.
- **Reset clear paths** timed in every top stage, in the partition's final
  reports and in flat timing (`sdc/snf_top_clear.sdc`,
  `sdc/snf_part_clear.sdc`). The core reset synchronizer has two
  synchronizing flops and then two last stages, one for the core and one
  beside the stream pins for `out_valid`; the core reset acts at the third
  `core_clk` edge after each pin edge.
- **Antenna protection at block pins**: a diode beside every signal input
  of an SRAM or partition, every cell input that such a block drives and
  every cell input that an input port drives, placed before global routing
  and again, for the nets that the repairs split, by the late ECO stage
  after the finish stage (SNF Integration Notes, section 9).
- **Shared ties**: the tie cells of each 20 um square are joined, up to
  eight pins a tie, at the top after global placement and at the partition
  in the late ECO stage.

Results at this commit (runs/seventeenth_pass.rst):

- **Partition: SIGNOFF PASS**, 28 checks (run snf_part_late; flow of
  commit 157c2a9, from the finish stage of snf_part_sixteenth). Setup
  +0.542 ns, hold +0.059 ns, port skew 0.488 ns at slow against 0.5 ns,
  clock slew 71.1 ps, 0 electrical misses, 57.45 mW, cell area
  910,408 um2.
  The strict antenna check of its GDS passes (0 gates over 200; before the
  late ECO, 4 gates on two reorder SRAM address nets at 267 and 238).
- **Top: not signed off** (run snf_top_seventeenth). The scan chains came
  out at 1,667 and 1,668 flops against the partitions' 1,555 and 1,556
  (ratio 1.073). `make level-figures CHECK_STAGE=4_cts` on the clock tree
  databases of both levels reads utilization 51.76% and chain ratio 1.072,
  both within their limits, and fails its port clock figure (6,810 of
  13,212 port and boundary registers beyond the limit); a cell-area sum of
  the routed top with the partition's final cells reads 51.39%.
  After routing the flow read setup -0.893 ns and hold
  -0.499 ns, and the finish stage's first sizing repair left -0.821 ns in
  its own estimate,
  on the merge's buffer write register (`u_merge/write_data`) and on
  `out_ready` into the output register. The latch enables' clock, which
  comes from `core_clk` through an inverter and one clock gate an entry,
  arrives 4.72 ns after the edge at slow, against 2.70 ns at the other
  registers: the latches launch late, and they move the mean arrival that
  the port budgets count from. The top of this commit therefore needs its
  latch tree balanced with the registers' and the latch read paths
  constrained as the two-cycle paths that they are, and is laid out again.
- **The sixteenth pass's top** (flop queues, commit b60aace, run
  snf_top_sixteenth) passed 29 checks of sign-off, `crossings` among them;
  `levels` failed on the partition's report of that pass and `record` on
  its excepted endpoints.

The figures below are those of release 1.2, whose RTL does not have the
mends above and whose clear paths were not timed.

**Release 1.2 is signed off.** Clean build 1.7 (run clean_1_7, flow of
commit b5540b6; runs/eleventh_pass.rst) was made by `make signoff` in a
fresh clone with `build` linked to an empty folder, started twice as
described below, and meets every exit criterion on the same build:

- **SIGNOFF PASS at both levels** (29 checks at the partition, 31 at the
  top), the die at the locked goal;
- **flat timing passes** in both modes at slow and fast, on the final
  netlists and parasitics of both levels;
- **yield rule counts 0, 0 and 0** for all three rules at the partition,
  the top and assembled;
- the level figures (51.62%, 1.98:1, channels of 50.40 um, 20 chains
  within 1.099), the scan shift and four-state reset simulations and the
  nested DRC check pass.

The build was started twice (run record of the eleventh pass, section 5):
first at commit 8c0bf73, stopped during the top's sign-off when its final
reports showed a setup miss of 0.013 ns, then resumed at commit b5540b6,
which changes only `flow/lib/finish.tcl`. `make` ran the two finish stages
again and every later step; every stage of the build was made by files
equal to those of b5540b6. A second clean build in a single start (run
clean_1_8) was started, and its result was lost with the machine that ran
it.

The hand-off is `make handoff HANDOFF_RUN=clean_1_7` (37 files, commit
b5540b6, clean). Release 1.1 (commit cecc981, tag `v1.1`, clean build
1.4, runs/clean_1_4.rst) failed the clock-layer yield rule and is
replaced.

Release 1.2 was built from the RTL of commit 8ca4e62, with `FFT_LEN`
set to 128 (runs/first_synthesis.rst). The RTL at this commit adds the
beat credits (commit 06a5939) and the status-read mask (commit c3e0174). Both levels are built on the 52% outline of
the SNF Specification, section 9.1, which the locked limits hold as a goal
(die area at most 13,246,000 um2). The top's die is at that goal.

Build 1.7 keeps the clock-layer work of build 1.6 (tree nets routed first
and alone on Metal4 and Metal5, tree repair after the signal pass and
after the ECO; runs/ninth_pass.rst, runs/tenth_pass.rst) and adds three
changes (runs/eleventh_pass.rst):

- each input pin of the partition's views carries a transition limit of
  0.5 ns, so that the top's repair buffers the nets into the partitions
  and the top's sign-off checks them (SNF Integration Notes, section
  3.3). In build 1.6 the top drove 581 of the 664 partition pins above
  0.5 ns, and a reset path that the views passed failed flat timing;
- the top's four feed nets to the partitions' clock pins are routed first
  and alone in the signal session;
- the routed-database ECO repairs setup to its margin plus the shortfall
  that the last extraction showed against the repair's own estimate, and
  runs one more round after a round that changed the block.

Figures of clean build 1.7:

- **Partition: SIGNOFF PASS** (29 checks). Setup +1.028 ns, hold
  +0.053 ns, clock slew 136.2 ps, port skew 0.421 ns, 55.6 mW.
- **Top: SIGNOFF PASS** (31 checks, the record, levels and goals among
  them). Setup +0.153 ns, hold +0.101 ns, output hold +0.083 ns, clock
  slew 102.6 ps, port skew 0.314 ns (core_clk) and 0.216 ns (axi_clk),
  258.3 mW with the four partitions.
- **Flat timing passes**: func setup +0.079 ns at slow (`out_ready` to
  `u_outbuf/out_data[9]_reg`), hold +0.027 ns at fast; shift setup
  +11.653 ns, hold +0.027 ns. The reset-recovery paths into the four
  partitions read +0.982, +1.675, +0.358 and +0.852 ns (build 1.6:
  -0.065 ns into `u_part1`).
- **Yield rules met**: clock nets on Metal4 and Metal5 only, reserved
  Metal5 tracks and padding: 0 at every level and assembled.
- **Level figures pass**: utilization 51.62%, 0 of 10,082 port and
  boundary registers beyond the clock limit, chain ratio 1.099.
- **Scan shift, four-state reset and nested DRC pass.**

Weak points that pass: the worst capacitance is 299.4 fF at the partition
and 296.9 fF at the top against 300 fF; the top's setup margin is
+0.153 ns at sign-off and +0.079 ns in flat timing, on the same register
path, where sign-off's own extraction and the flow's differ by about
0.15 ns; the partition's own nets keep the kit's transition limit of
2.507 ns (620 pins above 1.0 ns, among them the last stage of its reset
tree at 1.88 ns).

## Targets and results

The targets of the requirements are listed below against the measured
results. Every figure is from clean build 1.7 (run clean_1_7, flow of
commit b5540b6, release 1.2) unless the row says otherwise. The rows on
the bench, the drain and the mutants are of the RTL at this commit; the earlier
builds are compared in the second table. Runs are listed in
runs/runs.csv.

| Target | Required | Measured | Run |
|---|---|---|---|
| Delivered rate per wire | at least 1.99 MS/s | 2.0002 MS/s | signoff bench, both levels |
| Bench on the RTL | every run passes | 16 of 16 items (top), 15 of 15 (partition), on the RTL at this commit | signoff bench |
| Drain and longest stall (SNF Specification, 6.3) | 15 held blocks in 495 cycles; no loss in 1,900 cycles | 495 cycles at `FFT_LEN` 128 and 256, 0 of 24 trials lost at each, on the RTL at this commit; 0 of 120 in a longer run of the flop-queue RTL (runs/twelfth_pass.rst) | bench run `drain`, `make drain-256` |
| Clear-arc timing (SNF Specification, 8.2) | 0 | **met on earlier RTL** (merge queues in flops, core synchronizer with its copy stage on the first stage): flat timing on the final netlists of both levels, setup and hold at slow and fast: `out_valid` clear +1.603 ns (slow), status reads +17.292 ns, AXI outputs +4.837 ns, AXI reset into the snap registers +0.758 ns (slow); every hold positive; final reports +1.742 ns (partition), +1.299 ns and +10.261 ns (top, core and AXI resets) | `make flat-timing`, snf_top_fifteenth, runs/fifteenth_pass.rst; not run on the top of this commit |
| Line and branch coverage | 90% each | 100% and 100% at both levels, with listed exclusions | signoff coverage (runs/coverage_and_mutants.rst) |
| Mutants caught | 26 of 30, 14 of 20 | pass at both levels on the RTL at this commit: 29 of 30 at both, control mutants 16 of 20 at the top and 17 of 20 at the partition (survivors listed in runs/seventeenth_pass.rst, section 6) | signoff mutants, CI trial of commit aeec9d0 |
| Setup and hold, partition, signed off | 0 | setup +1.028 ns (slow), hold +0.053 ns (fast), both modes, three corners | signoff slack, clean_1_7 |
| Clock, partition | 150 ps slew, 0.5 ns port skew | 136.2 ps (typical), port skew 0.421 ns (slow) | signoff clocks, clean_1_7 |
| Setup and hold, top, signed off | 0 | setup +0.153 ns (slow, `out_ready` to `u_outbuf/out_data[9]_reg`), hold +0.101 ns (fast, func and shift), output hold +0.083 ns (fast, func, `out_data[20]`), both modes, three corners | signoff slack, clean_1_7 |
| Clock, top | 150 ps slew, 0.5 ns port skew | 102.6 ps (typical); port skew 0.314 ns (core_clk) and 0.216 ns (axi_clk) at slow | signoff clocks, clean_1_7 |
| Flat timing, both levels | 0, both modes, slow and fast | **passes on earlier RTL** (snf_top_fifteenth), not run on the top of this commit, which is not routed to its end: func setup +0.157 ns (slow), hold +0.032 ns (fast); shift setup +11.784 ns (slow), hold +0.032 ns (fast). Release 1.2: func +0.079 ns and +0.027 ns, shift +11.653 ns and +0.027 ns (clean_1_7) | `make flat-timing`, snf_top_fifteenth |
| Electrical (slew, capacitance, fanout) | 0 misses | 0 at both levels (worst capacitance 299.4 fF at the partition, 296.9 fF at the top); every partition input pin within the views' 0.5 ns limit | signoff electrical, clean_1_7 |
| Size | about 94,000 placed instances (requirements' estimate) | partition 59,786 cells, top 53,653 cells at its own level; the corrected plan is in the SNF Specification, section 1.2 | signoff size and placement, clean_1_7 |
| SRAM macros | 18 | 4 per partition (16) and 2 at the top | floorplans of both levels |
| Die, utilization, channels | 2:1, 52%, channels of at most 60 um, die within 13,246,000 um2 | die 5,123.04 x 2,585.52 um (1.98:1, 13,245,722 um2); channels 50.40 um; utilization **51.76% at the clock tree stage of the top of this commit** (`make level-figures CHECK_STAGE=4_cts`, snf_top_seventeenth; not measured on a final top; flop queues: 52.92%, snf_top_fifteenth; release 1.2: 51.62%, clean_1_7); 0 of 10,068 port and boundary registers beyond the clock limit | `make level-figures` |
| Scan chains | 20 within 10% | **met at stitching on the RTL at this commit**: the top's four chains hold 1,667 or 1,668 flops, the partitions' 1,555 or 1,556 (ratio 1.073 at stitching, 1.072 by `make level-figures CHECK_STAGE=4_cts`; flop queues: 1.280, snf_top_fifteenth); not flushed by simulation on a final netlist of this commit | snf_top_seventeenth |
| Control outputs after reset | never unknown | none unknown in the four-state simulation | `make reset-x`, in CI and on this build |
| Static IR drop | 2.0% partition, 1.0% top | partition VDD 0.228%, VSS 0.161%; top VDD 0.181%, VSS 0.158% | signoff ir, clean_1_7 |
| Power | reported | partition 55.6 mW; top with partitions 258.3 mW | signoff power, workload run, clean_1_7 |
| Yield rule counts, all levels | 0 each | **met**: clock nets off Metal4 and Metal5 0, reserved Metal5 tracks 0, padding 0, at the partition, the top and assembled (release 1.1: 228, 496 and 1,408 clock-layer shapes) | `make rule-counts`, clean_1_7 |
| DRC, LVS | clean | clean at both levels; the top's DRC and LVS read the partition as a black box, whose own DRC and LVS are clean | signoff drc and lvs, clean_1_7 |
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | clean_1_7 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks | clean_1_7 |
| Sign-off of the RTL at this commit | SIGNOFF PASS at both levels | partition **SIGNOFF PASS**, 28 checks (snf_part_late: setup +0.542 ns, hold +0.059 ns, port skew 0.488 ns); top **not signed off**: routed, setup -0.893 ns in the flow's own reports, finish stage stopped (snf_top_seventeenth) | runs/seventeenth_pass.rst |

The clean builds compare as below: release 1.0 (run release_1_0, commit
696ff94, runs/release_1_0.rst), build 1.1 (run clean_1_1, commit
23225c2), build 1.2 (run clean_1_2, commit 29633bf, runs/clean_1_2.rst),
build 1.4, release 1.1 (run clean_1_4, commit cecc981,
runs/clean_1_4.rst), build 1.6 (run clean_1_6, commit 3b9519f,
runs/tenth_pass.rst) and build 1.7, release 1.2 (run clean_1_7, flow of
commit b5540b6, runs/eleventh_pass.rst). Build 1.5 repeats build 1.4.

| Figure | Release 1.0 | Build 1.1 | Build 1.2 | Build 1.4 (release 1.1) | Build 1.6 | Build 1.7 (release 1.2) | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | clean_1_4, clean_1_6, clean_1_7 |
| Sign-off, top | SIGNOFF PASS, 31 checks | SIGNOFF FAIL: hold -0.030 ns (fast, 13 ADC inputs), routing Min Area markers | SIGNOFF FAIL: 1 slew miss, 2.522 ns against 2.507 ns (electrical); 30 checks pass | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | clean_1_4, clean_1_6, clean_1_7 |
| Partition setup, hold | +0.588 ns, +0.063 ns | +0.585 ns, +0.057 ns | +1.049 ns, +0.061 ns | +1.049 ns, +0.061 ns | +1.028 ns, +0.053 ns | +1.028 ns, +0.053 ns | signoff slack |
| Partition clock slew, port skew | 148.6 ps, 0.391 ns | 138.7 ps, 0.457 ns | 140.7 ps, 0.401 ns | 140.7 ps, 0.401 ns | 136.2 ps, 0.421 ns | 136.2 ps, 0.421 ns | signoff clocks |
| Top setup, hold, output hold | +0.094 ns, +0.046 ns, +0.019 ns | +0.257 ns, -0.030 ns, +0.099 ns | +0.149 ns, +0.093 ns, +0.079 ns | +0.144 ns, +0.093 ns, +0.079 ns | +0.112 ns, +0.099 ns, +0.082 ns | +0.153 ns, +0.101 ns, +0.083 ns | signoff slack |
| Top clock slew, port skew (core_clk) | 132.2 ps, 0.337 ns | 146.4 ps, 0.308 ns | 98.9 ps, 0.366 ns | 98.9 ps, 0.366 ns | 87.6 ps, 0.270 ns | 102.6 ps, 0.314 ns | signoff clocks |
| Power, partition and top | 60.4 mW, 280.6 mW | 55.9 mW, 260.0 mW | 55.9 mW, 259.8 mW | 55.9 mW, 259.8 mW | 55.6 mW, 258.2 mW | 55.6 mW, 258.3 mW | signoff power |
| Flat timing, worst setup and hold | -0.306 ns, -0.088 ns | +0.151 ns, -0.013 ns | +0.028 ns, +0.031 ns (passes) | +0.022 ns, +0.031 ns (passes) | -0.065 ns, +0.027 ns (fails) | +0.079 ns, +0.027 ns (passes) | `make flat-timing` |
| Utilization | 52.07% | 51.57% | 51.58% | 51.58% | 51.55% | 51.62% | `make level-figures` |
| Port registers beyond the clock limit | 495 of 10,090 | 0 of 10,082 | 0 of 10,082 | 0 of 10,082 | 0 of 10,082 | 0 of 10,082 | `make level-figures` |
| Clock-layer rule (partition, top, assembled) | 228, 395, 1,307 | 294, 439, 1,615 | 228, 496, 1,408 | 228, 496, 1,408 | 0, 0, 0 (met) | 0, 0, 0 (met) | `make rule-counts` |

## Test command

CI runs `bash .ci/run`, which calls

    make ci

It runs the model's tests, checks that the committed cases equal the
generator's output, and runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state reset simulation with its damaged copies and
the strict antenna check on its case, whose two unprotected gates must fail.
It then places the partition, runs `signoff run --early` at both levels and
holds the placed partition to the floorplan targets with
`scripts/check_floorplan.tcl`.

`make drain-256` runs the bench's `drain` run on a copy of the RTL with
`FFT_LEN` set to 256, outside CI.

`make signoff` rebuilds every level to GDS and runs the sign-off and the
project's checks (flat timing, yield rule counts, level figures, scan shift
and reset simulations, the nested SRAM markers of the top's DRC, and the
strict antenna check of both levels' GDS) on that build. The strict
antenna check (`make antenna-strict`) runs the kit's antenna deck with one
change: a layer's metal counts toward a gate's ratio unless a diffusion is
joined to the gate through that layer or those below it. The kit's deck
clears a gate once any diffusion lies on its net, and sign-off's antenna
check reads the LEF views, which hold none of the metal and gates inside
the SRAMs and the partition.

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
| tests/     | cases generated by `model/gen_cases.py` and                   |
|            | `scripts/antenna_case.py`, and marker files for the checks'   |
|            | failing runs                                                  |
| sdc/       | constraints by level and mode                                 |
| flow/      | the Tcl flow library and the per-level setup and floorplans   |
| scripts/   | project checks                                                |
| signoff/   | sign-off configurations, locked limits and open items         |
| designs/   | design descriptions for the sign-off                          |
| doc/       | specification, interface, design review                       |
| runs/      | run table, run records and layout pictures                    |
