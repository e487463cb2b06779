==================================
SNF Design Review of the Plan
==================================

1. Result
=========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown by a failing case, and the plan and the
SNF Specification were changed to the fix given. The last column names the
test or run that covers the finding. A run that is not yet in place is named
as planned and marked "open".

1.1 First round
---------------

The findings of the first round are listed below.

=====  ========  =====================================================  ==========================================  ==================================================
ID     Severity  Failing case                                           Fix                                         Test or run
=====  ========  =====================================================  ==========================================  ==================================================
DR-1   serious   A wire's first block after reset reads overlap words   Start-up sweep clears the overlap and       Bench run ``both_resets``: both resets at their
                 never written since reset, and the tracker folds the   spectra SRAMs; no block and no tracker      minimum length after 3,000 cycles of random
                 result into an average that never flushes it.          update before 256 samples.                  inputs on an unreset design (memories and flops
                                                                                                                    random), first blocks of every wire compared with
                                                                                                                    the model (Run record: reset tests); four-state
                                                                                                                    reset simulation in CI, no unknown control output
DR-2   serious   A ready signal registered on both sides of the         Whole-block grant: a buffer slot is         Bench runs ``stalls`` and ``overrun`` with all
                 partition boundary lets a header and a beat through    reserved, ``blk_grant`` pulses, exactly     four partitions contending; the merge takes
                 that the merge does not take.                          one 33-beat block follows.                  beats only inside a granted transfer
DR-3   serious   The exact inverse of the RC undershoot has its pole    Leaky recursion, pole at 1 - 2^-k,          Bench runs ``axi`` and ``axi_reset`` (pedestal
                 at z = 1, so a pedestal error integrates without       saturating accumulator, state cleared on    rewrites, register-file resets) against the
                 bound and every wire stays flagged.                    writes and register-file reset.             model; model test of a long constant offset
DR-4   serious   A core reset in mid-block clears ``out_valid``         Synchronized reset that asserts and         Bench run ``core_reset`` with ``rst_n`` at each
                 between clock edges and ends the block without         releases at clock edges; header marker      beat position of an output block; ``both_resets``
                 ``out_last``.                                          0x8000 for resynchronization.               and ``axi_reset`` with each reset in each core
                                                                                                                    cycle of a transfer between the clocks (Run
                                                                                                                    record: reset tests)
DR-5   serious   At ``FFT_LEN`` = 128 the stream would carry 17-beat    Two kept halves of a wire joined into one   Model test at both lengths; bench at 128
                 blocks.                                                128-sample block.
DR-6   serious   A track parallel to the wire plane flags a whole       Below ``MEDIAN_MIN`` unflagged wires the    Bench run ``median``; model test of the lower
                 group, and the median search on an empty set           group's previous median is used.            median
                 returns an extreme value.
DR-7   serious   "Ready half the time loses nothing" is false when the  Partitions offset by 4 ticks;               Bench runs ``stalls`` (within 3,000 cycles, no
                 partitions finish together.                            guarantee stated as the longest stall,      drop), ``overrun`` (beyond it, drops and gap
                                                                        1,900 cycles (SNF Specification, 6.3).      bits) and ``drain`` (15 held blocks leave in 495
                                                                                                                    cycles; 24 stalls of 1,900 cycles begun as soon
                                                                                                                    as the condition allows lose nothing)
DR-8   serious   Partition clock and reset pins under the overlap       ``core_clk`` and ``rst_n`` on the south     Floorplan check in CI (pin sides and columns,
                 SRAM force a 950 um clock root on Metal5.              edge in the east column.                    passing); insertion delay at the first
                                                                                                                    clock-tree run: mean register insertion delay
                                                                                                                    1.731 ns slow and 0.841 ns fast; routed:
                                                                                                                    1.802 and 0.863 ns (run snf_part_first_pass)
DR-9   serious   The outline sized from synthesized area ends at 57     52% defined over the top core for all       Utilization script on the routed build: 48.72%
                 to 59% once trees and repairs are in.                  cells and macros; outline set at RTL        (``make level-figures``, snf_top_first_pass);
                                                                        freeze from the measured areas.             outline for 52% derived from it at RTL freeze
                                                                                                                    (SNF Specification, 9.1); on the RTL with the
                                                                                                                    merge's queues in flops 52.92% (run
                                                                                                                    snf_top_fifteenth); with latch queues and shared
                                                                                                                    ties 51.76% at the clock tree stage (make level-
                                                                                                                    figures CHECK_STAGE=4_cts, run
                                                                                                                    snf_top_seventeenth): open until a final top is
                                                                                                                    measured
