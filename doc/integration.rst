.. ==============================================================
.. integration.rst
.. Block datasheet for integration at the top level
.. ==============================================================

==============================
Anchovy-WLB integration notes
==============================

1 Design
========

Anchovy-WLB (``anchovy_wlb``) is the lockstep write-log bridge of an
automotive SoC that ships in pairs. It logs every write of eight
tracked masters, sends it to the partner SoC over the chip-to-chip PHY
and releases it to memory once both SoCs agree. It is one hard block in
ASAP7 with nine SRAM macros, routed on M1 to M7 with its supply mesh on
M8 and M9, and comes in two speed grades from one layout: CLK_CORE and
CLK_LRX at 1,200 MHz or at 1,066 MHz. What is seen at its ports and
registers is given in the Anchovy-WLB interface specification.
Release 3.0 is a new base layer with the function of release 2.1 (the
configuration reload after a core reset, ``ID`` 0x574C4202) and less
power: each log bank's macro clock and each receive FIFO slot's
registers stand behind a clock gate of their own. Nothing changes at
the pins. The outline and every pin's position, layer and order are
those of release 2.1, so a top built on the 2.1 views changes nothing
but the views. Cells, macros, the clock tree and the scan chains are
new, and the chains keep their ports and clocks but not their lengths
or order.

The block is handed over as the views of ``make handoff``, which the
Anchovy-WLB hand-off views document lists. Release 3.0 is signed off
on its release run (run 33), which gave SIGNOFF PASS in both modes with
the limits of both grades, the frozen slot of release 2.1 and every
goal met. The generated tables below name run 33, except where a table
says otherwise. The tables that follow a generated-table mark are
written by ``make integration-tables`` (``scripts/integration_tables.tcl``)
from the views, the model check and, for power and drop, the sign-off
report under ``build/`` at the shortest period among those that judged
these views, and each names the run that gave it. They are updated by
running that target after a new layout.

2 Outline and pins
==================

2.1 Outline
-----------

.. generated table: outline

The outline of run 33 is given in the table below.

=============  ==========================
Item           Value
=============  ==========================
Outline        306.126 x 193.050 um
Area           59,097.6 um2
Signal pins    883
Pin depth      0.300 um
Closed layers  M1, M2, M3, M4, M5, M6, M7
=============  ==========================

.. end of generated table

The rows of the block stand 2.16 um (eight rows of 0.27 um) inside the
outline on every side, and that margin holds only the pins and their
first wires. The SRAMs lie inside the block and have no pins of their
own at the top.

2.2 Pin map
-----------

The pins lie on the edge that faces their partner at the top: the AXI
slave to the west, the PHY and the AXI master to the east, APB and the
fault line to the north and the test pins to the south. Each
functional clock pin stands in the middle of its interface with its
reset beside it.

.. generated table: pins

The pins of run 33 are listed by edge in the table below, south or west
first along each edge. Positions are pin centres in um from the lower
left corner of the outline, along the edge, and the pitch is the least
distance between neighbouring pins of the interface.

=====  ==============  ====  ================  =====  =====
Edge   Interface       Pins  Position          Pitch  Layer
=====  ==============  ====  ================  =====  =====
West   ``s_axi_*``     234   4.57 to 188.51    0.768  M4
West   ``clk_core``    1     96.16             --     M4
West   ``rst_core_n``  1     96.92             --     M4
North  ``apb_*``       81    229.40 to 300.68  0.864  M5
North  ``pclk``        1     265.02            --     M5
North  ``rst_apb_n``   1     265.88            --     M5
North  ``fault``       1     301.55            --     M5
East   ``m_axi_*``     234   4.33 to 85.84     0.336  M4
East   ``phy_tx_*``    146   86.22 to 136.96   0.336  M4
East   ``phy_rx_*``    146   137.29 to 188.70  0.336  M4
East   ``clk_lrx``     1     162.83            --     M4
East   ``rst_lrx_n``   1     163.16            --     M4
South  ``scan_clk``    1     2.60              --     M5
South  ``scan_en``     1     3.76              --     M5
South  ``scan_in``     16    4.91 to 22.52     1.152  M5
South  ``scan_out``    16    23.68 to 41.24    1.152  M5
South  ``test_mode``   1     42.40             --     M5
=====  ==============  ====  ================  =====  =====

