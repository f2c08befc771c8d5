.. ==============================================================
.. 23_port_buffers.rst
.. Held port buffers and the first clean sign-off
.. ==============================================================

==================================================
Run 23: held port buffers and hold margin
==================================================

1 Run
=====

Run 23 is the layout of run 22 with the port buffers and port nets held
from their insertion on, and hold repaired to 15 ps after the tree
(commit 8884d24). It was built with ``make final`` and 8 threads, and
the 1,200 MHz configuration was run in full. The project's own checks,
the equivalence of the final netlist, the trunk report and the hand-off
views with their model check at both grades were run on it.

2 Result
========

Every check of the sign-off passed but the record item::

    PASS  frozen       4 of 4 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 317 s
    PASS  slack        48 of 48 items passed, 319 s
    PASS  ir           2 of 2 items passed, 1491 s
    PASS  mutants      2 of 2 items passed, 1874 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=144.56 period_ns=0.833 setup_slack_ns=0.019625 hold_slack_ns=0.000135 ...

Every port now has its buffer. The worst hold, +0.1 ps at FF in both
modes, lay on the capture record into a log bank's write data
(``u_capture.record[104]`` to ``g_bank[3]``), which the flow had
repaired to 15 ps on global routes and read at 2.5 ps on its own
extraction. The SRAM input pins are all on the left edge of each macro,
so the write bus nets run long on M4 beside them, and detailed routing
took about 13 ps from their hold. The worst setup was ``m_axi_awready``
into ``u_retire.ax1`` (+19.6 ps at SS).

The project's checks gave the lines below::

    PASS gating_share 95.7% of 7432 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 11.7% of 57198 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS enable_depth 1 logic gates at most from the valids to u_capture_gate.u_icg/ENA (at most 3)
    PASS link_gate 12 runs
    PASS model_check 124 rows within limits

The trunk report met every target: CLK_CORE insertion 322.7 ps, skew
41.7 ps, trunk window 6.6 ps, CLK_LRX 188.0 ps and 9.6 ps. The drop was
2.07% on VDD and 2.24% on VSS, and the final netlist was proved
equivalent to the RTL.

3 Fix
=====

A block with 0.1 ps of hold leaves nothing for the top, whose flat
timing reads hold inside a block a few ps worse. The ECO stage on the
routed database now repairs hold again when it is under 5 ps, on the
extracted parasitics of the route rather than on global-route
estimates, since no wire of the database is new at that point. Run 24
has the fix.
