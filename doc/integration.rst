=====================================
SNF Integration Notes
=====================================

1. Design
=========

The SNF is handed over as one block, ``snf_top``, which contains four
copies of the hardened partition ``snf_part`` (``u_part0`` to ``u_part3``)
and 18 SRAM macros of the kit. The chip places ``snf_top`` as a hard block,
connects its supply on TopMetal2, and may route its own trigger and
slow-control wires across it on the reserved Metal5 tracks. The function,
clocks and registers are given in the SNF Specification and the SNF
Interface Specification.

The outline is the 52% outline of the SNF Specification, section 9.1
(partition die 1,207.68 x 2,071.44 um, top die 5,123.04 x 2,585.52 um).
Both levels were routed on it; the figures below name the run that gave
them (SNF run records of the fifth and sixth passes).

======================  =========  ======================================================
Run                     Level      Build
======================  =========  ======================================================
snf_part_closure        snf_part   routed on the 52% outline and signed off: SIGNOFF PASS
snf_top_sizing          snf_top    routed on the 52% outline on the views of
                                   snf_part_closure and signed off: SIGNOFF PASS
======================  =========  ======================================================

Both levels pass the sign-off command. Release 1.0 (run release_1_0,
commit 696ff94) rebuilt both from a clean checkout with the same figures.
Release 1.1 (run clean_1_4, commit cecc981) changed the top's clock tree
(section 3.2), the point at which the port budgets are referred to a
register (section 11), and the routed-database ECO, which sizes up the
driver of a net that joins a partition pin. Both levels pass the sign-off
command there too, and its hand-off files are listed in section 12.
Clean build 1.6 (run clean_1_6, commit 3b9519f) changed the route stage
so that the clock-layer yield rule is met (section 6), and both levels
passed the sign-off command on it; its flat timing failed on one reset
path (SNF run record of the tenth pass, section 6). Clean build 1.7 (run
clean_1_7, flow of commit b5540b6) is release 1.2 and the current flow's
clean build: it adds the transition limit at the partition pins (section
3.3) and an ECO that repairs with the measured shortfall of its own
estimates, and on it both levels pass the sign-off command, flat timing
passes in both modes and corners, and the yield rules, level figures and
simulations pass (SNF run record of the eleventh pass, section 6). Its
hand-off is ``make handoff HANDOFF_RUN=clean_1_7`` (37 files, the same
list as in section 12).


2. Outline and Partition Placement
==================================

2.1 Outline
-----------

The outline is listed below. Every partition is placed in orientation R0,
so the four copies are identical down to their pin and track positions.

==============================  =====================  ===============================
Item                            Value (um)             Note
==============================  =====================  ===============================
Top die                         5,123.04 x 2,585.52    core margins 4.80 (x), 15.12 (y)
Partition die                   1,207.68 x 2,071.44    137 rows of 15.12 um
Partition origin x              70.56 + 1,258.08 p     p = 0 to 3
Partition origin y              302.40
Channels between partitions     50.40                  at most 60 allowed
West and east margins           70.56
South strip (core)              287.28                 capture, front end, medians,
                                                       registers
North strip (core)              196.56                 merge and output buffer
==============================  =====================  ===============================

2.2 Placement grid
------------------

Partition origins lie on a 15.12 um grid in y, which is the least common
multiple of the row height (3.78 um) and the period of the reserved Metal5
tracks (1.68 um). A copy placed on that grid continues the rows and the
reserved tracks of the top without a phase shift. The x origins are
multiples of the 0.48 um site width. Moving a partition off these grids
breaks the reserved-track rule in the assembled layout, even though each
level passes on its own.

The channels beside the partitions hold no rows, so no top cell stands
where its nets would have to cross a partition. The centre channel keeps one
window of rows, 75.6 um tall and about 1 mm north of the clock root, for a
repeater of the clock trunk.


3. Partition Pins
=================

3.1 Pins by edge
----------------

All signal pins are on Metal2 at the south and north edges, within the east
column of the partition. The column starts 799.36 um from the partition's
west edge, beside the SRAM strips, and the pins keep 4.8 um from its ends.
``core_clk`` and ``rst_n`` are placed at the middle of the column
(x = 1,001.28 and 1,003.20 um from the partition origin on the 52% outline),
where the partition's clock tree is rooted.

Each budget below is the delay allowed outside the partition, referred to
the mean clock arrival at the partition's registers (``sdc/snf_part_func.sdc``).
Because both sides of the boundary register every port, each side takes half
the core period of 8.62 ns. The reset and scan controls come straight from
the top's synchronizer and pins, so they get a quarter and the partition's
reset and scan-enable trees take the rest. The minimum delay is 0 for every
input and output.

