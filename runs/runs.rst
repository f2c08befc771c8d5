.. ==============================================================
.. runs.rst
.. Layout runs from the placed database to sign-off
.. ==============================================================

=========================
Anchovy-WLB layout runs
=========================

1 Runs
======

Run 0 is the trial synthesis and placement (``00_trial_place.rst``).
Each later run started from the placed database of ``make place`` (setup slack
+44 ps at SS on ideal clocks, 53,398 cells). Runs 9 to 13 started from
the RTL that closes a pair opened by the power-up state in the first
reset, and run 14 from synthesis of the RTL in which the link region's
gate closes (42,264 cells). The runs are listed in the table below. Setup and hold are the
worst slacks in ps over both modes at SS and FF, on placement estimates
for the clock stage, on extracted wires for the flow's own figures and
from the sign-off run where one was made (runs 6, 7, 8, 10, 11, 15
and 16). Runs 15 and 16 built the same layout from clean checkouts.
Overflow counts routing tracks beyond the free tracks of the global
route. Area is the design area with the macros, and cells are the
placed cells without fill and taps. A dash marks a figure that the run
did not give.

===  ================  =======  =====  ======  ========  ===  ======  ======
Run  Stage reached     WNS      TNS    Hold    Overflow  DRC  Area    Cells
===  ================  =======  =====  ======  ========  ===  ======  ======
0    Placement         +33      0      --      --        --   31,394  52,359
1    Clock tree        --       --     --      --        --   --      --
2    Clock tree        --       --     --      --        --   --      --
3    Clock tree        +21.4    0      +10.1   --        --   --      --
4    Detailed route    0        0      -2.2    0         0    31,635  --
5    Final, GDS        -0.7     -0.7   +10.0   0         0    --      --
6    Sign-off          +31.5    0      +7.4    0         0    31,786  55,618
7    Sign-off          +41.1    0      +3.1    0         0    31,750  --
8    Sign-off          +41.7    0      +8.5    0         0    31,605  54,206
9    Final, GDS        +11.7    0      +0.6    0         0    --      --
10   Sign-off          +54.9    0      +7.8    0         0    31,762  56,049
11   Sign-off          +50.7    0      +9.2    0         0    31,734  55,956
12   Final, GDS        +37.1    0      +8.9    0         0    31,805  56,362
13   Final, GDS        +30.9    0      +3.9    0         0    31,675  55,029
14   Final, GDS        +55.2    0      +7.6    0         0    31,756  55,636
15   Sign-off          +40.6    0      +10.3   0         0    31,561  55,543
16   Release sign-off  +40.6    0      +10.3   0         0    31,561  55,543
17   ECO sign-off      +40.4    0      +10.3   0         0    --      55,506
18   ECO sign-off      +40.9    0      +10.3   0         0    31,561  55,541
19   Release sign-off  +40.9    0      +10.3   0         0    31,561  55,541
===  ================  =======  =====  ======  ========  ===  ======  ======

Runs 17 to 19 are the APB start ECO of release 1.1 on the database of
release 1.0; run 17 failed its electrical checks.

The runs of release 2.0, at the 1,200 MHz grade (0.833 ns), are listed
in the table below in the same way. Setup and hold are the sign-off's
at 1,200 MHz where a sign-off was run, and the flow's own otherwise.

===  ================  =======  =====  ======  ========  ===  ======  ======
Run  Stage reached     WNS      TNS    Hold    Overflow  DRC  Area    Cells
===  ================  =======  =====  ======  ========  ===  ======  ======
20   Sign-off checks   +21.0    0      +8.9    0         0    31,849  --
21   Sign-off          +16.2    0      +9.3    0         0    --      --
22   Sign-off, part    +24.7    0      +0.6    0         0    --      --
23   Sign-off          +19.6    0      +0.1    0         0    --      57,198
24   Record sign-off   +14.3    0      +15.1   0         0    31,960  58,423
25   Release sign-off  +14.3    0      +15.1   0         0    31,960  58,423
===  ================  =======  =====  ======  ========  ===  ======  ======

