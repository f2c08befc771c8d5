.. ==============================================================
.. checks.rst
.. Project checks beyond sign-off
.. ==============================================================

============================
Anchovy-WLB project checks
============================

1 Checks
========

Anchovy-WLB is signed off by the installed sign-off command in the
``func`` and ``shift`` modes. Targets that the command does not
measure are checked by the project's own scripts: the
share of CLK_CORE flops behind a regional clock gate that can close,
the share of SLVT cells, a scan shift through every chain, a four-state
simulation of the control outputs after reset, the logic depth of the
capture gate's enable, and the link region's gate against the events
that enter the region. The checks are listed
in the table below.

==============  ==========================================  ===================  =================
Check           Target                                      Input                Make target
==============  ==========================================  ===================  =================
gating_share    At least 90% of CLK_CORE flops behind a     Stage DEF            ``check-gating``
                regional clock gate whose enable is driven
                by logic
slvt_share      At most 35% of standard cells in SLVT       Stage DEF            ``check-slvt``
scan_shift      All 16 chains shift at 100 MHz with the     Stage netlist,       ``check-scan``
                length and content of the chain report      chain report
reset_x         No control output unknown after the         Stage netlist        ``check-reset-x``
                resets, starting from X
enable_depth    At most three logic gates from              Stage DEF            ``check-enable-``
                ``s_axi_awvalid`` and ``s_axi_wvalid`` to                        ``depth``
                the capture gate's enable
link_gate       No one-cycle event into the link region     RTL, every bench     ``check-link-gate``
                meets a closed link gate                    run
rst             No docutils error or warning in a tracked   Tracked ``*.rst``    ``check-rst``
                RST file, bad input ``broken_table.rst``
local_gates     Every macro and slot gate passes SCAN_CLK   RTL, test-mode       ``check-local-``
                in shift with ``scan_en`` high and none     bench                ``gates``
                without it, bad input: macro gates
                without the test enable
reload_window   The RTL's assertion that no record is       RTL, ``resets`` run  ``check-reload-``
                captured while the reload is pending fires                       ``window-fails``
                on a capture without a credit (bad input
                only; the assertion runs in every bench
                run)
power_report    Power by class, unit and clock region       Sign-off instance    ``power-report``
                matches the sign-off's class figures, from  table, netlist,
                a workload run that passed at full rate     report
reset_split     No broken pair or CRC error at              RTL of the framer    ``check-reset-``
                ``phy_tx_*`` while the core reset reaches                        ``split``
                the framer's blocks on either side of a
                pair's edges
==============  ==========================================  ===================  =================

``make checks`` runs the first five on a layout stage and ``make
checks-fail`` runs each on its bad input. ``make check-link-gate`` and
``make check-link-gate-fails`` do the same for the link gate, and each
later check has a target of the same name with ``-fails`` for its bad
input. Every check prints one line that starts with ``PASS`` or
``FAIL``, the check name and its figure, and exits non-zero on a
failure. A check that cannot run (missing input, unparsed report line,
crash or time-out) prints ``FAIL`` with a colon after the name and also
exits non-zero.

2 Inputs
========

A check reads the stage that it is given and never falls back to
another one. The variables are listed in the table below.

=================  ===============================================  ======================================
Variable           Default                                          Use
=================  ===============================================  ======================================
``CHECK_STAGE``    ``place``                                        Stage folder under ``build/flow``
``CHECK_DEF``      ``build/flow/$(CHECK_STAGE)/anchovy_wlb.def``    Gating and SLVT shares
``CHECK_NETLIST``  ``build/flow/$(CHECK_STAGE)/anchovy_wlb.v``      Scan and reset simulations
``CHECK_CHAINS``   ``build/flow/place/reports/scan_chains.txt``     Chain lengths for the scan simulation
=================  ===============================================  ======================================

The chains are stitched during placement and no later step reorders
them, so the chain report of placement holds for the routed netlist too.

3 Clock gating share
====================

``scripts/check_gating.tcl`` follows the clock from ``clk_core``
through buffers, inverters and the clock mux, and below the GCLK pin of
every ICG cell that it meets. Each flop is assigned to the gate that its
CLK pin is reached through. Macros are listed but not counted. A gate
input that leads through buffers and inverters to a tie cell is reported
as constant, and a gate whose ENA or SE is tied high never closes. The
target counts only the flops behind gates whose enable is driven by
logic, and the share behind any gate is printed beside it.

