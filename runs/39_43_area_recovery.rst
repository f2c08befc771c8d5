.. ==============================================================
.. 39_43_area_recovery.rst
.. Area recovery of release 5.0, runs 39 to 43
.. ==============================================================

=====================================================
Runs 39 to 43: area recovery of release 5.0
=====================================================

1 Run 39, where the area went
=============================

Run 39 counted release 4.0's stage DEFs with ``scripts/cell_counts.py``
(``make area-stages``) and timed every hold endpoint of both final
layouts in the flow's three views (``scripts/hold_views.tcl``) against
the sign-off's own slacks of runs 34 and 38 at FF
(``scripts/hold_view_diff.py``). The counts repeat the sign-off's
``cell_area_um2`` of 7,559.9 and 7,285.5 um2, and give 2,604 and 2,506
hold cells and 241 and 174 macro pins behind hold cells. The largest
view differences belong to endpoints with 20 ps and more, such as::

    7.9 u_log_store.release_rdata[13]$_DFFE_PP_/SI view 24.6 so 16.7

while over the endpoints within 16 ps every class read within 2.8 ps
on global routes and 2.5 ps on extracted wires. Timing the same layout
on the sign-off's own parasitics left 7.9 ps on that scan input, so the
difference lies in the timers as well as in the extraction. Of the
1,585 endpoints behind hold cells in the eight-bank block, most were
register data pins in shift: the receive FIFO's slots and read register
(331), the PHY inputs into ``u_link_rx`` (147) and the AXI inputs into
``u_capture`` (114).

2 Run 40, placement trials
==========================

Four trials ran the eight-bank block to placement on 3 or 4 threads.
The table below gives the standard-cell area and the worst setup slack
after the placement stage.

=========================================  ============  ============
Trial                                      Area (um2)    Setup (ps)
=========================================  ============  ============
Release 4.0                                7,179.8       -4.5
Lower price of area per period (0.3)       about 7,243*  -12.6
Synthesis at high effort                   7,194.8       0.0
Placer's buffers not kept                  7,003.4       -33.9
Slack given for area                       7,174.5       0.0
=========================================  ============  ============

\* Read as the design area of 31,361 um2 less the 24,118 um2 of macros
and taps.

The placer's buffers not kept saved 176 um2 at placement and 141 um2 at
the clock stage, but the route stage stopped at -22.5 ps on global
routes, beyond its limit of -20 ps, so the method was left out.

3 Run 41, hold margins and bank gates
=====================================

Run 41 built the eight-bank block with hold repaired to 0 ps at the
clock stage and 8 ps on global routes, every bank gate on its regional
gate's output and the first area recovery in the ECO. The banks' pins
left hold repair (125 held pins, all on the hold buffer's macro), but
the route stage still inserted 1,785 hold buffers, since the clock
stage left thousands of endpoints between 0 and 8 ps. The area
recovery sized down 5,068 cells (94.6 um2) and routed their 7,092 nets
anew, and the ECO ended at::

    area recovery: 5068 cells sized down ... setup 19.5 ps, hold 7.9 ps
    after the ECO: setup -61.2 ps, hold 8.1 ps

through a downsized AND4 and a downsized buffer on long nets.

4 Run 42, chains by leaf and the hold buffer's lead
===================================================

Run 42 added the scan chains stitched again by leaf, the hold buffer's
own clock buffer and a per-batch floor on the recovery, on both
designs. The first try stopped at the scan out gates, which are held
against repair::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance scan_out_gate_0

and the second stitched 494 and 564 leaves and removed 94 and 35
repeaters. Scan inputs left hold repair, and the hold buffer's macro
met its aim (276.0 against 273.8 ps). The table below gives the final
figures. The remaining hold cells served data paths in shift: the
receive FIFO (632 and 742 cells), the PHY inputs (252 and 691) and the
AXI inputs (223 and 264).

5 Run 43, shift exception and RVT hold cells
============================================

Run 43 added the shift mode's false hold path from the receive FIFO's
slots to its read register, with its proof, RVT hold cells, and setup
repaired in the ECO to 15.5 ps before the recovery, on both designs.
The table below compares the final layouts of runs 42 and 43 with
release 4.0, counted with ``scripts/cell_counts.py``. Slacks are the
ECO stage's own at 1,200 MHz.

=====================  ===========  =======  =======  ===========  =======  =======
Figure                 Eight banks                    Six banks
---------------------  -----------------------------  -----------------------------
\                      4.0          Run 42   Run 43   4.0          Run 42   Run 43
=====================  ===========  =======  =======  ===========  =======  =======
Cell area (um2)        7,559.9      7,561.9  7,467.8  7,285.5      7,199.1  7,143.3
Hold cells             2,604        2,467    1,856    2,506        2,013    1,323
Held macro pins        241          5        6        174          15       48
Repair buffers (um2)   626.2        609.8    621.3    431.7        409.8    387.1
Setup, ECO view (ps)   15.1         2.1      16.3     --           25.7     40.6
Hold, ECO view (ps)    8.1          9.9      8.2      --           7.8      7.5
=====================  ===========  =======  =======  ===========  =======  =======

In the derivative the ECO found hold at 5.4 ps, under its floor of
6 ps, and its repair to 7 ps added 82 hold cells and put 33 more macro
pins behind them, which took the derivative over both hold goals. The area goals
(7,180 and 6,920 um2) were missed by 288 and 223 um2 after these three
attempts; the shares that remain are given in the implementation plan,
section 16.4.

The trunk report of run 43's eight-bank block missed one target::

    CLK_CORE skew                   103.7 ps  limit   80.0 ps  MISSED

The bank pairs' 24 sinks count their two macros, whose gates at the top
of their branches brought them to 219.6 ps against 323.3 ps for the
pairs' latest registers. The derivative's report met every target
(insertion 272.8 ps, skew 46.9 ps). Run 44 holds each macro to at most
55 ps ahead of its pair's latest register with pads after its gate.