.. end of generated table

2.3 Keep-out and routing over the block
---------------------------------------

The top must keep its cells 2.16 um from the outline on every side.
This is the margin that the block keeps between its own rows and the
outline and the halo that it keeps around its SRAMs. It keeps the
rails and pins of the top's cells clear of the closed layers and
leaves every pin a straight first wire on its own layer and track.

The abstract closes M1 to M7 over the whole outline, so the top routes
no wire on those layers across the block. M8 and M9 carry only the
block's mesh. The top may route over the block on M8 and M9 between
the straps, at the spacing of the layer. With straps 1.6 um wide, 1.0
um apart in each VDD and VSS pair and a pair every 21.6 um, 21.6 - 2 x
1.6 - 1.0 = 17.4 um of every pitch is free on each layer.

2.4 Supply
----------

The block has one supply, VDD and VSS. Its pins are the straps of its
mesh, and the top connects its own grid to them from M9, or from M8
where its mesh runs on M8 at the block. The block draws its current
only through these straps.

.. generated table: supply

The supply pins of run 33 are the straps in the table below. Widths,
pitches and the positions of the first and last strap, at its lower or
left edge, are in um.

===  =====  =========  ======  =====  =====  ===============
Net  Layer  Direction  Straps  Width  Pitch  Positions
===  =====  =========  ======  =====  =====  ===============
VDD  M8     H          9       1.600  21.60  9.96 to 182.76
VDD  M9     V          14      1.600  21.60  11.96 to 292.76
VSS  M8     H          9       1.600  21.60  7.36 to 180.16
VSS  M9     V          14      1.600  21.60  9.36 to 290.16
===  =====  =========  ======  =====  =====  ===============

.. end of generated table

3 Clocks
========

3.1 Entry points and insertion delay
------------------------------------

CLK_CORE enters at the middle of the west edge and runs along a trunk
in the central channel to the regional clock gates. CLK_LRX enters at
the east edge and PCLK at the north edge, each into a tree of its own.
SCAN_CLK enters at the south edge and reaches every domain through the
clock muxes when ``test_mode`` is high. Each functional clock passes a
clock mux directly behind its pin, so the pin carries only the mux
input.

.. generated table: clocks

The clock entry points and insertion delays of run 33 are given in the
table below. The delays run from the clock pin to the clock pins of the
registers and SRAMs, late, with the derates of the constraints, in ps.

========  ============  =============  =====  ==============  ==============  =====
Clock     Pin           Entry, um      Layer  SS              FF              Sinks
========  ============  =============  =====  ==============  ==============  =====
CLK_CORE  ``clk_core``  West, 96.16    M4     273.0 to 322.5  173.3 to 212.4  7441
CLK_LRX   ``clk_lrx``   East, 162.83   M4     245.5 to 271.7  150.5 to 173.7  2791
PCLK      ``pclk``      North, 265.02  M5     80.1 to 87.3    49.5 to 55.9    90
SCAN_CLK  ``scan_clk``  South, 2.60    M5     447.8 to 497.2  273.1 to 315.9  10322
========  ============  =============  =====  ==============  ==============  =====

.. end of generated table

The CLK_CORE trunk latency at each regional gate and the leaf skew of
each region are given in the trunk report of the hand-off views.

3.2 Clock relations
-------------------

CLK_CORE, CLK_LRX and PCLK are asynchronous to each other. Every path
between them inside the block passes a synchronizer or is qualified by
one, and is bounded to one CLK_CORE period in the block's constraints.
The block has no combinational path from an input pin to an output
pin, so the top needs no constraint between these clocks for the
block's sake.

4 Timing
========

4.1 Port budgets
----------------

