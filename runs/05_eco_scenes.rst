.. ==============================================================
.. 05_eco_scenes.rst
.. ECO hold repair on scenes without parasitics
.. ==============================================================

==================================================
Run 5: ECO on shift scenes without parasitics
==================================================

1 Symptom
=========

The first pass through the ECO stage read the parasitics of the route
stage and found 2,805 shift hold ends failing, where the route stage had
found one. It inserted 4,650 hold buffers, routed them clean, and left
setup at -0.7 ps::

    before the ECO: setup 10.2 ps, hold -98.1 ps
    u_capture.queue_addr[3][37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  391.0  292.8  -98.1 (VIOLATED)

2 Diagnosis
===========

The same trunk buffer gave different delays in the two modes of one
session::

    scene       clock_trunk_1 A to Y
    slow        22.7 ps
    shift_slow  15.6 ps

The SPEF had been read before the shift scenes existed, so they had no
wire parasitics at all. Their clock paths ran fast, the port budgets of
the shift mode took a reference pin whose arrival was wrong, and the
inputs of the capture region looked 100 ps short of hold.

3 Fix
=====

``define_shift_scenes`` now creates the shift scenes before any SPEF is
read or parasitics are estimated, in the ECO and final stages as in the
others. The results of the next pass are given in the table below.

=========================  =========  =========
Figure                     Run 5      Run 6
=========================  =========  =========
ECO hold buffers           4,650      0
Setup slack, SS, ps        -0.7       +27.4
Hold slack, worst, ps      +10.0      +4.7
=========================  =========  =========

The trunk report on this run still met every target (insertion
347.4 ps, skew 32.4 ps, trunk window 8.6 ps), but its layout was
discarded.