=====================  =====  =======  =====  ================  ==================
Pins                   Dir    Width    Edge   Budget, func      Budget, shift
=====================  =====  =======  =====  ================  ==================
core_clk               in     1        south  clock             scan_clk, 40 ns
rst_n                  in     1        south  2.155 ns (25%)    held at 1
scan_en, scan_mode     in     1, 1     south  2.155 ns (25%)    held at 1
in_valid, in_data,     in     1, 128,  south  4.31 ns (50%)     20 ns (50%)
in_flag                       8
cfg_*                  in     20       south  4.31 ns (50%)     20 ns (50%)
stat_blk_drops         out    8        south  4.31 ns (50%)     20 ns (50%)
scan_in                in     4        south  5.172 ns (60%)    20 ns (50%)
scan_out               out    4        south  5.172 ns (60%)    20 ns (50%)
blk_grant              in     1        north  4.31 ns (50%)     20 ns (50%)
blk_valid, blk_last,   out    1, 1,    north  4.31 ns (50%)     20 ns (50%)
blk_data                      64
=====================  =====  =======  =====  ================  ==================

The scan ports keep only 40% of the period inside the partition, because the
top wires them straight to its own scan pins, whose budget is half the
period. Inputs are driven by ``sg13g2_buf_4`` and outputs see 15 fF in both
modes.

3.2 Clock insertion delay
-------------------------

Each partition's ``core_clk`` pin is fed from the top's clock root by a
run of its own: a buffer at the root, a repeater every millimetre and a
feed buffer at the pin. The trunk balance times the run as a group whose
arrival is the pin's arrival plus the partition's mean register insertion
delay, which the abstract writes beside each Liberty view, less 0.20 ns
for the growth of the top's leaves from placement estimates to routed
parasitics. The Liberty clock paths also count the SRAM clock pins, which
hang on an early branch, so the latency report gives a wider range. The
figures below come from run clean_1_2 (``build/snf_part/views``).

======  ===================  ===================  ===================
Corner  Mean of registers    Earliest pin         Latest pin
======  ===================  ===================  ===================
slow    1.661 ns             0.88 ns (SRAM)       2.22 ns
typ     1.103 ns             0.59 ns (SRAM)       1.51 ns
fast    0.785 ns             0.42 ns (SRAM)       1.11 ns
======  ===================  ===================  ===================

The top reads only the slow figure. The mean clock arrival of each
level's registers in flat timing at slow is listed below for release 1.0,
whose tree hung the partitions on existing trunk nets, and for run
clean_1_1 (``make flat-timing``).

=========  =========  ===========  ===========
Level      Registers  release_1_0  clean_1_1
=========  =========  ===========  ===========
snf_top    5,619      2.368 ns     2.638 ns
u_part0    6,222      3.064 ns     2.817 ns
u_part1    6,222      2.594 ns     2.653 ns
u_part2    6,222      2.520 ns     2.664 ns
u_part3    6,222      2.674 ns     2.675 ns
=========  =========  ===========  ===========

In run clean_1_1 the partitions' registers arrive 0.02 to 0.18 ns after
the top's, and none of the 10,082 port and boundary registers lies beyond
the clock limit of the level figures. u_part0 is the latest, because its
run was padded once more than the others at the tree stage.

3.3 Input transition at the partition pins
------------------------------------------

The partition is closed with an ``sg13g2_buf_4`` driving each input
(section 3.1), and its Liberty views are written without a driving cell,
so each check in a view is one value, taken at an ideal edge. The views
therefore do not see a slow edge from the top. In run clean_1_6 the top
drove 438 of the 664 partition input pins above 0.75 ns, and up to
2.07 ns, since the kit's own limit is 2.507 ns. Its reset recovery path
from ``u_core_rstsync`` into ``u_part1`` passed by 0.422 ns on the views
and failed flat timing by 0.065 ns, at 1.112 ns of slew on the
partition's ``rst_n``; with a top driver of the budget's own strength the
same path read +0.558 ns (SNF run record of the tenth pass, section 6).

Each input pin of every view now carries ``max_transition : 0.5`` (ns),
written by the abstract stage after ``write_timing_model``
(``flow/lib/abstract.tcl``), which stops unless every input port of the
partition got exactly one. The limit does three things:

