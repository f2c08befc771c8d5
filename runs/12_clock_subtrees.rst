.. ==============================================================
.. 12_clock_subtrees.rst
.. Shallower CLK_CORE subtrees and padding after the tree
.. ==============================================================

==================================================
Run 12: shallower subtrees, padding after the tree
==================================================

1 Cause
=======

Run 11 met the CLK_CORE insertion limit by 0.2 ps. The trunk reached the
gates in 133 to 148 ps, within its budget of 160 ps for the clock mux
and the trunk, but every large region took 193 to 202 ps below its gate
against the 160 ps of the gate and subtree budget. The latest leaf of
the link region, traced on the final database of run 11 at the slow
corner, shows where the time went (arrival at each cell input, ps)::

    u_link_gate.u_icg       ICGx2_ASAP7_75t_SL     143.3
    clkbuf_0__12580_        BUFx16f_ASAP7_75t_SL   176.1   net of 40 um
    clkbuf_1_1_0__12580_    BUFx16f_ASAP7_75t_SL   212.2   net of 160 um
    clkbuf_3_4__f__12580_   BUFx12f_ASAP7_75t_SL   252.6   net of 161 um
    clkbuf_leaf_36__12580_  BUFx6f_ASAP7_75t_SL    288.5   net of 118 um
    readout_data_q[12]      SDFHx1_ASAP7_75t_R     337.6   53 sinks, slew 69 ps

The causes found in the tree reports and these paths are listed below.

* The leaves aimed at a slew of 70 ps and drove up to 64 sinks, so the
  last stage took 45 to 60 ps. Capture leaves of the transit register
  spanned up to 275 um.
* The tree used BUFx4 and BUFx8, whose two stages cost about 8 ps more
  than the f cells at every load, and LVT BUFx4 pads below the gates.
* Each gate stood at the median x of its sinks, and the ICGx2 drove up
  to 40 um to the root buffer (33 ps). The link gate stood 43 um east
  of the middle of its sinks, so the clock ran east along the trunk and
  came back 150 um to the hold buffer registers at x = 90 um.
* The regions were padded on placement estimates that priced every
  clock wire as an average signal wire (32 ohm/um), while the router
  puts the trunk and the upper tree levels on M6 and M7 (12 ohm/um).
  The layout tool ignores the clock wire values of ``set_wire_rc``, so
  the M5 setting of the clock stage had no effect. Branches came out 20
  to 38 ps early once routed, and the pads set for them stayed.

2 Fix
=====

The clock stage now names the routing layers before any estimate, so
that the tree and the pads are judged on the layers that the router
uses. Each gate stands at the middle of the x extent of its sinks, and
takes ICGx8DC. The trunk starts with a buffer beside the clock mux and
keeps its buffers at most 100 um apart. The subtrees use only BUFx6f,
BUFx12f and BUFx16f, their leaves aim at a slew of 40 ps, and a sink
cluster spans at most 40 um.

The padding moved behind the tree. The depth of each region below its
gate is measured first, and the deepest region keeps its gate as early
as the trunk window allows and carries no pad. The other gates are
padded in front up to the latest gate, and their regions below the gate
for the rest. A pad that would pass its target is not placed. The ECO
stage takes pads out where a region ends later than the latest leaf of
the regions without pads below the gate, in place of the fixed line at
340 ps.

3 Result
========

The clock stage was tried three times before the layout was routed. The
estimates of each trial are given in the table below.

==============================================  ========  ========  ========
Clock stage trial                               Link      Capture   Insertion
                                                depth ps  depth ps  ps
==============================================  ========  ========  ========
Run 11                                          --        --        375.9
Layers, ICGx8DC, f buffers, padding after tree  211.8     177.4     378.8
Leaf slew 40 ps, clusters of 40 um              188.0     197.9     340.9
Gates at the middle of their sinks, trunk       179.3     169.5     324.2
==============================================  ========  ========  ========

The first trial gained nothing on the link region and lost about 15 ps
to a goal that was worked out before the trunk pads took load off the
trunk, which the second trial corrected. The smaller leaves brought
the last stage to 31 to 35 ps. The clusters of 40 um cost the capture
region a fifth level until its gate moved to the middle of its sinks.

The latest leaf of each region, from the trunk reports of runs 11 and 12
on the final layout, is given in the table below.

=============  ========  ========
Region         Run 11    Run 12
=============  ========  ========
bank_pair_0    333.3     304.9
bank_pair_1    337.5     319.6
bank_pair_2    322.5     308.2
bank_pair_3    319.3     312.1
capture        349.8     320.6
link           337.6     320.6
retire         336.7     318.3
ungated        335.3     301.9
=============  ========  ========

The targets and the flow's timing are compared in the table below.
Setup and hold are the worst slacks after the ECO stage over both modes
at SS and FF.

=================================  ========  ========  =======
Figure                             Run 11    Run 12    Limit
=================================  ========  ========  =======
Trunk window, ps                   14.8      9.1       30
Depth below the gate, capture, ps  201.6     179.6     --
Depth below the gate, link, ps     194.3     173.4     --
Depth below the gate, retire, ps   193.2     171.2     --
CLK_CORE insertion, ps             349.8     320.6     350
CLK_CORE skew, ps                  35.0      23.7      80
CLK_LRX insertion, ps              191.7     192.3     350
CLK_LRX skew, ps                   13.6      8.7       80
Setup slack, ps                    +37.1     +37.1     0
Hold slack, ps                     +7.1      +8.9      0
Capture gate enable slack, ps      +147.5    +87.9     0
=================================  ========  ========  =======

The routed tree came out within 10 ps of the clock stage's estimate in
every region but retire, whose root net of 226 um routed with a slew of
72 ps against 44 ps estimated and ended 11 ps later. The ECO stage took
out its region pad and three others::

    regions without pads below the gate end at 320.5 ps
    u_retire_gate.u_icg: region pad clock_pad_1221828 out, 18.2 ps earlier, latest leaf 315.7 ps

4 Open points
=============

The capture gate now stands 90 um east of its enable logic, and the
enable check of that gate fell from 147.5 to 87.9 ps of slack (38.3 ps
on the clock stage's estimates). ICGx8DC also asks for about 25 ps more
enable setup than ICGx2. The insertion delay stands 10 ps above the aim
of 310 ps. The sign-off command was not run on this layout.
