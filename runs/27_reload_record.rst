.. ==============================================================
.. 27_reload_record.rst
.. Routed reload change and its record sign-off
.. ==============================================================

==================================================
Run 27: reload change and record sign-off
==================================================

1 Run
=====

Run 27 is the reload change of release 2.1 with the connections of the
implementation plan, section 13 (commit 55b7105 for the layout, with the
bench patch of commit 683083f), built with ``make eco21-layout`` and 8
threads on release 2.0's final database. Both configurations were then
signed off with ``--record`` side by side on 7 threads each, which
wrote the figures of ``anchovy_wlb_2_1`` and ``anchovy_wlb_2_1_1200``
into ``runs/signoff.csv``. The final DEF has the checksum
19757f71f34c63691b5aebd5f6052501.

The layout steps printed the lines below::

    ECO changed nets 15, tapped nets 2
    held 61318 nets as special nets, 17 nets to route
    router violations: 0 on changed nets, 5 between held nets, 2 between the parts of a tapped net
    spliced 17 routed nets
    wns max 0.0
    worst slack min 15.0

The five markers between held nets are end-of-line and minimum-area
markers of the scratch copy, where patches of held wires become special
wires of even width; the held wires themselves are taken unchanged from
release 2.0. The two markers between the parts of a tapped net are the
branch meeting its own net's via on the chosen pin. The changed nets,
from ``build/eco21/final/reports/change_nets.txt``::

    net                           um   length by layer (um)
    _21507_                     46.4   M2 1.4 M3 3.9 M4 41.1
    _21511_                      7.5   M2 0.5 M3 4.8 M4 2.2
    net9070                     61.9   M2 0.9 M3 9.3 M4 51.7
    net16152                    21.8   M2 1.7 M3 11.6 M4 8.5
    net19947                     3.4   M2 0.3 M3 1.0 M4 2.1
    eco_prdata0_d               27.7   M2 0.4 M3 3.5 M4 23.8
    eco_pending_d               23.0   M2 0.0 M3 6.4 M4 16.7
    _21485_ (branch kept)       74.3   M2 5.5 M3 10.9 M4 12.9 M5 10.9 M6 34.2
    net15424 (branch kept)      70.6   M2 3.3 M3 5.4 M4 12.3 M5 9.4 M6 40.1

The project's own timing of the change's endpoints at 1,200 MHz with its
extracted wires (``build/eco21/final/reports/change_setup.txt`` and
``change_hold.txt``) is given in the plan, section 13.3; the flow's
slew report is empty.

2 Result
========

Both configurations passed every check of the layout, the decks, the
timing, the logic and the bench, and failed only ``coverage`` and
``mutants``, whose extra bench, the test-mode bench of release 2.0,
still read ``ID`` as 0x574C4201::

    PASS  frozen       16 of 16 items passed, 494 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 886 s
    PASS  slack        48 of 48 items passed, 892 s
    PASS  equiv        6 of 6 items passed, 2225 s
    ERROR coverage     1 of 2 items passed, 2517 s
            error run: run seed=1 of test_mode_tb does not pass: BENCH FAIL at 616.000 ns: read of 0x000 gave 0x574c4202, expected 0x574c4201
    PASS  bench        18 of 18 items passed, 2560 s
    PASS  gatesim      24 of 24 items passed, 4168 s
    PASS  drc          3 of 3 items passed, 4658 s
    SIGNOFF FAIL anchovy_wlb_2_1_1200 (not signed off): 27 passed; failed: coverage, mutants; not applicable: antenna, rebuilt, levels, faults, record

The test-mode bench is now patched with the rest (``eco/reload_id.patch``)
and each configuration names its own copy, so release 2.0's
configurations keep the old one. The figures that were recorded are
listed in the table below; both configurations reported 0 cells added,
removed, resized or moved and 17 nets rerouted.

=========================  ============  ============
Figure                     1,200 MHz     1,066 MHz
=========================  ============  ============
Setup slack                +14.3 ps      +68.1 ps
Hold slack                 +15.1 ps      +15.1 ps
IR drop, VDD and VSS       2.07%, 2.24%  1.83%, 1.99%
Power                      144.7 mW      128.1 mW
Wire length                961,757 um    961,757 um
=========================  ============  ============

Every figure equals release 2.0's (run 25) apart from the wire length,
which grew by 141 um. The bench gave 2 cycles per beat and 5 cycles from
a west beat to the first east flit at both periods, and the gate-level
runs passed on the change's netlist and on the synthesized netlist with
the change. The two sign-offs ran side by side and took 76 and 78
minutes, about twice a single run; their memory peaked at 32 GB
together. The trunk report of the change's database equals release
2.0's (CLK_CORE 322.8 ps and 41.7 ps, window 6.6 ps, CLK_LRX 188.0 ps
and 9.6 ps, 0 targets missed), and the own checks passed on it, with
the link gate check on the patched bench (12 runs).

3 Hold buffers of release 2.0
=============================

Run 24 put 1,225 hold buffers into release 2.0, mostly on the SRAM
inputs. The hold paths of the 54 address inputs of the nine SRAMs were
reported on release 2.0's final database at FF with its extracted wires
(the project's own timing, ``report_checks -path_delay min``). Every
one has the SRAM view's library hold time of 50.0 ps. The SRAM clock pin
is reached 7.7 to 41.6 ps (28.3 ps on average) after the launching
register's clock pin, and the reconvergence credit takes back 19.0 ps on
average, with 8 ps of uncertainty on top. The register's clock to output
and the inverter before the macro give about 58 ps, so the paths were
short by about 20 ps and carry 1.7 buffers on average (up to 4); the
worst address input now has 30.0 ps of slack. A path of bank 3 reads::

    161.5 ^ u_log_store.g_bank[3].bank_addr[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    198.1 ^ u_log_store.g_bank[3].bank_addr[0]$_DFF_P_/QN
    234.2 ^ hold35081/Y (BUFx2_ASAP7_75t_R)     (three hold buffers)
    256.9 v u_log_store.g_bank[3].u_bank.u_ram/addr_in[0] (fakeram7_256x256)
    187.7 ^ u_log_store.g_bank[3].u_bank.u_ram/clk
    -18.8   clock reconvergence pessimism
     50.0   library hold time
     30.0   slack (MET)

So the cause is the SRAM view's hold of 50 ps, which the kit's
typical-only view gives at every corner, and, for about 9 ps, the
later clock of the macros, which sit on other leaf buffers than the
registers that drive them. The next base layer would put the bank
registers that drive the SRAM inputs on their macro's leaf buffers and
place one delay cell per input at placement for the rest of the 50 ps,
rather than repair hold after extraction.
