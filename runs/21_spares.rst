.. ==============================================================
.. 21_spares.rst
.. First layout with spare cells and its sign-off
.. ==============================================================

==================================================
Run 21: spare cells and the first full sign-off
==================================================

1 Run
=====

Run 21 added the first set of spare cells to the flow of run 20: 14
groups of 25 cells (350 cells, 28 flops) in the CLK_CORE regions,
placed after the first global placement (implementation plan, section
12.6). It was built with ``make final`` and 8 threads, and the
1,200 MHz configuration was run in full.

2 Result
========

The sign-off failed on two items::

    FAIL  sdc          22 of 23 items passed, 1067 s
            fail uncertainty/func: CLK_CORE setup, CLK_LRX setup: 0.02499 ns (above 0 and at least 0.025)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for anchovy_wlb_1200: run once with --record, and commit it
    figures: ... setup_slack_ns=0.016249 hold_slack_ns=0.009326 ...

The setup uncertainty was written as 3% of the period, which gives
24.99 ps at 833 ps against the limit of 25 ps. It is now rounded up to
a whole ps. The record item only asks for the figures of the new
configuration. Every other check passed: ``frozen`` (4 items against
release 1.1), ``structure``, ``equiv``, ``rtl``, ``lvs``, ``drc`` and
``electrical`` with the spares in, and the bench, coverage and mutants
at 0.833 ns. The mutants check caught 29 of 30 over all modules and 18
of 20 in control logic by the design's own bench, and reported two
survivors::

    survivor 27 (all): rtl/retire.sv:565: u_retire.table_alloc stuck at 1 as the
        condition of 'if (table_alloc) begin', in the logic of u_retire.table_done
    survivor 106 (control): rtl/link_rx.sv:139: u_link_rx.fresh_q stuck at 0 in
        '~fresh_q', in the logic of u_link_rx.pair_news

Mutant 27 is new in the draw, since the folded APB change moved it
(Anchovy-WLB verification plan, section 3.7).

3 Figures
=========

The figures of run 21 are given in the table below.

=============================  ================
Figure                         Run 21
=============================  ================
Setup, worst (S)               +16.2 ps
Hold, worst (S)                +9.3 ps
Power (S)                      144.9 mW
IR drop VDD, VSS (S)           2.00%, 1.96%
CLK_CORE insertion, skew (T)   320.7, 25.4 ps
Trunk window (T)               4.9 ps
CLK_LRX insertion, skew (T)    218.1, 11.3 ps
Gating share (T)               95.7% (7,110 of 7,432)
Synthesized cells (S)          42,286
=============================  ================

4 Not checked
=============

The 1,066 MHz configuration, the hand-off views and the project's own
checks were not run on this layout.
