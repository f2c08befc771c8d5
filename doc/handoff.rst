.. ==============================================================
.. handoff.rst
.. Hand-off views of the routed block
.. ==============================================================

===========================
Anchovy-WLB hand-off views
===========================

1 Views
=======

These are the views of ``anchovy_wlb``, the lockstep write-log bridge,
for integration at the top level. They are written by ``make handoff``
from the routed and extracted layout of |run| and are not edited by
hand. The block and its use are described in the Anchovy-WLB integration
notes.

The block is built in two designs from one RTL and one flow, the
eight-bank block and its six-bank derivative (``CONFIG=anchovy_wlb_log6``).
Each design's views are written into a folder of their own,
``build/handoff`` and ``build/handoff_log6``. The derivative's views are
named ``anchovy_wlb_log6`` so that both blocks can stand in one library.
The name is carried by the LEF macro and its foreign cell, the Liberty
library and cell, the module of the netlists, the top cell of the GDS,
the design of the SPEF and every file name. The derivative's database
keeps the block name of the RTL, and its trunk report names that
database. Its GDS is the sign-off stream with the top cell renamed,
read back and checked to hold every cell and shape of the stream.

The files are listed in the table below.

=======================================  ============================================
File                                     Content
=======================================  ============================================
``anchovy_wlb.gds``                      Layout as streamed for sign-off, cell
                                         layouts merged, SRAMs as empty cells
``anchovy_wlb.lef``                      Abstract: outline, signal and supply pins,
                                         obstructions
``anchovy_wlb.slow.lib``                 Timing model, func mode, SS, 0.63 V, 100 C
``anchovy_wlb.fast.lib``                 Timing model, func mode, FF, 0.77 V, 0 C
``anchovy_wlb.v``                        Netlist without supply pins or physical
                                         cells
``anchovy_wlb.pg.v``                     Netlist with supply pins and every cell,
                                         taps, decaps and fill included
``anchovy_wlb.slow.spef``                Extracted parasitics for the SS corner
``anchovy_wlb.fast.spef``                Extracted parasitics for the FF corner
``anchovy_wlb.func.slow.sdc``            Functional mode constraints, 1,200 MHz
                                         grade, at SS
``anchovy_wlb.func.fast.sdc``            Functional mode constraints, 1,200 MHz
                                         grade, at FF
``anchovy_wlb.func_1066.slow.sdc``       Functional mode constraints, 1,066 MHz
                                         grade, at SS
``anchovy_wlb.func_1066.fast.sdc``       Functional mode constraints, 1,066 MHz
                                         grade, at FF
``anchovy_wlb.shift.slow.sdc``           Scan shift mode constraints at SS
``anchovy_wlb.shift.fast.sdc``           Scan shift mode constraints at FF
``anchovy_wlb.trunk.txt``                CLK_CORE trunk latency at each regional
                                         gate and leaf skew per region, CLK_LRX
                                         insertion and skew, at SS
=======================================  ============================================

2 Abstract
==========

The abstract closes M1 to M7 over the whole outline. The signal pins
are rectangles on the die edge, on M4 for the east and west edges and
on M5 for the north and south edges. ``VDD`` and ``VSS`` are given with
every strap of the block's mesh, horizontal on M8 and vertical on M9,
and nothing else of the block lies on those layers. The top connects
its supply to these straps and may route over the block on M8 and M9
between them.

3 Timing models
===============

Each model is written from the routed block with its extracted
parasitics and propagated clocks, in a session of its own corner, from
the functional constraints without the input drivers. Setup and hold
checks include the block's OCV derates. Clock-to-output and clock tree
delays do not, so the top's cell-delay derate applies to them as to any
cell. Arcs through an SRAM rest on the kit's one typical view of each
macro, which is read at every corner, so they are estimates. The
``area`` is the outline and ``cell_leakage_power`` is the block's own at
the corner.

4 Parasitics
============

The extraction rules of the ASAP7 kit hold a single model, with no
maximum or minimum RC corner. Both SPEF files therefore come from the
same extraction and are identical. They are given under both corner
names so that each timing session reads the file of its corner.

5 Constraints
=============

The constraints stand alone and source no other file. Their port
budgets count from the clock arrival at the register nearest the mean
arrival of each clock, late for maximum delays and early for minimum
delays. This arrival differs between SS and FF, so each corner has its
own file, written with the arrival of that corner as a number. Read
the file of the corner being timed, one corner a session. The block has
two speed grades from one layout: ``func`` at 1,200 MHz and
``func_1066`` at 1,066 MHz, which differ only in the CLK_CORE and
CLK_LRX period and the budgets that are shares of it. The timing
models hold no period, so one model serves both grades, and they were
checked against the block with the constraints of both.

.. |run| replace:: the last routed run
