==============================================
Run record: scan shift and reset simulations
==============================================

1. Scan shift
=============

The scan chains of both levels were flushed on placed netlists, which
OpenROAD wrote from copies of ``3_dplace.odb`` and ``4_cts.odb`` because no
final netlist existed yet. The commands were ``make scan-shift
SCAN_STAGE=3_dplace`` and ``make scan-shift SCAN_STAGE=4_cts``.
``scripts/scan_chains.py`` traces every chain back from its ``scan_out``
pin through flops, lockup latches and buffers, and into the partition
netlist where the top's chains 4 to 19 enter an instance of ``snf_part``.
The testbench ``tb/snf_scan_tb.sv`` holds ``scan_mode`` and ``scan_en`` at
1, drives one 40 ns clock on both clock ports, and shifts a random pattern
of twice the longest chain plus 256 bits through all chains at once. Each
``scan_out`` must deliver the input delayed by the traced length. The
delay is also found by search over the last 256 bits and must equal the
trace.

Cells were built from the typical Liberty file by Yosys ``read_liberty``.
The clock gate ``sg13g2_slgcp_1``, which ``read_liberty`` leaves out, has
its own model in ``tb/models``. The SRAMs use the kit's Verilog models. No
chain passes through a macro.

The chain lengths traced on the netlists are listed below. They were the
same at both stages. The top's chains 4 to 19 are the four chains of each
partition instance, where p is the partition.

==========  ==========  =======  ========  ==============
Chains      Level       Flops    Lockups   Measured
==========  ==========  =======  ========  ==============
0           top         1,672    1         1,672
1, 2        top         1,672    0         1,672
3           top         1,673    0         1,673
4p+4, 4p+6  partition   1,555    0         1,555
4p+5, 4p+7  partition   1,556    0         1,556
==========  ==========  =======  ========  ==============

The 20 chains hold 31,577 flops, and the longest is 1.076 times the
shortest. The netlists simulated are listed below, with the partition
counted once.

=========  ==========  ==============  ==================  =================
Stage      Level       Own cells       Cells simulated     Own clock buffers
=========  ==========  ==============  ==================  =================
3_dplace   partition   56,620          56,620              none
3_dplace   top         47,696          274,176             none
4_cts      partition   59,623          59,623              766
4_cts      top         62,413          300,905             988
=========  ==========  ==============  ==================  =================

The runs are listed below. Verilator is two-state, so each of its builds
ran from two random start states with two random patterns. Icarus checks
in four states that no ``scan_out`` is unknown once its chain is full.
Verilator compiles its C++ without optimization, and every build used one
thread.

=========  ==========  =========  ================  ===============  ===============
Stage      Level       Simulator  Build             Run              Result
=========  ==========  =========  ================  ===============  ===============
3_dplace   partition   Verilator  109 s, 0.9 GB     0.5 to 0.8 s     4 chains pass
3_dplace   top         Verilator  284 s, 2.9 GB     2.1 to 2.9 s     20 chains pass
4_cts      partition   Verilator  106 s, 0.9 GB     0.7 to 0.9 s     4 chains pass
4_cts      top         Verilator  363 s, 3.0 GB     2.1 to 2.2 s     20 chains pass
3_dplace   partition   Icarus     9 s               288 s, 0.28 GB   4 chains pass
3_dplace   top         Icarus     about 540 s       1,991 s, 1.3 GB  20 chains pass
=========  ==========  =========  ================  ===============  ===============

The flow rebuilt both levels while these runs went on. The runs used the
partition's 3_dplace database of 02:56 and 4_cts database of 04:27, and the
top's 3_dplace database of 04:11 and 4_cts database of 03:35. All of them
traced the same chain lengths. With the default C++ optimization the 4_cts
top took 857 s to build, against 363 s without it.

``make scan-shift-bad`` traces the intact partition netlist and simulates a
copy in which the flop at position 700 of chain 1 has lost its scan input.
The bench reported the cut chain and failed, as intended::

    1          1556        -1  923 bits wrong
    SCAN FAIL: 1 of 4 chains

2. Reset with unknown start state
=================================

