.. ==============================================================
.. 36_derivative_layout.rst
.. Six-bank derivative layout and its first sign-off
.. ==============================================================

=====================================================
Run 36: six-bank derivative layout and first sign-off
=====================================================

1 Run
=====

Run 36 is the derivative's layout of commit 4b17008 with ``make final
CONFIG=anchovy_wlb_log6`` on 8 threads: the flipped bank row with the
bank gates on top of their branches (run 35's third trial) and the
router markers cleared by the new repair round. Synthesis to GDS took
about 15 minutes. The eight-bank block built at the same commit gave
release 3.0's final DEF (31fe1e7b6402d54f8faddca4be431dac) in 12
minutes.

2 Layout
========

The route repair spread three cells and left no marker::

    route repair 1: 2 violations, 3 cells spread
    router violations: 0

The ECO stage repaired nothing, and its leakage recovery moved 4,144
cells from SLVT to LVT, leaving setup at 24.8 ps and hold at 12.3 ps
in its own view. The final DEF has the checksum
77ba3a4fa10ab8d812850fe86cc56e1a. The flow's figures of the final
layout are given in the table below, beside release 3.0's (run 33).

===================================  ==========  ==========
Figure                               Run 33      Run 36
===================================  ==========  ==========
Setup, CLK_CORE, SS, 0.833 ns (ps)   +15.1       +24.8
Hold, shift, FF (ps)                 +8.1        +12.3
CLK_CORE insertion (ps)              322.5       274.0
CLK_CORE skew (ps)                   49.5        43.5
Trunk window (ps)                    7.8         7.0
Hold cells                           2,604       2,506
Macro inputs behind hold buffers     209         157
Gating share                         95.7%       95.7%
SLVT share                           4.9%        4.4%
Leakage at TT, layout tool (mW)      1.2284      0.9520
===================================  ==========  ==========

Hold cells are the instances named ``hold*`` in each final DEF, which
is where the repair inserts them (``scripts/cell_counts.py``, run 39);
the figure of 1,803 first given here for run 36 repeated no such count.
The macro inputs were counted by ``scripts/macro_hold.tcl``, which
passes over hold cells that a later repair resized out of the hold
list; the later count gives 241 and 174.

The trunk report, the project's own checks (gating, SLVT, scan shift,
reset X, enable depth), the link gate check at six banks (12 runs) and
the equivalence proof of the final netlist passed on this layout. The
held macro inputs are those of ``scripts/macro_hold.tcl``: 133 on the
hold buffer's macro and 24 on the banks.

3 Sign-off
==========

The record sign-off of the 1,200 MHz configuration started on the
bench of the eight-bank block, which does not take the bank count, and
was stopped during the DRC deck; the 1,066 MHz one was stopped after 17
checks to free the machine. The layout checks passed, among them
``frozen``, ``lvs``, ``equiv``, ``slack``, ``electrical``, ``power``
and ``ir``. The bench and gate-level runs failed where the eight-bank
bench reads ``HWCFG``::

    fail synth/test=apb,seed=7,period_ns=0.833: ... APB read 0x004 gave 0x00204006 error 0, expected 0x00204008

``coverage`` and ``mutants`` could not run on a failing bench. The DRC
deck, the goals and the record were not reached. The release run
(run 37) signs off the same layout with the bench that takes the bank
count.

The layout is shown below with its macros, regions and trunk.

.. image:: img/plan_log6_run36.png
   :width: 600
