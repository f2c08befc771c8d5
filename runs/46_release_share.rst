.. ==============================================================
.. 46_release_share.rst
.. The release port's share at a short microsecond, its layouts
.. and their sign-offs
.. ==============================================================

=====================================================================
Run 46: the release port's share at a short microsecond, and layouts
=====================================================================

1 Change and test
=================

Since the timeout repair of run 45, a tick that comes during a scan
starts the next scan when the running one ends, and a timeout read that
waited behind a release was issued before the next release. When a
microsecond is shorter than a scan, scans run back to back, a timeout
read nearly always waits, and the releases got every other slot of the
port: the capture rate of one record every two cycles and no more. The cycles that a release read loses to bank
conflicts and to the limit of four releases in flight then let the
backlog grow until a record passed the timeout, with no record lost.

The bench's timeout run gained a sustained case (verification plan,
section 3.12): ``PRESCALE`` 19 and ``TIMEOUT`` 63 (1,280 cycles), 8,000
single-beat records of random masters, the partner answering 60 cycles
after each record, and a limit of 320 cycles on the age of the oldest
unreleased record. On the RTL of commit 78a6b86 it failed at both bank
counts and all of seeds 1 to 8, after 445 to 864 records::

    BENCH FAIL at 58828.077 ns: PRESCALE 19: a record waited 321 cycles for its release after 779 beats, releases fall behind capture

The count of releases that a waiting timeout read lets pass was tried
at 2, 3, 4, 5 and 7 on a copy of the case that took ``PRESCALE`` and the
partner's answer time as arguments, with the count as a define of the
RTL (neither committed). The table below gives the oldest unreleased
record's age at worst, in cycles after its flit, at seed 6 with the
partner answering after 60 cycles. F marks a timeout fault, which ends
the case (the window is 256 cycles at ``PRESCALE`` 3 and 576 at 8).
"None" is the RTL of commit d6529b8, which issued a timeout read only
in slots that no release took and lost ticks during a scan.

=========  ======  =====  =====  =====  =====  =====  =====  =====
Count      Banks   3      8      12     19     30     40     52
=========  ======  =====  =====  =====  =====  =====  =====  =====
None       six     144    195    154    172    138    117    121
2          six     F      F      806    832    336    156    119
3          six     238    238    231    537    149    173    132
4          six     187    187    152    152    124    110    104
7          six     152    152    152    152    124    109    105
None       eight   108    106    109    118    107    104    104
2          eight   163    163    163    163    116    111    112
3          eight   112    112    112    112    103    104    112
4          eight   107    107    107    116    104    104     111
7          eight   108    108    108    108    106    104    111
=========  ======  =====  =====  =====  =====  =====  =====  =====

With a count of 2 the six-bank releases fell behind at ``PRESCALE`` 3 to
30 (7,816 and 7,804 of 8,000 records released at 12 and 19), and with 3
at ``PRESCALE`` 19 (7,899). With 4, seed 7 at ``PRESCALE`` 3 reached 286
cycles and a timeout. The count of 7 keeps the ages near those of the
issue choice without a turn. Commit 75b220c gives the read its turn
after the seventh release (``retire``), which leaves the releases at
least seven of every eight slots while a read waits. The bound of
interface specification, section 6.1, becomes 70 cycles after t + T + 1
microseconds (8 x 8 + 6, plan section 3.3).

With the committed case on the RTL of commit 75b220c, all sixteen runs
of seeds 1 to 8 at eight and six banks passed at 2.000 cycles per beat;
the oldest record waited at most 102 to 123 cycles at eight banks and
133 to 191 at six. The cases of ``PRESCALE`` 0 to 2 stopped capture 2 to
16 cycles after the end of each window at 0.833 and 0.938 ns (seed 6),
against 70 (verification plan, section 3.11).

2 Layouts
=========

Run 46 built both designs from synthesis with the RTL of commit
75b220c, in release 5.0's method and release 4.0's outlines, pins and
floorplans, on 8 threads each, side by side, in about ten minutes each.
No layout input changed after commit 75b220c. The final DEFs have the
checksums 1247e9f0a7e0a30b996f354d1e548ab1 (eight banks) and
be14b7dfdb9e5f4c3ccd4bb775da138a (six banks). Both routed with no
overflow and no violation left by the router.

