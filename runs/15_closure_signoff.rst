.. ==============================================================
.. 15_closure_signoff.rst
.. Static test nets and the closing sign-off run
.. ==============================================================

==================================================
Run 15: static test nets, closing sign-off
==================================================

1 Cause
=======

Run 14 met every trunk target, but a partial sign-off of its layout
failed the electrical check at two pins of the ``scan_en`` tree, in
both modes::

    2 pins over; worst rebuffer1500/A 0.326 ns (at most 0.32), rebuffer1382/Y 0.3259 ns (at most 0.32)

The route stage repairs the nets of ``scan_en`` and ``test_mode`` with
these ports free and then holds them by case analysis again. The repair
ran on global-route estimates, which came out 2% short of the routed
slew, and no later flow report saw the nets, since case analysis makes
them constant.

2 Fix
=====

The static nets are repaired with a slew margin of 10%, and the ECO
stage counts slew and load misses on the extracted wires with the test
ports free, and repairs them in its incremental route. On this layout
the ECO stage found no slew or load miss and one hold miss of 1.7 ps,
which it repaired::

    before the ECO: setup 27.8 ps, hold -1.7 ps, 0 clock pads to remove, 0 slew or load misses

The trunk report now holds CLK_CORE insertion to 330 ps, the target of
the closure review (finding F2), inside the specification's 350 ps.

The layout was built from an empty build folder on a clean checkout of
commit 42e3482 with 8 threads, and its DEF was byte for byte the one of
the working build. ``make signoff SIGNOFF_OPTIONS=--record`` then ran
the hand-off views, their model check, the whole sign-off with its
figures written to ``runs/signoff.csv``, the trunk report and the
project's own checks. The sign-off took 25 minutes and ended::

    SIGNOFF PASS anchovy_wlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Result
========

The figures of run 11, the last sign-off before the closure review,
and of this run are compared in the table below. S marks the sign-off
command's figures, T the trunk report's, C the project's checks and M
the model check.

=====================================  ===========  ===========  ==========  ===
Figure                                 Run 11       Run 15       Limit       By
=====================================  ===========  ===========  ==========  ===
Setup, worst of both modes, SS and FF  +50.7 ps     +40.6 ps     >= 0        S
Hold, worst of both modes, SS and FF   +9.2 ps      +10.3 ps     >= 0        S
CLK_CORE insertion (SS)                349.8 ps     293.5 ps     <= 330      T
CLK_CORE skew                          35.0 ps      31.2 ps      <= 80       T
Trunk window at the gates              14.8 ps      11.1 ps      <= 30       T
CLK_LRX insertion, skew                191.7, 13.6  228.4, 17.5  <= 350, 80  T
Flops behind gates that can close      66.8%        95.7%        >= 90%      C
SLVT share                             12.3%        6.0%         <= 35%      C
Static IR drop, VDD and VSS            1.91, 1.89%  1.74, 1.97%  <= 2.5%     S
Power of the workload (TT)             126.4 mW     127.7 mW     --          S
Clock power (TT)                       5.9 mW       7.3 mW       --          S
Synthesized cells                      41,295       42,255       --          S
Placed cells                           55,956       55,543       --          S
Scan chains shifting                   16           16           16          C
Control outputs unknown after reset    0            0            0           C
Model check, figures within 5 ps       --           120 of 120   all         M
=====================================  ===========  ===========  ==========  ===

The power of the sign-off's workload rose by 1.3 mW. That workload
keeps every gate but the bank gates open in nearly every cycle (the
link gate in 400,119 of 400,136 cycles, Anchovy-WLB verification plan,
section 3.4), so the new enable saves nothing there. The rebuilt tree,
with ICGx8DC gates and leaves aimed at 40 ps of slew, added 1.4 mW of
clock power. The enable pays off on an idle SoC, where the link gate is
open in 1.5% of the cycles instead of all of them.

The sign-off's ``clock_latency_ns`` (411 ps here, 384 ps in run 11) is
the largest of its ``clock_arrival`` figures, which is SCAN_CLK in the
``shift`` mode at SS. Its per-clock figures are given in the table
below, in ps.

