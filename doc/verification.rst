.. ==============================================================
.. verification.rst
.. Testbench, runs and results of Anchovy-WLB
.. ==============================================================

================================
Anchovy-WLB verification plan
================================

1 Testbench
===========

The top-level testbench ``anchovy_wlb_tb`` places the design once, as
``dut``, and surrounds it with the four things it talks to: the tracked
masters on the west port, the memory controller on the east port, the
partner SoC on the PHY and the safety island on APB. A scoreboard watches
every port and judges each output against the reference model and the
rules of the interface specification. The bench reaches no signal inside
the design, overrides no parameter, uses no DPI and writes no files. It is
built from the RTL file list, the kit cell and macro models and
``tb/bench.f``, and runs once for each line of ``tb/runs.txt``.

The parts of the bench are listed in the table below.

==================================  =======================================================
File                                Part
==================================  =======================================================
``tb/anchovy_wlb_tb.sv``            Clocks, resets, the design, the tests and the sequencer
``tb/anchovy_wlb_tb_pkg.sv``        Stimulus items, the shared model instance, reporting
``tb/axi_master.sv``                West AXI4 write master of the eight masters
``tb/memory_model.sv``              East memory controller with delays, reordering, errors
``tb/partner_model.sv``             Partner SoC at the PHY
``tb/apb_driver.sv``                APB3 requester
``tb/scoreboard.sv``                Port monitors and cycle rules
``model/anchovy_wlb_model_pkg.sv``  Reference model
==================================  =======================================================

1.1 Clocks, resets and sampling
-------------------------------

CLK_CORE takes its period from ``+period_ns``, which sign-off sets to
0.938 ns. CLK_LRX has the same nominal period with a phase offset and an
offset in ppm (``+lrx_ppm``, positive when faster). Its edges are placed on
an absolute time grid, because an offset of 100 ppm is below the 1 ps
resolution of a single period and would otherwise be lost. CLK_LRX can be
stopped. PCLK runs at 10 ns. SCAN_CLK, ``test_mode`` and ``scan_en`` stay
low, because scan is checked by its own shift simulation.

Every reset in the tests is held for the specification's minimum of
500 ns. Inputs are driven on falling edges and outputs are sampled on
rising edges, so a netlist with zero-delay clock buffers sees the same
stimulus as the RTL. No output is judged before a reset has acted, so the
runs also hold from a random start state.

1.2 Reference model
-------------------

The reference model holds the specification's data formats and the
expected stream of records, releases and B responses. Its functions build
the beat address for INCR, WRAP and FIXED bursts of every size, the
256-bit record with tag, epoch and discard bit, the SEC-DED code and its
correction, the CRC-16 and the flit pair, and the log bank and row of a
record. The class ``write_model`` takes the west address and data
handshakes in port order and builds the records that the design must send,
in the order that it must send them. It keeps the partner's records and
confirmations as they cross the PHY, decides a match the way the design
must (both copies corrected, bits 199 to 0 equal), and from these gives
the only writes that may be released and the west B response that each
burst must receive. The encoder and the CRC were checked against an
independent computation, and every single-bit error of a record was seen
to correct and every double error to be caught.

1.3 Partner SoC
---------------

The partner follows the link protocol as a peer SoC would. It sends a
pair every second CLK_LRX cycle, optionally with idle cycles between pairs,
sets link up once it has taken a good pair, grants 64 credits one per pair
after it sees link up, and returns a credit for every record of this SoC
that it has matched. It sends its own copy of every write, in tag order
for each master, only while it holds a credit. It confirms a record of
this SoC once it has sent its own record of the same tag and the two agree.

The test sets the partner's lockstep skew (its records follow this SoC's
by a given time, or lead without limit), its cross-master order (shuffled
within windows of 32 records, or a chosen order) and its clock offset.
Faults are injected in its records (one or two flipped bits, a different
data bit, a skipped tag), in its pairs (a flipped CRC bit, a missing
flit B, a credit beyond the 64) and in its confirmations (a tag out of
sequence). It checks what it receives from this SoC: CRC, credits held
never beyond 64, records only with a credit and in tag order, and
confirmations in tag order for records it has sent.

1.4 Rules checked in every cycle
--------------------------------

Besides the record, release and response contents, the scoreboard holds
the design to the cycle rules listed in the table below, each with its
section of the interface specification.

=========  ====================================================================
Section    Rule
=========  ====================================================================
2.4        ``phy_tx_valid`` high in every cycle out of reset, ``phy_tx_sof``
           alternating from flit A
3.2        Good CRC, zero fields when not valid, zero record in a pair without
           one
3.1, 4.3   Records in capture order, tag order per master, SEC-DED good, fields
           exact except the epoch, epoch within its microsecond
4.3        Record only with a credit, credits only after the partner's link up,
           the first 64 one in each pair, never more than 64 plus records
           received
