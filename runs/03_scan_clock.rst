.. ==============================================================
.. 03_scan_clock.rst
.. Both modes in one session and the SCAN_CLK branches
.. ==============================================================

==================================================
Run 3: both modes and a balanced scan clock
==================================================

1 Modes
=======

The repair after the tree must see the functional mode and the shift
mode at SS and FF. The functional constraints are now read under the
mode name ``func`` and the shift constraints under ``shift``, each with a
slow and a fast scene. The shift scenes are defined before any
parasitics are estimated or read, and every constraint file is read
after the parasitics, since the port budgets take the mean clock arrival
at the time they are read. A shift mode read without scenes gave its
inputs no reference pin, and its hold looked 430 ps worse than it was.

2 Scan clock
============

With both modes timed, hold repair found 563 failing ends, mostly
``phy_rx_`` inputs in shift, and inserted 2,880 buffers. The shift clock
path to the CLK_LRX registers explained it::

     25.9   25.9 ^ scan_clk (in)
    135.8  342.1 v rebuffer1553/Y (INVx3_ASAP7_75t_R)
    126.7  468.8 ^ rebuffer1554/Y (INVx1_ASAP7_75t_R)
     78.5  547.4 v rebuffer1552/Y (INVx3_ASAP7_75t_R)
    129.1  676.5 ^ rebuffer1551/Y (INVx2_ASAP7_75t_R)
     88.2  764.7 ^ u_lrx_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_L)

Placement repair had buffered ``scan_clk`` as a data net with RVT
inverters, and SCAN_CLK reached the CLK_LRX mux 435 ps after the
CLK_CORE mux. The clock stage now removes that network and builds one
branch of ``BUFx6f`` SLVT buffers from a buffer at the port to each
clock mux, along the central channel. Each branch is padded so that the
mean shift latency of its domain matches the latest domain.

3 Result
========

The shift latency by domain, at the slow corner on placement estimates,
is given in the table below.

==========  ============  ==========  ==========
Domain      Mux input ps  Tree ps     Mean ps
==========  ============  ==========  ==========
CLK_CORE    171.2         344.3       515.6
CLK_LRX     288.8         224.3       513.1
PCLK        385.0         129.2       514.2
==========  ============  ==========  ==========

Hold repair after the tree then found 515 failing ends at -65 ps worst,
and the clock stage ended with CLK_CORE setup at +21.4 ps (SS) and hold
at +10.1 ps (FF) in a fresh session.
