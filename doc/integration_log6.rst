.. ==============================================================
.. integration_log6.rst
.. Datasheet of the six-bank derivative for integration
.. ==============================================================

==========================================
Anchovy-WLB six-bank derivative datasheet
==========================================

1 Design
========

``anchovy_wlb_log6`` is the six-bank derivative of Anchovy-WLB, the
lockstep write-log bridge, for the SoC's cost-down derivative. It is the
RTL of release 3.0 built with ``LOG_BANKS`` = 6: 1,536 log records, 192
for each master, striped over six log banks. It is one hard block in
ASAP7 with seven SRAM macros (six banks and the hold buffer), routed on
M1 to M7 with its supply mesh on M8 and M9, and comes in the two speed
grades of the eight-bank block from one layout.

Its ports, clocks, modes, port budgets, resets, scan and the conditions
that the top must guarantee are those of the eight-bank block, as given
in the Anchovy-WLB integration notes, sections 3 to 7. The figures that
the bank count changes at the registers (``HWCFG`` reads 0x00204006) are
given in the Anchovy-WLB interface specification, section 9. This
datasheet gives what differs at the top: the outline, the pins, the
supply, power and drop, and the views.

The tables that follow a generated-table mark are written by
``make integration-tables CONFIG=anchovy_wlb_log6``
(``scripts/integration_tables.tcl``) from the views, the model check and
the sign-off reports of both grades, and each names the run that gave
it. The sign-off is taken from the folder in ``INTEGRATION_SIGNOFF``
for the 1,066 MHz grade and from its twin with ``_1200`` appended for
the 1,200 MHz grade, by default ``build/signoff/anchovy_wlb_log6`` and
``build/signoff/anchovy_wlb_log6_1200``. A report is used only if it
judged the final DEF of the views, by checksum.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is derived from the derivative's own synthesis at 52%
utilization of the core and an aspect ratio of 1.6 (implementation
plan, section 15.1).

.. generated table: outline

The outline of run 37 is given in the table below.

=============  ==========================
Item           Value
=============  ==========================
Outline        275.400 x 173.610 um
Area           47,812.2 um2
Core           271.080 x 169.290 um
Core area      45,891.1 um2
Core margin    2.160 um
Signal pins    883
Pin depth      0.300 um
Closed layers  M1, M2, M3, M4, M5, M6, M7
=============  ==========================

.. end of generated table

The margin between the rows and the outline holds only the pins and
their first wires. The SRAMs lie inside the block and have no pins of
their own at the top.

2.2 Pin map
-----------

The pins keep the edges and the order of the eight-bank block's pins.
The six banks stand in one row along the south edge and reach both
core edges, so the west and east pins are spread over the edge above
the bank row. The north pins stand at the east end of the north edge
and the scan pins at the west end of the south edge.

.. generated table: pins

The pins of run 37 are listed by edge in the table below, south or west
first along each edge. Positions are pin centres in um from the lower
left corner of the outline, along the edge, and the pitch is the least
distance between neighbouring pins of the interface.

=====  ==============  ====  ================  =====  =====
Edge   Interface       Pins  Position          Pitch  Layer
=====  ==============  ====  ================  =====  =====
West   ``s_axi_*``     234   90.49 to 169.26   0.288  M4
West   ``clk_core``    1     129.71            --     M4
West   ``rst_core_n``  1     130.04            --     M4
North  ``apb_*``       81    198.68 to 269.92  0.864  M5
North  ``pclk``        1     234.30            --     M5
North  ``rst_apb_n``   1     235.16            --     M5
North  ``fault``       1     270.83            --     M5
East   ``m_axi_*``     234   90.40 to 125.34   0.144  M4
East   ``phy_tx_*``    146   125.48 to 147.18  0.144  M4
East   ``phy_rx_*``    146   147.37 to 169.36  0.144  M4
East   ``clk_lrx``     1     158.27            --     M4
East   ``rst_lrx_n``   1     158.46            --     M4
South  ``scan_clk``    1     2.60              --     M5
South  ``scan_en``     1     3.76              --     M5
South  ``scan_in``     16    4.91 to 22.52     1.152  M5
South  ``scan_out``    16    23.68 to 41.24    1.152  M5
South  ``test_mode``   1     42.40             --     M5
=====  ==============  ====  ================  =====  =====

