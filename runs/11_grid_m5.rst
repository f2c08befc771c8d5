.. ==============================================================
.. 11_grid_m5.rst
.. Denser M5 straps and the last sign-off run
.. ==============================================================

==================================================
Run 11: denser M5 straps
==================================================

1 Cause
=======

Run 10 passed every layout check but the static drop, which had moved
from the east edge to the strips beside the bank columns::

    fail drop/VDD: 2.5813 % (at most 2.5), 18.1 mV at _62950_ (236.547, 87.21)
    fail drop/VSS: 2.8486 % (at most 2.5), 19.9 mV at clkbuf_leaf_43__12579_ (237.06, 39.42)

The grid leaves out the core straps inside the macro halos. At a pitch
of 10.8 um the nearest M5 strap east of the bank columns stood at
x = 245.2 um, 9 um from the cells at the halo edge, and only the rails
fed them. Of 188,000 supply nodes, 25 on VDD and 9 on VSS lay above
2.5%, all at x = 230 to 240 um.

2 Fix
=====

The M5 straps now stand every 5.4 um, starting half a pitch in from the
core edge, so that no cell lies more than about 5 um from one. The
floorplan check still passes. The global route ended 1,539 tracks over
the reduced capacity, all within free tracks, and detailed routing and
the ECO route ended with no violation.

3 Result
========

The final layout gave setup +37.1 ps and hold +7.1 ps in the flow. The
trunk report met every target, with the CLK_CORE insertion only 0.2 ps
inside its limit, set by the capture region, whose trunk pads the ECO
stage left in place. The figures are given in the table below.

===========================  ========  ========  =======
Figure                       Run 10    Run 11    Limit
===========================  ========  ========  =======
Trunk window, ps             13.7      14.8      30
CLK_CORE insertion, ps       334.8     349.8     350
CLK_CORE skew, ps            42.6      35.0      80
CLK_LRX insertion, ps        214.8     191.7     350
CLK_LRX skew, ps             16.8      13.6      80
Worst drop, VDD              2.58%     1.91%     2.5%
Worst drop, VSS              2.85%     1.89%     2.5%
===========================  ========  ========  =======

The whole sign-off on this layout ended with ``SIGNOFF PASS anchovy_wlb:
28 passed``, in 19 minutes, with setup +50.7 ps and hold +9.2 ps over
both modes and all corners, clock latency 384 ps and skew 42 ps as the
timer reads them, and no DRC or router marker. Its figures are in
``signoff.csv``.

The margin of 0.2 ps on the CLK_CORE insertion was not improved before
the run. Taking one of the two trunk pads of the capture gate out as
well would give it about 20 ps, at a trunk window near 25 ps.

4 Sign-off report
=================

The check lines of the run, taken from its report, are given below::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    N/A   frozen       0 of 0 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      0 of 0 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt      0 of 0 items passed
    N/A   levels       0 of 0 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       0 of 0 items passed
    N/A   record       0 of 0 items passed
    SIGNOFF PASS anchovy_wlb
