.. ==============================================================
.. 01_clock_trunk.rst
.. First CLK_CORE trunk and regional subtrees
.. ==============================================================

==========================================
Run 1: first CLK_CORE trunk
==========================================

1 Setup
=======

The clock stage started from the placed database (setup slack +44 ps at
SS on ideal clocks). The CLK_CORE clock mux was placed at ``clk_core``,
three trunk buffers (``BUFx12f`` SLVT) were placed along the central
channel at y = 96.5 um, and each regional gate was placed beside the
trunk at the median x of its sinks. The SRAM clock pins were taken off
their gate nets before the tree build and joined to the nearest leaf net
afterwards. Regions were then padded at the gate outputs.

2 Result
========

The tree at the slow corner on placement estimates is given in the table
below. Latencies include the port driver and the 5% late derate.

=============  ========  ========  ========  =======
Region         Trunk ps  Leaf min  Leaf max  Skew ps
=============  ========  ========  ========  =======
retire         165.5     363.9     382.1     18.2
link           165.6     357.1     382.0     24.9
capture        167.5     344.9     395.5     50.6
bank_pair_3    160.9     340.9     400.1     59.2
bank_pair_0    160.7     360.2     390.8     30.5
=============  ========  ========  ========  =======

The trunk window was 6.9 ps, the insertion 400.1 ps and the skew
59.2 ps.

3 Diagnosis
===========

The clock path to a retire register showed the mux 47 ps and the port
46 ps away from each other::

     1    8.7   71.5   28.9   28.9 ^ clk_core (in)
     1    2.5   23.1   46.5   75.4 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_L)

The capture region is a fence over the west 45 um, and cells outside its
group are kept out of it. Legalization had therefore moved the mux, the
first trunk buffer and every capture subtree buffer east of x = 47 um,
which left 153 ps of slew at capture registers. The bank pairs carried
the largest skew, because their SRAMs had been joined to leaf nets 14
to 21 um from the leaf drivers.

4 Fix
=====

Every unassigned cell that stands inside a region box now joins that
region's group before each legalization (``join_regions`` in
``flow/setup.tcl``). The SRAM clock pins stay on their gate nets through
the tree build, since the tree builder here clocks them with the
registers of their region. Run 2 gives the result.
