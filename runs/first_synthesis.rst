======================================
Run record: first synthesis and sizing
======================================

1. Result
=========

The partition was synthesized at both transform lengths at commit e87644c
(Yosys ``synth -booth``, the slow Liberty, SRAMs as black boxes, hierarchy
kept). The counts below are cells other than flops, macros and clock gates
("logic"), with no buffers inserted, and flops.

===============================  ========  ========  ========  ========
Unit                             Logic     Flops     Logic     Flops
                                 256       256       128       128
===============================  ========  ========  ========  ========
Port registers                   0         158       0         158
snf_part_ctrl                    2,214     570       2,575     621
snf_olap                         1,501     626       1,501     626
snf_reorder                      406       85        403       86
snf_tracker with log power       2,778     751       2,777     751
snf_mask with gain               2,268     238       2,269     238
snf_discard                      518       189       369       197
snf_fft                          22,526    5,416     19,770    3,296
SRAM wrappers                    6         256       6         256
Total                            32,217    8,289     29,670    6,229
All cells                        40,519              35,911
===============================  ========  ========  ========  ========

The top level without partitions came to 27,708 cells and 6,009 flops
(``synth -noabc`` followed by a delay-oriented ABC script, partitions as black
boxes).

2. Decision
===========

The plan sets ``FFT_LEN`` to whichever length lies nearer to 20,000 partition
instances. At 128 the partition has 35,911 cells against 40,519 at 256, so
``FFT_LEN`` is 128 from commit 9a0d1ce. The three twiddle multipliers make up
about 15,000 of the transform's cells at either length, so the shorter
transform removes delay flops only.

Both lengths miss the planned 20,000 instances. The corrected planned size is
about 36,000 synthesized cells for the partition and 28,000 for the top
level's own cells, before scan, trees and repair. The SNF Specification's
floorplan estimate is revised with the placed areas.

3. Scan balance
===============

At 128 the partition has 6,229 flops (about 1,557 a chain) and the top 6,009
(about 1,502 a chain), a ratio of 1.04 within the 10% of the requirements.
At 256 the ratio would have been 8,289 / 6,009 = 1.38, which no choice of
boundary registers could have closed.