The tables below give the standard-cell area by stage and class in
um2, written by ``make area-stages``, the eight-bank block first. The
floorplan rows equal the synthesis rows and are left out. Against run
45, synthesis gave the eight-bank block 293 fewer cells and 24.1 um2
less, and the derivative 701 fewer cells and 59.5 um2 less; the final
areas are 113.7 and 28.5 um2 below run 45's.

=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2  hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      40,260   5,608.3   0.0       0.0         0.0           0.0    0.0         0.0               0.0  3,006.6          6.4      2,595.4           0          0
place      51,900   7,256.0   0.0     661.3         0.0          59.1   39.2         2.8              75.8  3,772.4          6.4      2,639.0           0          0
clock      52,912   7,402.3  19.0     658.8       137.3          60.4   39.2         2.8              58.0  3,772.1         16.1      2,638.7         242         10
route      54,157   7,482.0  87.4     668.1       137.3          60.4   39.2         2.8              59.9  3,773.5         16.1      2,637.2       1,393         40
eco        54,264   7,458.6  93.6     650.5       137.3          60.4   39.2         2.8              58.0  3,773.5         16.1      2,627.1       1,500         48
final      54,264   7,458.6  93.6     650.5       137.3          60.4   39.2         2.8              58.0  3,773.5         16.1      2,627.1       1,500         48
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2  hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      39,201   5,501.7   0.0       0.0         0.0           0.0    0.0         0.0               0.0  2,998.1          5.5      2,498.1           0          0
place      46,790   6,859.5   0.1     425.8         0.0          59.1   36.7         2.8              40.3  3,760.2          5.5      2,528.8           1          0
clock      48,285   7,096.3  40.8     423.0       123.6          61.2   36.7         2.8              64.7  3,772.3         14.0      2,557.3         535         47
route      49,261   7,146.4  88.0     432.8       123.6          61.2   36.7         2.8              68.3  3,765.3         14.0      2,553.7       1,338        163
eco        49,334   7,111.0  92.2     417.0       123.6          61.2   36.7         2.8              63.2  3,765.3         14.0      2,535.1       1,411        163
final      49,334   7,111.0  92.2     417.0       123.6          61.2   36.7         2.8              63.2  3,765.3         14.0      2,535.1       1,411        163
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

The ECO stage's own view ended at setup 12.6 ps and hold 10.1 ps on the
eight-bank block (from 11.5 and 3.5 ps after the route; area recovery
saved 29.5 um2 and leakage recovery moved 3,828 cells from SLVT to LVT),
and at 24.9 and 10.6 ps on the derivative (39.7 um2 saved).

3 Sign-offs
===========

