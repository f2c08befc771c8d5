.. ==============================================================
.. 22_spares_grades.rst
.. Spares in every domain and a lost port buffer
.. ==============================================================

==================================================
Run 22: spares in every clock domain
==================================================

1 Run
=====

Run 22 took in the review of the grade (Anchovy-WLB design review,
section 1.6): one spare group each in the CLK_LRX and PCLK domains, a
tie-high and a flop with asynchronous set and reset in every group (16
groups of 26 cells, 416 cells, 32 flops), and the setup uncertainty
rounded up. Synthesis ran again for the new uncertainty and gave 42,258
cells. The 1,200 MHz sign-off was started and stopped after its timing
and electrical checks.

2 Result
========

The flow's own hold figure after the route was 0.2 ps, on the west data
inputs, and the sign-off failed an electrical item::

    before the ECO: setup 24.0 ps, hold 0.2 ps, 0 clock pads to remove, 0 slew or load misses
    FAIL  electrical   12 of 13 items passed, 270 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_wready

    shift FF hold: 0.0006 ns, s_axi_wdata[23] to u_capture.beat_data[23]

The timing-driven global placement had removed the input buffer of
``m_axi_wready``, the port of the tightest class, and tied the port to
two restructured gates. The hold of the west data inputs was repaired
to the margin of 10 ps on global routes and lost about 10 ps on
detailed routes, which left 0.6 ps at FF in ``shift``.

3 Fix
=====

The place script now sets ``dont_touch`` on every port buffer and port
net right after the buffers are inserted (scan ports aside, which the
stitching connects later), and hold is repaired to 15 ps. Run 23 has
both.

4 Not checked
=============

The stopped sign-off ran no function, power, IR, DRC or LVS check on
this layout.