The runs of release 2.1, the metal-only change on release 2.0's final
database, are listed in the table below in the same way. Area and cells
are those of release 2.0, which the change keeps.

===  ================  =======  =====  ======  ========  ===  ======  ======
Run  Stage reached     WNS      TNS    Hold    Overflow  DRC  Area    Cells
===  ================  =======  =====  ======  ========  ===  ======  ======
26   Sign-off, part    +14.3    0      +15.1   0         0    31,960  58,423
27   Record sign-off   +14.3    0      +15.1   0         0    31,960  58,423
28   Release sign-off  +14.3    0      +15.1   0         0    31,960  58,423
===  ================  =======  =====  ======  ========  ===  ======  ======

Run 26 failed the sign-off's ``electrical`` and ``equiv`` checks on its
last route (the figures are those of run 27's timing; the failed layout
had the same worst paths), and run 27 failed ``coverage`` and
``mutants`` on the unpatched test-mode bench only.

The runs of release 3.0, the new base layer with the local clock gates,
are listed in the table below in the same way. Run 29's slacks are the
flow's own on extracted wires; runs 30 to 32 give the sign-off's.

===  ================  =======  =====  ======  ========  ===  ======  ======
Run  Stage reached     WNS      TNS    Hold    Overflow  DRC  Area    Cells
===  ================  =======  =====  ======  ========  ===  ======  ======
29   Final, flow       +6.0     0      +9.3    --        --   31,676  --
30   Sign-off, part    --       --     --      --        --   31,676  --
31   Record sign-off   +17.0    0      +6.0    --        0    31,678  54,627
32   Release sign-off  +17.0    0      +7.3    --        0    31,678  54,627
33   Release sign-off  +14.0    0      +4.0    --        0    31,678  54,627
===  ================  =======  =====  ======  ========  ===  ======  ======

Run 30 was stopped after the RTL check had failed on the receive FIFO's
slot array, and run 31 failed only the crossing entry of the renamed
slots and the leakage goal. Run 32 failed only the leakage goal, by
5.5 uW after the ECO stage's recovery. Run 33, with the second form of
the recovery on the same route, passed every check and goal in both
configurations (leakage 1.2283 mW), and release 3.0 is signed off on
it.

Run 34 signed off release 3.0's database again with ``--record``. The
runs of release 4.0's six-bank derivative are listed in the table below
in the same way. Run 35's trials stopped in routing (its third trial's
figures are given), and runs 36 to 38 are one layout, whose final DEF
run 37 rebuilt from a clean checkout with the same checksum. Slacks
are the flow's own for runs 35 and 36 and the sign-off's at 1,200 MHz
for run 38.

===  ================  =======  =====  ======  ========  ===  ======  ======
Run  Stage reached     WNS      TNS    Hold    Overflow  DRC  Area    Cells
===  ================  =======  =====  ======  ========  ===  ======  ======
34   Record sign-off   +14.0    0      +4.0    --        0    31,678  54,627
35   Detailed route    0        0      --      169       2    --      --
36   Sign-off, part    +24.8    0      +12.3   0         0    25,738  --
37   Release, part     --       --     --      0         --   25,738  --
38   Release sign-off  +22.2    0      +10.4   0         0    25,738  50,848
===  ================  =======  =====  ======  ========  ===  ======  ======

Run 36's sign-off was stopped after its bench, built for eight banks,
had failed at six; run 37, the release run from a clean checkout, built
both designs, the views and every own check, and its sign-offs were
refused because ``--record`` may not stand beside ``--release``. Run
38, after the derivative's record, passed both release sign-offs.

The runs of release 5.0, the area recovery of both designs in their
slots, are listed in the table below in the same way, each with the
eight-bank block first and the derivative second where both were
built. Runs 39 and 40 measured release 4.0 and placement trials, and
slacks of runs 41 to 43 are the ECO stage's own at 1,200 MHz. Area is
the standard-cell area of ``scripts/cell_counts.py``.

