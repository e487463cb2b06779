==========================================
Run record: snf_top after the timing fixes
==========================================

1. Run
======

Both levels were rebuilt by ``make dplace-top BUILD=build/trial2 THREADS=6``
at commit 43d6b23, which adds a fourth front-end stage, a one-hot wire
select, beta x d in four 4-bit slices and the median's key bits fetched a
cycle ahead. The flow and floorplan are those of the first top placement.
Timing is the functional mode at the slow corner with ideal clocks.

2. Result
=========

The worst setup slack of each named structure is listed below, before and
after the change.

==============  ==================  ==================
Structure       First placement     This run
==============  ==================  ==================
Front end       -1.447 ns           -5.309 ns
Median          -0.634 ns           -0.490 ns
out_ready       +0.100 ns           +0.016 ns
Output stream   +0.088 ns           +0.003 ns
SRAM read       +1.436 ns           +1.520 ns
Partition WNS   +0.230 ns           +0.230 ns
==============  ==================  ==================

The front end got worse although its logic depth fell. The worst path now
starts at ``s1_beta[8]_reg``, crosses three ``sg13g2_buf_16`` stages on
nets of 0.18 to 0.24 pF and then a chain of 30 ``rebuffer*`` cells of
``sg13g2_buf_1`` that timing repair strung on a side branch::

     1    0.126    1.624    1.327    3.232 ^ g_slice[1].u_frontend/_5773_/Y (sg13g2_xnor2_1)
     1    0.007    0.058    0.125    9.395 ^ g_slice[1].u_frontend/rebuffer27540/X (sg13g2_buf_1)
                                    -5.309   slack (VIOLATED)

3. Diagnosis
============

Both runs show the same cause: the cells of one front-end slice are spread
over the whole width of the south strip, so that nets between neighbouring
gates of the multiplier reach 0.1 to 0.24 pF. More pipeline stages do not
cure wire that long. The cure lies in placement: each slice must be kept
within a small area under its partition, which the first placement tried with
regions and which then failed (inclusive regions ignored, exclusive regions
stopping timing-driven placement). The rebuffer chain is the known repair
fault, which calls for removing such chains before the next repair.

4. Open
=======

The top misses the trial target of -0.43 ns. The top's four chains now hold
1,671 and 1,672 flops, so the 20 chains lie within 7.5%. Clock trees, hold,
routing and the rule counts were not run.
