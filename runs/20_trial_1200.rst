.. ==============================================================
.. 20_trial_1200.rst
.. Release 1.1 RTL laid out at 0.833 ns
.. ==============================================================

==================================================
Run 20: trial of the 1,200 MHz grade
==================================================

1 Run
=====

Run 20 took the RTL of release 1.1, with the APB start change folded
into ``rtl/``, through the release flow with CLK_CORE and CLK_LRX at
0.833 ns and nothing else changed (commit 66d7843, ``make place`` and
``make final`` with 8 threads). It answers whether the grade needs a
new pipeline stage. The sign-off's timing, electrical, clock, power and
IR checks were then run on the routed database with the 1,200 MHz
configuration (``--only slack,electrical,clocks,power,ir``). The whole
flow took under five minutes and the sign-off checks 13.

2 Placement
===========

Synthesis at 0.833 ns gave 42,295 cells. Before the placement's setup
repair the worst paths were the capture record's check bits::

    u_capture.record[247]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1081.0 1529.8 -448.7 (VIOLATED)
    u_capture.next_address[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1067.4 1497.3 -429.9 (VIOLATED)

The AW queue head selects the beat address for every record bit, so its
register drove a chain of five slew buffers (331 ps) ahead of the
address mux and the SEC-DED encoder's XOR tree. The repair cloned and
sized that select, and the placed database met every class, with ideal
clocks, scan flops, clock gates, OCV and uncertainty in::

    u_retire.in_flight[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1111.0 1103.6    7.4 (MET)
    u_log_store.release_req_user[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1087.8 1070.4   17.4 (MET)
    u_link_tx.flit_q[128]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1095.0 1077.0   18.0 (MET)

The worst slack of each class of paths, at placement and routed, is
given in the implementation plan, section 12.2. The placed layout is
shown below.

.. image:: img/trial_1200_place.png
   :width: 600

3 Routed database
=================

The clock stage gave a CLK_CORE insertion of 308.0 ps, skew 29.5 ps and
a trunk window of 3.8 ps. The flow's own figures after the route were
setup +25.8 ps and hold +10.5 ps. The sign-off checks ended as follows::

    PASS  electrical   13 of 13 items passed, 119 s
    PASS  slack        48 of 48 items passed, 119 s
    PASS  power        5 of 5 items passed, 569 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  clocks       16 of 16 items passed, 784 s
    figures: power_mw=145.03 period_ns=0.833 setup_slack_ns=0.020995 hold_slack_ns=0.008881

The worst setup path was ``m_axi_wready`` into ``u_retire.in_flight[2]``
(+21.0 ps at SS), an input with 50% of the period outside. The worst
hold path was inside the compare (``u_compare.taken``, +8.9 ps at FF).
The drop was 2.27% on VDD and 1.97% on VSS, with the SRAMs at 10.2 and
4.6 mW, and the power 145.0 mW, of which the SRAMs took 106.1 mW.

The figures against release 1.1 (run 19, 0.938 ns) are given in the
table below.

=======================  ================  ================
Figure                   Run 19 (1,066)    Run 20 (1,200)
=======================  ================  ================
Setup, worst (S)         +40.9 ps          +21.0 ps
Hold at FF (S)           +10.3 ps          +8.9 ps
Power (S)                127.7 mW          145.0 mW
IR drop VDD, VSS (S)     1.75%, 1.97%      2.27%, 1.97%
Synthesized cells        41,479            42,295
Design area              31,561 um2        31,849 um2
=======================  ================  ================

4 Decision
==========

Every class met at placement and on the routed database, so release
2.0 keeps the pipelines of release 1.1 and adds no stage. The grade is
closed by the flow's sizing and threshold swaps (plan, section 12.3).

5 Not checked
=============

The trial ran no bench, function, DRC, LVS or frozen check, and no
trunk report beyond the clock stage's. Its layout has no spare cells.