==========  ======  =====  =====  =====
Clock       Mode    SS     TT     FF
==========  ======  =====  =====  =====
CLK_CORE    func    267.3  206.3  174.5
CLK_LRX     func    210.5  160.6  134.5
PCLK        func    81.5   61.9   51.3
SCAN_CLK    shift   411.0  313.4  260.3
==========  ======  =====  =====  =====

The routed layout of this run (M2 to M7) is shown below.

.. image:: img/route.png
   :width: 600

4 Worst paths
=============

The worst paths of the sign-off's timing reports, from
``scripts/record_paths.py``, are given below. The setup path of
``func`` at SS starts at a port, whose budget counts from the clock
arrival of the constraints. Paths that touch an SRAM rest on the
typical-only macro views (implementation plan, section 10)::

    func SS setup: worst slack 40.6 ps
        Startpoint: s_axi_wvalid (input port clocked by CLK_CORE)
        Endpoint: u_capture.beat_strb[5]$_DFFE_PP_
    func SS hold: worst slack 27.5 ps
        Startpoint: u_retire.in_flight[2]$_DFF_P_
        Endpoint: u_compare.r_master[0]$_DFFE_PP_
    func FF setup: worst slack 206.6 ps
        Startpoint: m_axi_awready (input port clocked by CLK_CORE)
        Endpoint: u_retire.table_resp[24][1]$_DFFE_PP_
    func FF hold: worst slack 10.3 ps
        Startpoint: u_retire.in_flight[2]$_DFF_P_
        Endpoint: u_compare.r_master[0]$_DFFE_PP_
    shift SS setup: worst slack 4642.9 ps
        Startpoint: apb_paddr[3] (input port clocked by SCAN_CLK)
        Endpoint: u_apb_regs.prdata_q[22]$_DFF_P_
    shift SS hold: worst slack 27.5 ps
        Startpoint: u_retire.in_flight[2]$_DFF_P_
        Endpoint: u_compare.r_master[0]$_DFFE_PP_
    shift FF setup: worst slack 5194.5 ps
        Startpoint: apb_paddr[3] (input port clocked by SCAN_CLK)
        Endpoint: u_apb_regs.prdata_q[22]$_DFF_P_
    shift FF hold: worst slack 10.3 ps
        Startpoint: u_retire.in_flight[2]$_DFF_P_
        Endpoint: u_compare.r_master[0]$_DFFE_PP_

The enable check of each regional gate, at SS from the final stage, is
given below. The enable has less time than the flops behind the gate,
because the gate's clock pin sits at the trunk tap, about 140 ps into
the tree, while the enable registers are clocked at the leaves of the
ungated branch::

    gate                                         clock      required   arrival    slack
    g_bank_gate[0].u_bank_gate.u_icg             CLK_CORE      972.3     525.4    446.9
    g_bank_gate[1].u_bank_gate.u_icg             CLK_CORE      971.4     421.3    550.1
    g_bank_gate[2].u_bank_gate.u_icg             CLK_CORE      971.9     450.9    521.1
    g_bank_gate[3].u_bank_gate.u_icg             CLK_CORE      971.5     465.4    506.1
    u_capture_gate.u_icg                         CLK_CORE      949.2     849.1    100.1
    u_link_gate.u_icg                            CLK_CORE      971.7     562.0    409.7
    u_retire_gate.u_icg                          CLK_CORE      972.4     568.6    403.8

The capture gate's enable is the AO22 of the AXI valid inputs, which
arrive at 40% of the period, so its check is the tightest.

5 Not checked
=============

The sign-off's DRC deck ran on 124 of the die's 620 windows, and its
61,763 markers in rules that stock blocks break too were not judged.
ASAP7 has no LVS deck, so the GDS was traced to the cells' pins without
device extraction, and the SRAMs are black boxes taken as their LEF
pins. Mutant 106 (``u_link_rx.fresh_q`` stuck at 0) survives, since it
only writes idle pairs that the filter would drop (verification plan,
section 3.2). The full trunk report of this run is in
``15_trunk_report.txt``.