The block is timed with propagated clocks. Every port belongs to one
clock, and its budget is the share of that clock's period that the top
may use outside the block. An input's maximum delay is the latest time
after the clock edge at which the input may change at the pin. An
output's maximum delay is the time that the top needs after the pin
before its capturing register. Minimum delays are 0, so the top must
not change an input before the clock edge, and an output does not
change before it. Both count from the clock's arrival at the block's
registers, as given in section 4.2.

The budgets of the functional mode are given in the table below for
both grades, with CLK_CORE and CLK_LRX at 833 ps (1,200 MHz) and 938 ps
(1,066 MHz) and PCLK at 10,000 ps. The constraints of each grade are
``func`` and ``func_1066`` among the views.

================================  ========  =====  ======  ==========  ==========  =======
Ports                             Clock     Dir    Share   1,200 MHz   1,066 MHz   Load
================================  ========  =====  ======  ==========  ==========  =======
``s_axi_*``                       CLK_CORE  in     40%     333.2 ps    375.2 ps    --
``s_axi_*``                       CLK_CORE  out    40%     333.2 ps    375.2 ps    4 fF
``phy_tx_*``                      CLK_CORE  out    35%     291.6 ps    328.3 ps    4 fF
``m_axi_*``                       CLK_CORE  in     50%     416.5 ps    469.0 ps    --
``m_axi_*``                       CLK_CORE  out    50%     416.5 ps    469.0 ps    10 fF
``phy_rx_*``                      CLK_LRX   in     40%     333.2 ps    375.2 ps    --
``apb_*``                         PCLK      in     50%     5,000 ps    5,000 ps    --
``apb_*``, ``fault``              PCLK      out    50%     5,000 ps    5,000 ps    4 fF
================================  ========  =====  ======  ==========  ==========  =======

In the scan shift mode every input but ``scan_clk`` and every output
has a budget of 40% of the 10,000 ps SCAN_CLK period (4,000 ps), with
the same loads. Inputs are driven by ``BUFx2_ASAP7_75t_R`` in both
modes. The setup uncertainty is 3% of each period, rounded up to a
whole ps (25 ps at 1,200 MHz, 29 ps at 1,066 MHz), and the hold
uncertainty 8 ps. Cell and net delays are derated by 5% early and
late, and the SRAMs by 10%. In the functional mode the three resets
are bounded to one period of their domain from the pin, without a hold
check, and are released inside the block through synchronizers.

4.2 Reference arrival
---------------------

The budgets count from the clock arrival at one register near the mean
arrival of each clock, late for maximum delays and early for minimum
delays, as the sign-off constraints take it. The stand-alone
constraints of the hand-off views give this arrival as a number for
each corner, so each corner has its own constraint file.

.. generated table: arrivals

The reference arrivals of run 33 are given in the table below, in ps
from the clock pin.

=====  ========  ========  =======  ========  =======
Mode   Clock     SS early  SS late  FF early  FF late
=====  ========  ========  =======  ========  =======
func   CLK_CORE  261.9     307.3    168.9     195.9
func   CLK_LRX   218.6     259.7    138.4     163.7
func   PCLK      70.3      83.6     44.3      52.3
shift  SCAN_CLK  414.3     478.9    258.6     299.3
=====  ========  ========  =======  ========  =======

.. end of generated table

4.3 Timing models
-----------------

The Liberty models give the block in the functional mode at SS (0.63 V,
100 C) and FF (0.77 V, 0 C), each written in a session of its own
corner from the functional constraints without input drivers. Their
setup and hold checks include the block's derates. Their clock-to-output
and clock tree delays do not, so the top's cell-delay derate of 5%
applies to them as to any cell and must not be set to 1 for the block.
Arcs through an SRAM rest on the kit's one typical view of each macro,
which is read at every corner, so they are estimates. The scan shift
mode has no model.

``make model-check`` reads the abstract and both models into a timing
session of a wrapper that instantiates the block, and times a set of
ports of every interface against the routed block with its parasitics
at SS and FF: setup and hold of the inputs, and the earliest and latest
clock-to-output delay of the outputs. A figure passes within 5 ps or 1%
of the block's figure, the larger. ``make model-check-fails`` moves one
setup arc of the SS model by 25 ps and passes only if the check finds
it.