DR-10  serious   The 10% chain-length rule covers all 20 chains, which  All 20 chains within 10%; flop counts of    Chain lengths read from both final netlists:
                 shift in parallel.                                     both levels compared at first synthesis;    1,555 to 1,709 flops (1.099), all 20 flushed by
                                                                        ``FFT_LEN`` = 128 balances them.            ``make scan-shift-top`` (snf_top_first_pass);
                                                                                                                    top chains of 1,992 with the merge's queues in
                                                                                                                    flops (1.280, run snf_top_fifteenth); with latch
                                                                                                                    queues 1,667 and 1,668 at stitching against the
                                                                                                                    partitions' 1,555 and 1,556 (1.073, run
                                                                                                                    snf_top_seventeenth), not yet flushed on a final
                                                                                                                    netlist: open
=====  ========  =====================================================  ==========================================  ==================================================

1.2 Second round
----------------

The cases of the second round are listed below. They were worked through the
plan before the units were written, so each fix is part of the first version
of the design.

=====  ========  =====================================================  ==========================================  ==================================================
ID     Severity  Failing case                                           Fix                                         Test or run
=====  ========  =====================================================  ==========================================  ==================================================
R2-1   serious   Keeping the last half of each inverse block leaves an  The middle half (samples 64 to 191) is      Model test of a tone at bin 20.5 (at least 10 dB
                 off-bin line at bin 20.5 only 5.5 dB down at the       kept, a quarter dropped at each end.        of suppression); bench run ``harmonics``
                 block's end, where the circular response wraps.
R2-2   serious   An asynchronously asserted reset is sampled as data    Reset synchronizers clock assertion as      Sign-off timing (recovery and removal on every
                 by the output and configuration registers, which       well as release; all functional resets      reset pin); flat timing and the flow's final
                 then take a wrong or metastable value.                 come from that clocked signal.              reports with clear arcs on (paths through them
                                                                                                                    into ``out_valid``, the AXI outputs, the core's
                                                                                                                    snap registers and the status read register; in
                                                                                                                    run snf_top_fifteenth the final reports read
                                                                                                                    +1.742 ns at the partition and +1.299 ns at the
                                                                                                                    top, and flat timing on both levels' final
                                                                                                                    netlists read +0.758 ns at worst over the four
                                                                                                                    classes at slow and fast, with every hold
                                                                                                                    positive); bench run ``core_reset``
                                                                                                                    (``out_valid`` changes only at clock edges).
                                                                                                                    Sign-off's crossing check passes the core
                                                                                                                    synchronizer, whose first stage feeds only the
                                                                                                                    second (4 of 4 items, run snf_top_sixteenth); the
                                                                                                                    top of this commit is not signed off
R2-3   serious   At ``FFT_LEN`` = 128 the two output regions cannot     The 16-tick stagger is kept and a wire's    Model test at 128; every bench run at 128, the   
                 hold the eight half blocks that wait for their         two 128-point blocks run back to back in    built length
                 second halves, so six wires are dropped.               its slot.
R2-4   serious   Halving at each transform stage rounds the bins of a   Block scale ``h`` from the block's peak,    Model test of a noise-only block against a
                 quiet wire to zero, and a fixed smaller scale          carried into the log power and the          floating-point reference
                 overflows on large blocks.                             inverse.
R2-5   serious   A sample beat can equal the header marker, so a        Output samples limited to -32767..32767,    Bench checks bits 15:0 of every sample beat and
                 consumer searching for the marker mistakes data for    marker 0x8000 in bits 15:0 of the header.   the marker of every header; model test
                 a header.
=====  ========  =====================================================  ==========================================  ==================================================

1.3 Third round
---------------

The third round read what had landed after the first routed build of both
levels: floorplans, layout pictures, constraints and run records. No flow was
run for the review itself. Each finding was then worked through the flow, and
the run named in the last column gives its figures (SNF run records of the
fourth, fifth and sixth passes).

=====  ========  =====================================================  ==========================================  ==================================================
ID     Severity  Failing case                                           Fix                                         Test or run
=====  ========  =====================================================  ==========================================  ==================================================
C3-1   serious   The delay SRAM belt splits the first butterfly pair,   Three belts: the reorder SRAM stands on     Nets across an SRAM at the first global route:
                 whose data nets and clock branches detour round its    the delay SRAM's back; output units held    44 (snf_part_rebuild), 0 (snf_part_fourth_pass);
                 east end (-1.242 ns, port skew 0.959 ns, run           in a fence; nets between the bands get a    floorplan cases worked before the first run, see
                 snf_part_detour).                                      buffer at the middle belt's east end,       section 1.4; nets across the belt after
                                                                        after every legalization, and clock nets    detailed placement: 30 signal and, after the
                                                                        across it a clock buffer there.             tree, 13 clock (snf_part_fourth_pass); 1 and 3
                                                                                                                    (snf_part_fifth_pass), all driven from the
                                                                                                                    belt's east end but the spectra SRAM's own
                                                                                                                    clock branch
C3-2   moderate  Empty corners in the east column beside a crowded      Band heights from the units' cell areas     Cell-area density map before and after
                 centre at a stock density of 0.72.                     and target density from the padded cell     (snf_part_detour, snf_part_fourth_pass)
                                                                        area plus 0.10.
