.. ==============================================================
.. 24_record.rst
.. Hold on extracted wires and the record sign-off
.. ==============================================================

==================================================
Run 24: record sign-off of both grades
==================================================

1 Run
=====

Run 24 is the layout of run 23 with the ECO stage repairing hold on
extracted wires (commit 09043eb). It was built with ``make signoff
SIGNOFF_OPTIONS=--record`` and 8 threads in the working build folder,
which wrote the figures of ``anchovy_wlb`` and ``anchovy_wlb_1200``
into ``runs/signoff.csv``. The layout up to the route was that of run
23 (route DEF 7f84df51864c1e2f637d0664f0b50344 in both), and a build in
a second folder gave the same final DEF
(0df8573724e5764d26c7816d30c5d32e).

The ECO stage printed the lines below::

    before the ECO: setup 11.5 ps, hold 2.5 ps, 0 clock pads to remove, 0 slew or load misses
    [INFO RSZ-0032] Inserted 1225 hold buffers.
    after the ECO: setup 11.4 ps, hold 15.0 ps

Most of the buffers stand on the SRAMs' write data and control inputs,
whose pins all lie on the left edge of each macro.

2 Result
========

The 1,066 MHz configuration ended with SIGNOFF PASS::

    SIGNOFF PASS anchovy_wlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1,200 MHz configuration failed only its frozen check, whose start
was missing::

    error run: frozen.start: there is no file build/release/1.1/build/eco/final/anchovy_wlb.def
    SIGNOFF FAIL anchovy_wlb_1200 (not signed off): 28 passed; failed: frozen; ...

The release rebuild had taken a new copy of commit fabda33 and then
skipped the build, because ``git archive`` gives the files the
commit's date and the rebuilt DEFs looked newer than the copy. The copy
is now taken again only when the commit in its stamp differs. ``make
release-defs`` then rebuilt release 1.1 with both checksums in 4
minutes, and ``--only frozen`` passed its four items (ports, pins, pin
order and outline, 0 changes each). Every other item of both
configurations passed, with the figures of the table below.

===============================  ==================  ==================
Figure                           1,200 MHz           1,066 MHz
===============================  ==================  ==================
Setup, worst (S)                 +14.3 ps            +68.1 ps
Hold, worst (S)                  +15.1 ps            +15.1 ps
Power at TT (S)                  144.7 mW            128.1 mW
SRAM power (S)                   106.1 mW            93.8 mW
IR drop VDD, VSS (S)             2.07%, 2.24%        1.83%, 1.99%
Mutants, own bench (S)           29 of 30, 18 of 20  30 of 30, 18 of 20
Bench, gate-level runs (S)       pass, pass          pass, pass
===============================  ==================  ==================

The worst setup path at 1,200 MHz was ``s_axi_wvalid`` into
``u_capture.beat_data[65]``, and the worst hold path lay inside the
capture region (``u_capture.captured[0][0]`` to ``[0][1]``, FF). The
1,066 MHz run noted that the design description names
``constraints/func.sdc`` as the flow's constraints while its mode reads
``constraints/func_1066.sdc``, which is intended.

The project's own checks, the trunk report and the model check gave the
lines below::

    PASS gating_share 95.7% of 7432 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 11.5% of 58423 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS enable_depth 1 logic gates at most from the valids to u_capture_gate.u_icg/ENA (at most 3)
    PASS link_gate 12 runs
    PASS model_check 124 rows within limits        (1,200 MHz)
    PASS model_check 124 rows within limits        (1,066 MHz)
    CLK_CORE insertion 322.8 ps, skew 41.7 ps, trunk window 6.6 ps, CLK_LRX 188.0 ps and 9.6 ps, 0 targets missed

The final netlist was proved equivalent to the RTL. The placed spare
groups are shown below, highlighted on the final layout.

.. image:: img/spares_2_0.png
   :width: 600

3 Not checked
=============

The views of this run were labelled run 23 and were not kept. Rows of
the former ECO configuration were dropped from ``runs/signoff.csv``.
