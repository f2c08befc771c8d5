.. ==============================================================
.. 28_release_2_1.rst
.. Release 2.1 from a clean checkout
.. ==============================================================

==================================================
Run 28: release 2.1
==================================================

1 Run
=====

Run 28 is the release run of release 2.1. Commit 753033f, which holds
the figures of run 27 in ``runs/signoff.csv``, was cloned into a new
folder beside the locked limits, with ``build/`` linked to an empty
folder, and ``make signoff`` was run there with an empty HOME. It
rebuilt release 2.0's layout at HEAD and checked its final DEF against
its checksum, took release 1.1 from commit fabda33 into the build folder
and rebuilt it with both checksums, made the metal-only change on
release 2.0's final database, resynthesized the patched RTL and wrote
the synthesized netlist with the change, wrote the hand-off views of
the change (labelled run 28) and checked their timing models at both
grades, ran ``signoff run --release`` on
``signoff/anchovy_wlb_2_1.toml`` and
``signoff/anchovy_wlb_2_1_1200.toml`` side by side, and ran the trunk
report, the project's own checks and both equivalence proofs. The whole
target took 92 minutes and ended with exit 0. The CI ran beside
it for part of the time.

The release checksums and the sign-offs ended as follows::

    build/flow/final/anchovy_wlb.def: OK
    build/release/1.1/build/flow/final/anchovy_wlb.def: OK
    build/release/1.1/build/eco/final/anchovy_wlb.def: OK
    spliced 17 routed nets
    PASS model_check 124 rows within limits        (1,200 MHz)
    PASS model_check 124 rows within limits        (1,066 MHz)
    PASS  frozen       16 of 16 items passed, 446 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anchovy_wlb_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anchovy_wlb_2_1_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 Result
========

Every figure of both sign-offs equalled that of run 27, and the
change's final DEF had run 27's checksum (19757f71f34c63691b5aebd5f6052501).
The [frozen] table was met at both grades (base layers, clock tree,
ports, pins, pin order, outline and every shape on V4 to V8 and M5 to
M9 unchanged from release 2.0), with 0 cells added, removed, resized or
moved and 17 nets rerouted. The mutants check of the patched copy caught
30 of 30 over all modules and 18 of 20 in control logic at both grades;
mutant 27 of release 2.0's draw is caught, and mutants 99 (test mode)
and 106 survive as in release 2.0. The other parts of the target gave
the lines below::

    PASS gating_share 95.7% of 7432 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 11.5% of 58423 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS enable_depth 1 logic gates at most from the valids to u_capture_gate.u_icg/ENA (at most 3)
    PASS link_gate 12 runs
    Verdict: EQUIVALENT (exit 0)      (final netlist of the change against the patched RTL)
    Verdict: EQUIVALENT (exit 0)      (synthesized netlist with the change against the patched RTL)
    CLK_CORE insertion 322.8 ps, skew 41.7 ps, trunk window 6.6 ps, CLK_LRX 188.0 ps and 9.6 ps, 0 targets missed