- the top's repair at placement, after the tree, at global route and in
  the ECO buffers or sizes every net into a partition to 0.5 ns, like any
  other slew limit;
- the top's sign-off checks it at every partition pin, since it reads the
  same views;
- it bounds the error of the views' single values at an edge of 0.5 ns,
  about 0.25 ns on the reset path above, which is the most sensitive
  path found. Flat timing measures the real edges on the final
  netlists and parasitics.

The value is the slew that a top repeater reaches over the partitions'
channels without a chain of buffers: on the placed top of run clean_1_6,
repair at 0.5 ns inserted 564 buffers on 533 nets, and left only the
scan control nets, which are constant in the flow's mode and are repaired
after the tree. The supply pins, which the views list as inputs, carry
no limit.


4. Power Grid
=============

The grid layers are listed below. Metal1 rails reach TopMetal1 through
stacks that step on Metal4 into the nearest gap between reserved tracks, so
no via lands on a reserved track. Metal5 straps are used only over the SRAMs,
across their upright Metal4 supply pins.

==========  ==========  ====================  ============  ==============  =============
Level       Layer       Direction             Width (um)    Pitch per net   VDD to VSS
==========  ==========  ====================  ============  ==============  =============
snf_part    Metal5      across, over SRAMs    1.00          30.24 um        15.12 um
snf_part    TopMetal1   upright, supply pins  2.20          60.48 um        30.24 um
snf_top     Metal5      across, over SRAMs    1.00          30.24 um        15.12 um
snf_top     TopMetal1   upright               2.20          60.48 um        30.24 um
snf_top     TopMetal2   across, supply pins   4.00          60.48 um        30.24 um
==========  ==========  ====================  ============  ==============  =============

The partition's supply pins are its TopMetal1 straps. The top's TopMetal2
straps pass over each partition and join every TopMetal1 strap that they
cross. The block's own supply pins are the TopMetal2 straps, which run the
full width of the top core. The chip connects to them at the west and east
ends or by abutment, since no layer lies above TopMetal2 and the SNF uses
TopMetal1 inside its outline.

The static IR-drop budget of 3% per rail is shared as 2.0% in the partition
and 1.0% at the top, because the drops of the two levels add. It is counted
from the TopMetal2 pins, so the chip's own drop up to those pins lies outside
it.

=========  ======  ======================  ===========  ====================
Level      Budget  Drop (VDD, VSS)         Power        Run
=========  ======  ======================  ===========  ====================
snf_part   2.0%    0.273%, 0.179%          60.4 mW      snf_part_closure
snf_top    1.0%    0.252%, 0.191%          280.6 mW     snf_top_sizing
=========  ======  ======================  ===========  ====================

The top's power includes the four partitions, each at its own run's
figure.


5. Reserved Metal5 Tracks
=========================

One horizontal Metal5 track in four is kept free across the whole outline
for the chip. The tracks lie at y = 1.68 k um from the die origin of
``snf_top`` (k = 0 to 1,539), and each is blocked 0.20 um wide in both
levels. Because the partition origins lie on the 15.12 um grid, the same
tracks pass through every partition. The SNF's own Metal5 straps are at most
1.0 um wide and stand in the middle of the gaps between tracks.

The chip may run one Metal5 wire of the minimum width (0.20 um) on the
centre line of each reserved track, straight across the outline. It should
change layer only outside the outline, because the SNF's Metal4 and
TopMetal1 lie under and over the tracks everywhere inside it. Note that the
partition's abstract obstructs the whole of Metal5 over its outline, so a
router that reads it will not use the tracks there. Chip wires on the tracks
must therefore be placed as fixed wires, or the chip's abstract of the SNF
must open the tracks.


6. Yield Rules
==============

The product line's yield rules are given in the SNF Specification,
section 9.4. Their state in the routed databases is listed below (``make
rule-counts``, runs clean_1_6 and clean_1_7). The assembled
count places every cell and Metal5 shape of each copy at its origin.

=====================================  ========  ========  =========  =========
Rule                                   snf_part  snf_top   Assembled  State
=====================================  ========  ========  =========  =========
Reserved Metal5 tracks free            0         0         0          met
One empty site beside padded cells     0         0         0          met
Clock nets on Metal4 and Metal5 only   0         0         0          met
=====================================  ========  ========  =========  =========