Each configuration was signed off on every check with ``--record``,
the eight-bank pair on 7 threads each and the derivative on 3 and 5
threads, beside each other, on the sources of commit 75b220c, in 49
to 93 minutes. The verdicts were::

    SIGNOFF FAIL anchovy_wlb_1200 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN anchovy_wlb (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL anchovy_wlb_log6 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL anchovy_wlb_log6_1200 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals check failed where no open row covered a miss, or where a row
covered nothing::

    fail setup_slack_ns: 0.009651 (at least 0.01)
    fail pending/power_mw: nothing fails under the pending row anchovy_wlb*:goals:power_mw: remove the row

The first is the eight-bank block at 1,200 MHz, 0.35 ps short of
release 5.0's setup goal. Its worst path in the sign-off's setup report
at SS::

    Startpoint: u_apb_regs.cfg_ack_q$_DFFE_PP_
    Endpoint: u_apb_regs.cfg_prescale_q[6]$_DFFE_PP_
         1    0.6209    0.0271    0.0938    0.9230 v hold27590/Y (HB3xp67_ASAP7_75t_R)
         1    0.5532    0.0207    0.0574    0.9804 v hold27591/Y (HB2xp67_ASAP7_75t_R)
         1    0.5416    0.0154    0.0340    1.0144 v hold31086/Y (HB1xp67_ASAP7_75t_R)
         1    0.4803    0.0196    0.0522    1.0666 v hold31701/Y (HB2xp67_ASAP7_75t_R)
         1    0.6638    0.0172    0.0348    1.1015 v hold31336/Y (HB1xp67_ASAP7_75t_R)
                                            0.0097   slack (MET)

A timing run of the project's on the sign-off's final database and FF
parasitics, with the project's constraints, gave that endpoint 162 ps
of hold in func and 75.6 ps in shift, so the five hold buffers (272 ps
at SS) are more than its hold needs; the ECO stage takes no hold buffer
out. The ECO stage's own view had read the worst setup at 12.6 ps on
other paths (``u_fault_monitor.fault_tag[1]``, ``u_retire.table_valid[16]``).

The second is the derivative, which now meets release 5.0's power goal
at both grades (94.82 and 107.12 mW against 94.93 and 107.24 mW). The
power row was narrowed to the eight-bank configurations, and the setup
miss got a row of its own in ``tb/pending``. The goals were then judged
again on each configuration with the checks that give their figures
(``design``, ``bench``, ``size``, ``placement``, ``parasitics``,
``slack``, ``power`` and ``goals``), each with its own output folder::

    SIGNOFF PARTIAL anchovy_wlb_1200 (not signed off): 7 passed; open: goals; not run: lock, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
    SIGNOFF PARTIAL anchovy_wlb (not signed off): 7 passed; open: goals; not run: lock, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
    SIGNOFF PARTIAL anchovy_wlb_log6_1200 (not signed off): 7 passed; open: goals; not run: lock, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
    SIGNOFF PARTIAL anchovy_wlb_log6 (not signed off): 7 passed; open: goals; not run: lock, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

The function checks passed in each configuration: the bench's 12 runs
(18 items), coverage (98.6% to 98.8% of lines and 98.7% to 98.9% of
branches), the gate-level runs on the synthesized and the final netlist
from three random starts and all ones (24 items), and the mutants with
93.3% of the draw and 95% of the control draw, with the survivors 17,
18 and 107 of run 45. The sustained case made the gate-level timeout
run about 82 s long. The bench figures were 5 cycles from a west beat
to the first east flit and 2.0 cycles a beat. The record wrote the
figures of each configuration to ``runs/signoff.csv``.

The figures of the four sign-offs are listed in the table below.

==========================  ==========  ==========  ==========  ==========
Figure                      Eight,      Eight,      Six,        Six,
                            1,200 MHz   1,066 MHz   1,200 MHz   1,066 MHz
==========================  ==========  ==========  ==========  ==========
Setup slack (ps)            +9.65       +60.2       +24.4       +72.9
Hold slack (ps)             +9.9        +9.9        +10.3       +10.3
Power (mW)                  130.62      115.60      107.12      94.82
Leakage (mW)                1.2311      1.2311      0.9530      0.9530
Cell area (um2)             7,458.6     7,458.6     7,111.0     7,111.0
IR drop, VDD/VSS            1.90/2.10%  1.68/1.86%  1.94/1.84%  1.71/1.62%
==========================  ==========  ==========  ==========  ==========

4 Own checks
============

On the derivative's final layout the trunk report met every target
(insertion 274.5 ps, skew 48.0 ps, window 7.8 ps, CLK_LRX 231.3 and 9.3
ps). On the eight-bank block it missed the CLK_CORE insertion target::

    CLK_CORE insertion              336.3 ps  limit  330.0 ps  MISSED
    CLK_CORE skew                    75.2 ps  limit   80.0 ps  met

The latest leaves are in bank pairs 3 and 1 (336.3 and 332.5 ps), the
window was 4.5 ps and CLK_LRX 250.8 and 21.4 ps. The target is the
project's, 20 ps inside the specification's 350 ps, and the sign-off's
clock checks passed.

``make checks`` passed on both (gating 95.7% and 95.7%, SLVT 6.2% and
4.6%, 16 chains shifting, no control output unknown after reset, enable
depth 1, the shift exception's proof on 273 read registers, and the
framer's split reset check, 12 of 12 trials). ``make equivalence-final``
proved both final netlists equivalent to the RTL. ``make
check-link-gate`` passed all twelve runs at both bank counts. ``make
cell-counts`` failed both designs on its limits::

    FAIL hold cells: 1500 over 1302
    FAIL held macro pins: 48 over 30
    FAIL hold cells: 1411 over 1253
    FAIL held macro pins: 163 over 30

``make release-4.0`` was not run again.

The pictures of the run are ``img/plan_run46.png``,
``img/plan_log6_run46.png``, ``img/route_run46.png`` and
``img/route_log6_run46.png``.

.. image:: img/route_run46.png
   :width: 600

.. image:: img/route_log6_run46.png
   :width: 600
