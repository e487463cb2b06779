===============================
Run record: first mutant runs
===============================

1. Result
=========

``signoff run --only mutants`` passed at both levels at commit d27c628 (and
again in the CI trials of later commits). The partition is tested where it
stands by six runs of the top-level bench, the top by all ten. The survivors
listed below still need better tests; none is answered yet.

=====  =======  ==================================================================  ==========================================
Level  Number   Mutant                                                              Why no run sees it
=====  =======  ==================================================================  ==========================================
part   14       tracker window clock-gate enable stuck at 1                         a power-saving enable, no output changes
part   96       ``u_discard.fill_live`` never reset                                 no partition run resets during a fill
part   100      ``u_fft`` first-stage counter bit 4 stuck at 0                      not yet analysed
part   101      ``u_fft`` pair 2 ``out_inverse`` never reset                        only a random start shows it
part   102      ``u_mask`` masked count bit 4 stuck at 0 at its clear               not yet analysed
part   105      ``stat_blk_drops[5]`` inverted                                      no run drops 32 blocks in one partition
part   109      ``stat_blk_drops`` saturation test stuck at 1                       no run drops 255 blocks in one partition
top    4        twiddle ``coef_sin`` never reset                                    data flop, reloaded before use
top    9        butterfly saturation constant bit 1 inverted                        no run reaches the inverse saturation
top    96, 99   ``hdr_load`` stuck at 1 for ``wait_first_scale``                    not yet analysed
top    102      median ``init`` stuck at 1 for ``rank``                             not yet analysed
top    106      ``u_discard.reads_left`` stuck at 1                                 not yet analysed
=====  =======  ==================================================================  ==========================================

An overrun of 36,000 cycles was tried to reach 32 drops a partition. The
overrun run then failed with "the overrun dropped no block", which is not yet
understood, so the run keeps its 8,000 cycles and survivors 105 and 109 stay
open.
