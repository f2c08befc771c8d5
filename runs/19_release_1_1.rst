.. ==============================================================
.. 19_release_1_1.rst
.. Release 1.1 from a clean checkout
.. ==============================================================

==================================================
Run 19: release 1.1
==================================================

1 Run
=====

Run 19 is the release run of release 1.1. Commit 01ce6c4, which holds
the figures of runs 15 and 18 in ``runs/signoff.csv`` and labels the
hand-off views with run 19, was cloned into a new folder beside the
locked limits, with ``build/`` linked to an empty folder, and ``make
signoff`` was run there with 8 threads. It synthesized the RTL of
release 1.0 and built its layout to GDS, checked the final DEF against
the release checksum, applied the ECO's patch to a copy, synthesized it,
made the ECO on the 1.0 database, wrote the hand-off views from the
ECO's database and checked their timing models, ran ``signoff run
--release`` on both configurations, and ran the trunk report, the
project's own checks and the equivalence proof on both databases, and
the release 1.0 bench on the patched RTL. The whole target took 52
minutes and ended with exit 0.

The DEF check and the two verdicts were::

    md5sum -c eco/release_1.0.md5
    build/flow/final/anchovy_wlb.def: OK
    SIGNOFF PASS anchovy_wlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anchovy_wlb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the ECO's sign-off the frozen, goals and record checks gave::

    PASS  frozen       7 of 7 items passed, 135 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The frozen items were ports, pins, pin order, outline, clock tree and
placement, each with 0 changes, and no except entry that matched
nothing. The goals were 480 cells added (at most 484), 482 removed (at
most 482), 0 resized, 0 moved and 1,424 nets routed again (at most
1,450). The ECO's final DEF had the checksum of run 18
(c2ffe62d0d9fad6fc913938214049705), so the ECO layout is that of run
18.

2 Result
========

The record check passed for both configurations: every main figure lay
within 2% of ``runs/signoff.csv`` (runs 15 and 18), and the figures
below equal those of runs 16 and 18. The figures of the two databases
are compared in the table below.

==================================  ============  ============
Figure                              Release 1.0   Release 1.1
==================================  ============  ============
Setup slack, worst (SS)             +40.6 ps      +40.9 ps
Hold slack, worst (FF)              +10.3 ps      +10.3 ps
Shift setup slack (SS)              4,643 ps      4,057 ps
Static drop, VDD and VSS            1.74%, 1.97%  1.75%, 1.97%
Power of the workload (TT)          127.7 mW      127.7 mW
Placed cells                        55,543        55,541
Mutants caught, own bench           30/30, 18/20  30/30, 18/20
CLK_CORE insertion, skew (T)        293.5, 31.2   293.5, 31.2
Trunk window (T)                    11.1 ps       11.1 ps
CLK_LRX insertion, skew (T)         228.4, 17.5   228.4, 17.6
==================================  ============  ============

The own checks gave the same lines on both databases, but for the cell
count of the SLVT share::

    PASS gating_share 95.7% of 7404 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 6.0% of 55541 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS link_gate 12 runs

The equivalence proofs of both final netlists ended with ``Verdict:
EQUIVALENT (exit 0)``, the 1.0 netlist against the RTL and the ECO
netlist against the patched RTL. The 12 runs of the release 1.0 bench
passed on the patched RTL. The ECO's gatesim check ran the patched
bench, with its early APB cases, on the resynthesized and the ECO
netlist and passed all 24 items. Both rtl checks printed the note on the 92
compare points that rest on random cycles (record of run 18, section
6). The surviving control mutants were 99 and 106 in both
configurations.

3 Views
=======

The hand-off views of this run, labelled run 19, come from the ECO's
database, and their model check compared 120 figures with 0 misses; the
largest difference was 0.60 ps (input setup at FF). The generated
tables of the integration notes were written from them with ``make
integration-tables`` in the release folder. None of the views is
committed.

4 Not checked
=============

The items that runs 15 and 18 list as not checked hold here too. The
views were not read into a top level.