C3-3   serious   One ``adc_valid`` pin drives every capture clock gate  The capture-enable gates are placed at the  Placed and routed slack of the paths from
                 along the 5 mm south strip through a NAND and a NOR    pin after global placement, so that one     ``adc_valid``: +0.649 ns placed, -0.305 ns
                 placed apart (-0.508 ns).                              buffered net leaves the pin's corner.       routed, met after the routed-database ECO
                                                                                                                    (snf_top_fifth_pass, SNF run record of the
                                                                                                                    fifth pass, section 3.3). Hold at fast: ADC
                                                                                                                    inputs -0.030 ns (clean_1_1); once the port
                                                                                                                    budgets were read after the parasitics, the
                                                                                                                    top's worst hold was +0.101 ns func and
                                                                                                                    +0.093 ns shift, on other paths (clean_1_2, SNF
                                                                                                                    run record of the eighth pass, section 2)
C3-4   serious   What the resets do in shift mode is not specified,     The tester holds both resets high for the   Shift-mode timing with both resets held at 1;
                 and the reset bypass fails shift timing.               whole of a shift (SNF Specification, 8.4);  scan shift simulation of both final netlists,
                                                                        the shift constraints hold them at 1.       which holds both resets high
C3-5   moderate  The routed-database ECO cannot add buffers             Electrical repair with ``scan_en`` and      Slew and capacitance misses that the ECO sees,
                 (RSZ-0074), so misses that only buffering fixes        ``scan_mode`` freed at the tree and at      before and after: partition 9 and 0
                 reach it.                                              global route, with the route's parasitics   (snf_part_closure); top 24 and 97
                                                                        and, at the top, 20% slew and 30%           (snf_top_closure), 8 and 0 in two rounds
                                                                        capacitance margin; the ECO reads the       (snf_top_sizing, SNF run record of the sixth
                                                                        misses on the extracted parasitics,         pass); 0 in the top's sign-off of build 1.1;
                                                                        buffers each net or sizes up its driver;    1 slew miss in clean_1_2, on a partition net that
                                                                        a net on a partition pin gets its driver    the ECO left alone (Run record: clean build 1.2,
                                                                        sized up to the strongest cell of its       section 4); with the driver sizing, 30 misses
                                                                        function, with no new wire at the           at the ECO's start and 0 at its end, and 0 in
                                                                        partition's edge.                           the top's sign-off of clean_1_4 (Run record:
                                                                                                                    clean build 1.4 (release 1.1), section 2)
C3-6   minor     The layout pictures are too small to read a strip or   Pictures 1,600 pixels wide of both routed   runs/snf_part_routed.png, runs/snf_top_routed.png
                 a trunk.                                               levels.
=====  ========  =====================================================  ==========================================  ==================================================

1.4 Cases worked through the partition's new floorplan
------------------------------------------------------

Before the first placement on the three-belt floorplan, the floorplan stage
and the synthesized netlist were read to work the cases below. The findings
are listed with what was done about each.

==========================  ==================================================  ==================================================
Case                        Finding                                             Action
==========================  ==================================================  ==================================================
Delay SRAM and first        136 nets, all to ``g_pair[0].g_sram.u_bf2i``, none  none needed
butterfly                   leaves the transform band.
Nets between the bands      About 165 nets must pass the middle belt's east     Gateway buffers at the belt's end after global
                            end, 1.2 to 1.9 mm each: 41 transform outputs and   placement; the first trial placement without them
                            34 inverse-frame inputs registered at both ends,    left 105 nets across an SRAM at global route.
                            81 control outputs registered at the source, 8
                            drop-count bits to the south pins.
Clock tree                  Upper branch points can fall over the belt.         Tree nets that cross the belt get a buffer at its
                                                                                east end after the tree, and each such gateway is
                                                                                fed from an earlier net of the tree, so that its
                                                                                registers' mean arrival meets the block's (run
                                                                                record of the fourteenth pass; without the feeds
                                                                                53 port registers broke the port skew limit in
                                                                                run clean_1_9).
Band areas                  The 180 um output band gives about 0.50 placed      Output band kept at 360 um at least, because it
                            density, the same as the transform band.            holds the pin rows of both two-port SRAMs facing
                                                                                each other.
Pin sides                   ``in_``, ``cfg_`` and ``blk_`` pins face their      none needed
                            logic. ``stat_blk_drops`` runs 1.8 to 2.0 mm
                            south, registered at the source with half the
                            period.
Metal4 keep-out and         The SRAMs' Metal2 pins are reached from outside     IR drop checked by the sign-off's ir check.
Metal5                      the macros. Metal4 spacing to the keep-out costs
                            one track inside the halo. In the 2.84 um gap the
                            overlapping macro grids dropped one Metal5 strap
                            on each side.
Gap between the belt's      NWell and Metal4 of the two SRAM layouts stand      The sign-off's drc check reads the gap.
SRAMs                       2.84 um apart. No deck was run on the gap itself.
==========================  ==================================================  ==================================================