4.3, 6     Link up only after a good pair, within 80 cycles of it, never while
           frozen
4.4        Confirmations in tag order, only for a taken beat with a matching
           partner record
4.1, 5.4   ``s_axi_wready`` low in the cycle after a beat, low while the held
           beat has no address, high while the holding register is empty
4.1        ``s_axi_awready`` low with four bursts queued, high with fewer
4.1        A beat that left the holding register is sent within 6 cycles
4.5        Release only of the next write of a master in tag order, after the
           local match and the partner's confirmation, with the record's fields
2.3        ``m_axi_awvalid`` and ``m_axi_wvalid`` rise together, hold until
           their own handshake, ``awlen`` 0, INCR, no lock, ``wlast`` 1
4.5        At most 32 releases outstanding
4.6, 5.6   West B in order per ID, after the memory B of the last beat, with
           its response, SLVERR for an exclusive burst
6          No record, no link up, no ready and no new release while frozen
6, 8.1     ``fault`` stays high until a core reset, also over an APB reset
8.2        Ports low in reset from the second edge after the reset falls,
           ``m_axi_bready`` high out of reset
2.5, 8.2   ``apb_pready`` low in APB reset, high within 64 cycles otherwise
=========  ====================================================================

A registered output can change only on a clock edge, so the rules for
ports in reset are applied from the second rising edge after the reset
input falls.

2 Runs
======

The ten runs and what each one checks are listed in the table below. Each
run line in ``tb/runs.txt`` is given ``+period_ns`` last by sign-off.

=========================  ==================================================================
Run                        Checks
=========================  ==================================================================
``+test=workload``         200,000 beats of random bursts from all eight masters at full
                           rate, random masters and so bank conflicts, partner 30 ns behind
                           in an order shuffled within 32 records, CLK_LRX 100 ppm fast.
                           Prints ``FIGURE cycles_per_beat``, fails above 2.02.
``+test=latency``          Idle block with credits held, one single-beat write at a time
                           from every master with AW and W together, W before AW and AW
                           before W. Each must give flit A 4 or 5 cycles after presentation.
                           Prints ``FIGURE beat_to_flit_cycles`` (worst).
``+test=bursts``           INCR, WRAP and FIXED bursts of sizes 1 to 16 bytes from every
                           master, unaligned INCR and 256-beat narrow bursts, memory and B
                           backpressure, pair gaps. Single-bit errors in partner records are
                           corrected. 400 single beats of one master at full rate. Two
                           masters interleaved here, one after the other at the partner.
``+test=order``            Master A writes n records, then master B, and the partner sees
                           B first. n = 63 completes with the partner ahead and behind.
                           n = 64 sends exactly 64 records, releases none and ends in the
                           timeout fault within its microsecond.
``+test=faults``           Exclusive bursts among ordinary traffic, with SLVERR behind an
                           earlier write of the same ID. Then one case each, with FAULT,
                           FAULT_INFO, freeze and completion of sent releases: mismatch,
                           CRC error, double error, parity bit error, record tag out of
                           sequence, memory error response (its west B still goes out),
                           confirmation out of sequence, broken pair, credit beyond 64,
                           record without a free hold entry.
``+test=timeout``          1 us at the real PRESCALE (local record never confirmed), 2 us on
                           a partner record never captured here, 64 us at the reset value
                           of TIMEOUT with a 32-cycle microsecond, and three records
                           captured together and released at 3, 6 and 9 us with a 4 us
                           timeout, which must fault between 4 and 5 us.
``+test=apb``              Reset value of every register, read-write fields, reserved bits,
                           ignored address bits, unlisted addresses, writes to read-only
                           registers, counts of every master, log readout while frozen,
                           PSLVERR cases, APB reset while frozen, core state reads during a
                           core reset.
``+test=resets``           APB reset, link receive reset and core reset each alone in
                           mid-traffic, an access in the first cycle after each, all resets
                           together at 500 ns with one pair in the quiet time (not taken)
                           and one after it, core reset in each of 10 cycles of a record
                           pair crossing to the core, core reset in each of 8 cycles of a
                           link fault crossing to the fault line, APB reset in each of 6
                           PCLK cycles of a configuration write.
``+test=link``             Power-up with CLK_LRX stopped through a core reset, then a core
                           reset with it still stopped, then started. Partner leaving reset
                           1 us late with a write in the first cycle here. This SoC reset
                           2 us before the partner. This SoC reset alone while the idle
                           partner grants its credits, which must end with no fault.
                           Partner reset alone after captures.
``+test=stress``           Partner ahead without limit, CLK_LRX 150 ppm slow with 15% idle
                           cycles between pairs, W before AW on a quarter of the bursts,
                           gaps between beats, memory ready 60%, latency up to 150 cycles,
                           B ready 60%, exclusive bursts.
=========================  ==================================================================

2.1 Review findings
-------------------

The design review findings that need a bench run are covered as listed in
the table below.

