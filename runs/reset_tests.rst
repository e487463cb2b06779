==================================
Run record: reset tests
==================================

1. Result
=========

The requirements ask for each reset alone at its minimum length in
mid-traffic, both resets together from a random start state, an access in
the first cycle after each reset ends, and a reset in each cycle of a
transfer between axi_clk and core_clk. Before this run the top-level
testbench covered the first item and the access after an AXI reset. It now
covers all four, with the changes of section 3, and every run passes on
the RTL.

The minimum lengths are those of the SNF Specification, section 8.2: 4
core_clk cycles for ``rst_n`` and 4 axi_clk cycles for ``axi_rst_n``. A
reset takes effect at the second rising edge of its clock after the pin
falls and ends at the second rising edge after the pin rises. The bench
moves a reset pin a quarter core period after a core_clk rising edge, and
every reset below is at its minimum length.

2. Coverage of the Requirement
==============================

The table below gives the bench run that covers each item and what it
applies and checks. Every run but reset-x uses a case from
``model/gen_cases.py`` and compares every block on ``out_data`` with the
model. Each run was made as section 4 describes.

========================  =============  ==============================================================
Item                      Run            Applied and checked
========================  =============  ==============================================================
rst_n alone               core_reset     Pin low for exactly 4 core cycles at ticks 440, 560 and 880,
                                         then once for each beat position of a block on out_data until
                                         all 33 are hit (35 resets). out_valid falls only at a clock
                                         edge, the next header carries the marker and the gap bit,
                                         status reads 0 and the configuration is kept.
rst_n alone               both_resets    Tick 777, 40 cycles after a tick with the transforms inside a
                                         frame, and the 22 resets of the transfer sweep below.
axi_rst_n alone           axi_reset      Pin low for exactly 4 axi_clk cycles at ticks 300 and 520,
                                         each with a write abandoned 0 or 1 AXI cycles before the pin
                                         falls, and the 14 resets of the transfer sweep. Registers read
                                         their defaults, which the front end takes at its next tick.
axi_rst_n alone           both_resets    Tick 1000, with a write abandoned.
Both, random start        both_resets    Both pins stay high for 3,000 cycles from the simulator's
                                         start state while ticks, ADC data and every AXI input are
                                         random. Then both pins fall in one cycle and rise after their
                                         minimum lengths. Both resets come together once more at tick
                                         420 in traffic.
Both, unknown start       reset-x        Icarus, every flop and memory unknown, both resets at their
                                         minimum lengths: no unknown control output and no change
                                         between clock edges.
Access after axi_rst_n    axi_reset,     After every AXI reset, a write of CTRL and a read of THRESH
                          both_resets    are driven from the first AXI cycle after the pin rises.
                                         Neither is taken while the register file is in reset, and both
                                         complete at the defaults.
Access after rst_n        core_reset,    After every core reset, ADC strobes in the three cycles from
                          both_resets    the first edge after the pin rises to the first cycle after
                                         the reset ends are ignored and not counted. The next tick
                                         comes 601 cycles after the reset ends, the first cycle in
                                         which the capture must take it, and is taken (58 resets). A
                                         status read is driven in the first AXI cycle after the pin
                                         rises.
axi_rst_n in a transfer   axi_reset      Ticks 600 to 613. The pin falls after core edge D+1 to D+7,
                                         where D+1 takes the address, once in a write of WIRE[w] and
                                         once in a read of MEDIAN. Offsets 1 to 4 are abandoned and 5
                                         to 7 complete. The written register then reads its default,
                                         and a read that completes returns the model's value.
rst_n in a transfer       both_resets    Ticks 1100 to 1121. The pin falls after core edge D-3 to D+7,
                                         so that the reset takes effect at every edge from two before
                                         the address edge to after the response. The write of WIRE[w]
                                         always lands, and the blocks of the last segment use its
                                         pedestal. The read of MEDIAN returns 0 when the reset took
                                         effect before the address edge (offsets -3 and -2), else the
                                         value before the reset.
========================  =============  ==============================================================

