.. ==============================================================
.. floorplan.rst
.. Outline, macros, pins and power grid
.. ==============================================================

=========================
Anchovy-WLB floorplan
=========================

1 Design
========

Anchovy-WLB is placed flat in ASAP7 with eight ``fakeram7_256x256`` log
banks and one ``fakeram7_64x256`` hold buffer. The core is a rectangle
1.6 times as wide as it is tall, sized for 52% utilization by the
standard cells of the synthesized netlist and the macros. The log banks
stand in two rows against the north and south edges of the core, with
the central channel between them. The capture region lies at the west
edge beside the AXI slave pins, and the link and retire regions share
the east edge with the PHY and AXI master pins.

The figures below are those of ``LOG_BANKS`` = 8. The outline was
derived from the synthesis of the frozen RTL and is now fixed. Its
width and height (301.806 x 188.730 um) stand in ``core_size`` of the
flow settings, so a later RTL change keeps the outline and changes
only the utilization.

2 Outline
=========

The core area is the cell and macro area divided by the utilization of
0.52. The height is the square root of the core area over 1.6, rounded
to whole rows of 0.27 um, and the width is 1.6 times the height,
rounded to whole sites of 0.054 um. A margin of 2.16 um (8 rows) lies
between core and die for the pins.

The derivation is given in the table below.

=========================================  ==============
Item                                       Value
=========================================  ==============
8 log banks, 33.25 x 84.0 um               22,344.0 um2
Hold buffer, 33.25 x 46.8 um               1,556.1 um2
41,151 cells of the synthesized netlist    5,697.3 um2
Core at 52%                                56,918 um2
Core, 699 rows by 5,588 sites              301.752 x 188.730 um
Die                                        306.072 x 193.050 um
Utilization as built                       51.97%
=========================================  ==============

The cells take 5,697 um2 against the 7,600 um2 that the plan estimated,
so the core is 10 um narrower and 6 um lower than the planned 312 x
195 um. The scan flops and the repair buffers of placement add about
three points of utilization, to 55.4% after placement.

3 Regions
=========

The regions follow the data flow from west to east. Their widths along
the x axis, measured from the west edge of the core, are given in the
table below.

==========================  ===============  ==================================
Region                      x, um            Contents
==========================  ===============  ==================================
Capture                     0 to 45.0        AXI slave registers
Log                         45.0 to 235.0    Four bank pairs
Central channel             45.0 to 235.0    Trunk, transit register, write bus
Link and retire             235.0 to 301.8   Framer, receive FIFO, hold buffer,
                                             release, APB registers
==========================  ===============  ==================================

The regional clock gates stand on the trunk in the central channel, each
at the middle of the x extent of its registers, and are not held in
their regions. The capture gate stands at about x = 140 um, because the
transit and log registers on its clock reach x = 246 um.

The log region holds two columns of bank pairs. Each pair is two banks
and the 24 um pin channel between them, 90.5 um in all, and the pairs
stand 3 um apart and from the region edges, so the region is
2 x 90.5 + 3 x 3 = 190.0 um wide. The central channel between the bank
rows is 188.73 - 2 x 84.0 = 20.73 um high, of which 16.41 um carry
rows between the keep-outs.

The registers of three units are held inside boxes, and their logic
follows them. The release is left free, because a box at the AXI master
pins cost 170 ps on its table allocation paths. The boxes are listed in
the table below.

==========  ==================  ==========================================
Region      Registers           Box
==========  ==================  ==========================================
capture     ``u_capture.*``     The capture region, full height
link        ``u_link_tx.*``     East of the log region, beside the
                                ``phy_tx_`` pins
registers   ``u_apb_regs.*``    The east 75 um of the north edge, above
                                the hold buffer and its keep-out
==========  ==================  ==========================================

4 Macros
========

The SRAM pins lie on the west edge of the macro, on M4. In each pair the
west bank is mirrored so that both pin edges face the pin channel. The
north row is therefore R0 or MY and the south row MX or R180, which
keeps the pins on a vertical edge. Macros are placed with their pins on
the M4 tracks, which moves the north row 0.042 um below the core edge
and the south row 0.024 um above it.

The macro placements are given in the table below, in die coordinates
of the lower left corner.

===========================  ===================  ===========
Instance                     Location, um         Orientation
===========================  ===================  ===========
``g_bank[0]``                50.160, 106.848      MY
``g_bank[1]``                107.410, 106.848     R0
``g_bank[2]``                50.160, 2.184        R180
``g_bank[3]``                107.410, 2.184       MX
``g_bank[4]``                143.660, 106.848     MY
``g_bank[5]``                200.910, 106.848     R0
``g_bank[6]``                143.660, 2.184       R180
``g_bank[7]``                200.910, 2.184       MX
Hold buffer                  260.662, 132.096     R0
===========================  ===================  ===========

Every macro has a placement blockage 2.16 um wide around it, and the
rows are cut back by the same distance. The hold buffer stands 10 um
from the east core edge, so that the receive registers fit between it
and the ``phy_rx_`` pins, and 12 um below the north edge, where the
register box lies. A ninth bank, where ``LOG_BANKS`` is 9, stands in
the east region against the south edge in MX.

5 Pins
======

Pins are placed by name prefix, evenly spaced along their span of the
edge and snapped to the tracks of their layer. Each clock pin and its
reset stand in the middle of their interface. The edges are listed in
the table below.

======  ===================================  ====  ================  ======  =====
Edge    Ports, south or west first           Pins  Span, um          Pitch   Layer
======  ===================================  ====  ================  ======  =====
West    ``s_axi_``, ``clk_core``,            236   4.57 to 188.51    0.78    M4
        ``rst_core_n``
