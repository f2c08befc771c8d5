.. ==============================================================
.. 17_eco_first.rst
.. First APB start ECO and its sign-off
.. ==============================================================

==================================================
Run 17: first APB start ECO
==================================================

1 Run
=====

Run 17 was the first run of the APB start ECO (Anchovy-WLB
implementation plan, section 11) on the final database of release 1.0
(run 16). The patched RTL was synthesized with the project's script
(41,488 cells), the cones of the 39 changed registers were read from it
(445 cells, 374 register leaves and 18 ports) and copied into the
database, 482 cells of the old cones were removed as dead, and the new
cells were placed at the mean of their drivers and loads and legalized
with every old cell locked. The changed nets were routed again by
incremental global and detailed routing. The whole ECO stage took under
two minutes with 8 threads, and its detailed route ended with no
violation. The sign-off configuration of the ECO was then run in full.

2 Failures
==========

The first attempt at the frozen check could not read the start
database, because sign-off's own OpenROAD reads an older database
schema than the layout tool writes::

    ERROR frozen       0 of 1 items passed, 30 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The start is therefore the final DEF of release 1.0, which holds the
same layout. The full run then ended with two failures::

    FAIL  electrical   6 of 13 items passed, 200 s
            fail slew/func/SS: 243 pins over; worst eco_44283_/A 1.187 ns (at most 0.32), eco_44282_/Y 1.182 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[0]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for anchovy_wlb_eco: run once with --record, and commit it

The cones come from a netlist that has no wires, and cells such as the
inverter of ``test_mode`` for the reset bypass (``eco_44282_``), whose
port stands on the south edge and whose loads stand on the north edge,
drove long wires at their synthesized size. The port check failed
because the ECO took a port's signal after its input buffer only where
that buffer was named as the floorplan names it. ``apb_pwdata[0]`` had
kept a hold buffer as its single load, so the new cells were hung on the
port net itself. The record failure is expected for a new configuration.

3 Fix
=====

The ECO stage got a repair round on global routes, with every old cell
held: slew and load of the design with the static test ports free, as
in the route stage, and hold where the new cones miss it. A port's
signal is now taken after its single buffer of any name, and the stage
stops if a port has no single buffer. Run 18 is the ECO with both fixes.

4 Figures
=========

The figures of run 17 are compared with those of release 1.0 (run 16)
in the table below.

=============================  ============  ============
Figure                         Run 16        Run 17
=============================  ============  ============
Setup slack, worst (SS)        +40.6 ps      +40.4 ps
Hold slack, worst (FF)         +10.3 ps      +10.3 ps
Shift setup slack (SS)         4,643 ps      3,804 ps
Slew misses                    0             243 pins
Power of the workload (TT)     127.7 mW      127.7 mW
Placed cells                   55,543        55,506
Cells added, removed           --            445, 482
Nets routed again (sign-off)   --            1,383
Frozen keep list               --            met
=============================  ============  ============

Every other check of the run passed, among them the equivalence of the
ECO netlist with the resynthesized netlist and the testbench on both
netlists.