===  ================  =======  =====  ======  ========  ===  ======  ======
Run  Stage reached     WNS      TNS    Hold    Overflow  DRC  Area    Cells
===  ================  =======  =====  ======  ========  ===  ======  ======
39   Counts, views     --       --     --      --        --   7,560   54,627
40   Placement         --       --     --      --        --   --      --
41   Final, flow       -61.2    --     +8.1    0         0    --      --
42   Final, flow       +2.1     --     +9.9    0         0    7,562   54,972
42   Final, flow       +25.7    --     +7.8    0         0    7,199   50,543
43   Final, flow       +16.3    0      +8.2    0         0    7,468   54,278
43   Final, flow       +40.6    0      +7.5    0         0    7,143   49,594
44   Record sign-off   +9.5     0      +9.3    0         0    7,441   54,004
44   Record sign-off   +42.6    0      +6.6    0         0    7,168   49,592
45   Route, flow       --       --     --      --        --   --      --
45   Record sign-off   +11.3    0      +8.4    0         0    7,572   55,269
45   Record sign-off   +31.0    0      +9.4    0         0    7,140   49,312
46   Record sign-off   +9.7     0      +9.9    0         0    7,459   54,264
46   Record sign-off   +24.4    0      +10.3   0         0    7,111   49,334
===  ================  =======  =====  ======  ========  ===  ======  ======

Run 44's slacks are the sign-off's at 1,200 MHz. Its four record
sign-offs failed only release 5.0's own goals, and the eight-bank
routing check at 1,200 MHz, which ended for memory and passed when run
again alone. Run 45 built both designs from the RTL with the three
function repairs in release 5.0's method; its first eight-bank build
stopped at the route stage at -58.6 ps on global routes, and the second
is the recorded one. Its slacks are the sign-off's at 1,200 MHz.
Run 46 built both designs from the RTL whose timeout reads give the
release port seven of every eight slots; its slacks are the sign-off's
at 1,200 MHz, and the eight-bank block missed release 5.0's setup goal
of +10 ps by 0.35 ps.

Run 20 ran the sign-off's timing, electrical, clock, power and IR
checks only, run 22 stopped after timing and electrical, and runs 21
and 23 failed only the record item, which asks for the figures of a new
configuration.

Runs 1 and 2 timed the repair in the shift mode alone, so their slacks
are not given. The global route of every routed run ended with 577 to
5,157 tracks over the capacity reduced by 25%, all within free tracks.

2 Records
=========

The runs that decided something are recorded as follows:

- ``00_trial_place.rst``: first synthesis, ``LOG_BANKS`` and placed
  timing.
- ``01_clock_trunk.rst``: first trunk, fenced capture region and the
  SRAM clock pins.
- ``02_clock_regions.rst``: clock cells inside the fence, SRAMs on their
  gate nets.
- ``03_scan_clock.rst``: both modes in one session, and SCAN_CLK rebuilt
  as three balanced branches.
- ``04_route.rst``: first global and detailed route.
- ``05_eco_scenes.rst``: shift scenes without parasitics in the ECO stage.
- ``06_signoff.rst``: first full sign-off, electrical and configuration
  misses.
- ``07_signoff.rst``: second full sign-off and the drop at the east edge.
- ``08_edge_strip.rst``: clock buffers and M5 straps at the east edge.
- ``09_trunk_rtl.rst``: trunk taps after the RTL change.
- ``10_eco_clock_pads.rst``: clock pads taken out on extracted wires.
- ``11_grid_m5.rst``: denser M5 straps and the last sign-off run.
- ``12_clock_subtrees.rst``: shallower subtrees and padding after the
  tree.
- ``13_gate_drive.rst``: gates on the first tree level and the padding
  margin.
- ``14_link_gate_fences.rst``: the RTL with a closing link gate, and
  tree buffers moved into the fences.
