.. ==============================================================
.. 18_eco_signoff.rst
.. APB start ECO with its repair round, and its sign-off
.. ==============================================================

==================================================
Run 18: APB start ECO and its sign-off
==================================================

1 Run
=====

Run 18 is the APB start ECO (Anchovy-WLB implementation plan, section
11) with the two fixes of run 17: a repair round on global routes with
every old cell held, and a port's signal taken after its single buffer
of any name. It was built from commit 29ba122 with ``make eco-layout``
and 8 threads, on the final database of release 1.0 rebuilt in the same
build folder. That database gave the release DEF again
(34115ba976b650e67308570ba6f82c19). The sign-off configuration of the
ECO was then run in full with ``--record`` at commit de7182b, whose
layout inputs are those of 29ba122, which wrote the figures of
``anchovy_wlb_eco`` into ``runs/signoff.csv`` (commit da2eb0a). The ECO
stage took under four minutes and the sign-off 25 minutes.

The stage printed the lines below::

    eco cones: 39 registers, 445 cells
    new cells placed: setup 10.8 ps, hold 10.9 ps
    repair round design: 35 cells added
    on global routes: setup 11.0 ps, hold 10.9 ps
    ECO: 480 cells added, 482 removed, 914 nets routed again
    before: setup 27.8 ps, hold 10.5 ps; after: setup 27.8 ps, hold 10.5 ps
    router violations: 0, antenna violations: 0

The slack of the stage is the layout tool's own estimate with the
flow's margins, not the sign-off's. The detailed route needed six
passes, from 210 violations to none.

The sign-off ended as follows::

    PASS  frozen       7 of 7 items passed, 133 s
            note: placement: frozen.except allows 482 changes
    PASS  electrical   13 of 13 items passed, 269 s
    PASS  slack        48 of 48 items passed, 270 s
    PASS  rtl          7 of 7 items passed, 817 s
            note: not a full proof: 92 of 33664 compare points rest on 20000 random cycles (u_capture.record[247], u_capture.record[248], u_capture.record[249] and 89 more)
    PASS  mutants      2 of 2 items passed, 1480 s
            note: survivor 106 (control): .../build/eco/src/rtl/link_rx.sv:139: u_link_rx.fresh_q stuck at 0 in '~fresh_q', in the logic of u_link_rx.pair_news
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anchovy_wlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the ECO's DEF with the final DEF of release
1.0, since the sign-off's own OpenROAD cannot read the layout tool's
database (schema 0.139 against 0.129; tried again on this run with the
same error). The DEF holds the same layout.

2 Figures
=========

The figures of run 18 are compared with those of release 1.0 (run 16)
in the table below. Figures marked T come from the trunk report, the
rest from the sign-off.

==================================  ============  ============
Figure                              Run 16        Run 18
==================================  ============  ============
Setup slack, worst (SS)             +40.6 ps      +40.9 ps
Hold slack, worst (FF)              +10.3 ps      +10.3 ps
Hold slack, worst (SS)              +27.5 ps      +27.5 ps
Shift setup slack (SS)              4,643 ps      4,057 ps
Slew and load misses                0             0
Static drop, VDD and VSS            1.74%, 1.97%  1.75%, 1.97%
Power of the workload (TT)          127.7 mW      127.7 mW
Placed cells                        55,543        55,541
Cell area                           7,660.9 um2   7,660.6 um2
Wire length                         939,996 um    942,247 um
Synthesized cells (files.synth)     42,255        41,479
Cells added                         --            480 (goal <= 484)
Cells removed                       --            482 (goal <= 482)
Cells resized, moved                --            0, 0 (goals 0)
Nets routed again                   --            1,424 (goal <= 1,450)
Frozen keep list                    --            met, 0 changes
CLK_CORE insertion, skew (T)        293.5, 31.2   293.5, 31.2
Trunk window (T)                    11.1 ps       11.1 ps
CLK_LRX insertion, skew (T)         228.4, 17.5   228.4, 17.6
==================================  ============  ============

The worst hold paths at SS and FF are the same in both runs
(``u_retire.in_flight[2]`` to ``u_compare.r_master[0]``). The worst
shift setup path was an APB read path from ``apb_paddr[3]`` in both
runs, to ``u_apb_regs.prdata_q[22]`` in run 16 and to
``u_apb_regs.prdata_q[19]`` in run 18. It lost 586 ps, since the copied
cone's cells keep the drive strengths of synthesis (mostly ``xp33``),
where the 1.0 layout had sized the old cone on its own paths. The same
path has 3.09 ns of slack on PCLK in ``func`` at SS. The synthesized
count differs because the patched RTL was synthesized anew; only its 445
cone cells entered the layout.

3 What the router moved
=======================

``make eco-route-diff`` compared the wiring of every net of the two
DEFs (``scripts/eco_route_diff.py``)::

    nets before            58775
    nets after             58773
    new nets               480
    removed nets           482
    changed wiring         462
    edited by the ECO      434
    moved, clock nets      3
    moved, signal nets     25

The three clock nets are the leaf nets ``clknet_leaf_28__12587_``,
``clknet_leaf_29__12587_`` and ``clknet_leaf_31__12587_`` of the link
gate's subtree of CLK_CORE, which clock ``u_apb_regs.readout_data_q``
beside the new cells at the north edge. No trunk net and no net above
the leaf level changed, and the trunk report gave the same figures as
release 1.0 within 0.1 ps. The 25 signal nets are neighbours of the new
cells whose wires the router moved to make room.

4 Placement
===========

The new cells stand in the register fence of the APB block at the
north-east edge, as planned (implementation plan, section 11.4). The
picture below shows that corner of the routed ECO layout, with the new
cells in green (``make picture-eco``).

.. image:: img/eco_cells.png
   :width: 500

5 Own checks
============

On the same ECO database, ``make eco-checks``, ``make
eco-equivalence`` and ``make eco-bench-base`` gave::

    PASS gating_share 95.7% of 7404 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 6.0% of 55541 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS link_gate 12 runs
    Verdict: EQUIVALENT (exit 0) [ECO netlist against the patched RTL]

and the 12 runs of the release 1.0 bench passed on the patched RTL.

6 The 92 points of the rtl check (E1)
=====================================

The sign-off's rtl check proved every output, every macro input and
10,194 of 10,286 register next states of the ECO netlist equal to the
patched RTL, and left 92 compare points to 64 random runs of 20,000
cycles, which found no difference. Release 1.0 printed the same note
for its netlist. The 92 points are the check bits of the SEC-DED code of
the capture record (``u_capture.record[255:247]``), the CRC-16 of the
transmit flit (``u_link_tx.flit_q``) and of the receive path
(``u_link_rx.held_crc_q``), the syndromes and odd bits of the compare
and retire checks (``u_compare``, ``u_retire.rs_syndrome``,
``rs_odd``), and registers that these feed: the scan result's epoch
and valid bit, a fault cause bit, the fault master, tag and info-valid
registers, ``frozen_q`` and the receive word registers of
``u_link_rx``. All are wide XOR trees that synthesis restructures, or
registers whose next state depends on one, so the sign-off's proof
does not find their internal points and falls back to simulation. The
project's own equivalence run (``make eco-equivalence`` and ``make
equivalence-final``) proves the netlist's 415 outputs and 2,401 macro
input pins equal to the RTL in full, with registers free, which covers
those registers through every output and macro pin that they reach. It
does not prove them register by register. The design was not changed
for it.

7 Not checked
=============

The items that run 15 lists as not checked hold here too. The drive
strength of the copied cells was not optimized, since the goal on
resized cells is 0 and no path needs it.
