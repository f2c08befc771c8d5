.. ==============================================================
.. 09_trunk_rtl.rst
.. Trunk taps after the RTL change of the link region
.. ==============================================================

==================================================
Run 9: trunk taps after the RTL change
==================================================

1 Symptom
=========

The RTL changed the link transmitter and the receive dispatch (a quiet
time after a core reset, and flit B of a pair opened by the power-up
state). The link gate then clocked 2,455 registers with a median at
x = 237.5 um, 43 um east of the bank pair 2 and 3 and retire taps, which
is beyond the 30 um within which taps shared a trunk buffer. The trunk
took a fourth buffer, every other gate was padded to its latency, and
CLK_CORE missed its insertion limit on the routed layout::

    trunk of 4 buffers at x 45.9, 102.1, 194.1, 237.5
    CLK_CORE insertion              378.4 ps  limit  350.0 ps  MISSED

2 Fixes
=======

Taps within 50 um now share a trunk buffer, which gives three trunk
buffers again (x = 45.9, 102.1 and 215.8 um). The clock muxes and the
regional gates take SLVT cells, and the regions are lined up on their
latest leaves rather than their midpoints, so that the deepest region
sets the insertion delay. The result is given in the table below.

=============================  ========  ========
Figure                         Before    After
=============================  ========  ========
Trunk buffers                  4         3
CLK_CORE insertion, ps         378.4     357.4
CLK_CORE skew, ps              36.3      42.6
=============================  ========  ========

The insertion still missed the limit, because the padding in the clock
stage rests on placement estimates. Run 10 takes pads out again on the
extracted wires.