The clock-layer counts are shapes on Metal1 to Metal3 beyond 2.0 um of a
pin, on 372, 624 and 2,112 restricted nets. Release 1.1 (run clean_1_4)
left 228, 496 and 1,408 such shapes. The route stage now routes the tree
nets first and alone on Metal4 and Metal5 (the partition's with twice the
spacing there), routes the other nets after them, and routes again on
the clock layers every tree net that a later route moved down, after the
signal pass and after the ECO; the feed nets to the partitions' clock pins
route first and alone in the signal session, on guides cut to pin access
(SNF run records of the ninth, tenth and eleventh passes). The chip's own wires on the
reserved tracks keep that rule intact as long as they follow section 5.


7. Resets and Modes
===================

The block has two reset pins, both active low and asynchronous at the pin.
Each enters through a two-flop synchronizer in the top, which asserts and
releases the reset at edges of its own clock. The minimum lengths and the
effect of each reset alone are given in the SNF Specification, section 8.2.
After a core reset the capture ignores ticks for 600 core cycles while the
partitions clear their SRAMs (SNF Specification, section 8.3). In mode
``func`` the only timing on the reset pins is a maximum delay of 4.31 ns from
the pin to the first synchronizer stage, and hold is not checked.

The sign-off modes time the synchronized resets as recovery and removal
only. Paths through the flops' clear arcs are timed from
``sdc/snf_top_clear.sdc``, which the flow reads at every top stage and flat
timing reads after the functional constraints, and from
``sdc/snf_part_clear.sdc`` in the partition's final reports. Both turn the
arcs on (``sta::set_preset_clr_arcs_enabled 1``) and give the exceptions
with their reasons. ``out_valid`` takes its clear from a copy of the core
reset synchronizer's last stage, placed beside the stream pins. The clears
of ``out_data`` and ``out_last`` are not timed, since the stream counts them
only with ``out_valid`` at 1. A flat timing run at the chip level should
read the top's file after the block's functional constraints.

The modes are listed below.

=======  ============  ==============  ===================================  ====================
Mode     scan_en       scan_mode       Clocks                               Resets
=======  ============  ==============  ===================================  ====================
func     0             0               core_clk 116 MHz, axi_clk 58 MHz     as required
shift    1             1               scan_clk 25 MHz on both clock pins   held high
=======  ============  ==============  ===================================  ====================

``axi_clk`` is ``core_clk`` divided by two in the chip, with rising edges
aligned. The constraints time every path between the two clocks as
synchronous with one core period, so any skew between the two pins comes
out of those paths.

During shift the tester holds ``rst_n`` and ``axi_rst_n`` inactive (high).
``scan_mode`` bypasses the reset synchronizers, so a reset edge would reach
the reset pins of the flops in the cycle that it arrives (SNF Specification,
section 8.4). A reset is applied only with ``scan_en`` at 0, for at least its
minimum length. ``scan_mode`` is static.


8. Scan Chains
==============

The block has 20 scan chains, shifted in parallel on ``scan_clk``. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3 are the
top's own, and chain 4 + 4p + j is chain j of partition p. The pins of
chains 4 + 4p to 7 + 4p lie on the south edge under partition p, and those
of chains 0 to 3 in the south-west corner beside ``scan_en`` and
``scan_mode``.

The lengths below were traced from the final netlists by
``scripts/scan_chains.py`` and confirmed by shifting every chain in
simulation (``make level-figures scan-shift``, runs snf_part_closure and
snf_top_sizing).
Chain 0 also holds the block's one lockup latch, which joins two segments
on different clock trees.

=====  ==========  ========  =======  =====  ==========  ========  =======
Chain  Owner       Flops     Latches  Chain  Owner       Flops     Latches
=====  ==========  ========  =======  =====  ==========  ========  =======
0      snf_top     1,708     1        10     u_part1, 2  1,555     0
1      snf_top     1,709     0        11     u_part1, 3  1,556     0
2      snf_top     1,709     0        12     u_part2, 0  1,555     0
3      snf_top     1,709     0        13     u_part2, 1  1,556     0
4      u_part0, 0  1,555     0        14     u_part2, 2  1,555     0
5      u_part0, 1  1,556     0        15     u_part2, 3  1,556     0
6      u_part0, 2  1,555     0        16     u_part3, 0  1,555     0
7      u_part0, 3  1,556     0        17     u_part3, 1  1,556     0
8      u_part1, 0  1,555     0        18     u_part3, 2  1,555     0
9      u_part1, 1  1,556     0        19     u_part3, 3  1,556     0
=====  ==========  ========  =======  =====  ==========  ========  =======

The 31,723 scan flops give a ratio of 1.099 between the longest and the
shortest chain, against a limit of 1.10. A full load takes 1,709 shift
cycles. No chain inverts its data.


