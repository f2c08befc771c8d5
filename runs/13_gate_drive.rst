.. ==============================================================
.. 13_gate_drive.rst
.. Gates on the first tree level and the padding margin
.. ==============================================================

==================================================
Run 13: gates on the first level, padding margin
==================================================

1 Cause
=======

In run 12 every gate drove a single BUFx16f, the root buffer that the
tree builder puts at the head of each gated net, and the root buffer
drove the first level. The link region's latest leaf on the final
layout of run 12 shows the two stages (arrival at each cell input, ps)::

    u_link_gate.u_icg       ICGx8DC_ASAP7_75t_SL   147.2
    clkbuf_0__12580_        BUFx16f_ASAP7_75t_SL   165.9   net of 13 um
    clkbuf_2_1_0__12580_    BUFx16f_ASAP7_75t_SL   201.6   net of 288 um

ICGx8DC drives a load of 46 fF in 39 ps at the slow corner against 32 ps
for BUFx16f, so the root buffer added about 19 ps for a gain of 7 ps.

The region pads were placed on estimates, and routing moved the padded
retire region 11 ps later than estimated while the unpadded link region
came out 3 ps earlier. Retire then set the insertion delay on the routed
layout, and the ECO stage took out its pad.

2 Fix
=====

After the tree is built, the root buffer behind each gate is taken out
and the gate drives the first level. The ungated tap keeps its root
buffer. The padded regions aim 5 ps (``route_margin``) below the latest
leaf of the deepest region, which stays unpadded.

The first pass through the layout took out the root buffers alone and
ended at 312.6 ps. The retire region was padded to 4.9 ps below the
link region and came out 3.9 ps above it. Its one pad now drove the
first level and took 47 ps, so the ECO stage could not take it out
without bringing retire more than 20 ps below the line::

    regions without pads below the gate end at 308.7 ps

The second pass added the margin and is the layout of this run.

3 Result
========

The latest leaf of each region, estimated by the clock stage and from
the trunk report of the final layout, is given in the table below.

=============  ==========  ==========  ==========
Region         Run 12, ps  Estimate,   Run 13, ps
                           ps
=============  ==========  ==========  ==========
bank_pair_0    304.9       296.7       296.1
bank_pair_1    319.6       296.7       294.3
bank_pair_2    308.2       308.9       303.4
bank_pair_3    312.1       307.8       301.5
capture        320.6       304.9       306.5
link           320.6       314.0       306.5
retire         318.3       303.2       307.9
ungated        301.9       303.6       308.5
=============  ==========  ==========  ==========

The routed link region came out 7.5 ps earlier than estimated and the
padded retire and ungated branches about 5 ps later, so these ended
within 2 ps above it. The ECO stage found no pad to take out and no
miss of setup or hold, and left the layout as routed.

The targets and the flow's timing are compared in the table below.
Setup and hold are the worst slacks after the ECO stage over both modes
at SS and FF.

=================================  ========  ========  ========  =======
Figure                             Run 11    Run 12    Run 13    Limit
=================================  ========  ========  ========  =======
Trunk window, ps                   14.8      9.1       4.5       30
CLK_CORE insertion, ps             349.8     320.6     308.5     350
CLK_CORE skew, ps                  35.0      23.7      34.5      80
CLK_LRX insertion, ps              191.7     192.3     191.7     350
CLK_LRX skew, ps                   13.6      8.7       10.5      80
Setup slack, ps                    +37.1     +37.1     +30.9     0
Hold slack, ps                     +7.1      +8.9      +3.9      0
Capture gate enable slack, ps      +147.5    +87.9     +94.3     0
=================================  ========  ========  ========  =======

4 Open points
=============

The capture gate drives its first level of 241 um with a slew of 91 ps,
and the capture region's own skew rose from 20 to 32.5 ps, which set
the skew of CLK_CORE. The worst hold slack, +3.9 ps at a scan input of
the retire region, is thinner than in run 12, because the ECO stage
changed nothing and so did not repair hold to its margin of 10 ps. The
sign-off command was not run on this layout.
