.. ==============================================================
.. 45_repairs.rst
.. Layouts of the repaired RTL and their sign-offs
.. ==============================================================

=======================================================
Run 45: layouts of the repaired RTL and their sign-offs
=======================================================

1 Layouts
=========

Run 45 built both designs from synthesis with the RTL of commit
7f5ffff, which repairs three defects, and with release 5.0's method
unchanged:

- SEC-DED: a zero syndrome with odd parity is a single error in bit
  255 and no longer an uncorrectable record (``secded_correct``).
- Timeout: a tick that comes while a scan runs starts the next scan
  once the running one has reached all eight masters, for the local and
  the hold-buffer scans, and a timeout read that waited behind a release
  is issued before the next release (``fault_monitor``, ``retire``).
- Framer: every register takes the core reset from one registered copy
  on the ungated clock (``link_tx``).

No layout input changed after commit 7f5ffff, so the layouts are those
of every later commit. The final DEFs have the checksums
f8f3f2266e2459fc6c3c3c7e6bc08799 (eight banks) and
8f8a07c027b04efdda2582f52d534572 (six banks).

The first build of the eight-bank block stopped at the route stage::

    Error: route.tcl, 64 setup slack on global routes is -58.627899169921875 ps, beyond the limit of -20 ps

The first form of the timeout read's turn masked the release choice
with the scan pick's unreleased compare, and ``in_flight``,
``table_count`` and the bank enables were among the worst endpoints.
The turn became a register that masks the release alone (commit
7f5ffff), and the second build reached -16.4 ps on global routes after
repair, within the limit, and met timing after detailed routing.

Both layouts keep release 4.0's outline, pins and floorplan, which the
``[frozen]`` check confirmed against ``make release-4.0``. That rebuild
repeated the checksums of both designs of release 4.0 on this machine,
the eight-bank block's included.

2 Area by stage and class
=========================

The tables below give the standard-cell area by stage and class in
um2, written by ``make area-stages``, the eight-bank block first.
Against run 44, synthesis gave the eight-bank block 523 more cells and
49.3 um2 more, and the derivative 87 fewer cells and 4.8 um2 less. The
eight-bank placement then took 89.8 um2 more than run 44's, and its
final area is 130.9 um2 above run 44's.

=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2   hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      40,553   5,632.4    0.0       0.0         0.0           0.0    0.0         0.0               0.0  3,005.7          6.4      2,620.3           0          0
place      52,191   7,269.6    0.2     657.0         0.0          59.0   39.2         2.8              87.7  3,766.6          6.4      2,650.7           3          0
clock      53,486   7,487.7   25.3     643.7       146.7          61.1   39.2         2.8             122.5  3,777.7         16.1      2,652.7         332          3
route      55,269   7,613.5  108.8     664.1       146.7          61.1   39.2         2.8             130.5  3,781.3         16.1      2,662.9       1,722         47
final      55,269   7,572.3  108.8     646.1       146.7          61.1   39.2         2.8             123.1  3,781.3         16.1      2,647.2       1,722         47
=========  ======  ========  =====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
stage       cells  area_um2  hold  rebuffer  clock tree  port buffers  spare  scan gates  slew/load repair    flops  clock gates  other logic  hold cells  held pins
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========
synth      39,902   5,561.2   0.0       0.0         0.0           0.0    0.0         0.0               0.0  2,997.1          5.5      2,558.6           0          0
place      47,137   6,891.2   0.1     404.9         0.0          59.1   36.7         2.8              39.4  3,753.4          5.5      2,589.2           1          0
clock      48,437   7,118.6  37.2     406.2       115.6          60.8   36.7         2.8              49.7  3,775.0         14.0      2,620.6         518         36
route      49,312   7,180.5  82.2     414.7       115.6          60.8   36.7         2.8              51.1  3,778.3         14.0      2,624.3       1,291         85
final      49,312   7,139.5  82.2     401.0       115.6          60.8   36.7         2.8              47.3  3,778.3         14.0      2,600.8       1,291         85
=========  ======  ========  ====  ========  ==========  ============  =====  ==========  ================  =======  ===========  ===========  ==========  =========

The floorplan and ECO rows equal the synthesis and final rows and are
left out.

3 Sign-offs
===========

Each configuration was first signed off with ``--record`` on the 26
layout, timing and logic checks, two at a time on 6 or 7 threads, in
36 to 45 minutes each. Every check passed in all four configurations
except the goals, which failed on release 5.0's own goals and on the
bench figures that the run had not measured::

    fail cell_area_um2: 7572.3 (at most 7180)
    fail power_mw: 130.94 (at most 130.53)
    fail leakage_power_mw: 1.2334 (at most 1.2283)
    fail cell_area_um2: 7139.5 (at most 6920)
    fail power_mw: 107.26 (at most 107.24)
    fail leakage_power_mw: 0.9577 (at most 0.9518)

The goals that the layouts miss stand as open rows in ``tb/pending``.
The first try of the full sign-offs stopped at once::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

