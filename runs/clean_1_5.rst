===========================
Run record: clean build 1.5
===========================

1. Run
======

Build 1.5 (run clean_1_5) was made by one ``make signoff`` with
``THREADS=8`` in a fresh clone of commit 9fec31a, with ``build`` linked to
an empty folder, from 16:23 to 18:21 UTC (118 minutes). Nothing else was
built in that folder, and no stage was run by hand.

Commit 9fec31a differs from the flow of clean build 1.4 (Run record: clean
build 1.4 (release 1.1)) in one line of ``flow/lib/finish.tcl``: the ECO's
incremental global route is no longer given a congestion report file. In
build 1.4 and in run exp_top_drivers that option wrote no
``eco_congestion.rpt``; it wrote the route stage's congestion report, byte
for byte, to a file named by the byte 0x04 in the working folder. Build
1.5 left no such file.

2. Result
=========

Every figure equals that of build 1.4::

    SIGNOFF PASS snf_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS snf_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing summary: checks passed
    rule counts: 3 checks failed
    level figures: checks passed
    SCAN PASS: 20 chains
    RESET-X PASS
    every marker of metal1_pin_Offgrid lies inside a nested kit SRAM

``make signoff`` ended with exit 2, because ``make rule-counts`` failed on
the clock-layer rule (228, 496 and 1,408 shapes), as in build 1.4.

The files below were compared with those of build 1.4 (MD5).

================================  ==================================================
File                              Against build 1.4
================================  ==================================================
``snf_part/6_final.def``          equal
``snf_part/views/*.lib``          equal (slow and typical compared)
``snf_top/4_cts.odb``             equal
``snf_top/6_final.def``           equal
``snf_top/6_final.v``             equal
``snf_top/6_final_slow.spef``     equal but for the ``*DATE`` line
``*/6_final.gds``                 equal once the library and cell dates are zeroed
================================  ==================================================

The sign-off's setup slack, hold slack, power and cell area of both levels
equal those of build 1.4 to the last digit of ``report.json``, and so do
the flat-timing session figures. Build 1.5 was not handed off: release 1.1
(commit cecc981) stays the hand-off.