.. end of generated table

2.3 Keep-out and routing over the block
---------------------------------------

The top must keep its cells as far from the outline as the core margin
of section 2.1, on every side. The abstract closes M1 to M7 over the
whole outline, so the top routes no wire on those layers across the
block. M8 and M9 carry only the block's mesh (section 2.4), and the top
may route over the block between its straps, at the spacing of the
layer.

2.4 Supply
----------

The block has one supply, VDD and VSS. Its pins are the straps of its
mesh, and the top connects its own grid to them from M9, or from M8
where its mesh runs on M8 at the block.

.. generated table: supply

The supply pins of run 37 are the straps in the table below. Widths,
pitches and the positions of the first and last strap, at its lower or
left edge, are in um.

===  =====  =========  ======  =====  =====  ===============
Net  Layer  Direction  Straps  Width  Pitch  Positions
===  =====  =========  ======  =====  =====  ===============
VDD  M8     H          8       1.600  21.60  9.96 to 161.16
VDD  M9     V          13      1.600  21.60  11.96 to 271.16
VSS  M8     H          8       1.600  21.60  7.36 to 158.56
VSS  M9     V          13      1.600  21.60  9.36 to 268.56
===  =====  =========  ======  =====  =====  ===============

.. end of generated table

3 Timing
========

The port budgets of both grades and the clock relations are those of
the eight-bank block. The stand-alone constraints of the views give
each budget from the reference arrival of the derivative's own layout
as a number, so they must be read with the derivative's views and not
with the eight-bank block's. The Liberty models give the block in the
functional mode at SS and FF and hold no period, so one model serves
both grades.

``make model-check CONFIG=anchovy_wlb_log6`` reads the abstract and
both models into a timing session of a wrapper that instantiates
``anchovy_wlb_log6``, and times a set of ports of every interface
against the routed block with its parasitics at SS and FF, with the
constraints of each grade. A figure passes within 5 ps or 1% of the
block's figure, the larger.

.. generated table: model

The model check of run 37 compared 124 figures with the constraints of
the 1,200 MHz grade and found 0 misses, and 124 figures with those of
the 1,066 MHz grade and found 0 misses. The largest differences, model
less block, are given in ps in the table below.

======================  =============  =============  =============  =============
Figure                  1,200 MHz, SS  1,200 MHz, FF  1,066 MHz, SS  1,066 MHz, FF
======================  =============  =============  =============  =============
Input setup             +0.29          +0.16          +0.29          +0.16
Input hold              +0.97          +0.36          +0.97          +0.36
Clock to output, late   +0.52          +0.30          +0.52          +0.30
Clock to output, early  -0.50          -0.27          -0.50          -0.27
======================  =============  =============  =============  =============

.. end of generated table

4 Power and drop
================

The block has one supply domain. Its power at the sustained workload
of the testbench (full rate from all eight masters), its split by class
and the static drop inside its own mesh are given below for both
grades. The SRAM views carry little power of their own, so 10.2 mW for
each log bank, taken as active, and 4.6 mW for the hold buffer are
added at 1,200 MHz (9 and 4 mW at 1,066 MHz), and the power and drop
are estimates to that extent. The SoC's budget for the derivative is
115.0 mW at 1,200 MHz.

.. generated table: grades

Power and drop come from the sign-off checks power and ir on the layout
of run 37. The 1,200 MHz figures come from the run
test=workload,seed=1,period_ns=0.833 of the testbench, mode func, corner
TT, in a sign-off whose verdict was PASS. The 1,066 MHz figures come
from the run test=workload,seed=1 of the testbench, mode func, corner
TT, in a sign-off whose verdict was PASS. The leakage at SS and FF is
that of the timing models and is the same at both grades. The figures
are given in the table below.