.. generated table: model

The model check of run 33 compared 120 figures and found 0 misses. The
largest differences, model less block, are given in ps in the table
below.

======================  =====  =====
Figure                  SS     FF
======================  =====  =====
Input setup             +0.32  +0.34
Input hold              +0.00  +0.00
Clock to output, late   -0.45  +0.21
Clock to output, early  -0.50  -0.22
======================  =====  =====

.. end of generated table

4.4 Parasitics
--------------

The extraction rules of the ASAP7 kit hold one model, with no maximum
or minimum RC corner. The SPEF files of both corners are therefore the
same extraction, and the sign-off times both corners on it too.

5 Resets
========

The block has one active-low reset for each clock domain, asserted
asynchronously and released inside the block through a two-stage
reset synchronizer. The rules are those of the Anchovy-WLB interface
specification, section 8, and are repeated here for the top.

5.1 Order and length
--------------------

Each reset must be held for at least 500 ns and for at least 32 cycles
of every running clock that it must clear. CLK_LRX may be stopped during a reset, because the registers that
must be cleared without it reset asynchronously. The resets need no
order at power-up and may be released in any order. A core reset also
holds the link receive side in reset, so ``rst_lrx_n`` need not follow
``rst_core_n``. The AXI and PHY ports may be used from the first cycle
after the synchronized reset ends, which is at most 4 cycles of the
port's clock after the reset pin rises.

From release 1.1 an APB transfer may be set up on any ``pclk`` edge
after ``rst_apb_n`` rises, so boot code need not wait for the
synchronizer. A transfer set up on the first or second edge is taken up
at the third edge and gets ``apb_pready`` on the fourth edge at the
earliest, with the outcome of its register just after an APB reset. A
transfer held in its access phase across an APB reset completes after
the reset in the same way. In release 1.0 such a transfer never got
``apb_pready``, so a top built on 1.0 views must keep the first setup
phase on the fourth edge or later.

5.2 Reset of one domain alone
-----------------------------

The effect of each reset asserted alone is given in the table below.

================  ============================================================
Reset             Effect
================  ============================================================
``rst_core_n``    Clears the core: queues, log pointers, counts, hold buffer
                  lists, credits, faults and the core's copy of the
                  configuration. Also resets the link receive side and
                  ``fault``. Log and hold buffer contents are kept but never
                  read before being written. The partner's records of the
                  next 256 CLK_CORE cycles are dropped (section 7).
``rst_lrx_n``     Empties the receive FIFO and the pair assembly. While the
                  core runs, this raises a link fault and freezes the block.
``rst_apb_n``     Returns the registers to their reset values and ends a
                  readout. The core keeps running with its last
                  configuration, and ``fault`` is not affected.
================  ============================================================

5.3 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. From
a core reset until its synchronizer releases it, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_bready`` and ``phy_tx_valid`` are low, with
one exception: the framer takes the reset through one register, so it
can still start a flit pair at the first CLK_CORE edge after the reset
is asserted, and completes every pair that has started, so
``phy_tx_valid`` can stay high for two cycles after that edge. During a link receive reset the
received flits are ignored. During an APB reset ``apb_pready`` is low.

5.4 Software after each reset
-----------------------------

Release 2.1 (``ID`` 0x574C4202) takes ``TIMEOUT`` and ``PRESCALE`` into
the core again after a core reset, within 44 ns of ``rst_core_n``
rising, and no record is captured before that. Releases up to 2.0
(``ID`` 0x574C4201) do not. The writes that software makes after each
reset are listed in the table below. A routine that reads ``ID`` first
can serve every release; the write after a core reset is harmless on
release 2.1.

==================  ===========================  ===========================
Reset               Release 2.1                  Releases up to 2.0
==================  ===========================  ===========================
Power-up (both)     ``PRESCALE`` 0x4AF at        ``PRESCALE`` 0x4AF at
                    1,200 MHz; ``TIMEOUT`` and   1,200 MHz; ``TIMEOUT`` and
                    ``PRESCALE`` if other than   ``PRESCALE`` if other than
                    the reset values             the reset values
