.. ==============================================================
.. 44_record_5_0.rst
.. Layouts of release 5.0 and their record sign-offs
.. ==============================================================

=====================================================
Run 44: layouts of release 5.0 and their record
=====================================================

1 Layouts
=========

Run 44 built both designs at commit 2cf82c8 with the method of
implementation plan section 16: the changes of run 43, pads after each
bank gate that hold its macro to at most 55 ps ahead of its pair's
latest register, slew and load repair of the hold cells' nets before
detailed routing, and an ECO recovery that leaves untimed cells alone
and keeps every slew 10% under the Liberty limit. The derivative's
layout up to the ECO is run 43's, since none of these changes moved it
before the ECO.

Three tries of the ECO came before the recorded layout, each ended by a
finding of its own:

- On the first route an RVT hold cell drove a long wire::

      hold36549/Y                           320.00  369.23  -49.23 (VIOLATED)

  The ECO's slew repair then timed the whole design on global routes,
  and the stage ended at -54.8 ps of setup. The route stage now repairs
  the hold cells' nets for slew and load before detailed routing.
- The first record sign-off of the eight-bank block failed::

      FAIL  electrical   9 of 13 items passed, 898 s
              fail slew/func/SS: 5130 pins over; worst u_link_tx.low_half_q[37]$_DFFE_PP_/SE 0.6103 ns (at most 0.32)

  The area recovery had sized down the scan_en tree, whose slack case
  analysis leaves infinite. Cells with an untimed pin now keep their
  size.
- The second record sign-off of the derivative failed::

      FAIL  electrical   11 of 13 items passed, 1122 s
              fail slew/func/SS: 46 pins over; worst rebuffer13173/Y 0.3658 ns (at most 0.32)

  The stage's view met the limit on these downsized buffers. Both
  recoveries now keep every slew 10% under the limit.

Both sign-offs of each try were stopped once the finding was clear.

2 Area by stage and class
=========================

The tables below give the standard-cell area by stage and class in
um2, written by ``make area-stages`` (``scripts/cell_counts.py``) on
each stage's DEF: first release 4.0 (the eight-bank block of runs
33 and 34, the derivative of run 38), then run 44. The eight-bank
block comes first in each pair of tables.

=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2   hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      40,030   5,583.1    0.0       0.0         0.0           0.0    0.0         0.0               0.0  3,004.5          6.4      2,572.2           0          0
floorplan  40,030   5,583.1    0.0       0.0         0.0           0.0    0.0         0.0               0.0  3,004.5          6.4      2,572.2           0          0
place      51,430   7,179.8    0.1     632.4         0.0          59.0   39.2         2.8              71.2  3,769.1          6.4      2,599.6           2          0
clock      52,770   7,394.4   90.7     599.8       150.7          60.4   39.2         2.8              66.8  3,768.2         16.1      2,599.7       1,125         94
route      54,627   7,559.9  212.2     626.2       150.7          60.4   39.2         2.8              67.6  3,772.5         16.1      2,612.2       2,604        241
eco        54,627   7,559.9  212.2     626.2       150.7          60.4   39.2         2.8              67.6  3,772.5         16.1      2,612.2       2,604        241
final      54,627   7,559.9  212.2     626.2       150.7          60.4   39.2         2.8              67.6  3,772.5         16.1      2,612.2       2,604        241
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2   hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      40,030   5,583.1    0.0       0.0         0.0           0.0    0.0         0.0               0.0  3,004.5          6.4      2,572.2           0          0
floorplan  40,030   5,583.1    0.0       0.0         0.0           0.0    0.0         0.0               0.0  3,004.5          6.4      2,572.2           0          0
place      51,430   7,179.8    0.1     632.4         0.0          59.0   39.2         2.8              71.2  3,769.1          6.4      2,599.6           2          0
clock      52,319   7,379.9   23.1     625.0       151.8          60.5   39.2         2.8              77.6  3,773.6         16.1      2,610.2         294          0
route      54,004   7,476.2  111.9     633.2       151.8          60.5   39.2         2.8              80.8  3,774.1         16.1      2,605.7       1,803         43
eco        54,004   7,441.4  111.9     615.8       151.8          60.5   39.2         2.8              76.8  3,774.1         16.1      2,592.4       1,803         43
final      54,004   7,441.4  111.9     615.8       151.8          60.5   39.2         2.8              76.8  3,774.1         16.1      2,592.4       1,803         43
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2   hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      39,989   5,566.0    0.0       0.0         0.0           0.0    0.0         0.0               0.0  2,996.0          5.5      2,564.4           0          0
floorplan  39,989   5,566.0    0.0       0.0         0.0           0.0    0.0         0.0               0.0  2,996.0          5.5      2,564.4           0          0
place      47,241   6,892.3    0.4     427.1         0.0          59.1   36.7         2.8              36.2  3,751.9          5.5      2,572.6           5          0
clock      49,371   7,152.7  101.8     414.6       112.3          60.8   36.7         2.8              37.0  3,763.8         14.0      2,609.0       1,276        121
route      50,848   7,285.5  203.2     431.7       112.3          60.8   36.7         2.8              38.5  3,774.0         14.0      2,611.6       2,506        174
eco        50,848   7,285.5  203.2     431.7       112.3          60.8   36.7         2.8              38.5  3,774.0         14.0      2,611.6       2,506        174
final      50,848   7,285.5  203.2     431.7       112.3          60.8   36.7         2.8              38.5  3,774.0         14.0      2,611.6       2,506        174
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2  hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      39,989   5,566.0   0.0       0.0         0.0           0.0    0.0         0.0               0.0  2,996.0          5.5      2,564.4           0          0
floorplan  39,989   5,566.0   0.0       0.0         0.0           0.0    0.0         0.0               0.0  2,996.0          5.5      2,564.4           0          0
place      47,241   6,892.3   0.4     427.1         0.0          59.1   36.7         2.8              36.2  3,751.9          5.5      2,572.6           5          0
clock      48,653   7,103.3  36.1     406.5       112.5          60.8   36.7         2.8              41.6  3,763.0         14.0      2,629.2         481          5
route      49,517   7,199.5  81.1     419.1       112.5          60.8   36.7         2.8              44.6  3,778.0         14.0      2,649.8       1,246         36
eco        49,592   7,168.3  85.3     404.3       112.5          60.8   36.7         2.8              42.0  3,778.0         14.0      2,631.8       1,321         45
final      49,592   7,168.3  85.3     404.3       112.5          60.8   36.7         2.8              42.0  3,778.0         14.0      2,631.8       1,321         45
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

