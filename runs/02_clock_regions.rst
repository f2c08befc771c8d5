.. ==============================================================
.. 02_clock_regions.rst
.. Fenced clock cells and SRAMs on their gate nets
.. ==============================================================

==================================================
Run 2: fenced clock cells and SRAMs on gate nets
==================================================

1 Change
========

The clock mux moved to the ``clk_core`` pin inside the capture fence,
and the capture subtree kept its buffers inside the fence. The SRAM
clock pins stayed connected to their bank pair gate (and the hold buffer
to the link gate) while the tree was built.

2 Result
========

The figures before and after are given in the table below, at the slow
corner on placement estimates.

=======================  =======  =======
Figure                   Run 1    Run 2
=======================  =======  =======
Trunk window, ps         6.9      6.7
Capture skew, ps         50.6     13.5
Bank pair 3 skew, ps     59.2     13.9
CLK_CORE insertion, ps   400.1    361.3
CLK_CORE skew, ps        59.2     24.4
=======================  =======  =======

The insertion still counted the port driver (29 ps) and stood above the
350 ps of the specification on estimates. Routed and extracted, the
same structure gave 347.4 ps from the pin (run 5).

3 Open point
============

This and the first run timed the repair after the tree in the shift mode
alone: reading the shift constraints under their own mode name replaced
the functional mode, whose constraints were dropped. A fresh session on
the database showed it at once (CLK_CORE setup -1,559 ps at SS). Run 3
records the fix.