Core reset alone    None                         ``PRESCALE`` 0x4AF at
                                                 1,200 MHz, and any value
                                                 other than the reset value
APB reset alone     As at power-up: the core     As at power-up
                    runs on its last copy while
                    the registers read their
                    reset values
Both, any order     As at power-up               As at power-up
==================  ===========================  ===========================

6 Test
======

In functional operation ``test_mode`` and ``scan_en`` must be held low.
``scan_in`` is then ignored, and ``scan_out`` is held low by its gate. With
``test_mode`` high every clock mux selects ``scan_clk`` and the reset
synchronizers hold their domains released. With ``scan_en`` also high
the chains shift from ``scan_in[n]`` to ``scan_out[n]``, one bit per
SCAN_CLK cycle. Shift is signed off at 100 MHz (10 ns). Each chain lies
inside one clock domain, and both ends of every chain pass an AND gate
with ``scan_en``.

.. generated table: chains

The 16 chains of run 33, with 10,210 flops in all, are listed in the
table below.

=====  ===============  ================  ========  =====
Chain  Input            Output            Domain    Flops
=====  ===============  ================  ========  =====
0      ``scan_in[0]``   ``scan_out[0]``   CLK_CORE  737
1      ``scan_in[1]``   ``scan_out[1]``   CLK_CORE  738
2      ``scan_in[2]``   ``scan_out[2]``   CLK_CORE  737
3      ``scan_in[3]``   ``scan_out[3]``   CLK_CORE  737
4      ``scan_in[4]``   ``scan_out[4]``   CLK_CORE  738
5      ``scan_in[5]``   ``scan_out[5]``   CLK_CORE  737
6      ``scan_in[6]``   ``scan_out[6]``   CLK_CORE  737
7      ``scan_in[7]``   ``scan_out[7]``   CLK_CORE  737
8      ``scan_in[8]``   ``scan_out[8]``   CLK_CORE  738
9      ``scan_in[9]``   ``scan_out[9]``   CLK_CORE  737
10     ``scan_in[10]``  ``scan_out[10]``  CLK_LRX   552
11     ``scan_in[11]``  ``scan_out[11]``  CLK_LRX   553
12     ``scan_in[12]``  ``scan_out[12]``  CLK_LRX   552
13     ``scan_in[13]``  ``scan_out[13]``  CLK_LRX   553
14     ``scan_in[14]``  ``scan_out[14]``  CLK_LRX   552
15     ``scan_in[15]``  ``scan_out[15]``  PCLK      75
=====  ===============  ================  ========  =====

.. end of generated table

The reset synchronizers, the synchronizer stages, the Gray pointers of
the receive FIFO and the valid flags of the link receiver reset
asynchronously and stay outside the chains. Capture at speed is not
constrained or signed off.

7 Crossings and what the top must guarantee
===========================================

Every crossing between the block's clock domains is inside the block.
The top must guarantee the conditions in the table below, which the
block's function and timing rest on.

=====================================  ======================================
Condition                              Reason
=====================================  ======================================
PHY latency of both directions         The 256-cycle quiet time after a core
together below 200 CLK_CORE cycles     reset must exceed the link round trip,
(166.7 ns at 1,200 MHz, 187.6 ns at    which adds the partner's own 26 cycles
1,066 MHz)
CLK_CORE period at least 833 ps        The block is timed at these periods
(1,200 MHz grade) or 938 ps (1,066     with 3% setup uncertainty, which
MHz grade), CLK_LRX nominally the      covers the partner's ppm offset
same, PCLK at least 10 ns
Both SoCs of a pair at the same grade  Each side sends and drains one pair
                                       every second cycle of its own clock