9. Antenna Protection at Block Pins
===================================

The LEF views of the kit's SRAMs and of the partition hold none of the metal
and gates inside them, so an antenna check that reads the views cannot judge
a net that ends on a block pin. Both levels therefore place an antenna diode
(``sg13g2_antennanp``) before global routing beside each of the pins below:

- every signal input of an SRAM or, at the top, of a partition,
- every cell input that an SRAM or a partition output drives,
- every cell input that an input port of the level drives.

Clock pins are left out, because their nets run on the clock layers from a
buffer at the pin, and so are SRAM inputs held by a tie cell, which stands
within 20 um of its loads. A chip that routes to the block's input pins
therefore finds a diode beside the first gate of each, inside the block.

The repairs after global routing split some of those nets with buffers,
and the net between a new buffer and an SRAM pin then has no diode. The
last stage of each level (``flow/lib/late_eco.tcl``, after the finish
stage) gives a diode to every pin of the three kinds above whose net has
none, holds every other cell in place and routes the changed nets again.
The same stage joins the tie cells of each 20 um square, up to eight pins
a tie (``flow/lib/ties.tcl``; the top joins its ties after global
placement too).

``make antenna-strict`` runs the kit's antenna deck on each level's GDS
with one change: a layer's metal counts toward a gate's ratio unless a
diffusion is joined to the gate through that layer or those below it. The
kit's own deck clears a gate once any diffusion lies on its net.

10. SRAMs
=========

All 18 macros are kit SRAMs, instantiated through the project's wrappers
with their BIST inputs tied off and ``A_DLY`` and ``B_DLY`` tied to 1. They
are listed below.

=================================  =====  ===================  ============================
Master                             Count  Where                Use
=================================  =====  ===================  ============================
RM_IHPSG13_1P_512x64_c2_bm_bist    4      one a partition      overlap buffer
RM_IHPSG13_2P_512x32_c2_bm_bist    8      two a partition      spectra, reorder
RM_IHPSG13_1P_64x64_c2_bm_bist     4      one a partition      transform delay
RM_IHPSG13_2P_256x32_c2_bm_bist    2      top, north strip     output buffer
=================================  =====  ===================  ============================

Timing uses the kit's Liberty views of every SRAM at all three corners
(``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C``, read by
``flow/lib/common.tcl``), so no figure here rests on a typical-only model.
Note that the fast SRAM view is at -55 C, while the standard cells' fast
view is at -40 C.

The handed-off GDS contains the kit's SRAM layouts. Each single-port SRAM
layout of the kit has 1,024 Metal1 pin shapes off the 5 nm grid, which the
kit's off-grid rule reports, 8,192 in all inside the partitions (Run
record: third pass of both levels, section 2). ``make drc-nested`` checks that no marker of that rule
lies outside a kit SRAM. The memories have no reset.


11. Top-Level Ports
===================

The ports of ``snf_top`` are given in the SNF Interface Specification,
section 1. Their sides and budgets are listed below (``flow/snf_top/setup.tcl``,
``sdc/snf_top_func.sdc``). Budgets are referred to the mean clock arrival at
the port registers. Inputs are driven by ``sg13g2_buf_4`` and outputs see
15 fF.

Each budget counts from the clock pin of the register whose arrival lies
nearest the mean, and that register is chosen when the constraints are
read. Every flow stage after the clock tree therefore reads them only once
parasitics are loaded: placement estimates at the tree and route stages,
the route stage's extraction for the finish stage's ECO, and the final
extraction for the final reports. Read on a database without
parasitics, the choice fell on a register 0.14 ns after the routed mean at
the fast corner, and the flow judged the ADC inputs' hold 0.1 ns better
than the sign-off did (SNF run record of the eighth pass, section 2).

==================================  ======  ===================================  ======================
Ports                               Side    Position                             Budget, func
==================================  ======  ===================================  ======================
core_clk, adc_valid                 south   at the die's centre                  adc_valid 3.448 ns
                                                                                 (40%)
adc_data[96p+95:96p]                south   under partition p                    3.448 ns (40%)
scan_in, scan_out [4+4p to 7+4p]    south   under partition p                    4.31 ns (50%)
scan_en, scan_mode, scan_in,        south   south-west corner                    4.31 ns (50%)
scan_out [0 to 3]
out_data, out_valid, out_last       north   within 80 um of the die's centre     output 5.603 ns (65%)
out_ready                           north   within 80 um of the die's centre     input 5.603 ns (65%)
s_axi_*                             west    y = 15.12 to 292.32 um               8.62 ns (50% of
                                                                                 17.24 ns), both ways
