.. ==============================================================
.. 07_signoff.rst
.. Second full sign-off and the east-edge drop
.. ==============================================================

==================================================
Run 7: second full sign-off
==================================================

1 Result
========

With every port buffered, the ``scan_en`` tree repaired and the
configuration entries of run 6, 26 checks passed, among them
electrical, structure, crossings, bench, coverage and mutants. The
checks that failed are given in the table below.

=========  ===========================================================
Check      Report line
=========  ===========================================================
ir         drop/VDD: 2.7393 % (at most 2.5), 19.2 mV at
           clkbuf_1_0_0__12578_ (296.514, 137.43)
ir         drop/VSS: 2.55 % (at most 2.5), 17.9 mV at input61
           (303.669, 63.18)
gatesim    synth/test=workload,seed=1: fails from seed1: BENCH FAIL at
           1.407 ns: phy_tx_valid high during core reset (edge 2 after
           it fell), and the nine other runs of the synthesized netlist
=========  ===========================================================

Setup slack was +41.1 ps and hold slack +3.1 ps.

2 Diagnosis
===========

Only 29 of 188,213 supply nodes of VDD lay above 2.5%, in two spots at
the east edge: (300, 60) and (296, 137) um. The grid's outermost M5
straps end at x = 294.8 um, and the rails alone feed the 9 um strip
between them and the core edge. The instance power of the sign-off run
showed that the largest loads in that strip were CLK_LRX buffers, each
drawing about 21 uW::

    clkbuf_leaf_52__12578_   BUFx6f_ASAP7_75t_SL   300.024  62.91   2.07e-05 W
    clkbuf_leaf_50__12578_   BUFx6f_ASAP7_75t_SL   297.324  54.81   2.06e-05 W

The port buffers of ``phy_rx_`` beside them draw a tenth of that.

3 Fix
=====

After the tree is built, the clock stage moves every clock buffer that
lies beyond the outermost M5 straps of both supplies in between them
(25 buffers), and legalization follows. Run 8 gives the result.

The synthesized netlist fails the same gate-level runs that the final
netlist passes. That miss lies outside the layout and stays in
``signoff/pending``.
