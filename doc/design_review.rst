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
DR-1   serious   A wire's first block after reset reads overlap words   Start-up sweep clears the overlap and       Bench run ``both_resets`` from a random start
                 never written since reset, and the tracker folds the   spectra SRAMs; no block and no tracker      (memories and flops random), first blocks of
                 result into an average that never flushes it.          update before 256 samples.                  every wire compared with the model; four-state
                                                                                                                    reset simulation in CI, no unknown control output
DR-2   serious   A ready signal registered on both sides of the         Whole-block grant: a buffer slot is         Bench runs ``stalls`` and ``overrun`` with all
                 partition boundary lets a header and a beat through    reserved, ``blk_grant`` pulses, exactly     four partitions contending; the merge takes
                 that the merge does not take.                          one 33-beat block follows.                  beats only inside a granted transfer
DR-3   serious   The exact inverse of the RC undershoot has its pole    Leaky recursion, pole at 1 - 2^-k,          Bench runs ``axi`` and ``axi_reset`` (pedestal
                 at z = 1, so a pedestal error integrates without       saturating accumulator, state cleared on    rewrites, register-file resets) against the
                 bound and every wire stays flagged.                    writes and register-file reset.             model; model test of a long constant offset
DR-4   serious   A core reset in mid-block clears ``out_valid``         Synchronized reset that asserts and         Bench run ``core_reset`` with ``rst_n`` at each
                 between clock edges and ends the block without         releases at clock edges; header marker      beat position of an output block
                 ``out_last``.                                          0x8000 for resynchronization.
DR-5   serious   At ``FFT_LEN`` = 128 the stream would carry 17-beat    Two kept halves of a wire joined into one   Model test at both lengths; bench at 256
                 blocks.                                                128-sample block.
DR-6   serious   A track parallel to the wire plane flags a whole       Below ``MEDIAN_MIN`` unflagged wires the    Bench run ``median``; model test of the lower
                 group, and the median search on an empty set           group's previous median is used.            median
                 returns an extreme value.
DR-7   serious   "Ready half the time loses nothing" is false when the  Partitions offset by 4 ticks;               Bench runs ``stalls`` (within 3,000 cycles, no
                 partitions finish together.                            guarantee stated as the longest stall,      drop) and ``overrun`` (beyond it, drops and gap
                                                                        1,900 cycles (SNF Specification, 6.3).      bits)
DR-8   serious   Partition clock and reset pins under the overlap       ``core_clk`` and ``rst_n`` on the south     Floorplan check in CI (pin sides and columns,
                 SRAM force a 950 um clock root on Metal5.              edge in the east column.                    passing); insertion delay at the first
                                                                                                                    clock-tree run: mean register insertion delay
                                                                                                                    1.731 ns slow and 0.841 ns fast; routed:
                                                                                                                    1.802 and 0.863 ns (run snf_part_first_pass)
DR-9   serious   The outline sized from synthesized area ends at 57     52% defined over the top core for all       Utilization script on the routed build: 48.72%
                 to 59% once trees and repairs are in.                  cells and macros; outline set at RTL        (``make level-figures``, snf_top_first_pass);
                                                                        freeze from the measured areas.             outline for 52% derived from it at RTL freeze
                                                                                                                    (SNF Specification, 9.1)
DR-10  serious   The 10% chain-length rule covers all 20 chains, which  All 20 chains within 10%; flop counts of    Chain lengths read from both final netlists:
                 shift in parallel.                                     both levels compared at first synthesis;    1,555 to 1,709 flops (1.099), all 20 flushed by
                                                                        ``FFT_LEN`` = 128 balances them.            ``make scan-shift-top`` (snf_top_first_pass)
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
R2-2   serious   An asynchronously asserted reset is sampled as data    Reset synchronizers clock assertion as      Timing runs (recovery and removal on every reset
                 by the output and configuration registers, which       well as release; all functional resets      pin); bench run ``core_reset`` (``out_valid``
                 then take a wrong or metastable value.                 come from that clocked signal.              changes only at clock edges)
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