=======  ==========================  ==============================================================
Finding  Run                         How
=======  ==========================  ==============================================================
R1       ``link``                    The partner leaves reset 1 us late. A write presented in
                                     the first cycle here is held until the credits arrive, then
                                     matched and released.
R2       ``workload``                CLK_LRX runs 100 ppm fast over 400,000 core cycles. The
                                     partner sends 22 pairs more than it receives, five times a
                                     4-pair receive FIFO, and 198,000 records pass.
R3       ``link``                    CLK_LRX stopped from power-up and through a core reset, with
                                     no link up, credit, confirmation or fault until it starts.
R4       all                         Every reset is held for the minimum length. The random
                                     starts are sign-off's gate-level runs of these same runs.
R5       none                        Floorplan finding, checked by the floorplan checks.
R6       ``apb``                     APB reset held 500 ns while frozen, with ``fault`` checked
                                     on every PCLK edge.
R7       ``order``                   Order difference of 63 completes, 64 times out, with the
                                     partner ahead and behind.
R8       ``bursts``                  400 single beats of one master at full rate, and interleaved
                                     masters with another order at the partner.
R9       ``latency``                 AW and W together, W before AW, every master.
R10      ``faults``                  Exclusive burst among ordinary traffic of the same ID.
R11      none                        Clock tree finding, checked by the trunk report.
=======  ==========================  ==============================================================

2.2 Cases of the second review
------------------------------

The six cases of the second review are covered as listed in the table
below.

===  =====================================================  ============  ===========================
No.  Case                                                   Run           Note
===  =====================================================  ============  ===========================
1    Uncorrectable log error at release freezes before the  ``faults``    Covered by the double error
     write                                                                in a hold-buffer record
2    Resets at different times recover                      ``link``      Also ``resets``
3    Sustained rate with random masters and bank conflicts  ``workload``
4    Exclusive SLVERR after an earlier same-ID write        ``faults``
5    Timeout with records released at 3, 6 and 9 us         ``timeout``
6    Order difference 63 completes, 64 times out            ``order``
===  =====================================================  ============  ===========================

Case 1 cannot be reached from the ports. A log entry is written from a
record that the design encodes itself, so a double error in it needs a
bit flip inside the macro. The same decoder is exercised by a double error
in a partner record, which the compare reads back from the hold buffer.

3 Results
=========

The runs are made by the sign-off command in Verilator 5.046
(``--binary --timing`` with a 1ns/1ps timescale), built from the RTL
file list, the cell and macro models and ``tb/bench.f``, with
``+period_ns=0.938``. In the run of commit 2385c21 all ten runs passed,
with ``cycles_per_beat`` 2.000 (goal 2.0) and ``beat_to_flit_cycles`` 5
(goal 6), in 54 s including the build.

The scoreboard allows one flit B after the edge at which a core reset
is seen, because a pair whose flit A had left is completed (interface
specification, section 8.2). Before the first reset has ended any flit
B is allowed there, since gate-level runs start from random states in
which the framer may hold an open pair. Pairs received in the quiet
time after a core reset (section 4.3) are not counted as taken. Before
the quiet time was added, the bring-up rule failed in the message model
with credits in flight at a reset, and the old design failed every run
of this bench once the quiet time was specified.

4 Limits of the bench
=====================

The bench does not cover the following.

* An uncorrectable error in a log entry at release (case 1 above).
* Receive FIFO overflow as a fault cause. A partner that keeps to the
  protocol cannot fill the FIFO, since the core drains a pair in every
  cycle.
* Scan shift, ``test_mode`` and ``scan_out``.
* Which fault causes load a master and tag into ``FAULT_INFO``. The
  specification does not say, so the bench checks master and tag only
  when the valid bit is set, and that no bit outside the fields is set.
* Which other sticky causes follow the first one. After a freeze the
  partner sees link up fall and records age, so the link and timeout bits
  are accepted beside the expected cause.
* The internal freeze time. Detection latency is not specified, so fault
  windows other than the timeout are bounded loosely (400 ns to 1.5 us).
* The depth of the receive FIFO, which the ports do not show. The drift in
  the workload run is stated against the 4 pairs of the implementation
  plan.
* Bank conflicts are reached by random masters, but their effect is seen
  only as timing.
* After a partner link-up loss that returns the design to its state after
  reset (section 6.2), the design sees the partner's link up some cycles
  after the bench does. For the rest of that reset period the credit
  grant checks are relaxed, and the end state (64 credits held, nothing in
  the hold buffer) is read from ``STATUS`` instead.
* A confirmation is accepted once the beat of its record has been taken,
  not only after the record's flit has gone out, since the specification
  orders capture and compare but not the flit.
* A flip of only the overall parity bit is taken as uncorrectable, as
  section 3.1 defines it.
* ``awsize`` above 4 and ``awburst`` 3, whose result is undefined.
