.. ==============================================================
.. 31_record_3_0.rst
.. Record sign-off of the base layer of release 3.0
.. ==============================================================

==================================================
Run 31: record sign-off of release 3.0
==================================================

1 Run
=====

Run 31 is the layout of commit 93c9fdf (the slots as registers of their
own), built with ``make final`` and 8 threads, and signed off in both
configurations with ``--record`` side by side on 5 threads each, which
wrote the figures of ``anchovy_wlb`` and ``anchovy_wlb_1200`` into
``runs/signoff.csv``. The machine was shared with run 30 for its first
ten minutes and with a flow run later, and the two sign-offs took 130
minutes.

2 Result
========

Both configurations passed 27 checks and failed two::

    FAIL  crossings    8 of 10 items passed
            fail unlisted/func: 2184 crossings with no [[crossing]] entry:
            u_rx_fifo.g_slot[7].slot_q[9] (CLK_LRX) to u_rx_fifo.out_data_q[9] (CLK_CORE)
    FAIL  goals        9 of 10 items passed
            fail leakage_power_mw: 1.2621 (at most 1.24)
    SIGNOFF FAIL anchovy_wlb_1200 (not signed off): 27 passed; failed: crossings, goals
    SIGNOFF FAIL anchovy_wlb (not signed off): 27 passed; failed: crossings, goals

The crossing entry of the receive FIFO still named the old registers;
with ``u_rx_fifo.g_slot[*].slot_q`` the crossings check passed 10 of 10
on the same layout (commit 911286b, ``--only crossings``). The leakage
goal was missed by 22 uW: the repairs left 14.6% of the cells in SLVT
(11.5% in release 2.0), so the ECO stage now swaps logic cells with
slack to spare from SLVT to LVT (commit 85df107, plan section 14.2).
Every other goal was met. The figures are given in the table below,
beside release 2.1's (run 28).

==========================  ===========  ===========  ===========  ===========
Figure                      2.1, 1,200   Run 31,      2.1, 1,066   Run 31,
                            MHz          1,200 MHz    MHz          1,066 MHz
==========================  ===========  ===========  ===========  ===========
``power_mw``                144.70       130.77       128.09       115.75
``macro_power_mw``          106.09       95.82        93.78        84.68
``sequential_power_mw``     17.11        14.66        15.20        13.03
``clock_power_mw``          8.13         7.41         7.22         6.59
``combinational_power_mw``  13.37        12.87        11.88        11.44
``leakage_power_mw``        1.24         1.26         1.24         1.26
``cell_area_um2``           7,841.6      7,559.9      7,841.6      7,559.9
Setup, worst (ps)           +14.3        +17.0        +68.1        +65.5
Hold, worst (ps)            +15.1        +6.0         +15.1        +6.0
Static drop, VDD and VSS    2.07, 2.24%  1.91, 1.91%  1.83, 1.99%  1.68, 1.69%
==========================  ===========  ===========  ===========  ===========

The power by class, unit and region comes from ``make power-report``
(``scripts/power_report.py`` on each grade's instance table and the
final netlist). At 1,200 MHz the four bank pairs fell from 24.6 to 22.1
mW each, the macros' own power from 19.9 to 9.6 mW, and CLK_LRX from 8.0
to 4.3 mW, where the slot registers took 1.12 mW against 3.63 mW::

    region                   macro  sequen   clock  combin   total
    bank pair 2              21.89    0.03    0.17    0.04   22.13
    link                      8.15    3.40    1.68    1.30   14.53
    retire                    0.00    6.35    2.52    4.51   13.38
    capture                   0.00    2.07    1.23    1.89    5.19
    CLK_LRX                   0.00    1.85    0.97    1.51    4.33

The mutants check caught 29 of 30 over all modules and 19 of 20 in
control logic at both grades; mutant 18 (slot 0's gate clock inverted)
and mutant 106 survive (``tb/pending``). The project's checks on the
final layout gave the lines below::

    PASS gating_share 95.7% of 7432 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 14.6% of 54627 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS enable_depth 2 logic gates at most from the valids to u_capture_gate.u_icg/ENA (at most 3)
    trunk window 7.7 ps, CLK_CORE insertion 322.4 ps, skew 49.5 ps, CLK_LRX 271.7 ps and 26.1 ps, 0 targets missed
    Verdict: EQUIVALENT (exit 0)      (final netlist against the RTL)

The hold cells of the final netlist number 2,604 (3,391 in release
2.0), and the ECO stage added none (1,225 in run 24). Chains of hold
buffers end at 241 SRAM pins (211 in release 2.0): four of the eight
macro gates could not take the planned lead (run 29), and the hold
buffer's macro, which has no gate, takes 130 of them.

3 Not checked here
==================

Run 31's layout is not the release's: the release adds the leakage
recovery of the ECO stage, which changes cell masters only.
