.. ==============================================================
.. 26_reload_routes.rst
.. First routes of the reload change of release 2.1
.. ==============================================================

==================================================
Run 26: first routes of the reload change
==================================================

1 Run
=====

Run 26 made the reload change of release 2.1 on release 2.0's final
database (``make eco21-layout``, 8 threads), with the plan of the
Anchovy-WLB implementation plan, section 13, as it stood before the
run: five spares (AND2, INV, OR2, INV, AO22) on the nets ``_21724_``
(~``id_read``), ``net16152`` (~R) and ``net1483`` (~``core_up``), and
the ``ID`` bits at the D pins of ``prdata_q[0]`` and ``prdata_q[1]``. The
database of its last route was then signed off with
``signoff run signoff/anchovy_wlb_2_1_1200.toml --only
logic,layout,decks,timing``. Every attempt failed, and each fed the
next. The run took about 40 minutes of routes and 30 of sign-off.

==  ==========================================  ================================================
#   Change                                      Result
==  ==========================================  ================================================
a   AO22 A1 old next state, A2 tie-high         Short between the AO22's output and the tie-high
                                                net on M2 (one marker after 62 rounds)
b   AO22 A1 and A2 both the old next state      End-of-line keep-out between ``net1483`` and
                                                ``net19947`` at the AO22's pins (three markers)
c   AO22 A1 ~R, A2 ~``core_up``, B1 and B2 old  Clean route; sign-off below
    next state
==  ==========================================  ================================================

2 Result
========

Attempt c routed 14 nets on M2 to M4 with no marker on a changed net.
The sign-off passed ``frozen`` (16 of 16 items: base layers, clock
tree, ports, pins, pin order, outline and every shape on V4 to V8 and
M5 to M9), ``lvs``, ``routing``, ``slack``, ``rtl``, ``crossings`` and
the rest that it reached, and failed two checks::

    ERROR equiv        5 of 6 items passed, 235 s
            error registers: 1 of 10286 registers' next states are undecided: u_compare.s_hold_syndrome[7]
    FAIL  electrical   9 of 13 items passed, 324 s
            fail slew/func/SS: 11 pins over; worst spare_apb_0_ao22x1_0/A2 0.5421 ns (at most 0.32), _53893_/B 0.5418 ns (at most 0.32)

The slew misses were three weak drivers that the change gave a long
wire to the spare group, 19.2 um outside the register block's fence:

==============  ==============  =========  ============
Net             Driver          Wire, um   Slew at SS
==============  ==============  =========  ============
``net1483``     INVxp33         57         542 ps
``_21724_``     NAND2xp5        63         417 ps
``_21524_``     OAI21xp5        54         345 ps
==============  ==============  =========  ============

The undecided register lies in the SEC-DED trees, which the change does
not touch: a new synthesis of the patched RTL shapes them differently
from release 2.0's, against which the layout was built, and the
proof's conflict limit ran out (``patience = 4`` gave the same). The
synthesized netlist of the sign-off is now release 2.0's with the
change's gates (``eco/reload_id.synth``), which the project's proof
shows EQUIVALENT to the patched RTL; with it ``equiv`` passed 6 of 6.

3 Fixes for run 27
==================

The fixes follow the causes. New loads on nets that reach M5 or M6 take
a branch from their kept wires, so a strong driver whose wire already
passes the group can serve: ``core_up`` from the INVx3 of ``_21485_``
(branch from ``_76088_`` B) replaces ``net1483``, and the address-zero
decode ``net15424`` (BUFx2, branch from ``_53788_`` B) with
~(R & read) from the BUFx3 of ``net9070`` rebuilds ~``id_read`` at the
group in place of the NAND2xp5 of ``_21724_``. Bit 1 cannot take its
old next state from the OAI21xp5 50 um away, and an XOR2 at the west end
of the group still read 374 ps. A search over every pin of the bit's
cone found the ``LOG_DATA`` select term ``_21511_``, whose driver stands
beside the group: ANDed with ~``id_read`` it sets bit 1 at an ``ID``
read and changes nothing else. An AO22 used as that AND shorted its
output to a tie net on M3, so a NAND2 and an INV serve. The plan
(section 13) was rewritten with these connections before run 27.
