.. ==============================================================
.. 33_release_3_0.rst
.. Release 3.0 from a clean checkout, second leakage recovery
.. ==============================================================

==================================================
Run 33: release 3.0
==================================================

1 Change
========

Run 32 failed the leakage goal alone (1.2455 mW against 1.24 mW). At TT
the nine macros take 1.160 mW of it and the standard cells 0.085 mW,
0.070 mW of that in SLVT, so the goal asked for about 8% of the SLVT
share. The ECO stage's leakage recovery was changed in commit 33c4a95
(implementation plan, section 14.2): candidates are taken again from
fresh slacks after each pass, a batch that lowers a worst slack is
split in halves down to eight cells instead of ending the recovery,
registers take part on their data and scan pins, logic needs no hold
floor, and the setup floor is 30 ps instead of 60 ps. Only the ECO stage
and the stages after it changed.

2 Run
=====

Commit e833f9c, which still holds the figures of run 31 in
``runs/signoff.csv``, was cloned into a new folder beside the locked
limits, with ``build/`` linked to an empty folder, and ``make signoff``
was run there with an empty HOME. It built the layout of 3.0
(synthesis to GDS, 8 threads), took release 2.1 from commit 2a9368d
beside it and checked the final DEFs of 2.0 and 2.1 against their
checksums, wrote the hand-off views (labelled run 33) and checked
their timing models at both grades, ran ``signoff run --release`` on
both configurations side by side on 7 threads each, and ran the trunk
report, the project's own checks on the final layout, the link gate
check and the equivalence proof of the final netlist. The whole target
took 86 minutes and ended with exit 0. A first start of the same run
was stopped after a minute, since it had been started without the
machine's ``FLOW_HOME`` in the environment and synthesis could not find
the kit.

The routed database before the ECO stage is the same as run 32's (the
route DEFs have the same checksum). The ECO stage's log gave::

    before the ECO: setup 15.2 ps, hold 8.1 ps, 0 clock pads to remove, 0 slew or load misses
    leakage recovery pass 1: 5279 of 6662 candidates to LVT
    leakage recovery pass 2: 15 of 15 candidates to LVT
    leakage recovery pass 3: 0 of 0 candidates to LVT
    leakage recovery: 5294 cells from SLVT to LVT in 709 batches (527 undone), 1383 refused, leakage 1.8528 to 1.6724 mW at the loaded corner (-9.7%), setup 15.1 ps, hold 8.1 ps
    after the ECO: setup 15.1 ps, hold 8.1 ps

The release checksums, the model checks and the sign-offs ended as
follows::

    build/release/2.1/build/flow/final/anchovy_wlb.def: OK
    build/release/2.1/build/eco21/final/anchovy_wlb.def: OK
    PASS model_check 120 rows within limits
    PASS model_check 120 rows within limits
    PASS  frozen       4 of 4 items passed, 370 s
    PASS  frozen       4 of 4 items passed, 388 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anchovy_wlb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anchovy_wlb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals of the 1,200 MHz configuration read::

    power_mw: 130.53 (at most 135)
    macro_power_mw: 95.824 (at most 97)
    sequential_power_mw: 14.627 (at most 15.5)
    clock_power_mw: 7.4122 (at most 8.6)
    combinational_power_mw: 12.67 (at most 13.8)
    cell_area_um2: 7559.9 (at most 7841.6)
    leakage_power_mw: 1.2283 (at most 1.24)

The other parts of the target gave the lines below::

    trunk window 7.8 ps, CLK_CORE insertion 322.5 ps, skew 49.5 ps, CLK_LRX 271.7 ps and 26.2 ps, 0 targets missed
    PASS gating_share 95.7% of 7432 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 4.9% of 54627 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS enable_depth 2 logic gates at most from the valids to u_capture_gate.u_icg/ENA (at most 3)
    PASS link_gate 12 runs
    Verdict: EQUIVALENT (exit 0)      (final netlist against the RTL)

3 Result
========

Both configurations gave SIGNOFF PASS with the release bars, so
release 3.0 is signed off on this run. Leakage at TT is 1.2283 mW at
both grades (1.2455 mW in run 32), and the power of the workload
130.53 mW at 1,200 MHz and 115.53 mW at 1,066 MHz (130.64 and 115.63
mW in run 32). The worst slacks of the sign-off are:

==========================  ==========  ==========  ==========
Figure                      Run 32      Run 33      Grade
==========================  ==========  ==========  ==========
Setup, func, SS             +17.0 ps    +14.0 ps    1,200 MHz
Setup, func, SS             +65.5 ps    +62.5 ps    1,066 MHz
Hold, worst of both modes   +7.3 ps     +4.0 ps     both
Hold, func, SS              +30.7 ps    +37.0 ps    both
Static drop, VDD            1.91%       1.91%       1,200 MHz
==========================  ==========  ==========  ==========

The setup slack fell by 3.0 ps although the ECO stage kept its own worst
slack within 0.1 ps: the ECO stage times on its own view of the
extracted layout, which differs from the sign-off's (15.2 ps at the ECO
against 17.0 ps in run 32's sign-off). The worst hold, in the shift mode
at FF, fell by 3.3 ps with the registers that went to LVT; in the ECO
stage's view it stayed at 8.1 ps. Both figures stay within the record
item's tolerance, 2% of the period from run 31's figures. The final DEF has the checksum
31fe1e7b6402d54f8faddca4be431dac. The cell area, cell count, wire and
tree are those of run 32, since a swap keeps the footprint: the final
netlist has 2,604 hold cells as in run 32, and the trunk report gives
the same tree figures within 0.1 ps. SLVT cells fell from 10.0% to
4.9% of the standard cells.

``make power-report`` on this run gives the split by unit and region;
its 1,200 MHz table begins::

    run anchovy_wlb_1200, power_mw 130.53, workload 200012 beats, 198472 records, 2.000 cycles per beat
    class          mW
    macro            95.82
    sequential       14.63
    clock             7.41
    combinational    12.67
    total           130.53

The routed layout of release 3.0 (run 33; the same wires as run 32) is
shown below.

.. image:: img/route_3_0_run33.png
   :width: 600