The run on the placed netlist of commit 2751b6c gave the flop counts in
the table below.

====================================  ======  ======  =============================
Gate                                  Flops   Macros  Enable
====================================  ======  ======  =============================
``u_capture_gate.u_icg``              1,176   0       Logic
``g_bank_gate[0].u_bank_gate.u_icg``  20      2       Logic
``g_bank_gate[1].u_bank_gate.u_icg``  20      2       Logic
``g_bank_gate[2].u_bank_gate.u_icg``  20      2       Logic
``g_bank_gate[3].u_bank_gate.u_icg``  20      2       Logic
``u_link_gate.u_icg``                 2,148   1       Logic
``u_retire_gate.u_icg``               3,680   0       Logic
No gate                               320     0
Total                                 7,404   9
====================================  ======  ======  =============================

The share is 95.7%. The 320 flops without a gate are the framer's flit
registers and pair phase, the prescaler, the synchronizers of the
receive FIFO and of the APB requests, the link enable and linger
registers, the other enable registers, ``readout_pending``, and the
stages of the core reset synchronizer and ``u_receiver_running``
(implementation plan, section 5.2). Before the link gate got its
enable, the same check gave 66.8%, with 2,445 flops behind the link
gate's constant enable.

4 SLVT share
============

``scripts/check_vt_share.tcl`` counts the standard cells of the DEF by
the suffix of their master (``_R``, ``_L``, ``_SL``). Cells of LEF class
CORE SPACER (fill and decap), CORE WELLTAP (taps) and the macros are
left out. Tie cells are counted. A master without a known suffix stops
the check.

The run on the placed netlist gave the counts in the table below.

=====  ======  =====
Vt     Cells   Share
=====  ======  =====
RVT    38,626  73.8%
LVT    9,013   17.2%
SLVT   4,720   9.0%
Total  52,359
=====  ======  =====

The 7,492 taps and 9 macros were left out. The placed netlist has no
fill or decap cells yet.

5 Scan shift
============

``tests/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high,
runs SCAN_CLK at 10 ns and leaves the functional clocks stopped and the
resets released. Each ``scan_in`` bit changes on the falling edge, and
each ``scan_out`` bit is read on the same edge. Every flop starts
unknown, so the number of rising edges before a chain's output is first
known is its measured length. That length must equal the report's, and
from then on the output must equal the input of that many edges earlier.
SDFH has only a QN output, so a chain of odd length returns the pattern
inverted. A random pattern of the longest chain plus 64 bits is shifted
through all chains at once, which checks at least 65 bits of each.

The netlist runs with the kit's Verilog cell models and the project's
own macro models. The kit models only RVT cells, so
``scripts/gate_cells.tcl`` writes a copy under ``build/checks`` that
repeats each model under its LVT and SLVT names. Flops and latches get
10 ps from clock to output in that copy. A flop behind clock buffers or a
gate then cannot take the new output of a flop on the trunk, whatever
order a simulator gives the zero-delay edges.

The run on the placed netlist gave the results in the table below.

==========  ========  ===============================  ======
Chains      Clock     Flops                            Result
==========  ========  ===============================  ======
0 to 9      CLK_CORE  736 each, 737 in chain 4         Pass
10 to 14    CLK_LRX   552 each, 553 in chains 11, 13   Pass
15          PCLK      75                               Pass
==========  ========  ===============================  ======

All 10,198 scan flops shifted with the reported length and content,
and the four chains of odd length returned the pattern inverted.

6 Reset from X
==============

``tests/reset_x_tb.sv`` starts every flop and memory of the netlist
unknown and drives the stimulus in the table below. All other inputs
are held low, so the design stays idle.

=================  ==============================================
Signal             Stimulus
=================  ==============================================
``clk_core``       0.938 ns from time 0
``clk_lrx``        0.938 ns, a third of a period behind
``pclk``           10 ns
``scan_clk``       Low, with ``test_mode`` and ``scan_en`` low
``rst_*_n``        High at 0 ns, low from 20 ns, released at 520 ns
=================  ==============================================

The resets are held for the minimum of the Anchovy-WLB interface
specification, section 8.3. The control outputs are ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_bready``, ``phy_tx_valid``, ``phy_tx_sof``,
``apb_pready``, ``apb_pslverr`` and ``fault``. Payload that a valid
qualifies, ``m_axi_awlock`` and ``m_axi_wlast`` included, may stay
unknown and is not judged. Every change of a control output is checked
from 40 ns after the release (four PCLK cycles) to 3,000 ns. The run also
fails when no control output is unknown before the reset, since it then
did not start from X.