axi_clk, rst_n, axi_rst_n           west    y = 15.12 to 292.32 um               resets 4.31 ns to the
                                                                                 synchronizer
==================================  ======  ===================================  ======================

In mode ``shift`` every functional input and output, and every scan port,
has half the scan period (20 ns). The stream budgets are large because the
framer across the core takes the stream straight into its CRC.

The top's sign-off of run snf_top_sizing met every port budget in both
modes. Its least slack on each kind of port path is listed below.

=====================  ==========  ==========================================
Check, mode func       Slack, ns   Path
=====================  ==========  ==========================================
Setup, slow            0.094       ``out_ready`` to the output registers
Output setup, slow     0.507       partition 0's ``scan_out[3]`` to ``scan_out[7]``
Output hold, fast      0.051       ``out_data[55]`` register to its port
Port skew, slow        0.337       core_clk, 482 port registers (limit 0.5)
=====================  ==========  ==========================================

Flat timing of the same build refers the budgets to the mean clock arrival
over every register of the assembled block (2.649 ns at slow), which is
0.281 ns later than the mean over the top's own registers that the top's
sign-off uses (2.368 ns), because the partitions' registers are clocked
later than the top's. Against that reference ``out_ready`` misses setup by
0.306 ns and the stream outputs miss hold by 0.086 ns at fast (section 3.2
and ``make flat-timing``).


12. Hand-off
============

``make handoff HANDOFF_RUN=<run>`` copies the views of one routed build
into ``build/handoff`` and writes ``manifest.csv``, which gives each file's
size, SHA-256, source, run, commit and whether the tree was clean. It hands
off nothing when a view is missing or empty or older than its database, or
when a database or constraint file differs from the one that the level's
sign-off read.
``make handoff-bad`` shows it failing on a damaged copy of the build.

The files are listed below with the run that made them. The hand-offs of
release 1.0 (run release_1_0, commit 696ff94) and release 1.1 (run
clean_1_4, commit cecc981) held 37 files, and that of release 1.2 (run
clean_1_7, commit b5540b6, clean tree) holds the same 37, listed below.

The first hand-off of clean_1_7 handed off nothing: the partition's
finish stage had run again in the build's second start and written the
same final database, which ``make`` judged unchanged by its content, so
the views kept their earlier dates and the hand-off found them older than
the database. The views were written again from that database (``make
abstract-part`` with the stamp removed), with the same content (md5 of
every file equal), and the hand-off then passed. The hand-off judges by
date where the flow judges by content; that difference stays open.

====================================  ==================================================  ====================
File                                  Contents                                            Run
====================================  ==================================================  ====================
gds/snf_part.gds                      partition layout, kit cells and SRAMs merged        clean_1_7
gds/snf_top.gds                       top layout with the partition and SRAMs merged      clean_1_7
abstract/snf_part.lef                 partition abstract, supply pins on TopMetal1        clean_1_7
abstract/snf_part_slow.lib,           partition timing views, one corner a session        clean_1_7
snf_part_fast.lib (typ if present)
abstract/snf_part_*.insertion,        mean register insertion delay and clock latency     clean_1_7
snf_part_*_latency.rpt
netlist/snf_part.v, snf_top.v         final netlists without supply pins                  clean_1_7
netlist/snf_part_supply.v,            final netlists with VDD and VSS                     clean_1_7
snf_top_supply.v
spef/snf_part_{slow,typ,fast}.spef    extracted parasitics per corner                     clean_1_7
spef/snf_top_{slow,typ,fast}.spef     extracted parasitics per corner                     clean_1_7
sdc/LEVEL_MODE/                       constraint files per level and mode, in the         sign-off of clean_1_7
                                      order that the sign-off reads them
scan/LEVEL_chains.csv,                chain map and scan order per level                  clean_1_7
LEVEL_scan_order.txt
checks/rule_counts.rpt                yield rule counts (section 6)                       clean_1_7
checks/level_figures.rpt              utilization, clock arrival at port registers,       clean_1_7
                                      chain lengths
manifest.csv                          one row a file                                      the run given
====================================  ==================================================  ====================

The top's timing in its sign-off reads the partition through these Liberty
views, so its slack on paths that cross a partition boundary is an estimate
until flat timing confirms it. No LEF or Liberty view of ``snf_top`` itself
is handed off.