3 Record sign-offs
==================

The four configurations were signed off with ``--record`` and
``--only`` on 27 checks (all but coverage, mutants, gatesim, rebuilt,
levels, faults and record), four at a time on 3 or 4 threads, in 95 to 115
minutes. The verdicts were::

    SIGNOFF FAIL anchovy_wlb_1200 (not signed off): 24 passed; failed: routing, goals
    SIGNOFF FAIL anchovy_wlb (not signed off): 25 passed; failed: goals
    SIGNOFF FAIL anchovy_wlb_log6 (not signed off): 25 passed; failed: goals
    SIGNOFF FAIL anchovy_wlb_log6_1200 (not signed off): 25 passed; failed: goals

The goals that failed are release 5.0's own and are listed in the
README, the eight-bank block's first::

    fail cell_area_um2: 7441.4 (at most 7180)
    fail leakage_power_mw: 1.2352 (at most 1.2283)
    fail setup_slack_ns: 0.009452 (at least 0.01)
    fail cell_area_um2: 7168.3 (at most 6920)
    fail leakage_power_mw: 0.95904 (at most 0.9518)

The eight-bank routing check at 1,200 MHz ended in an error::

    openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 79 STEP 2428

a rule tile killed for memory with four sign-offs on the machine, while
the same layout passed the check at 1,066 MHz. Run again alone on the same layout
(``--only routing``), the check passed. The new
exception of the shift mode passed the exceptions and constrained
checks, with the sign-off's note that its proof is the project's::

    note: not proved here, and so in need of the project's proof or assertion: the multicycle
          paths, or false paths inside one clock, at constraints/shift.sdc:66

which ``make check-shift-exception`` gives on each final netlist. The
record wrote the figures of each configuration to ``runs/signoff.csv``.

The figures of the four sign-offs are listed in the table below.

==========================  ==========  ==========  ==========  ==========
Figure                      Eight,      Eight,      Six,        Six,
                            1,200 MHz   1,066 MHz   1,200 MHz   1,066 MHz
==========================  ==========  ==========  ==========  ==========
Setup slack (ps)            +9.5        +58.4       +42.6       +91.1
Hold slack (ps)             +9.3        +9.3        +6.6        +6.6
Power (mW)                  130.29      115.32      107.21      94.90
Leakage (mW)                1.2352      1.2352      0.9590      0.9590
Cell area (um2)             7,441.4     7,441.4     7,168.3     7,168.3
IR drop, VDD/VSS            2.15/1.85%  1.91/1.63%  1.94/1.83%  1.71/1.61%
==========================  ==========  ==========  ==========  ==========

4 Own checks
============

On both final layouts the trunk report met every target (eight banks:
insertion 327.6 ps, skew 69.1 ps, window 7.8 ps, CLK_LRX 274.8 and 28.5
ps; six banks: 272.8, 46.9, 7.0, 252.6 and 29.0 ps), and ``make
checks`` passed (gating 95.7% and 95.7%, SLVT 6.6% and 5.5%, 16 chains
shifting, no control output unknown after reset, enable depth 2, the
shift exception's proof on 273 read registers). ``make
equivalence-final`` proved both final netlists equivalent to the RTL.
``make cell-counts`` failed both designs on its limits::

    FAIL hold cells: 1803 over 1302
    FAIL held macro pins: 43 over 30
    FAIL hold cells: 1321 over 1253
    FAIL held macro pins: 45 over 30

The hold views of ``scripts/hold_views.tcl`` on the final layouts
against the record's own slacks at FF read the ECO stage's extracted
view at most 3.6 ps (eight banks) and 4.7 ps (six banks) above the
sign-off over the endpoints within 25 ps, so the ECO's hold view margin
of 5.0 ps stands. Setup was not measured again.

``bash .ci/run`` on a clean clone of commit 18bf92e with an empty HOME
passed 28 steps in 20.8 minutes, with these sign-offs on the machine.

The pictures of the run are ``img/plan_5_0_run44.png``,
``img/plan_log6_run44.png``, ``img/route_5_0_run44.png`` and
``img/route_log6_run44.png``.

.. image:: img/route_5_0_run44.png
   :width: 600

.. image:: img/route_log6_run44.png
   :width: 600