On the placed netlist all 11 control outputs were unknown before the
reset, all were known at its end and none was unknown after it.

7 Link gate events
==================

``scripts/check_link_gate.sh`` runs every run of ``tb/runs.txt`` on the
RTL with ``tests/link_gate_checks.sv`` bound into the top. The bound
module checks at every CLK_CORE edge outside reset and test mode that
none of the one-cycle events that the link region takes from the
capture and retire regions and from the prescaler (``credit_take``,
``free_valid``, ``hold_read_valid``, the compare and release faults,
``memory_error``, ``scan_take``, ``scan_result_valid``,
``readout_done`` and the tick) is high while ``link_enable_q`` is low,
so that the region's gated clock passes the edge that takes it. Levels
that wait until they are taken, such as a word in the receive FIFO or
an APB request, are not checked, because the region takes them when
the gate opens. The bench itself checks the ports in every run. On
commit 2751b6c every run passed with no event at a closed gate.

7.1 Enable depth
----------------

``scripts/check_enable_depth.tcl`` walks back from the ``ENA`` pin of
``u_capture_gate.u_icg`` through combinational cells to the ports and
counts, for each of ``s_axi_awvalid`` and ``s_axi_wvalid``, the longest
chain of logic gates and of all cells. Buffers, inverters and delay
cells keep the function and are counted only among the cells, since
placement and repair add them on the port nets. Registers end a branch.
On the final layout of run 23 the enable was one logic gate from
either valid.

8 Core reset arrival in the framer
==================================

The core reset synchronizer clears asynchronously, so the synchronized
core reset falls at any point of a CLK_CORE cycle and its net reaches
the framer's flops at different times. A pair whose flit A has left
must still be completed by its flit B (Anchovy-WLB interface
specification, section 8.2).

``scripts/check_reset_split.py`` writes a copy of the framer under
``build/checks/reset_split`` in which every ``always_ff`` block that
reads ``rst_n`` reads its own bit of an added input instead. A register
loaded with ``rst_n`` alone is a copy of the reset, and the blocks that
read a copy keep it, because they all take it at the same edge. A file
without ``always_ff`` blocks, a block that reads neither the reset nor
a copy, a simulator error and a run of more than 120 s stop the check.

``tests/reset_split_tb.sv`` runs the copy with ``clk`` and
``clk_free`` on one 1 ns clock. Its inputs change at random on the
falling edge: a record on three of four pair starts, confirmations,
credits and headers from the partner, and a freeze in one cycle of
sixteen. The trials are given in the table below.

============  ================================================================
Item          Setting
============  ================================================================
Edges         The flit-A edge and the flit-B edge of a pair
Arrival       5 ps before or 5 ps after the edge, for each block on its own
Combinations  Every set of early and late blocks
Pairs         Three for each edge and combination, a later pair each time
Reset         8 cycles, released at a falling edge for every block at once
============  ================================================================

A monitor reads ``phy_tx_*`` in the middle of every cycle. It fails on a
flit A that is not followed by a flit B, a flit B without a flit A, a
CRC that does not match the pair (the testbench forms the CRC serially,
as section 3.2 of the interface specification gives it),
``phy_tx_sof`` without ``phy_tx_valid``, and ``phy_tx_valid`` high from
the third edge after the last block has taken the reset. The check
passes only when every trial has run and at least one reset has arrived
between a flit A and its flit B, so that a completed pair was seen.
``make checks`` and ``make checks-fail`` run the check and its bad input
with the layout checks.

The runs gave the results in the table below.

========================  ======  ======  =========  =======================
Framer                    Blocks  Trials  Completed  Result
========================  ======  ======  =========  =======================
Registered copy, bdff37a  1 of 6  12      6          Pass
Direct reset, d6529b8     5 of 5  192     96         Fail, 24 trials
========================  ======  ======  =========  =======================

The 24 failing trials are the eight combinations of the other three
blocks in each of the three pairs in which the pair phase
(``running_q``, ``flit_b_next_q``) takes the reset before a flit-A edge
and the flit register after it. Flit A then leaves with
``flit_b_next_q`` cleared, and the flit register is cleared at the next
edge. Each run takes less than a second. The testbench also runs in
Verilator 5 (``--binary --timing``) with the same results.