- ``15_closure_signoff.rst``: repair of the static test nets on
  extracted wires, and the sign-off run that recorded the figures.
- ``16_release.rst``: the release run from a clean checkout.
- ``17_eco_first.rst``: first APB start ECO on the release 1.0
  database: slew misses of the copied cones and one unbuffered port.
- ``18_eco_signoff.rst``: the ECO with its repair round, its sign-off
  and what the router moved.
- ``19_release_1_1.rst``: the release 1.1 run from a clean checkout.
- ``20_trial_1200.rst``: the RTL of release 1.1 at 0.833 ns, and the
  decision for no new stage.
- ``21_spares.rst``: the first spare cells and the first full sign-off
  at 1,200 MHz (uncertainty 24.99 ps refused).
- ``22_spares_grades.rst``: spares in every clock domain, a port buffer
  lost in placement and hold lost on detailed routes.
- ``23_port_buffers.rst``: held port buffers and a hold margin of 15 ps;
  hold into the SRAMs at 0.1 ps.
- ``24_record.rst``: hold repaired on extracted wires, and the record
  sign-off of both grades.
- ``25_release_2_0.rst``: the release 2.0 run from a clean checkout.
- ``26_reload_routes.rst``: first routes of the reload change of release
  2.1: pin access among the packed spares, slew misses of weak drivers
  and the undecided syndrome register.
- ``27_reload_record.rst``: the reload change with branches from kept
  wires, its record sign-off and the cause of release 2.0's hold
  buffers.
- ``28_release_2_1.rst``: the release 2.1 run from a clean checkout.
- ``29_local_gates.rst``: the local clock gates of release 3.0 on the
  new base layer: cell, slot tap, CLK_LRX padding and chains stitched by
  gate.
- ``30_slot_memory.rst``: first sign-off of release 3.0, stopped on the
  slot array that the RTL check read as a memory.
- ``31_record_3_0.rst``: record sign-off of release 3.0, power by class,
  and the leakage miss.
- ``32_release_3_0.rst``: the first release 3.0 run from a clean
  checkout, failed on the leakage goal.
- ``33_release_3_0.rst``: the second leakage recovery and the release
  3.0 run from a clean checkout, SIGNOFF PASS.
- ``34_record_3_0_database.rst``: the record sign-off of release 3.0's
  database.
- ``35_derivative_trials.rst``: the derivative's first layouts: the bank
  row's orientation, bank gates on top of their branches and router
  markers.
- ``36_derivative_layout.rst``: the derivative's layout and its first,
  stopped sign-off.
- ``37_38_release_4_0.rst``: the release run of 4.0 from a clean
  checkout, the derivative's record and the release sign-offs.
- ``39_43_area_recovery.rst``: release 4.0's area by stage and the
  hold view differences, placement trials, and the first three layouts
  of the area recovery.
- ``44_record_5_0.rst``: the layouts of release 5.0, their area by
  stage and class and their record sign-offs.
- ``45_repairs.rst``: the layouts of the repaired RTL, their area by
  stage and class and their sign-offs.
- ``46_release_share.rst``: the release port's share at a short
  microsecond, the trials behind it, the layouts of both designs, their
  area by stage and class and their sign-offs.

The routed layout of runs 15 and 16 (M2 to M7) is shown below.

.. image:: img/route.png
   :width: 600

The routed layout of runs 24 and 25 is shown below.

.. image:: img/route_2_0.png
   :width: 600

The change of release 2.1 (run 27) is shown below: the north-east
corner with the changed nets highlighted and the PCLK spare group at
the right.

.. image:: img/change_2_1.png
   :width: 600

The routed layout of release 3.0 (runs 31 and 32) is shown below.

.. image:: img/route_3_0.png
   :width: 600

The routed layout of run 33, the release of 3.0 (the same wires as run
32), is shown below.

.. image:: img/route_3_0_run33.png
   :width: 600