==================  ============================  ===========================
Figure              1,200 MHz                     1,066 MHz
==================  ============================  ===========================
Power, VDD and VSS  107.2 mW, 153.2 mA at 0.70 V  94.9 mW, 135.6 mA at 0.70 V
SRAM share          75.3 mW, 70%                  66.5 mW, 70%
Registers           14.69 mW                      13.05 mW
Clock network       6.43 mW                       5.72 mW
Other logic         10.84 mW                      9.62 mW
Leakage, TT         0.95 mW                       0.95 mW
Static drop, VDD    1.95%, 13.6 mV                1.71%, 12.0 mV
Static drop, VSS    1.84%, 12.9 mV                1.62%, 11.3 mV
Leakage, SS         1.28 mW                       1.28 mW
Leakage, FF         0.93 mW                       0.93 mW
==================  ============================  ===========================

.. end of generated table

The drop is measured with ideal supplies at the block's M9 straps. It
adds to the drop of the top's own grid up to those straps, so the top
must keep its share within the 2.5% that the specification allows each
rail in all, less the block's share.

5 Views
=======

The views are written by ``make handoff CONFIG=anchovy_wlb_log6`` from
the final database of the derivative and are described in the
Anchovy-WLB hand-off views document. They carry the name
``anchovy_wlb_log6`` in every file name and in every name that a top
reads, while the eight-bank block's views keep ``anchovy_wlb``, so
both blocks can stand in one library. The derivative's database keeps
the RTL's block name, which its trunk report names.

.. generated table: views

The views of run 37 are written by ``make handoff`` into
``build/handoff_log6`` and are listed in the table below with the names
that they carry.

=======================================  ===========================  ====================================================
File                                     Content                      Name
=======================================  ===========================  ====================================================
``anchovy_wlb_log6.lef``                 Abstract                     macro anchovy_wlb_log6
``anchovy_wlb_log6.gds``                 Layout                       top cell anchovy_wlb_log6
``anchovy_wlb_log6.v``                   Netlist                      module anchovy_wlb_log6
``anchovy_wlb_log6.pg.v``                Netlist with supply pins     module anchovy_wlb_log6
``anchovy_wlb_log6.slow.lib``            Timing model, SS             library anchovy_wlb_log6_slow, cell anchovy_wlb_log6
``anchovy_wlb_log6.fast.lib``            Timing model, FF             library anchovy_wlb_log6_fast, cell anchovy_wlb_log6
``anchovy_wlb_log6.slow.spef``           Parasitics, SS               design anchovy_wlb_log6
``anchovy_wlb_log6.fast.spef``           Parasitics, FF               design anchovy_wlb_log6
``anchovy_wlb_log6.func.slow.sdc``       Constraints, 1,200 MHz, SS   --
``anchovy_wlb_log6.func.fast.sdc``       Constraints, 1,200 MHz, FF   --
``anchovy_wlb_log6.func_1066.slow.sdc``  Constraints, 1,066 MHz, SS   --
``anchovy_wlb_log6.func_1066.fast.sdc``  Constraints, 1,066 MHz, FF   --
``anchovy_wlb_log6.shift.slow.sdc``      Constraints, scan shift, SS  --
``anchovy_wlb_log6.shift.fast.sdc``      Constraints, scan shift, FF  --
``anchovy_wlb_log6.trunk.txt``           Trunk report, SS             --
=======================================  ===========================  ====================================================

.. end of generated table

6 Known limits
==============

The items below are known limits of the views.

* The SRAM views exist at the typical corner only and are read at
  every corner, so every arc and power figure that passes an SRAM is
  an estimate.
* The kit's extraction rules have one model, so the SS and FF
  parasitics are the same and no RC corner is covered.
* A timing session that reads the SPEF view onto the block's own
  database warns that the SPEF names ``anchovy_wlb_log6``. A top that
  reads it with ``read_spef -path`` for its instance gets no warning.
* The views have not yet been read into a top level.
