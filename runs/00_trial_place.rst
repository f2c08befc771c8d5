.. ==============================================================
.. 00_trial_place.rst
.. Trial synthesis and placement at full size
.. ==============================================================

==============================================
Run 0: trial synthesis and placement
==============================================

1 Size and LOG_BANKS
====================

The full RTL was synthesized at the slow corner with RVT, LVT and SLVT
cells and registers kept under their RTL names. Each allowed
``LOG_BANKS`` was synthesized once, with the results given in the table
below.

===========  ========  ==========  ===================
LOG_BANKS    Cells     Registers   Area with macros
===========  ========  ==========  ===================
6            40,766    --          --
7            41,622    --          --
8            41,736    10,264      29,264.6 um2
9            41,732    --          --
===========  ========  ==========  ===================

No setting comes near the planned 48,000 cells, because the log bank
count changes only the bank arbitration and the read buses. The plan's
8 banks were kept, which is also the nearest setting by four cells. The
cells take about 5,700 um2 against the 7,600 um2 of the plan's
estimate, so the outline came out at 301.8 x 188.7 um (core) at 52%
rather than 312 x 195 um. The central channel is 20.7 um between the
bank rows.

2 Placement timing
==================

Before the timing repair of the placement stage, the worst setup paths
at SS were in the log read and the record build::

    -287 ps  u_log_store.release_drive[5] -> release_rdata[251]   bank select across both bank columns
    -274 ps  u_capture.queue_head[0] -> record[249]                address select and SEC-DED encode, 17 gates
    -239 ps  into u_fault_monitor.fault_master / fault_tag

Repair after global placement (gate sizing, Vt swaps and buffering)
closed them, with no RTL change needed for this pass. The results are
given in the table below.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
CLK_CORE setup slack       -287 ps     +33 ps
CLK_LRX setup slack        --          +117 ps
Utilization                52.0%       55.4%
SLVT share of cells        --          9.0%
=========================  ==========  ==========

A trial global route of this placement (not part of the flow) had
overflow on 0.5% of the die, within free tracks, and -3.5 ps of setup
slack.

The placed layout is shown below (inclusive regions in grey, bank pairs
facing across their pin channels).

.. image:: img/place.png
   :width: 480