and the goal rows joined the mutant survivors in ``tb/pending``. Each
configuration was then signed off on every check with ``--record``,
two at a time on 7 or 4 threads, in 68 to 95 minutes, on the sources
of commit b72dc2c, whose RTL, bench and constraints are those of commit
0dd4439. The verdicts were::

    SIGNOFF OPEN anchovy_wlb_1200 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN anchovy_wlb (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN anchovy_wlb_log6_1200 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN anchovy_wlb_log6 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The function checks passed in each configuration: the bench's 12 runs
(18 items), coverage (98.6% to 98.9% of lines and branches), the
gate-level runs on the synthesized and the final
netlist from three random starts and all ones (24 items), and the
mutants with 90% of each draw, with the survivors 17, 18 and 107::

    note: survivor 17 (all): rtl/secded_syndrome.sv:31: u_compare.u_local_syndrome.parity_odd inverted
    note: survivor 18 (all): rtl/clock_gate.sv:13: u_rx_fifo.g_slot[0].u_slot_gate.clk inverted at pin CLK of u_rx_fifo.g_slot[0].u_slot_gate.u_icg
    note: survivor 107 (control): rtl/link_rx.sv:139: u_link_rx.fresh_q stuck at 0 in '~fresh_q', in the logic of u_link_rx.pair_news

Mutant 17 is new with the repaired SEC-DED rule (verification plan,
section 3.11). The goals check listed the open rows::

    fail cell_area_um2: 7572.3 (at most 7180) [open: release 5.0's area goal ...]
    fail power_mw: 130.94 (at most 130.53) [open: release 5.0's goal of release 4.0's power ...]
    fail leakage_power_mw: 1.2334 (at most 1.2283) [open: release 5.0's goal of release 4.0's leakage ...]

The bench figures were 5 cycles from a west beat to the first east flit
and 2.0 cycles a beat. The record wrote the figures of each
configuration to ``runs/signoff.csv``.

The figures of the four sign-offs are listed in the table below.

==========================  ==========  ==========  ==========  ==========
Figure                      Eight,      Eight,      Six,        Six,
                            1,200 MHz   1,066 MHz   1,200 MHz   1,066 MHz
==========================  ==========  ==========  ==========  ==========
Setup slack (ps)            +11.3       +59.8       +31.0       +81.4
Hold slack (ps)             +8.4        +8.4        +9.4        +9.4
Power (mW)                  130.94      115.88      107.26      94.94
Leakage (mW)                1.2334      1.2334      0.9577      0.9577
Cell area (um2)             7,572.3     7,572.3     7,139.5     7,139.5
IR drop, VDD/VSS            2.02/1.80%  1.79/1.59%  1.94/1.83%  1.71/1.61%
==========================  ==========  ==========  ==========  ==========

4 Own checks
============

On both final layouts the trunk report met every target (eight banks:
insertion 313.3 ps, skew 76.8 ps, window 5.2 ps, CLK_LRX 266.5 and 26.3
ps; six banks: 266.4, 54.1, 8.6, 239.9 and 15.0 ps), and ``make checks``
passed (gating 95.7% and 95.7%, SLVT 6.8% and 5.6%, 16 chains shifting,
no control output unknown after reset, enable depth 2, the shift
exception's proof on 273 read registers, and the framer's split reset
check). ``make equivalence-final`` proved both final netlists
equivalent to the RTL. ``make check-link-gate`` passed all twelve runs
at both bank counts. ``make cell-counts`` failed both designs on its
limits::

    FAIL hold cells: 1722 over 1302
    FAIL held macro pins: 47 over 30
    FAIL hold cells: 1291 over 1253
    FAIL held macro pins: 85 over 30

The bench's new cases failed on the RTL of commit d6529b8 (``make
check-link-gate`` with that RTL)::

    BENCH FAIL at 10002.500 ns: partner record master 6 tag 0 with bit 255 inverted froze the block: FAULT 0x10 FAULT_INFO 0x80000006, expected no fault
    BENCH FAIL at 57441.713 ns: PRESCALE 0, local record of master 7: capture still running 79 cycles after the beat, timeout 31 us
    BENCH FAIL at 58407.853 ns: PRESCALE 0, partner record of master 7: capture still running 75 cycles after its arrival, timeout 31 us

and the same for PRESCALE 1 and 2. On the repaired RTL capture stopped
2 to 15 cycles after the end of each window at 0.833 and 0.938 ns,
within the 22 cycles of the interface specification, section 6.1::

    PRESCALE 1, partner record of master 7: capture stopped 79 cycles after its arrival, 15 after the end of its window
    PRESCALE 2, local record of master 7: capture stopped 98 cycles after the beat, 2 after the end of its window

``make check-reset-split-fails`` found 24 broken pairs in 192 trials on
the framer of commit d6529b8, all with the pair phase early and the
flit register late at the flit-A edge, and the repaired framer passed
12 of 12 trials.

The ECO stage's view was not compared with the sign-off's again in
this run.

The pictures of the run are ``img/plan_run45.png``,
``img/plan_log6_run45.png``, ``img/route_run45.png`` and
``img/route_log6_run45.png``.

.. image:: img/route_run45.png
   :width: 600

.. image:: img/route_log6_run45.png
   :width: 600
