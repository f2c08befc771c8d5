.. ==============================================================
.. 29_local_gates.rst
.. Local clock gates on the base layer of release 3.0
.. ==============================================================

=====================================================
Run 29: local clock gates on the new base layer
=====================================================

1 Run
=====

Run 29 is the flow of release 3.0 at 0.833 ns from synthesis to the
final database, with the RTL of the power recovery (implementation
plan, section 14: a gate on each log bank's macro clock and one on each
receive FIFO slot), built with ``make final`` and 8 threads in a second
checkout with its own build folder. The clock stage was run six times
while the structure of the local gates was found; each attempt was
stopped at the clock stage, or at the ECO stage for the sixth, as soon
as its hold repair showed the cause. The seventh is the layout of
commit 612ed7d, which run 30 signs off. A whole flow takes about 10
minutes on this machine.

2 Attempts
==========

Synthesis gave 40,039 cells, 2,219 fewer than release 2.0, since the
2,184 slot registers lose their load multiplexers, with the same 10,281
registers and 23 clock gates (7 regional, 8 macro gates, 8 slot gates).
The placement stage ended at -8.8 ps (u_retire, before the tree), as
release 2.0's did at 0.0 ps, and the clock stage's repair closed it.

The attempts of the clock stage are listed in the table below, with
the endpoints that the repair after the tree found in hold and the
hold buffers that it inserted.

=======  =======================================  =========  =======  ==================================================
Attempt  Local gates                              Hold ends  Buffers  Cause and fix
=======  =======================================  =========  =======  ==================================================
a        Wrapper cell ``ICGx2``, each gate's      4,744      7,439    A macro gate took 85 to 91 ps to drive its macro's
         pin left on the leaf the tree builder                        clock pin, and a slot's registers came 150 to 250
         gave it                                                      ps after the rest of CLK_LRX. Local gates take
                                                                      the regional gates' ``ICGx8DC``.
b        ``ICGx8DC``, slot gates at the centre    4,909      --       The slot gates' pins, moved onto the CLK_LRX mux
         of their registers, pins moved up                            output with 135 um of wire each, slowed the whole
                                                                      CLK_LRX tree behind the mux's AO22, and each move
                                                                      moved the next gate's aim. One tap buffer beside
                                                                      the slot gates, and aims taken before any move.
c        Slot tap buffer                          4,459      5,741    The tree builder put the tap on a leaf of
                                                                      CLK_LRX, 94 ps below the mux, and the slot
                                                                      registers still came about 80 ps late. The rest of
                                                                      CLK_LRX is padded to the slot registers.
d        Tap moved up three levels, rest padded   4,416      4,029    The pads went in front of the tap too, so the slot
                                                                      registers moved with them. The tap goes onto the
                                                                      mux output, and the pads in front of every other
                                                                      load.
e        Tap on the mux, rest padded              2,586      3,544    CLK_LRX lined up (slot median 276.6 ps, rest
                                                                      275.3 ps), but 1,627 buffers stood on the slot
                                                                      registers' scan inputs: chains stitched by place
                                                                      hop between slot subtrees up to 28 ps apart. The
                                                                      chains are stitched gate by gate.
f        Chains stitched by gate                  80         242      Done at the clock stage; the ECO stage stopped on
                                                                      a pad it had already destroyed, because it took the
                                                                      macro gates for regional gates and their branch
                                                                      pads for trunk pads. It counts regional gates only.
g        The same with the ECO fix                --         --       Commit 612ed7d, signed off in run 30
=======  =======================================  =========  =======  ==================================================

In attempt e the macro gates' pin search also slowed a pair's
registers by up to 45 ps, where a gate's pin with its 100 um of wire
joined a pad of ``BUFx4``. The search now scores a trial that makes the
pair's latest register later at twice that loss.

3 Result
========

The clock stage of the last attempt printed the lines below
(``build/flow/clock/reports/clock_tree.txt``)::

    trunk_window_ps  3.9
    insertion_ps     315.0
    skew_ps          55.5
    local gate clock_lrx_gate_tap   on the CLK_LRX mux, latest slot register  389.6 before,  284.7 after
    local gate CLK_LRX pads         slot median  267.9  rest of CLK_LRX  265.4
    local gate u_log_store.g_bank[4].u_macro_gate.u_icg   aim 280.1  before 305.3  after 289.8  levels up 1

Four of the eight macro gates moved up one or two levels; the other
four stayed, since every net above them was a pad whose load would have
made the pair's registers later. The ECO stage found nothing to repair
on the extracted wires (``before the ECO: setup 6.0 ps, hold 9.3 ps, 0
clock pads to remove, 0 slew or load misses``).

The trunk report on the final database and its parasitics, at SS,
gave the figures below (``make trunk-report``)::

    trunk window                      7.1 ps  limit   30.0 ps  met
    CLK_CORE insertion              315.1 ps  limit  330.0 ps  met
    CLK_CORE skew                    36.3 ps  limit   80.0 ps  met
    gated flops                      95.7 %   least    90.0 %   met
    CLK_LRX insertion               263.9 ps  limit  350.0 ps  met
    CLK_LRX skew                     24.8 ps  limit   80.0 ps  met

The hold cells of the final netlist are compared with release 2.0's in
the table below. A chain end is a pin that the last hold buffer of a
chain drives.

==============================  ================  ===========
Figure                          Release 2.0       Run 29
==============================  ================  ===========
Hold cells in all               3,391             2,322
Added by the ECO stage          1,225 (run 24)    0
Chain ends at SRAM pins         211               158
Chain ends at slot scan inputs  265               9
Design area of the flow         31,960 um2        31,676 um2
==============================  ================  ===========

The spare groups of the capture, ungated and PCLK registers stand
inside the capture, link and register fences, within 1.5 um of their
places; release 2.0 had them up to 19.2 um outside.

.. image:: img/route_3_0.png
   :width: 600

4 Not checked here
==================

The sign-off, the own checks on the final netlist and the equivalence
proof are run 30's. The macro gates reach the planned 25 ps lead only
where the pin search could move them; the others keep the hold repair.
