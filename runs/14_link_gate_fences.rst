.. ==============================================================
.. 14_link_gate_fences.rst
.. Ungated branch after the RTL change and fenced tree buffers
.. ==============================================================

==================================================
Run 14: RTL with a closing link gate, fences
==================================================

1 Change
========

The RTL now gives the link region's gate an enable from the region's
own work (Anchovy-WLB implementation plan, section 5.2). The framer's
flit registers, the prescaler and the synchronizers that must see new
work moved to the ungated clock. The run started from synthesis on that
RTL, with the flow of run 13, and synthesis gave 42,264 cells. The
clock sinks by branch are given in the table below.

==========  ==========  ==========
Branch      Run 13      Run 14
==========  ==========  ==========
link        2,455       2,149
ungated     11          320
others      4,944       4,944
==========  ==========  ==========

The clock stage found 320 ungated registers, placed the ungated tap at
the middle of their x extent, where it joined the east trunk group, and
built and balanced their subtree as a region like the gated ones.

2 Cause
=======

The first pass ended at 343.2 ps of insertion and 79.8 ps of skew on the
final layout, 0.2 ps inside the skew limit. The capture region reached
224 ps below its gate on the clock stage's estimates and spread over
89.6 ps, and the tree builder reported the slew at its registers::

    Clock net "_12589_" has 1176 sinks.
    Latency 126.6 - 204.0 ps, skew 77.5 ps, largest slew at a register 154.1 ps

The latest capture register was fed by a leaf buffer that stood outside
the capture fence::

    clkbuf_leaf_10__12589_  at 52.1 103.7  loads 37  centre of loads 46.3 170.8

The tree builder keeps new cells out of the unit fences, which it
treats as obstructions, so it put 22 leaf buffers of the capture
registers outside the fence, most of them at its east edge beside the
channel, up to 70 um from their loads. The register and link fences
showed the same. In the clock stage of run 12, 38 tree buffers whose
loads lay in the capture fence stood outside it, which accounts for the
capture region's own skew of 20 to 33 ps in runs 12 and 13. Legalization did not bring them in, since
only cells that already stand inside a fence join its group.

3 Fix
=====

After the tree is built, each tree buffer whose loads lie in a fence on
the whole moves to the centre of its loads, and in the next round its
driver is looked at again. The moved buffers join the fence's group
before legalization. The second pass moved 69 buffers.

4 Result
========

The clock stage's estimates of the two passes are given in the table
below.

=============  ==========  ==========  ==========  ==========
Region         Depth, ps   Latest, ps  Depth, ps   Latest, ps
               first pass  first pass  run 14      run 14
=============  ==========  ==========  ==========  ==========
capture        224.0       355.9       168.3       300.2
link           158.0       350.7       158.0       301.6
retire         156.0       350.5       156.0       298.2
ungated        144.7       349.7       144.5       285.6
=============  ==========  ==========  ==========  ==========

The ungated branch stayed 11 ps below the padding line, less than the
smallest pad, so it carries none.

The targets on the final layout and the flow's timing are compared in
the table below. Setup and hold are the worst slacks after the ECO stage
over both modes at SS and FF.

=================================  ========  ==========  ========  =======
Figure                             Run 13    First pass  Run 14    Limit
=================================  ========  ==========  ========  =======
Trunk window, ps                   4.5       12.0        11.6      30
CLK_CORE insertion, ps             308.5     343.2       293.7     350
CLK_CORE skew, ps                  34.5      79.8        29.2      80
Capture region skew, ps            32.5      61.9        28.1      --
CLK_LRX insertion, ps              191.7     218.3       227.8     350
CLK_LRX skew, ps                   10.5      17.6        16.9      80
Gated CLK_CORE flops               99.9%     95.7%       95.7%     90%
Setup slack, ps                    +30.9     +43.0       +55.2     0
Hold slack, ps                     +3.9      +10.9       +7.6      0
=================================  ========  ==========  ========  =======

The gated share of run 13 counted the link gate, whose enable was tied
high. In run 14 every gate can close. The enable checks of the gates
after the ECO stage are given in the table below.

=============  ==========
Gate           Slack, ps
=============  ==========
capture        +93.1
retire         +356.8
link           +409.0
bank pairs     +506.4 or more
=============  ==========

The link gate's enable register is on the ungated clock, whose leaves
end at 283.3 ps, while the gate's clock pin sees the clock at 141.4 ps.

5 Open points
=============

CLK_LRX rose from 191.7 to 227.8 ps. Its clock mux, an AO22x2, drives
the root of its tree 97 um away in 57 ps, and the RTL change moved that
root.

Only the clocks and electrical checks of the sign-off command were run
on this layout (``--only clocks,electrical``). The clocks check passed.
The electrical check failed at two pins of the ``scan_en`` tree, where
an INVxp33 left by placement repair drives 29 um::

    fail slew/func/SS: 2 pins over; worst rebuffer1500/A 0.326 ns (at most 0.32), rebuffer1382/Y 0.3259 ns (at most 0.32)

The flow holds ``scan_en`` by case analysis after its repair of the
static nets in the route stage, so its own reports do not show the miss.
