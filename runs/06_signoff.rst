.. ==============================================================
.. 06_signoff.rst
.. First full sign-off on the routed layout
.. ==============================================================

==========================================
Run 6: first full sign-off
==========================================

1 Layout
========

The flow ran from the placed database to GDS without an ECO, since the
route stage closed setup and hold on extracted wires (setup +27.4 ps at
SS, hold +4.7 ps in shift at FF). Detailed routing and the sign-off DRC
found no violation. The trunk report on the final layout met every
target: trunk window 11.1 ps, CLK_CORE insertion 338.2 ps and skew
40.7 ps, CLK_LRX insertion 220.4 ps and skew 22.1 ps, 99.9% of the
CLK_CORE flops behind a regional gate.

2 Sign-off
==========

``signoff run`` took 17 minutes. Setup and hold passed in both modes at
every corner (setup +31.5 ps, hold +7.4 ps), as did the clocks,
routing, DRC, LVS, equivalence and power checks. The checks that failed
are given in the table below.

=============  ===========================================  =============
Check          Report line                                  Owner
=============  ===========================================  =============
electrical     42 pins over; worst ...compare_rdata[68]/SE  Layout
               0.3698 ns (at most 0.32)
electrical     19 ports meet logic with no buffer or pad    Layout
               between: scan_in[0], ...
ir             drop/VDD 2.7154 % (at most 2.5), 19 mV at    Power grid
               input112 (303.669, 62.91)
structure      12 constant outputs, 23 unread inputs not    Configuration
               listed under [[allow]]
crossings      2578 crossings with no [[crossing]] entry    Configuration
bench and      phy_tx_valid high during core reset          Testbench
gatesim
record         runs/signoff.csv has no row for anchovy_wlb  Configuration
=============  ===========================================  =============

3 Diagnosis and fixes
=====================

Both electrical misses came from the scan ports. ``scan_en`` and
``test_mode`` are held by case analysis in both modes, so no repair
looked at the slew of the ``scan_en`` tree, which ends on an SE pin of
every scan flop. The route and clock stages now repair the design once
more with both ports free (``repair_static_nets``). The scan chains were
stitched after the port buffers were placed, so 19 scan ports met their
gates directly. The clock stage now gives every port that switches a
buffer of its own (``buffer_open_ports``).

The structure and crossing misses needed configuration that follows the
design. The constant AXI master fields, the ignored APB address and data
bits, and every crossing are now listed with their reasons, and both
checks pass in a partial run. The sign-off figures are recorded with
``--record`` from run 7 on.

The IR drop is the grid's. The drop rises from 0.3% at the west edge to
2.0% over the bank columns and 2.7% in the east region, where the
hold buffers of the ``phy_rx_`` inputs and the link logic stand. It
stays open in ``signoff/pending``.
