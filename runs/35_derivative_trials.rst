.. ==============================================================
.. 35_derivative_trials.rst
.. First layouts of the six-bank derivative
.. ==============================================================

================================================
Run 35: first layouts of the six-bank derivative
================================================

1 Run
=====

Run 35 took the six-bank derivative from its own synthesis (39,996
cells) to routing three times at 8 threads, each from the stage that
changed. The outline came from that synthesis (core 271.08 x 169.29 um,
die 47,812 um2), with the six banks in one row along the south edge.
None of the three reached a routed database that the flow accepts.

2 Trials
========

The first trial kept the row flipped like the eight-bank block's south
row and the macro gates on the best level of their branch. The clock
stage met its limits (insertion 280 ps, window 7 ps), but every bank's
clock came 20 to 37 ps after its aim, since the gates stayed on their
leaf nets, 125 um from their clock pins::

    local gate u_log_store.g_bank[2].u_macro_gate.u_icg  aim 244.5  before 265.1  after 265.1  levels up 0

The second trial stood the row unflipped, with the clock pins on top,
and hung each bank gate on its regional gate's output. No bank input
needed a hold buffer (37 of 1,860 macro inputs, all on the hold
buffer's macro), but the read buses then ran up the full height of the
channels. Global routing overflowed 1,275 edges at the channel floors
and setup missed by 97.5 ps, 55.8 ps after repair, beyond the flow's
limit of 20 ps::

    Error: route.tcl, 58 setup slack on global routes is -55.821441650390625 ps, beyond the limit of -20 ps

The third trial flipped the row again with the gates on top. Setup was
met after repair on global routes (-18.3 ps before), and overflow fell
to 169 edges, but detailed routing left two end-of-line markers on M2
between a wire and a neighbouring flop, which the router's six rounds
did not clear, and which routing the net again left as they were. On
the saved database, spreading the three cells by two sites and routing
their nets again cleared them, so the route and ECO stages now do that
for any marker left (up to three rounds).

============================  ========  =========  ========
Figure                        Trial 1   Trial 2    Trial 3
============================  ========  =========  ========
Row                           flipped   unflipped  flipped
Bank gates                    best      top        top
Setup on global routes (ps)   --        -55.8      0.0
Overflowed edges              --        1,275      169
Router markers                --        --         2
Hold buffers, clock stage     --        672        1,271
============================  ========  =========  ========

The first trial's placement is shown below: the capture fence at the
west, the link and register fences at the north-east, the hold buffer
and the bank row along the south edge.

.. image:: img/place_log6_run35.png
   :width: 600
