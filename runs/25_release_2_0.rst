.. ==============================================================
.. 25_release_2_0.rst
.. Release 2.0 from a clean checkout
.. ==============================================================

==================================================
Run 25: release 2.0
==================================================

1 Run
=====

Run 25 is the release run of release 2.0. Commit 69501f7, which holds
the figures of run 24 in ``runs/signoff.csv``, was cloned into a new
folder beside the locked limits, with ``build/`` linked to an empty
folder, and ``make signoff`` was run there with 8 threads and an empty
HOME. It built the layout at 1,200 MHz to GDS, took release 1.1 from
commit fabda33 into the build folder and rebuilt it with its own make
targets, checked both of its final DEFs against their checksums, wrote
the hand-off views and checked their timing models at both grades, ran
``signoff run --release`` on ``signoff/anchovy_wlb.toml`` (1,066 MHz)
and ``signoff/anchovy_wlb_1200.toml`` (1,200 MHz, with the [frozen]
table against release 1.1's final DEF), and ran the trunk report, the
project's own checks and the equivalence of the final netlist. The
whole target took 74 minutes, of which each sign-off took about 31 and ended with exit 0. The final DEF had
the checksum of run 24 (0df8573724e5764d26c7816d30c5d32e).

The release checksums and the sign-offs ended as follows::

    build/release/1.1/build/flow/final/anchovy_wlb.def: OK
    build/release/1.1/build/eco/final/anchovy_wlb.def: OK
    PASS model_check 124 rows within limits        (1,200 MHz)
    PASS model_check 124 rows within limits        (1,066 MHz)
    SIGNOFF PASS anchovy_wlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 194 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anchovy_wlb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 Result
========

Every figure of both sign-offs equalled that of run 24, which gives the
worst paths. The mutants check of the 1,200 MHz configuration again
reported survivors 27, 99 and 106, and that of the 1,066 MHz
configuration survivors 99 and 106 (Anchovy-WLB verification plan,
section 3.7). With the release bars only the design's own bench counts,
so mutant 99, in the reset bypass of test mode that only the test-mode
bench drives, is reported as it was in release 1.1. Mutant 27 is
listed in ``tb/pending`` with the run that would catch it. The other
parts of the target gave the lines below::

    PASS gating_share 95.7% of 7432 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 11.5% of 58423 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS enable_depth 1 logic gates at most from the valids to u_capture_gate.u_icg/ENA (at most 3)
    PASS link_gate 12 runs
    Verdict: EQUIVALENT (exit 0)
    CLK_CORE insertion 322.8 ps, skew 41.7 ps, trunk window 6.6 ps, CLK_LRX 188.0 ps and 9.6 ps, 0 targets missed

The pins, supply straps and outline in the generated tables of the
integration notes are those of release 1.1, and the clock insertion and
reference arrivals are new. The largest difference of the model check
was under 0.7 ps at both grades.

3 Views
=======

The hand-off views of this run, labelled run 25, are the GDS, the
abstract LEF, the netlists with and without supply pins, the Liberty
and SPEF of SS and FF, the stand-alone constraints of ``func`` at
1,200 MHz, ``func_1066`` and ``shift`` at SS and FF, and the trunk
report (Anchovy-WLB hand-off views). The generated tables of the
integration notes were written from them with ``make
integration-tables``. None of the views is committed.

4 Not checked
=============

The views were not read into a top level. The DRC deck ran on 124 of
the die's 620 windows, and LVS traced metal to the cells' pins without
device extraction. No metal-only change was tried on the spare cells.