Note that an AXI master is reset with the slave. The bench therefore drops
its valid and ready signals when ``axi_rst_n`` falls and starts no access
while the pin is low. The earliest AXI reset then takes effect at D+5, the
edge of the response handshake, after the write has been performed at D+3.
A core reset has no such limit and is also placed before the access.

3. Changes
==========

The bench and the cases were changed as listed below.

============================  ==============================================================
Change                        Where
============================  ==============================================================
Random start                  Task scramble in tb/snf_tb.sv, run both_resets.
Strobes after rst_n           tb/snf_tb.sv, every core reset, power-up included. The strobes
                              now last until the first cycle after the reset ends.
First tick at cycle 601       tb/snf_tb.sv, every core reset, and power-up in both_resets.
                              The bench waited 700 cycles before.
axi_rst_n in a transfer       Tasks cut_access and axi_reset_in_transfer in tb/snf_tb.sv,
                              case axi_reset.
rst_n in a transfer           Task core_reset_in_transfer in tb/snf_tb.sv, case both_resets,
                              now 1,560 ticks.
Transfer flag                 model/gen_cases.py. Address bit 30 of an access event marks
                              the transfer that the reset of its tick cuts, with the offset
                              plus 8 in bits 23:16. The model ignores both, which
                              test_transfer_flags_change_nothing in model/test_model.py
                              checks.
============================  ==============================================================

4. Runs
=======

The runs were made on the RTL of the working tree with Verilator 5.046,
built as the sign-off builds the bench (``--x-initial unique``). The
eleven runs passed at seed 1. The four reset runs and ``overrun`` also
passed at seeds 2 and 3 with random initial values
(``+verilator+rand+reset+2``), and ``both_resets`` passed from all zeros,
all ones and random values at seeds 1 to 3. The sign-off's own runs are
listed in the Run record: coverage and mutant survivors, section 7. The
lines below are from ``both_resets`` and ``axi_reset`` at seed 1::

    core reset at offset -3 in a read of 0x02c: 0x00000000, before it 0xfff6fff2
    core reset at offset -2 in a read of 0x02c: 0x00000000, before it 0xfff9fff4
    core reset at offset -1 in a read of 0x02c: 0xfff9fff0, before it 0xfff9fff0
    core resets: 24, blocks cut: 3, beat positions hit: 1 of 33
    first ticks in the first cycle that must take them: 24
    resets inside a transfer between the clocks: 22
    AXI reset at offset 4 in a read of 0x02c: abandoned
    AXI reset at offset 5 in a read of 0x02c: response 0xfffdfffe
    resets inside a transfer between the clocks: 14

The run ``core_reset`` placed the first tick at cycle 601 after 34 of its
35 resets. The last reset ends the run, so no tick follows it.

5. Checks Seen to Fail
======================

Each new check was run on a copy of the RTL with one change, built outside
the repository. The outcomes are listed below.

==================================  ========================  ============================================
Change to the copy                  Run                       Outcome
==================================  ========================  ============================================
SWEEP_CYCLES of 601                 core_reset, both_resets   Block mismatches in the first blocks after a
                                                              reset, because the first tick is ignored.
Tick taken right after reset        core_reset, both_resets   MEDIAN after a core reset reads nonzero, and
                                                              blocks mismatch.
Median cleared one edge late        both_resets               read of 0x02c with a core reset at offset -2
                                                              returned 0xfff9fff4, expected 0x00000000.
Buffer slot count not reset         both_resets               Blocks missing from both start states. The
                                                              bench before these changes passed from all
                                                              zeros.
==================================  ========================  ============================================

6. Not Checked
==============

The random start is that of the bench's inputs applied to an unreset
design. It does not reach states that no input sequence leads to, which
only the four-state run (unknown, not random) and the sign-off's gate-level
runs (random starts on netlists) cover. No damaged copy was found that
only the random start catches, since a reset in traffic catches the same
faults here. The AXI sweep cuts one WIRE write and one MEDIAN read, and the
core sweep one WIRE write and one MEDIAN read at each offset. Other
registers and strobe patterns were not swept. The first tick at cycle 601
shows that the capture takes a tick then, and not that it refuses an
earlier one, since the specification gives at most 600 cycles. Gate-level
simulation of the new runs was not run.
