.. ==============================================================
.. 08_edge_strip.rst
.. Clock buffers and straps at the east core edge
.. ==============================================================

==================================================
Run 8: clock buffers and straps at the east edge
==================================================

1 Clock buffers inside the straps
=================================

Run 8 moved the clock buffers beyond the outermost M5 straps in between
them (25 buffers) and ran the whole sign-off again. The drop fell on VDD
and rose on VSS, as given in the table below.

=========  ========  ========
Rail       Run 7     Run 8
=========  ========  ========
VDD        2.739%    2.548%
VSS        2.550%    2.706%
=========  ========  ========

The new worst node of VSS was again ``clkbuf_1_0_0__12578_`` at
(296.73, 138.24) um. It stands beside the hold buffer macro, whose
keep-out ends at x = 296.1 um, so legalization had put it back east of
the straps. The worst node of VDD was the port buffer ``output671`` at
the core edge.

2 Straps at both edges
======================

The M5 straps of the grid started 1.0 um inside the west core edge, at a
pitch of 10.8 um, and so ended 9 um short of the east edge, where only
the rails fed the cells. Their offset is now half a pitch (5.4 um), so
that the outermost straps lie within 5 um of both edges. The floorplan
check still passes, with 1,224 free M6 tracks over each bank row. The
global route of the new grid ended 577 tracks over the reduced capacity,
all within free tracks.

Every other check of run 8 passed except the gate-level simulation,
which fails on the synthesized and the final netlist alike (setup
+41.7 ps, hold +8.5 ps, 54,206 placed cells, no DRC marker).