The arrival is split by block only. A split inside one block, such as
between ``valid_q`` and ``sof_q`` or between bits of ``flit_q``, is not
simulated. In the repaired framer only ``rst_q`` reads the reset input,
so no finer split exists there. The metastability of ``rst_q`` when the
reset falls within its setup and hold window is not modelled, and the
release is taken at one edge for every block, as the synchronizer
releases it. Reads of ``rst_n`` outside the ``always_ff`` blocks follow
the port, which falls with the first arrival.

9 Failure cases
===============

Each check was seen to fail on the bad input in the table below, which
``make checks-fail`` repeats. A failure case passes only when the check
prints its own failing figure and names the planted fault.

================  ====================================================  ====================================
Check             Bad input                                             Result
================  ====================================================  ====================================
gating_share      ``tests/cases/ungated_flops.def``, 3 of 5 flops on    FAIL, 0.0%, the three flops reported
                  the bare clock and 2 behind a gate tied open          without a gate
gating_share      ``tests/cases/tied_enable.def``, 4 of 5 flops behind  FAIL, 20.0%, the link gate reported
                  the link gate with its enable tied high               as never closing
link_gate         The top without the retire region's wake term         FAIL, events at a closed gate in
                  (``tests/cases/lost_wake.sed``)                       most runs
slvt_share        ``tests/cases/slvt_heavy.def``, 3 of 6 cells SLVT,    FAIL, 50.0% of 6 cells, tap and
                  with a tap and a decap cell                           decap excluded
scan_shift        Placed netlist with the SI pin of the last flop of    FAIL, chain 3 never known at
                  chain 3 on an open net (``cut_scan_link.tcl``)        ``scan_out``, other chains pass
enable_depth      ``tests/cases/deep_enable.def``, ``s_axi_wvalid``     FAIL, 4 logic gates from
                  through AND, OR, NAND and NOR to the enable           ``s_axi_wvalid``
reset_x           Placed netlist with the port buffer of                FAIL, ``m_axi_awvalid`` unknown at
                  ``m_axi_awvalid`` moved to an open net                560 ns
                  (``undriven_output.tcl``)
reset_split       The framer of commit d6529b8, every register on the   FAIL, 24 of 192 trials, flit A
                  unregistered core reset (``direct_reset.sed``)        without flit B
release 2.0       A three-line DEF in place of release 2.0's final DEF  The checksum is refused
                  (``make release-2.0-fails``)
change's proof    Release 2.0's final netlist against the patched RTL   NOT-EQUIVALENT, first difference at
                  of release 2.1 (``make eco21-equivalence-fails``)     ``apb_prdata[0]``
cell counts       A DEF with three hold cells, one on a macro pin,      Exit 1 with both FAIL lines; exit 2
                  against limits of 2 and 0, and a DEF without nets     (``make cell-counts-fails``)
shift exception   The final netlist with one FIFO read register's SE    FAIL, ``out_data_q[0]`` not on
                  pin moved to ``scan_in[0]``                           scan_en (``make
                                                                        check-shift-exception-fails``)
hold views        An endpoint that the sign-off did not time            Refused (``make
                                                                        hold-view-diff-fails``)
================  ====================================================  ====================================

The two netlist copies are written under ``build/checks/cases`` from the
netlist that ``CHECK_NETLIST`` names.

10 Limits
=========

``make cell-counts`` counts the hold cells (instances named ``hold*``)
and the macro input pins that a hold cell drives on the final DEF,
against 1,302 and 30 for the eight-bank block and 1,253 and 30 for the
derivative. ``make check-shift-exception`` proves on a netlist that
every receive FIFO read register is an SDFH whose SE pin reaches
``scan_en`` through buffers and inverter pairs, and whose Liberty next
state ignores D while SE is 1, which the shift mode's hold exception
rests on.

Both simulations run without delays apart from the 10 ps above, so they
check function and connection only. Shift timing at 100 MHz is judged by
sign-off in the ``shift`` mode. The placed netlist has no clock tree yet,
so the figures above must be taken again on the routed netlist and DEF.
The outline and utilization are given by the sign-off placement figures
(die and core area, width, height and utilization) and have no own
check. Clock insertion delay, skew and trunk latency are given by the
trunk report.

The link gate check takes ``BENCH_ROOT``, a patched copy with its own
``tb/`` and ``model/``, so that it runs the bench of release 2.1 on the
patched RTL (``make eco21-checks``).
