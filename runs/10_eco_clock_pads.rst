.. ==============================================================
.. 10_eco_clock_pads.rst
.. Clock pads taken out on extracted wires
.. ==============================================================

==================================================
Run 10: clock pads taken out on extracted wires
==================================================

1 Cause
=======

The clock stage pads the trunk and the regions on placement estimates.
Routed, the long branches came out 30 to 38 ps earlier than estimated
and the heavily padded short ones only 19 to 24 ps earlier, so these
ended last. The latest leaves of run 9 at the slow corner are
given in the table below.

=============  ===========  ==========  ========
Region         Estimate ps  Routed ps   Pads
=============  ===========  ==========  ========
retire         369.6        334.7       1
link           371.3        333.4       1
bank_pair_1    376.4        357.4       6
ungated        371.6        352.3       6
bank_pair_0    372.5        350.1       6
capture        371.8        348.3       3
=============  ===========  ==========  ========

2 Fix
=====

The ECO stage now reads the parasitics of the route stage and takes
pads out before any timing repair. In front of the gates, a pad goes
where its gate sees the clock more than 10 ps after the earliest gate.
Below the gates, a pad goes where a region's latest leaf lies above
340 ps. Each removal is checked against its own delay on the extracted
wires, so that no branch ends up more than 20 ps early, and the nets
that the pads leave are routed again::

    g_bank_gate\[0\].u_bank_gate.u_icg: trunk pad clock_pad_1021740 out, 24.5 ps earlier
    u_capture_gate.u_icg: trunk pad clock_pad_1121741 out, 28.2 ps earlier
    clock_ungated_tap: region pad clock_pad_2321753 out, 25.7 ps earlier, latest leaf 326.6 ps

Six pads came out, the incremental route ended with no violation, and
hold repair in the same pass left setup at +34.8 ps and hold at
+8.0 ps.

3 Result
========

The trunk report on the final layout is given in the table below.

===========================  ========  ========  =======
Figure                       Run 9     Run 10    Limit
===========================  ========  ========  =======
Trunk window, ps             17.0      13.7      30
CLK_CORE insertion, ps       357.4     334.8     350
CLK_CORE skew, ps            42.6      42.6      80
CLK_LRX insertion, ps        214.8     214.8     350
CLK_LRX skew, ps             16.8      16.8      80
Gated CLK_CORE flops         99.9%     99.9%     90%
===========================  ========  ========  =======

The sign-off run on this layout passed 26 checks. The static drop still
failed beside the bank columns (VDD 2.58%, VSS 2.85%, run 11), and the
mutant check could not run, since the testbench was being changed at
the time and did not build (``CAUSE_UNCORRECTABLE`` undefined). The
gate-level runs passed on the new RTL.
