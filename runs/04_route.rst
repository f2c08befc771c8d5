.. ==============================================================
.. 04_route.rst
.. First global and detailed route
.. ==============================================================

==========================================
Run 4: first global and detailed route
==========================================

1 Global route
==============

Global routing on M2 to M7, with capacities reduced by 25% and the
trunk on M6 and M7, ended with 3,985 tracks over the reduced capacity on
3,837 gcell edges, all within free tracks, and 2.0% of the die above
what detailed routing can fill. M6 was the fullest layer at 45%, from
the read OR-buses over the bank rows. The first fill stopped the stage,
because fill of RVT alone cannot fill rows beside LVT cells. Fill now
comes in all three threshold voltages.

2 Timing on global routes
=========================

The worst setup path at SS ran through the bank read data into the
compare register::

    u_log_store.release_rdata[179]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1248.8 1376.9 -128.1 (VIOLATED)
    u_log_store.compare_rdata[179]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1235.7 1356.3 -120.6 (VIOLATED)

Repair on the global routes brought the worst setup slack to -2.0 ps
and the worst hold slack to +6.1 ps, within the 20 ps that the stage
allows before detailed routing.

3 Detailed route
================

Detailed routing on M2 to M7 ended with no violation and no antenna
fault. On extracted wires the setup slack was met and one shift hold
end failed by 2.2 ps::

    u_capture.beat_data[125]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  492.2  489.9   -2.2 (VIOLATED)

The design area was 31,635 um2 (56%). That end was left to the ECO
stage.