``make reset-x`` runs ``tb/snf_reset_x_tb.sv`` in Icarus on the RTL of
``snf_top`` with the kit's SRAM models. Every flop and memory starts at X.
After six cycles ``rst_n`` is held low for 4 core_clk cycles and
``axi_rst_n`` for 4 axi_clk cycles, both falling at a falling core_clk
edge. Ticks then arrive every 58 cycles with random samples, the consumer
is ready three cycles in four, and register reads and a write follow 700
cycles after reset. After 30,000 cycles a core reset alone is applied while
``out_valid`` is 1, and an AXI reset alone follows, both in traffic. From
the second rising axi_clk edge after the pins fall, the outputs below are
checked for X and Z at every change and at every falling core_clk edge.

==========================  ==============================
Output group                Signals
==========================  ==============================
Output stream               out_valid, out_last
AXI handshakes              s_axi_awready, s_axi_wready, s_axi_bvalid,
                            s_axi_arready, s_axi_rvalid
AXI responses               s_axi_bresp[1:0], s_axi_rresp[1:0]
Scan                        scan_out[19:0]
Output data (while valid)   out_data[63:0]
==========================  ==============================

The bench also fails when ``out_valid`` or ``out_last`` changes other than
at a rising core_clk edge, or an AXI handshake output other than at a
rising axi_clk edge. The run checked 31,427 cycles in 24 s and 20 MB. It
sent 541 ticks, and 1,784 beats carried the first blocks of all 32
wires::

    259893.0 ns  core reset with out_valid=1
    X events on control       : 0
    X beats on out_data       : 0
    changes between edges     : 0
    X beats on s_axi_rdata    : 2 (reported, not judged)
    RESET-X PASS

``make reset-x-bad`` runs two damaged copies of the RTL and passes only when
both fail. In the first, ``s_axi_rvalid`` keeps its value in reset, and
the bench stopped at its limit of ten X events, the first of them in the
cycle in which reset had acted. In the second, both reset synchronizers
pass their pins straight through, and ``out_valid`` and the AXI handshakes
changed between clock edges::

    73.4 ns  X on control outputs (reset acted): ... arready=0 rvalid=x rresp=00
    RESET-X FAIL

    259901.6 ns  out_valid or out_last changed between core_clk edges
    267151.0 ns  AXI handshake output changed between axi_clk edges
    RESET-X FAIL

3. Workarounds and findings
===========================

Icarus 13 rejects one construct of the RTL. In ``snf_frontend.sv`` the
unpacked array ``s2_pp`` is assigned whole from the net array ``s1_pp``
(``the type of the variable 's1_pp' doesn't match the context type``). The
make target copies the RTL to the build folder and assigns the four
elements in a loop there. Its other messages concern the sensitivity of
``always_comb`` blocks to constant part selects and change no result.
``sv2v`` is not installed and was not needed.

Two faults of Icarus were found and avoided in the benches. Its
``$isunknown`` returned 1 on a concatenation of known bits, so the reset
bench tests for X by reduction XOR. Its ``$urandom`` repeats bit 9 every
1,024 calls. The first four-state run of the top flushed chain 9 intact
(no unknown bit and no wrong bit at the traced delay of 1,556), but the
search for the delay matched at 532 first and the run failed. The scan
bench now draws its pattern from a 32-bit xorshift generator, and the
second four-state run of the top passed.

The two unknown read beats come from the register file. In ``snf_regs.sv``
the continuous assignments such as ``ctrl_next = merge(ctrl_word)`` call a
function that reads ``write_data`` and ``byte_mask`` from the module. An
event-driven simulator evaluates such an assignment again only when its
argument changes, so ``ctrl_next`` keeps the X of time 0 and the write of
CTRL stores X. Verilator and the synthesized logic are not affected. Passing
``write_data`` and ``byte_mask`` as arguments, or computing the merge in an
``always_comb`` block, would make the RTL simulate alike everywhere.

4. Not covered
==============

The final netlists (``6_final.v``) did not exist, so no run has seen the
routed design's repair cells or ECO cells. Icarus ran on the 3_dplace
netlists only, so the four-state check has not seen the clock trees. No
capture cycle was simulated, so the scan-enable path into the functional D
inputs was not checked. The four-state reset run covers one sequence from
one seed, one core reset in one beat position, and AXI traffic that reads
five registers and writes one.
