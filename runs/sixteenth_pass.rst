====================================================================
Run record: sixteenth pass, the core reset synchronizer and diodes
====================================================================

1. Runs
=======

This pass mends the two faults that the fifteenth pass left in the
layout: sign-off's crossing check failed the core reset synchronizer,
and the partition's GDS broke the antenna rule on two SRAM address nets
that the flow's and sign-off's antenna checks passed. Both levels were
rebuilt from synthesis in an empty build folder at ``THREADS=8``.

============================  ========  ============  ==============================================================
Run                           Level     From stage    Change
============================  ========  ============  ==============================================================
snf_part_sixteenth            snf_part  synthesis     the partition of commit 59055dc (edge diodes, flow of commit 6f7f540), to its final views
snf_top_probe_sixteenth       snf_top   floorplan     the top of commit 59055dc on views written from snf_part_sixteenth's clock tree database, to global route; a probe of the top's stages and of the crossing check, not kept
snf_top_sixteenth             snf_top   floorplan     the top of commit 59055dc on snf_part_sixteenth's final views
============================  ========  ============  ==============================================================

2. Core reset synchronizer
==========================

The copy stage that clears ``out_valid`` sampled the synchronizer's
first stage beside the second, so the first stage fed two flops and a
metastable first stage could release the two clears one cycle apart.
Sign-off's crossing check failed it:

.. code-block:: text

   rst_n to u_core_rstsync.stage1_reg: stage 1 of 2 (u_core_rstsync.stage1_reg) must feed
   one flip-flop of its own clock and nothing else, and feeds
   u_core_rstsync.g_copy.stage2_copy_reg, u_core_rstsync.stage2_reg

The synchronizer now has two synchronizing flops, and the settled second
stage feeds two last stages, one for the core and its copy beside the
stream pins for ``out_valid`` (commit 59055dc). Both clears change at the
same edge, and the core reset acts at the third ``core_clk`` edge after
each pin edge (SNF Specification, section 8.2). The bench and the
four-state reset simulation check the new latency. On the RTL:

==========================================  =========================================
Check                                       Result
==========================================  =========================================
Bench, top (12 runs)                        16 of 16 items pass
Bench, partition                            pass
Bench on a copy with a 2-edge core latency  ``core_reset`` and ``both_resets`` fail
                                            ("out_valid fell without a transfer")
``make reset-x reset-x-bad``                pass, both damaged copies fail
Coverage and mutants, top                   9 of 9 and 2 of 2 pass; the one mutant
                                            drawn in the synchronizer is caught
Crossings, probe top at global route        4 of 4 items pass
==========================================  =========================================

3. Edge diodes
==============

The partition placed no diode beside its SRAMs' pins. The SRAM's LEF holds
none of its own wire (up to 41% of the limit at an input), and the route
of ``B_ADDR`` on Metal4 was joined to its driver only on Metal5, so the
GDS read ratios of 265 and 237 against 200 while ``check_antennas``
passed. Both levels now run ``place_edge_diodes`` before global routing
(SNF Integration Notes, section 9):

==============  ======  ==========================================================
Level           Diodes  Pins
==============  ======  ==========================================================
snf_part        712     SRAM signal inputs not held by a tie, SRAM output loads,
                        input port loads
snf_top         1,600   partition and SRAM signal inputs, their loads, input port
                        loads (probe run; the same rule as before plus port loads
                        and without tied inputs)
==============  ======  ==========================================================

4. Partition
============

The flow's figures of snf_part_sixteenth are below, against the
fifteenth pass.

====================================  ======================  ======================
Figure                                snf_part_fifteenth      snf_part_sixteenth
====================================  ======================  ======================
Routed setup, TNS                     -2.273 ns, -91.17 ns    -2.859 ns, -127.81 ns
Routed hold                           -0.065 ns               -0.075 ns
Final setup, hold (flow)              +0.613 ns, +0.017 ns    +0.290 ns, +0.030 ns
Cell area                             928,526 um2             930,923 um2
Detailed routing violations           0                       0
====================================  ======================  ======================

The routed miss is the partition's reset tree from ``rst_n`` to the
reorder unit (1.4 to 1.6 ns edges through ``sg13g2_buf_1`` drivers).
The finish stage's ECO took four rounds to clear it: -1.579 ns after the
second, +0.358 ns after the third, +0.284 ns and hold +0.030 ns after the
fourth.

Sign-off of snf_part_sixteenth: SIGNOFF FAIL, 27 checks pass, ``rtl``
fails (481 of 5,369 registers' next states and 31 SRAM inputs differ from
the RTL in its random runs; ``equiv`` against synthesis passes). Setup
+0.525 ns, hold +0.059 ns, 57.43 mW, DRC, LVS and antenna pass. The
cause of the ``rtl`` failure was not found. The strict antenna check of
the partition's GDS did not run (KLayout wrote its report to another
folder, since mended), and the top did not reach sign-off in this pass.