East    ``m_axi_``, ``phy_tx_``,             528   4.33 to 188.70    0.35    M4
        ``phy_rx_``, ``clk_lrx``,
        ``rst_lrx_n``
North   ``apb_``, ``fault``, ``pclk``,       84    229.36 to 301.50  0.87    M5
        ``rst_apb_n``
South   ``scan_``, ``test_mode``             35    2.60 to 42.40     1.17    M5
======  ===================================  ====  ================  ======  =====

The east pitch of 0.35 um is 7 tracks of M4 (0.048 um), the densest of
the four edges.

6 Power grid
============

The grid has M1 and M2 rails on the rows, straps on M5, M6 and M7 and a
mesh on M8 and M9, which carry no signals. The VDD and VSS pins of the
block are the M9 straps. The SRAM supply pins are M4 bars across the
macro, reached by vias from the M5 straps that pass over it. The straps
are given in the table below.

=====  =========  ============  ========  =========  =====================
Layer  Width, um  VDD-VSS gap   Pitch     Direction  Connects to
=====  =========  ============  ========  =========  =====================
M1     0.018      rows          0.54      H          M2
M2     0.018      rows          0.54      H          M5
M5     0.120      0.072         5.4       V          M4 (SRAM), M6
M6     0.288      0.096         10.8      H          M7
M7     0.544      0.128         21.6      V          M8
M8     1.600      1.000         21.6      H          M9
M9     1.600      1.000         21.6      V          pins
=====  =========  ============  ========  =========  =====================

The M5 straps start 2.7 um in from the core edge. At the first pitch of
10.8 um, cells beside the bank halos and at the east core edge stood up
to 9 um from a strap, and the static drop reached 2.85% against the
2.5% of the specification (run 10). At 5.4 um it is 1.91% on VDD and
1.89% on VSS (run 11).

The read OR-buses run on M6 over the bank rows and need 2 x 256 tracks.
A bank row is 84.0 um high, which is 1,312 M6 tracks at 0.064 um. The
M6 straps take 88 of them, so 1,224 tracks are left free in each row
against the 600 required. The M7 straps take about 6% of the M7
tracks.

The vias between M6 and M7 are given a cut pitch of 0.078 um and those
between M8 and M9 a cut pitch of 0.114 um, because the default arrays
break the cut spacing rules of the kit. M8 and M9 get a resistance of
8.4e-3 and 8.9e-3 for the flow's own drop analysis, since the platform
leaves them at zero.

7 Taps and rows
===============

Tap cells (``TAPCELL_ASAP7_75t_L``) stand at a distance of 20 um in
each row and also end every row, so that the short rows beside the
macros get one. No cell lies farther than 30 um from a tap.

8 Placement and scan
====================

The flops without asynchronous reset are swapped for the ``SDFHx*`` scan
flop of the same drive after the floorplan, and every port gets a
buffer. Global placement aims at a density of 0.45 and is timing driven.
The chains are then stitched by placement, in serpentine order over
strips 10.8 um high, with each chain inside one clock domain and 16
chains in all, shared among the domains by their flop counts. Both
chain ends pass an AND with ``scan_en``, so that ``scan_in`` and
``scan_out`` stay constant in the functional mode. No chain ends on the
first stage of a synchronizer, and the flops with asynchronous reset
stay out of the chains.

The chains are given in the table below.

==========  ======  ============
Domain      Chains  Flops each
==========  ======  ============
CLK_CORE    10      736 or 737
CLK_LRX     5       552 or 553
PCLK        1       75
==========  ======  ============

9 Results
=========

The placed design was timed at the SS corner with ideal clocks of
estimated latency, scan flops, clock gates, 5% OCV and the setup
uncertainty of the specification. The results are given in the table
below.

===========================  ==============
Figure                       Value
===========================  ==============
Cells after placement        53,398
Utilization after placement  55.4%
SLVT share of cells          7.6%
CLK_CORE worst setup slack   +33 ps
CLK_LRX worst setup slack    +117 ps
PCLK worst setup slack       +3,488 ps
Total negative slack         0
===========================  ==============

Before timing repair the worst path, at -287 ps, ran from a release
read select register of the log across the bank columns to the release
read register, through eight buffers of wire and five gates of the
read OR-bus. The next, at -274 ps, built a record bit from the capture
queue head through seventeen gates of address select and SEC-DED
encode. Repair closed both by sizing and threshold swaps, and the
placement reports keep them. A trial global route on M2 to M7, with
capacities reduced by 30%, overflowed 3,948 tracks on 0.5% of the die,
all within the free tracks, and the worst slack on its wires was -4 ps.
M6 was the fullest layer at 45%.

Static IR drop, the DRC of the grid vias and detailed routing were not
run at this stage.

10 Floorplan check
==================

``make check-floorplan`` holds the floorplan and the placed design to
the targets above: the core and die exactly at the fixed outline at
every stage, utilization within 2 points of 52% and the aspect ratio at
the floorplan, every macro fixed, inside the core, without
overlap, in its row orientation and facing its partner over the pin
channel, a keep-out around every macro, every pin on its planned edge
and at most on M7, signals limited to M2 to M7 and the mesh on M8 and
M9, 600 free M6 tracks over each bank row, and after placement 16
chains that each start at ``scan_in``, stay in one clock domain, end at
``scan_out`` and together hold every scan flop.

``make check-floorplan-fails`` runs the check on a floorplan in which
one north-row bank is flipped to MX, and passes only if the check
rejects it for its orientation.
