.. ==============================================================
.. 32_release_3_0.rst
.. Release 3.0 from a clean checkout
.. ==============================================================

==================================================
Run 32: release 3.0
==================================================

1 Run
=====

Run 32 is the release run of release 3.0. Commit ff49462, which holds
the figures of run 31 in ``runs/signoff.csv``, was cloned into a new
folder beside the locked limits, with ``build/`` linked to an empty
folder, and ``make signoff`` was run there with an empty HOME. It built
the layout of 3.0 (synthesis to GDS, 8 threads) and, beside it, took
release 2.1 from commit 2a9368d into the build folder, rebuilt release
2.0 and the metal-only change there and checked both final DEFs against
their checksums. It then wrote the hand-off views (labelled run 32) and
checked their timing models at both grades, ran ``signoff run
--release`` on both configurations side by side on 7 threads each, and
ran the trunk report, the project's own checks on the final layout, the
link gate check and the equivalence proof of the final netlist. The
whole target took 95 minutes and ended with exit 2. The CI ran
beside it for its last 27 minutes.

The release checksums, the model checks and the sign-offs ended as
follows::

    build/release/2.1/build/flow/final/anchovy_wlb.def: OK
    build/release/2.1/build/eco21/final/anchovy_wlb.def: OK
    PASS model_check 120 rows within limits
    PASS model_check 120 rows within limits
    PASS  frozen       4 of 4 items passed, 416 s
    PASS  frozen       4 of 4 items passed, 424 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail leakage_power_mw: 1.2455 (at most 1.24)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL anchovy_wlb (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    FAIL  goals        9 of 10 items passed, 0 s
            fail leakage_power_mw: 1.2455 (at most 1.24)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL anchovy_wlb_1200 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

2 Result
========

Both configurations failed the goal ``leakage_power_mw`` alone, with
1.2455 mW against 1.24 mW, and passed every other check and goal, so
release 3.0 is not signed off. The leakage recovery of the ECO stage
cut leakage by 4.7% at the corner that the flow loads and by 1.3% at TT,
where the sign-off measures it (1.2621 mW in run 31).

The final DEF of release 3.0 has the checksum 2bdcd473804b4dadb9eb1ce21a4a7ca6. Its route differs
from run 31's (the detailed router's first pass left 4,048 violations
against 4,068 on the same placement and tree), and the ECO stage
swapped 2,500 logic cells from SLVT to LVT, which run 31's layout did
not have. The record item compares a slack within 2% of the period, so
run 31's figures hold: setup +17.0 ps against 17.0 ps and hold +7.3
ps against 6.0 ps at 1,200 MHz. The other parts of the target gave the
lines below::

    0 targets missed
    PASS gating_share 95.7% of 7432 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 10.0% of 54627 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS enable_depth 2 logic gates at most from the valids to u_capture_gate.u_icg/ENA (at most 3)
    PASS link_gate 12 runs
    Verdict: EQUIVALENT (exit 0)      (final netlist against the RTL)

The power of both grades by class is given in the README and in run
31's record, with the units and regions of ``make power-report``. In the
workload the macro gates pass 18.7% of the core cycles (31.8% of the
cycles in which their pair gate is open) and each slot gate 6.2%, as the
bench's gate monitor counts them on the RTL.

.. image:: img/route_3_0.png
   :width: 600