``PRESCALE`` written with 0x4AF at     The reset value 0x429 gives a 1 us
power-up and after every APB reset at  tick only at 1,066 MHz, and a timeout
1,200 MHz, before traffic and any      would fire at 0.89 of its time
``TIMEOUT`` write; after a core reset  (interface specification, sections
alone only up to release 2.0           7.2 and 7.4)
``phy_rx_valid`` high in both cycles   A gap inside a pair is a broken pair
of a pair                              and a link fault
Each reset held 500 ns and 32 cycles   Section 5.1
of each running clock
``test_mode`` and ``scan_en`` low in   Either one changes the clocking or
functional operation                   the flops' inputs
The far ends of both AXI4 ports reset  It is the AXI4 reset of both
with ``rst_core_n``                    interfaces, and a core reset drops
                                       the transfers in progress
B responses in order for each ID on    AXI4 order, which the release table
``m_axi_``                             relies on
=====================================  ======================================

8 Power
=======

The block has one supply domain. Its power at the sustained workload of
the testbench (full rate from all eight masters), its split by class,
the share of the SRAMs and the static drop that it takes inside its own
mesh are given below. The SRAM views carry little power of their own,
so 10.2 mW for each log bank, taken as active, and 4.6 mW for the hold
buffer are added to it at 1,200 MHz (9 and 4 mW at 1,066 MHz), and the
power and drop are estimates to that extent. The figures below are
those of the 1,200 MHz grade; at 1,066 MHz release 3.0 draws 115.5 mW
(run 33). Release 2.1 drew 144.7 mW at 1,200 MHz and 128.1 mW at
1,066 MHz in the same workload (run 28), with registers at 17.11 mW, the
clock network at 8.13 mW and the SRAM views' own power at 19.9 mW; the
gates of release 3.0 take most of the last.

.. generated table: power

Power and drop come from the sign-off checks power and ir on the layout
of run 33, for the run test=workload,seed=1,period_ns=0.833 of the
testbench at a period of 0.833 ns, mode func, corner TT. The figures are
given in the table below.

==================  ============================  ================
Figure              Value                         Source
==================  ============================  ================
Power, VDD and VSS  130.5 mW, 186.5 mA at 0.70 V  sign-off, run 33
SRAM share          95.8 mW, 73%                  sign-off, run 33
Registers           14.63 mW                      sign-off, run 33
Clock network       7.41 mW                       sign-off, run 33
Other logic         12.67 mW                      sign-off, run 33
Leakage, TT         1.23 mW                       sign-off, run 33
Static drop, VDD    1.91%, 13.4 mV                sign-off, run 33
Static drop, VSS    1.91%, 13.3 mV                sign-off, run 33
Leakage, SS         1.67 mW                       model, run 33
Leakage, FF         1.20 mW                       model, run 33
==================  ============================  ================

.. end of generated table

The drop is measured with ideal supplies at the block's M9 straps. It
adds to the drop of the top's own grid up to those straps, so the top
must keep its share within the 2.5% that the specification allows each
rail in all, less the block's share.

9 Known limits and open items
=============================

The items below are known limits of the views or are still open.

* The SRAM views exist at the typical corner only and are read at
  every corner with 10% derates, so every arc and power figure that
  passes an SRAM is an estimate.
* The kit's extraction rules have one model, so the SS and FF
  parasitics are the same and no RC corner is covered.
* The stand-alone constraints give the reference arrival as a number,
  so the reconvergence credit that the sign-off gets between the
  reference register and a port's own register is lost, and their
  budgets are up to that credit tighter than the sign-off's. In run 11
  they gave the same worst slacks as the sign-off constraints in both
  modes and corners, except the worst CLK_CORE setup slack at SS, a port
  path, at 25.4 ps against 34.2 ps.
* The scan shift mode has no timing model, and capture at speed is not
  constrained.
* The stand-alone constraints were compared with the sign-off
  constraints by hand in run 11 only, not on the release layout.
* The model check covers a set of ports of every interface, not every
  port, and does not compare the clock tree paths of the models.
* The block carries 416 spare cells in 16 groups for a metal-only
  change (implementation plan, section 12.6). Their inputs are tied and
  their outputs open; the views show them as cells of the block and
  give them no arc.
* The views have not yet been read into a top level. The abstract has
  no antenna figures, which the ASAP7 kit does not rule.
