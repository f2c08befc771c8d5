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
``tb/bench.f``, and runs once for each line of ``tb/runs.txt``. A second
build for measurement only adds the gate monitor of section 1.5.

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
``tb/gate_monitor.sv``              Open cycles of each clock gate, measuring build only
``model/anchovy_wlb_model_pkg.sv``  Reference model
==================================  =======================================================

1.1 Clocks, resets and sampling
-------------------------------

CLK_CORE takes its period from ``+period_ns``, which sign-off sets to
0.833 ns in the 1,200 MHz configuration and to 0.938 ns in the 1,066 MHz
one. CLK_LRX has the same nominal period with a phase offset and an
offset in ppm (``+lrx_ppm``, positive when faster). Its edges are placed on
an absolute time grid, because an offset of 100 ppm is below the 1 ps
resolution of a single period and would otherwise be lost. CLK_LRX can be
stopped. PCLK runs at 10 ns. SCAN_CLK, ``test_mode`` and ``scan_en`` stay
low, because scan is checked by its own shift simulation.

Every reset in the tests is held for the specification's minimum of
500 ns, apart from the domain that follows 1 us later in a staggered
power-up. Inputs are driven on falling edges and outputs are sampled on
rising edges, so a netlist with zero-delay clock buffers sees the same
stimulus as the RTL. No output is judged before a reset has acted, so the
runs also hold from a random start state. The two ``powerup`` runs start
every register at a random value (``+verilator+rand+reset+2``), and the
sign-off's own gate-level runs start each run from three random states
and from all ones.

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
burst must receive. It takes the bank count from the define
``LOG_BANKS``, which the design's top reads for its own default, and
places each record by the master's capture count since the core reset
(section 3.10). A zero syndrome with odd parity is a single error in
the overall parity bit (record bit 255), so the model counts that record
as corrected and keeps bits 254 to 0. The encoder and the CRC were
checked against an independent computation, and every single-bit error
of a record, bit 255 included, was seen to correct and every double
error to be caught.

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
4.1, 9.1   A record only while fewer than 32 x ``LOG_BANKS`` records of its
           master are unreleased
4.5        Release only of the next write of a master in tag order, after the
           local match and the partner's confirmation, with the record's fields
2.3        ``m_axi_awvalid`` and ``m_axi_wvalid`` rise together, hold until
           their own handshake, ``awlen`` 0, INCR, no lock, ``wlast`` 1
4.5        At most 32 releases outstanding
4.6, 5.6   West B in order per ID, after the memory B of the last beat, with
           its response, SLVERR for an exclusive burst
6          No record, no link up, no ready and no new release while frozen
6, 8.1     ``fault`` stays high until a core reset, also over an APB reset
6, 7.1     ``FAULT_INFO`` valid for mismatch, timeout and uncorrectable
           causes only, and then naming the record's master and tag
8.2        Ports low in reset from the second edge after the reset falls,
           ``m_axi_bready`` high out of reset
8.2, 8.3   ``s_axi_awready``, ``s_axi_wready`` and ``m_axi_bready`` rise in
           the same cycle after a core reset
2.5, 8.2   ``apb_pready`` low in APB reset, high within 64 cycles otherwise
8.3        ``apb_pready`` low on the first two PCLK edges after the APB reset
           input rises
=========  ====================================================================

A registered output can change only on a clock edge, so the rules for
ports in reset are applied from the second rising edge after the reset
input falls. The cycle in which the synchronized core reset ends cannot
be seen directly, but from that cycle on the empty address queue, the
empty holding register and the B channel must all be ready. The three
ready outputs therefore mark it together, and one that rises alone is a
port active in reset or a port not ready out of reset.

1.5 Open share of the clock gates
---------------------------------

The open share of a regional clock gate is the share of CLK_CORE cycles
in which the gate passes the clock in function, that is with
``enable`` high and ``test_enable`` low before the rising edge. It is
counted by ``tb/gate_monitor.sv``, which is bound to the ``clock_gate``
module and reads only those two pins of each instance (``u_capture_gate``,
one ``g_bank_gate`` for each pair of banks, ``u_link_gate`` and
``u_retire_gate``). The sign-off's bench does not contain it, because
the bench must stay outside the design, so its logs print that the
share was not measured. ``make bench-gates`` builds the bench with the
monitor, runs the two measuring runs and writes
``build/bench/gate_share.txt``. It fails when a run has no
``BENCH PASS`` or a gate has no figure, which its bad input
(``make bench-gates-fails``, a log without the link gate) shows.

Two windows are counted. The idle window is 6,000 cycles of the run
``+test=powerup +seed=11``, after both SoCs have left reset, the link is
up and every credit has been granted, with no AXI traffic. The workload
window is the traffic of ``+test=workload +seed=1``, from the first
burst until every record has been released and answered. The bench
prints one line for each gate and window at the end of the run, in the
format below (window, gate, open cycles, cycles, percent)::

    GATE_SHARE idle     u_link_gate                     6000      6000  100.00

2 Runs
======

The twelve runs and what each one checks are listed in the table below.
Each run line in ``tb/runs.txt`` is given ``+period_ns`` last by sign-off.
The bench is that of release 1.1: the bench of release 1.0 with the
cases of the APB start change, the APB transfers on the first four PCLK
edges after an APB reset (apb and resets runs), the configuration copy
after an APB reset (timeout run) and the readout at the freeze and over
a core reset (faults run).

=============================  ==================================================================
Run                            Checks
=============================  ==================================================================
``+test=workload``             200,000 beats of random bursts from all eight masters at full
                               rate, random masters and so bank conflicts, partner 30 ns behind
                               in an order shuffled within 32 records, CLK_LRX 100 ppm fast.
                               Prints ``FIGURE cycles_per_beat``, fails above 2.02.
``+test=latency``              Idle block with credits held, one single-beat write at a time
                               from every master with AW and W together, W before AW and AW
                               before W. Each must give flit A 4 or 5 cycles after presentation.
                               Prints ``FIGURE beat_to_flit_cycles`` (worst).
``+test=bursts``               INCR, WRAP and FIXED bursts of sizes 1 to 16 bytes from every
                               master, unaligned INCR and 256-beat narrow bursts, memory and B
                               backpressure, pair gaps. Single-bit errors in partner records are
                               corrected. 400 single beats of one master at full rate. Two
                               masters interleaved here, one after the other at the partner.
                               One master fills its share of the log (section 3.10).
``+test=order``                Master A writes n records, then master B, and the partner sees
                               B first. n = 63 completes with the partner ahead and behind.
                               n = 64 sends exactly 64 records, releases none and ends in the
                               timeout fault within its microsecond.
``+test=faults``               Exclusive bursts among ordinary traffic, with SLVERR behind an
                               earlier write of the same ID. Then one case each, with FAULT,
                               FAULT_INFO, freeze and completion of sent releases: mismatch,
                               CRC error, double error, record tag out of sequence, memory
                               error response (its west B still goes out), confirmation out of
                               sequence, broken pair, credit beyond 64, record without a free
                               hold entry. The broken pair is repeated with LOG_ADDR writes set
                               up on each PCLK edge near the rise of ``fault`` and with core
                               resets after and during a readout (section 2.4). A partner
                               record with only its parity bit inverted must be released with
                               no fault (section 3.11).
``+test=timeout``              1 us at the real PRESCALE (local record never confirmed), which
                               a TIMEOUT write after an APB reset copies into the core. For
                               each of the eight masters a partner record never captured here,
                               with a 1 or 2 us timeout, after 5, 12, 1, 33, 7, 20, 2 and 260
                               matched records of masters 0 to 7. ``FAULT_INFO`` must give
                               exactly that master and its count as the tag. 64 us at the reset
                               value of TIMEOUT, which a PRESCALE write after an APB reset
                               copies into the core, with a 32-cycle microsecond, and three
                               records captured together and released at 3, 6 and 9 us with a
                               4 us timeout, which must fault between 4 and 5 us. A local and
                               a partner record of master 7 at PRESCALE 0, 1 and 2 with a
                               31 us timeout, each after a core reset (section 3.11). 8,000
                               single-beat records of all masters at PRESCALE 19 with a
                               64 us timeout, which must leave at one every two cycles with
                               no fault (section 3.12).
``+test=apb``                  Reset value of every register, read-write fields, reserved bits,
                               ignored address bits, unlisted addresses, writes to read-only
                               registers, counts of every master, log readout while frozen,
                               with 16 unreleased records across the last bank and the end of
                               a master's share past its 512th record (section 3.10), refused
                               bank numbers, rows of another master, PSLVERR cases, APB reset
                               while frozen, core state reads during a core reset. APB
                               transfers set up on each of the first four PCLK edges after an
                               APB reset, and one held across it (section 2.1).
``+test=resets``               APB reset, link receive reset and core reset each alone in
                               mid-traffic, an access in the first cycle after each, all resets
                               together at 500 ns with one pair in the quiet time (not taken)
                               and one after it. Resets swept across the crossings, as listed
                               in section 2.1. The early APB transfers of the apb run with
                               writes flowing.
``+test=link``                 Power-up with CLK_LRX stopped through a core reset, then a core
                               reset with it still stopped, then started. Partner leaving reset
                               1 us late with a write in the first cycle here. This SoC reset
                               2 us before the partner. This SoC reset alone while the idle
                               partner grants its credits, which must end with no fault.
                               Partner reset alone after captures.
``+test=stress``               Partner ahead without limit, CLK_LRX 150 ppm slow with 15% idle
                               cycles between pairs, W before AW on a quarter of the bursts,
                               gaps between beats, memory ready 60%, latency up to 150 cycles,
                               B ready 60%, exclusive bursts.
``+test=powerup``              Every register random at the start. All three resets released
``+seed=11``                   together at exactly 500 ns, a write presented as the core reset
``+verilator+rand+reset+2``    rises and an APB read set up on the fourth PCLK edge after the
                               APB reset rises, reset values, link up, then 6,000 idle cycles
                               (the idle window of section 1.5) and traffic.
``+test=powerup``              As above, but the core and link receive resets are released at
``+reset_order=core``          500 ns and the APB reset 1 us later, so the core leaves its
``+seed=12``                   minimum reset from a random state while the APB side is still in
``+verilator+rand+reset+2``    reset.
=============================  ==================================================================

2.1 Reset cases
---------------

The reset cases of the interface specification, section 8, are covered
as listed in the table below. Each reset is held for 500 ns unless
stated otherwise. A sweep places the reset at every offset of one
transfer, counted from the edge given, and ends at the first offset at
which the transfer had already completed, so it follows the length of
the handshake in the design (the counts are those of the last run).

==========================================  =============  =================================================
Case                                        Run            How
==========================================  =============  =================================================
Core reset alone in mid-traffic             ``resets``     Partner reset 250 ns later, then no fault, link
                                                           up, traffic and counts
Link receive reset alone in mid-traffic     ``resets``     Link fault within 200 ns, sent releases complete
APB reset alone in mid-traffic              ``resets``     Registers at reset values, the core keeps its
                                                           1 us timeout
APB reset alone, then a write of            ``timeout``    PRESCALE 31 before the reset and TIMEOUT 0
``TIMEOUT`` or ``PRESCALE``                                after it must time out after 1 us at the
                                                           reset value of PRESCALE. TIMEOUT 0 before and
                                                           PRESCALE 31 after must time out after 64
                                                           microseconds of 32 cycles
Access after the core reset                 ``resets``,    Write presented as the input rises, taken by the
                                            ``powerup``,   fifth CLK_CORE edge
                                            ``link``
Access after the APB reset                  ``resets``,    Read with its setup phase on the fourth PCLK
                                            ``powerup``    edge after the input rises
Access set up on PCLK edge 1, 2, 3 or 4     ``apb``,       A read and a write on each edge, with the
after the APB reset                         ``resets``     outcomes listed below
Access right after an early one             ``apb``,       No idle cycle after the cases on edges 1 and 2
                                            ``resets``
Transfer held across an APB reset           ``apb``,       Reset asserted a quarter PCLK cycle after the
                                            ``resets``     setup edge, held 500 ns
Access after the link receive reset         ``resets``     Pair in the first CLK_LRX cycle after all resets,
                                                           dropped in the quiet time, next pair taken
Each reset alone at 500 ns                  ``resets``     The three mid-traffic cases above
All resets together at 500 ns               ``resets``     With the pairs of the quiet time
Together at 500 ns from a random start      ``powerup``    All registers random at time 0
Core and link receive resets at 500 ns      ``powerup``    APB reset released 1 us later
from a random start, APB reset held         core order
APB reset at 500 ns from a random start,    none           ``make bench-random-starts`` only (section 3.3)
core reset held
Core reset in a record pair crossing to     ``resets``     10 CLK_CORE cycles after the partner's pair
the core
Core reset in a link fault crossing to the  ``resets``     8 offsets, 2 to 16 CLK_CORE cycles after a
fault line                                                 broken pair
Core reset in a configuration write         ``resets``     Every CLK_CORE cycle from the access phase, 16
crossing to the core                                       cycles. Then a timeout set through the handshake
                                                           must act
Core reset in a STATUS read crossing from   ``resets``     Every CLK_CORE cycle from the access phase, 49
the core                                                   cycles. The read must end within 64 PCLK cycles
                                                           with the running or the in-reset value
Core reset after a completed log readout    ``faults``     First freeze of section 2.4
Core reset during a log readout             ``faults``     Second freeze of section 2.4
APB reset in a configuration write          ``resets``     6 PCLK cycles from the setup phase
APB reset in a STATUS read                  ``resets``     Every PCLK cycle from the setup phase, 6 cycles
Link receive reset in a record pair         ``resets``     12 CLK_LRX cycles from flit A. Link cause only,
crossing to the core                                       no mismatch or uncorrectable record
==========================================  =============  =================================================

The APB cases on the first four edges after an APB reset (the early
cases) release the reset a quarter PCLK cycle after a rising edge, so
that the edges after it are counted without a race.
Before each reset, ``TIMEOUT``, ``MASTER_SEL`` and, in the apb run,
``PRESCALE`` are written with values other than their reset values. A
read must then give the reset value and a write must be read back. The
transfers and their expected outcomes are listed in the table below.

====  =================================================  ==============================================
Edge  Read, then at once                                 Write, then at once
====  =================================================  ==============================================
1     ``TIMEOUT`` 0x3F, ``STATUS`` running               ``TIMEOUT`` 0x11, ``TIMEOUT`` read 0x11
2     ``PRESCALE`` 0x429, ``TIMEOUT`` 0x3F               ``MASTER_SEL`` 5, ``MASTER_SEL`` read 5
3     ``ID`` 0x574C4201                                  ``TIMEOUT`` 0x13
4     ``STATUS`` running                                 ``MASTER_SEL`` 6
====  =================================================  ==============================================

No transfer may return PSLVERR, including the ``STATUS`` reads of the
running core (all bits in the apb run, bits 3 to 0 under traffic). A
transfer set up on edge 1 or 2 must get ``apb_pready`` within 64 cycles
counted from the third edge after the input rises, and the scoreboard
holds ``apb_pready`` low on the first two edges in every run. The held
transfer is a write of 0x2A to ``TIMEOUT`` in the apb run, which must
be read back, and a read of ``TIMEOUT`` in the resets run, which must
give 0x3F. It must not get ``apb_pready`` on any edge at which the reset
input is low, from the first edge after the fall on, and its 64 cycles
count from the third edge after the rise. In the resets run every
master keeps writing, and a record must leave during each APB reset.
``PRESCALE`` is not written there, because a new time base would end
the epoch checks.

The link receive reset cannot be held at its minimum from a random start
on its own, because the core reset also asserts it, and a link receive
reset alone while the core runs is a link fault by definition.

In the two configuration cases the first access after the APB reset is
set up on the fourth PCLK edge, so that they do not rest on the early
cases above. Each write of ``TIMEOUT`` or ``PRESCALE`` copies both
registers into the core, and the value that the core receives is judged
from the time of the timeout fault. A copy that left the core's other
value in place would fault after 1 us of 32 cycles in both cases.

2.2 Review findings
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
                                     starts are sign-off's gate-level runs of these same runs
                                     and the two ``powerup`` runs (section 2.1).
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

2.3 Cases of the second review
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

2.4 Log readout at the freeze
-----------------------------

The core freezes up to four PCLK cycles before ``fault`` rises, and only
the rise is seen at the ports. The faults run therefore counts PCLK
edges from the first edge that samples ``fault`` high, so that edges -4
to 1 are the first six edges after the earliest possible freeze. Before
each broken pair, one record is written and released. ``LOG_ADDR``
writes of that record's bank and row then follow each other without an
idle cycle, each refused one followed by a ``LOG_STATUS`` read, and the
chain ends with the first write that starts a readout. The pair is
broken 8 PCLK cycles after the chain starts at the first freeze and one
cycle later at each next one, until a write has been set up on every
edge from -4 to 1, with eight freezes at most. The expected outcome of
each write is listed in the table below.

=========================================  ======================================================
Write                                      Outcome
=========================================  ======================================================
Completed before ``fault`` rises           ``apb_pslverr``, and ``LOG_STATUS`` then reads 0
Set up before the rise, completed at or    Either of the other two outcomes
after it
Set up at or after the rise                No ``apb_pslverr``, data valid within 64 reads and
                                           ``LOG_DATA0`` to ``LOG_DATA7`` equal to the record
=========================================  ======================================================

At the first freeze the readout completes, and the core is then reset
alone for 500 ns. ``LOG_STATUS`` must still read 0x1 and the data must
be unchanged. At the second freeze the core reset input falls in the
first CLK_CORE cycle after the edge that completes the accepted write,
before any PCLK edge at which the readout could show data valid, and is
held for 500 ns. ``LOG_STATUS`` and ``LOG_DATA0`` to ``LOG_DATA7`` must
then read 0. The partner is reset with the core in both cases, and every
freeze starts from all resets together, so no readout is left from the
previous one.

3 Results
=========

3.1 Runs
--------

The runs are made by the sign-off command in Verilator 5.046
(``--binary --timing`` with a 1ns/1ps timescale), built from the RTL
file list, the cell and macro models and ``tb/bench.f``, with
``+period_ns=0.938``. In the run of commit e6ac621, which holds the
link gate's enable
(``signoff run signoff/anchovy_wlb.toml --only lock,design,bench,coverage,mutants``),
all twelve runs passed, with ``cycles_per_beat`` 2.000 (goal 2.0) and
``beat_to_flit_cycles`` 5 (goal 6). The twelve runs took 14.1 s
together, of which 9.2 s were the workload, on a machine shared with
other jobs. Coverage of the design's own bench was 98.5% of lines and
98.6% of branches. The same bench on the RTL before the link gate's
enable gave the same figures in 17.6 s.

The scoreboard allows one flit B after the edge at which a core reset
is seen, because a pair whose flit A had left is completed (interface
specification, section 8.2). Before the first reset has ended any flit
B is allowed there, since gate-level runs start from random states in
which the framer may hold an open pair. Pairs received in the quiet
time after a core reset (section 4.3) are not counted as taken. Before
the quiet time was added, the bring-up rule failed in the message model
with credits in flight at a reset, and the old design failed every run
of this bench once the quiet time was specified.

3.2 Mutants
-----------

The sign-off's mutants check was run with its default draw on commit
d772855, before the changes of this section, on the same bench with
them and the RTL before the link gate's enable (a working state that
is not a commit of the history), and on commit e6ac621, which adds the link gate's enable and its
receive filter to the RTL. Its figures for the design's own bench are
compared in the table below. The bars are 26 of 30 over all modules and
14 of 20 in control logic. Mutant numbers belong to the draw of each
run, and the RTL change of commit e6ac621 moved part of the draw.

===============================  ================  ================  ================
Figure                           Commit d772855    New bench only    Commit e6ac621
===============================  ================  ================  ================
Caught over all modules          28 of 30 (93.3%)  29 of 30 (96.7%)  30 of 30 (100%)
Caught in control logic          18 of 20 (90.0%)  19 of 20 (95.0%)  18 of 20 (90.0%)
Survivors                        28, 109           none              106
Caught by the test-mode bench    20, 99            20, 99            99
only
===============================  ================  ================  ================

The two survivors of commit d772855 were reported as follows::

    survivor 28 (all): rtl/compare.sv:117: bit 2 of a constant inverted in
        'taken[m]', in the logic of u_compare.taken_count
    survivor 109 (control): rtl/retire.sv:493: u_retire.bready_q stuck at 1

With the new bench they fail in the first run that meets them, as
follows::

    28, test=timeout,seed=6:  BENCH FAIL at 23952.500 ns: FAULT_INFO 0x80000054,
                              expected master 4 tag 7
    109, test=latency,seed=2: BENCH FAIL at 1003.191 ns: ready outputs left core
                              reset apart: awready 0 wready 0 bready 1

Mutant 28 gives one master the compare count of the master four
numbers away, and the tag that ``FAULT_INFO`` reports for a hold-buffer
timeout is taken from that count. The timeout run had a single
hold-buffer timeout, of master 6 with tag 0 after three records of
master 2, and the mutant changes master 4. The run now times out a
partner record of every master after matched records whose counts all
differ (section 2).

Mutant 109 holds the B ready register at 1, so ``m_axi_bready`` follows
the synchronized core reset alone. The specification has no case in
which the block holds BREADY low outside a core reset (sections 2.3 and
8.2), so no port sequence gives the two designs a different transfer.
They differ only in the last cycle of the synchronized reset, in which
the mutant already raises BREADY while ``s_axi_awready`` and
``s_axi_wready`` are still low. That cycle is still in reset by the
specification, because out of reset the empty queue and holding
register must be ready, so the mutant drives a port that is active in
reset. The scoreboard rule of section 1.4 sees this at every core
reset, and the first run that has one fails.

The draw of commit e6ac621 keeps mutant 28 and no longer holds the
BREADY mutant. Both were applied by hand to a copy of that RTL and run
in the project's simulator, and both fail as above (``test=timeout``
and ``test=latency``).

Mutant 106 of commit e6ac621 survives::

    survivor 106 (control): rtl/link_rx.sv:139: u_link_rx.fresh_q stuck at 0
        in '~fresh_q', in the logic of u_link_rx.pair_news

It makes the receive filter write every good pair into the receive
FIFO. The filter changes nothing at the ports (implementation plan,
section 5.2), only the cycle in which a pair that arrives while the link
gate is closed is taken, two cycles later and within the 26 cycles of
the interface specification, section 4.3. No port sequence can
therefore tell the mutant from the design, and it stays a survivor (see
section 4). Its effect is on power. With the mutant applied by hand to
a copy of the RTL, the idle run of the measuring build gives the link
gate an open share of 100.00% instead of 1.50%.

Mutants 20 and 99 of the first two draws and 99 of the third are in
the clock and reset paths of test mode, which this bench keeps low, and
are caught only by the test-mode bench. The ``lock`` check failed on
commit d772855 and the working state, which did not yet hold the locked limits
of the frozen outline, and passed on commit e6ac621.

3.3 Random starts
-----------------

``make bench-random-starts`` runs the ``powerup`` test in all three
reset orders (``together``, ``core`` and ``apb``) from random starts 1
to 4 of every register, in the project's simulator. With the RTL
before the link gate's enable and on commit e6ac621 all twelve passed. The order ``apb`` holds the core reset
1 us after the APB reset has ended at its minimum, with the core-state
registers read as in reset. By hand, the ``powerup`` runs of
``tb/runs.txt`` and the ``resets`` run also passed on the synthesized
netlist of commit e6ac621 (``tools/sim_netlist.sh`` with the kit's cell
models), and the order ``apb`` there from random starts 1 to 3. The
sign-off's own gate-level check was not run on this branch.

3.4 Open share of the clock gates
---------------------------------

The open share of each regional gate from ``make bench-gates`` is
listed in the table below, for the idle window (6,000 cycles of
``+test=powerup +seed=11``) and the workload window (400,136 cycles of
``+test=workload +seed=1``). The first two columns are the RTL
before the link gate's enable, with its constant enable, and commit
e6ac621 has the enable formed from the link region's work.

==============================  ==========  ==========  ==========  ==========
Gate                            Idle        Workload    Idle        Workload
                                old RTL     old RTL     e6ac621     e6ac621
==============================  ==========  ==========  ==========  ==========
``u_capture_gate``              0.00%       99.97%      0.00%       99.97%
``g_bank_gate[0].u_bank_gate``  0.00%       58.62%      0.00%       58.62%
``g_bank_gate[1].u_bank_gate``  0.00%       58.65%      0.00%       58.65%
``g_bank_gate[2].u_bank_gate``  0.00%       58.61%      0.00%       58.61%
``g_bank_gate[3].u_bank_gate``  0.00%       58.69%      0.00%       58.69%
``u_link_gate``                 100.00%     100.00%     1.50%       100.00%
``u_retire_gate``               0.90%       99.98%      0.90%       99.98%
==============================  ==========  ==========  ==========  ==========

With the new enable the link gate is open in 90 of the 6,000 idle
cycles, and in 400,119 of the 400,136 workload cycles, which rounds to
100.00%. The retire gate opens in 54 idle cycles.

3.5 APB transfers from the first PCLK edge
------------------------------------------

The early APB cases of section 2.1 were run in the project's simulator
on the RTL of release 1.0, which predates the rule of the interface
specification, section 8.3, that a transfer may be set up on the first
or second PCLK edge after the APB reset rises. The apb and resets runs
each failed with 12 errors. Transfers set up on the third and fourth
edge complete there, but those set up on the first and second edge and
the held transfer never get ``apb_pready``, and a write that is lost
leaves its register at the reset value. The first lines of the apb run
were::

    BENCH FAIL at 16637.500 ns: APB read of 0x010 set up on edge 1 after the APB
        reset: pready low for more than 64 cycles from edge 3
    BENCH FAIL at 16642.500 ns: APB read 0x010 set up on edge 1 after the APB reset
        gave 0x00000000 error 0, expected 0x0000003f error 0 (mask 0xffffffff)
    BENCH FAIL at 18017.500 ns: APB write of 0x010 set up on edge 1 after the APB
        reset: pready low for more than 64 cycles from edge 3
    BENCH FAIL at 18042.500 ns: APB read 0x010 right after an early transfer gave
        0x0000003f error 0, expected 0x00000011 error 0 (mask 0xffffffff)

With an APB register block changed to follow section 8.3, all twelve
runs passed in the project's simulator and in the sign-off's bench
(``signoff run signoff/anchovy_wlb.toml --only design,bench``). In its
Verilator build the twelve runs took 13.8 s together, against 12.0 s
without the new cases, of which the apb run took 0.2 s and the resets
run 2.9 s. The edge after the APB reset on which each transfer got
``apb_pready`` is compared in the table below. The apb and resets runs
gave the same edges, and "none" is a transfer that the requester ended
after 64 cycles.

==========================================  ===========  =============
Transfer                                    Release 1.0  Changed block
==========================================  ===========  =============
Read set up on edge 1, then ``STATUS``      none, 74     4, 10
Write set up on edge 1, then its read       none, 70     5, 7
Read set up on edge 2, then ``TIMEOUT``     none, 70     4, 6
Write set up on edge 2, then its read       none, 70     4, 6
Read set up on edge 3                       4            4
Write set up on edge 3                      5            5
``STATUS`` read set up on edge 4            9            9
Write set up on edge 4                      5            5
Write held across the reset (apb run)       none         5
Read held across the reset (resets run)     none         4
==========================================  ===========  =============

3.6 Configuration copy and readout at the freeze
------------------------------------------------

The configuration cases of section 2.1 and the readout cases of section
2.4 passed in the project's simulator both on the RTL of release 1.0
and with the changed APB register block of section 3.5. On release 1.0
the faults and timeout runs pass, and the apb and resets runs still fail
with the 12 errors of section 3.5. With the changed block all twelve
runs passed in the sign-off's bench.

The two register blocks gave the same setup edges in the project's
simulator, and the changed block gave them again in the sign-off's
build. They are listed in the table below, counted from the rise of
``fault``. A refused write completes on
the edge after its setup phase and a started one an edge later, so both
blocks refuse the write set up on edge -1, which completes with
``fault`` high.

======  ===========  ========================  =============
Freeze  Pair broken  Refused writes set up on  Started write
======  ===========  ========================  =============
1       cycle 8      -11, -7, -3               1
2       cycle 9      -12, -8, -4               0
3       cycle 10     -13, -9, -5, -1           3
4       cycle 11     -14, -10, -6, -2          2
======  ===========  ========================  =============

The run times in the sign-off's Verilator build are compared in the
table below. The workload run, which the new cases do not touch, gives
most of the difference in the total, and it is the spread of a machine
shared with other jobs.

==============  =================  =================
Run             Before             After
==============  =================  =================
``faults``      19 us, 0.18 s      25 us, 0.25 s
``timeout``     55 us, 0.54 s      56 us, 0.58 s
``workload``    378 us, 6.61 s     378 us, 7.18 s
All twelve      10.6 s             11.3 s
==============  =================  =================

3.7 Release 2.0 at both grades
------------------------------

The bench is that of release 1.1, locked, and takes the grade from
``+period_ns``. The sign-off ran all twelve runs on the RTL and, in its
gate-level check, on the routed netlist of release 2.0 from random
starts, once at 0.833 ns (``signoff/anchovy_wlb_1200.toml``) and once at
0.938 ns (``signoff/anchovy_wlb.toml``). Every run passed at both
periods, with 2 cycles per beat and 5 cycles from a west beat to the
first east flit, and the design's own bench reached 98.5% of the lines
and 98.6% of the branches (run 24).

The mutants check draws the same 50 mutants at both grades, since the
draw depends on the RTL only, but the bench's timing follows the period.
At 0.938 ns the design's own bench caught 30 of 30 over all modules and
18 of 20 in control logic. At 0.833 ns it caught 29 of 30 and 18 of
20. Mutant 27 survives at 0.833 ns only::

    survivor 27 (all): rtl/retire.sv:565: u_retire.table_alloc stuck at 1 as the
        condition of 'if (table_alloc) begin', in the logic of u_retire.table_done

The mutant writes the done bit of the entry at the response table's
tail in every cycle. That entry is free unless the table is full, when
the tail is the head, so the mutant clears the done bit of the oldest
write while it waits for the west B channel, and its B never leaves.
The stress run catches it at 0.938 ns but not at 0.833 ns, at which
its traffic, timed partly in ns, no longer meets a full table with the
oldest write waiting for the west B channel. A run that fills the table while ``s_axi_bready`` is
held low, with the oldest entry's memory B in, and then raises
``s_axi_bready`` would catch it at either period. The bench is locked,
so the mutant is listed in ``tb/pending`` with that run. Mutant 106
survives at both periods (section 3.2).

3.8 Release 2.1: reload and ID
------------------------------

Release 2.1 patches the bench with its RTL and model (``eco/reload_id.patch``),
so the locked bench of release 2.0 stays as it is. The sign-off allows
twelve runs, so the new cases run inside two of the twelve: the ``apb``
run goes on with the reload cases after its own, and the ``stress`` run
with the held response table. The model holds ``ID``, the APB registers
and every value that the core's copy may hold through writes, APB resets
(no reload) and core resets (reload), and the scoreboard checks every
read of ``ID``, ``TIMEOUT`` and ``PRESCALE`` and the epoch of every record
against it. The cases are listed in the table below, each at 0.833 ns
and at 0.938 ns.

=====================================  ==================================================
Case                                   Check
=====================================  ==================================================
Core reset alone in mid-traffic at     Record epochs after the reset and a timeout in the
500 ns, ``PRESCALE`` 0x4AF and         model's window, with no write after the reset
``TIMEOUT`` written before
``TIMEOUT`` or ``PRESCALE`` write on   The value that the core runs on afterwards, from the
each ``pclk`` edge from 3 before to 8  timeout that follows
after ``rst_core_n`` rises
Core reset during a copy in flight     A timeout after the reset at the written value
Second core reset on each edge 1 to 8  One copy after the last reset
after the first ends
APB and core resets together and in    The core's copy is one of the outcomes of the
either order, APB reset on edges -1    interface specification, section 7.4
to 8 after the core reset
Timeout after a core reset with        The fault between 16 and 17 us of 1,200-cycle
``PRESCALE`` 0x4AF                     microseconds (section 6.1)
``ID``                                 0x574C4202 before, during and after a core reset
Response table filled with             Every burst gets its west B in order per ID after
``s_axi_bready`` low and the oldest    ``s_axi_bready`` rises
entry's memory B in
=====================================  ==================================================

On the RTL of release 2.0 the new cases fail, with 67 errors at 0.833 ns
and 66 at 0.938 ns before they were folded into the twelve runs: the
``ID`` reads, the epochs and timeouts after a core reset, and the
timeouts after a copy in flight or a second reset. The write sweeps and
the reset orders pass on release 2.0 too, since it already carries a
write's pending copy over a core reset. On a copy of the RTL with
mutant 27 of release 2.0 planted by hand, the response case fails at
both periods (20 errors, 44 bursts with one answered), where the stress
run alone misses it. The reload window itself is not visible at the
ports: the APB reset sweep shows the copy taken between 2.5 and 3.5
``pclk`` cycles after ``rst_core_n`` rises, inside the bound of section
7.4. No record can be captured inside the window, since capture waits
for credits, so that case of the specification is not simulated.

The mutants check of the patched copy at 0.833 ns (the CI run on commit
683083f) caught 30 of 30 over all modules and 18 of 20 in control logic
with the design's own bench. Mutant 27 of release 2.0's draw is now
caught by the stress run, in its held response table case. Mutant 106
survives as before, and mutant 99 is caught only by the test-mode bench.
The locked bench of release 2.0 is unchanged, so ``tb/pending`` keeps
its row for mutant 27. The bench's checks of the reload window take the
copy as landed by the reload's own probes with a loose margin; a bench
that checks the window of section 7.4 edge by edge was not part of the
release run.

3.9 Release 3.0: local clock gates
----------------------------------

Release 3.0 takes the bench, its pending list and the model of release
2.1 as they are, and the RTL of release 2.1 with the reload change
folded in and the local clock gates of the power recovery added. An
assertion in the top (``reload_window``) runs in every bench run and
fails the run if a record is captured while the reload after a core
reset is pending, that is, until the core has taken the copy or the APB
side holds none to send. Every run passed with it at both periods
(run 31), and it fired in the ``resets`` run on a design that builds
records without a credit (``make check-reload-window-fails``).

The local gates are checked in shift by a test-mode bench of their own
(``tests/local_gate_shift_tb.sv``, ``make check-local-gates``), which
counts the SCAN_CLK edges below each of the 16 gates with every enable
low: 16 of 16 with ``scan_en`` high and none with it low. With the macro
gates' test enable tied low it fails for every bank. In function the
gates are exercised by every bench run, and the scan shift check on the
final netlist shifts all 16 chains through them.

The mutants check of release 3.0 at 0.833 ns (run 31) caught 29 of 30
over all modules and 19 of 20 in control logic. Mutant 18 of its draw,
slot 0's gate clock inverted, survives: slot 0 then loads on the
falling edge of its push cycle, when the write data already hold the
pushed pair, which zero-delay simulation cannot tell from the rising
edge. It is listed in ``tb/pending``. Mutant 106 survives as before.

3.10 Six-bank derivative
------------------------

The derivative is the same RTL built with ``LOG_BANKS`` = 6. The
design's top takes the default of its parameter from the define
``LOG_BANKS``, and the model and the bench read the same define, with 8
when it is not defined, so nothing overrides a parameter. The sign-off
builds the bench once for each configuration with the defines of its
design description: 8 in ``design.json`` and ``design_1200.json``, 6 in
``design_log6.json`` and ``design_log6_1200.json``. The make targets of
the bench write the count of ``CONFIG`` into ``log_banks.svh`` in their
own build folder (``build/bench`` or ``build/bench_log6``) and give it
as the first source. The twelve runs keep their plusargs at both counts.

The changes to the bench are listed in the table below. At eight banks
every run, plusarg and check of release 3.0 is kept, and the refused
bank numbers of the apb run now run from 8 to 15 instead of 8 and 15
alone.

=========================  ===========  ===========================================================
Change                     Run          Check
=========================  ===========  ===========================================================
Bank count                 all          ``LOG_BANKS`` from the define, 32 x ``LOG_BANKS`` records
                                        for each master
``HWCFG``                  apb,         0x00204000 with the bank count in bits 3 to 0
                           powerup
Place of a record          apb,         Bank (m + i) mod ``LOG_BANKS`` at row m x 32 + i div
                           faults       ``LOG_BANKS``, with i the master's capture count since the
                                        core reset modulo 32 x ``LOG_BANKS``, never the tag. A
                                        readout is compared with the last record placed there
Log space                  all          A record is sent only while fewer than 32 x ``LOG_BANKS``
                                        records of its master are unreleased. An exclusive record
                                        counts as released as soon as it could be
Full share                 bursts       With the partner's confirmations held, master 3 sends
                                        exactly 32 x ``LOG_BANKS`` records and then holds its beat
                                        (``s_axi_wready`` low) with no release, until the
                                        confirmations resume
Held records               apb          Master 4 writes up to record 570 (506 at eight banks), then
                                        16 records held unreleased, each read out at the freeze
Refused banks              apb          ``LOG_ADDR`` with every bank number from ``LOG_BANKS`` to
                                        15 after a completed readout: ``apb_pslverr``, and
                                        ``LOG_ADDR``, ``LOG_STATUS`` (0x1) and ``LOG_DATA0`` to
                                        ``LOG_DATA7`` keep their values
Rows of another master     apb          Every valid bank at row 160 plus the bank (master 5) and
                                        the last bank at row 255, each with data valid and
                                        compared where the model placed a record
Gate table                 bench-gates  One bank gate for each pair of banks
Waits on the model         all          Polled on CLK_CORE edges
=========================  ===========  ===========================================================

The held records start six before the first end of a master's share that
lies past its 512th record. At six banks records 570 to 585 of master 4
are stored in banks 4, 5, 0, 1, 2 and 3 of row 159 and then from bank 4
of row 128 on, so they cross both the wrap from bank 5 to bank 0 and the
return to the master's first row, while their tags 58 to 73 would give
other places. Section 9.2 of the interface specification also says that
the row steps by one after bank 5, which holds only for masters 0 and 6,
whose stripe starts at bank 0. The bench follows the formula of sections
7.3 and 9.2, under which the row steps when the stripe returns to the
master's first bank, and the design agrees with it.

Each new check was seen to fail on a bad input in the project's
simulator at 0.833 ns, as listed in the table below.

=================================  ======  ======  ====================================================
Bad input                          Run     Errors  First failure
=================================  ======  ======  ====================================================
Six-bank bench, eight-bank design  apb     38      ``HWCFG`` 0x00204008, then banks 6 and 7 accepted
                                                   and readouts at other places
Six-bank bench, eight-bank design  bursts  10      Record 192 of master 3 sent with 192 unreleased
Eight-bank bench, six-bank design  apb     59      ``HWCFG`` 0x00204006, then banks 6 and 7 refused
Eight-bank bench, six-bank design  bursts  2       192 records of master 3 sent, 256 expected
Model stepping the row at bank 0   apb     10      Readout of master 4, bank 1 row 130
Model placing by tag               apb     19      Readout of master 4, bank 5 row 140
=================================  ======  ======  ====================================================

The sign-off's simulator evaluates the condition of every ``wait``
statement at each time step, whether or not its task is running. The
waits that read the model's queues, one for each call of the one-write
task, took about a third of the workload run's time in a profile, so
they are now polled on the clock. The sign-off runs of the final bench
are listed in the table below, with the time of the twelve runs together
on a machine shared with other jobs. Before the waits were polled the
six-bank runs at 0.833 ns took 47.7 s, of which the workload took 31.8
s.

==================  ===========  ==========  ===============  ===================  =================
Configuration       Runs passed  Time        Lines, branches  Mutants, all         Mutants, control
==================  ===========  ==========  ===============  ===================  =================
Six banks,          12 of 12     28.9 s      98.8%, 98.9%     29 of 30, 28 by the  19 of 20, 18 by
0.833 ns                                                      own bench            the own bench
Six banks,          12 of 12     26.3 s      not run          not run              not run
0.938 ns
Eight banks,        12 of 12     22.2 s      98.6%, 98.6%     29 of 30, 28 by the  19 of 20, 18 by
0.833 ns                                                      own bench            the own bench
==================  ===========  ==========  ===============  ===================  =================

The coverage figures are those of the design's own bench, which binds at
a release. Both counts draw the same mutants. Mutants 21 and 99, of the
test-mode clock mux and reset synchronizer, are caught only by the
test-mode bench. At six banks mutant 20 (an address bit of bank 0
inverted at every access) was set aside by the sign-off and redrawn.
Mutants 18 and 106 survive at both counts for the reasons of sections
3.9 and 3.2 and are listed in ``tb/pending``. Neither changes a port in
zero-delay simulation. Mutant 18 loads slot 0 half a cycle early with
the same word, before the write pointer shows it to the core, also when
CLK_LRX stops or the link receive reset falls inside the push cycle. The
idle pairs that mutant 106 writes never fill the receive FIFO within the
clock offsets of the specification.

3.11 Parity bit error and timeouts at short microseconds
--------------------------------------------------------

A zero syndrome with odd parity is a single error in bit 255, and the
record is good (interface specification, section 3.1). The faults run
writes ten single-beat records of masters 1 to 7, 0, 1 and 2 once the
link is up. The partner's copy of the sixth (master 6, tag 0) has bit
255 inverted and a CRC formed over the altered record, which is what a
one-bit upset of that bit in the hold buffer leaves. Every record must
be matched, confirmed and released with no fault, and ``FAULT`` must
then read 0.

A record captured or received at time t becomes late between t + T and
t + T + 1 microseconds, and the fault and the stop of capture come no
later than 70 CLK_CORE cycles after t + T + 1 microseconds (interface
specification, section 6.1), at every ``PRESCALE``.
The timeout run writes ``TIMEOUT`` 30 (T = 31 us) and ``PRESCALE`` 0, 1
or 2, and resets the cores of both SoCs with the APB side kept, so that
the reload starts the time base with the written values. At each value
a local record of master 7 that the partner never confirms and a
partner record of master 7 that this SoC never captures must each
freeze the block with the timeout cause and ``FAULT_INFO`` valid with
master 7 and tag 0. On the idle block ``s_axi_awready`` falls only at
the freeze, so its first low sample marks the stop of capture, which
must lie between t + T us and t + (T + 1) us plus
``TIMEOUT_STOP_CYCLES`` (70) cycles. A local record is captured between
the handshake of its beat and its flit, so the window opens T us after
the handshake and closes after the flit. A partner record is received
with its flit B.

On the RTL of commit d6529b8 both cases failed, in the sign-off's bench
at eight and six banks and in the project's simulator::

    BENCH FAIL at 9702.500 ns: partner record master 6 tag 0 with bit 255
        inverted froze the block: FAULT 0x10 FAULT_INFO 0x80000006, expected no fault
    BENCH FAIL at 52214.575 ns: PRESCALE 0, local record of master 7: capture
        still running 98 cycles after the beat, timeout 31 us
    BENCH FAIL at 53143.370 ns: PRESCALE 0, partner record of master 7: capture
        still running 93 cycles after its arrival, timeout 31 us

and likewise at ``PRESCALE`` 1 and 2. On the RTL of commit 75b220c
the stop of capture came as listed in the table below, in CLK_CORE
cycles after the end of the window, at eight banks in the project's
simulator (seed 6).

==========  =======  ===========  ===========
PRESCALE    Record   0.833 ns     0.938 ns
==========  =======  ===========  ===========
0           local    3            10
0           partner  12           9
1           local    7            4
1           partner  16           13
2           local    2            8
2           partner  11           7
==========  =======  ===========  ===========

Each case was seen to fail with a bad input: with
``TIMEOUT_STOP_CYCLES`` at 0 the timeout run failed in four of the six
cases, and with the model's earlier SEC-DED rule the faults run failed
in the parity case. The model was checked on four random records with
every single and double error: all 1,024 single errors were corrected
and all 130,560 double errors caught. The two cases added about 4 s to
the twelve runs of the sign-off's Verilator build (19.1 s in all, on a
shared machine).

The sign-offs of run 46 passed the mutants check at both bank counts,
with 93.3% of the draw and 95% of the control draw caught by the
design's own bench (90% of each in run 45). Three mutants survive.
Mutant 18 is that of section 3.10, and mutant 107 is the former 106 (``u_link_rx.fresh_q`` stuck at 0) under a new number.
Mutant 17 is new: it inverts ``parity_odd`` of the compare's local
syndrome (``rtl/secded_syndrome.sv``, line 31). Under the repaired rule a
clean local record then reads as a single error in bit 255, which is
good and leaves the compared bits unchanged, so only a local record
with an error shows it, and that needs a bit flip inside a log SRAM,
which no port of the design can cause. All three are listed in
``tb/pending``.

3.12 Sustained traffic at a short microsecond
---------------------------------------------

Records leave at one every two cycles at every ``PRESCALE`` (interface
specification, section 4.1), and the timeout is raised only for a record
not released within T (section 6.1). The timeout run writes ``TIMEOUT``
63 (T = 64 us) and ``PRESCALE`` 19 (a microsecond of 20 cycles, 1,280
cycles in all), resets the cores of both SoCs with the APB side kept,
and after the link is up writes 8,000 single-beat records (``AWLEN`` 0,
``AWSIZE`` 4, INCR) of masters drawn at random, as fast as the block
takes them, with AW and W together and ``s_axi_bready`` high. The
partner sends its copy of each record and its confirmation 60 cycles
after this SoC's record reaches it, the round trip of a link of 30
cycles each way, and memory raises its ready signals in 90% of cycles
and answers 2 to 12 cycles after each write. Each cycle the bench takes
the age of the oldest unreleased record of every master from its flit.
The case fails when an age passes 320 cycles (a quarter of the window),
when any fault is raised, or when the block takes the beats at more than
2.02 cycles each; the block must then go idle with ``FAULT`` 0 and the
counts of every master equal.

On the RTL of commit 78a6b86 the case failed in all sixteen runs of
seeds 1 to 8 at eight and six banks, after 445 to 864 records, since
releases fell behind capture::

    BENCH FAIL at 58828.077 ns: PRESCALE 19: a record waited 321 cycles for
        its release after 779 beats, releases fall behind capture

(eight banks, seed 6). On the RTL of
commit 75b220c all sixteen passed at 2.000 cycles per beat; the oldest
record waited 102 to 123 cycles at most at eight banks and 133 to 191
at six. The case adds about 1 s to the timeout run.

4 Limits of the bench
=====================

The bench does not cover the following.

* An uncorrectable error in a log entry at release (case 1 of section
  2.3).
* Receive FIFO overflow as a fault cause. A partner that keeps to the
  protocol cannot fill the FIFO, since the core drains a pair in every
  cycle.
* Scan shift, ``test_mode`` and ``scan_out``, so the mutants of test
  mode (20 and 99 of section 3.2) are caught only by the test-mode
  bench.
* Which other sticky causes follow the first one. After a freeze the
  partner sees link up fall and records age, so the link and timeout bits
  are accepted beside the expected cause.
* The internal freeze time. Detection latency is not specified, so fault
  windows other than the timeout are bounded loosely (400 ns to 1.5 us).
* A timeout read that waits behind releases and bank conflicts. The
  cases of section 3.11 run on an idle block, so the release port's
  turn and the cycles that bank conflicts add to the bound of 70 cycles
  are not driven by a timeout test. The sustained run of section 3.12
  drives the turn but raises no timeout.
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
* ``awsize`` above 4 and ``awburst`` 3, whose result is undefined.
* ``apb_pready`` on the third PCLK edge after the APB reset rises, for a
  transfer set up on the first or second edge. The bench takes it as the
  completion of that transfer, although a transfer started on the third
  edge would complete on the fourth at the earliest.
* The edge of a ``LOG_ADDR`` write at which the design samples
  ``fault``. A write set up before ``fault`` rises and completed after
  it may have either outcome (section 2.4).
* A core reset later in a readout than its first CLK_CORE cycle. The
  ports do not show when a readout completes between two ``LOG_STATUS``
  reads, so such a reset has no single expected result.
* Whether a ``LOG_ADDR`` write refused at the freeze ends a completed
  readout. Every chain of section 2.4 starts with no readout. A write
  refused for its bank number is checked against a completed readout
  (section 3.10).
* The APB-first power-up order from a random start in the sign-off's
  runs. It runs in ``make bench-random-starts`` only, because a bench
  has twelve runs at most.
* Mutant 27 at 0.833 ns (section 3.7), listed in ``tb/pending``.
* Partner and memory latencies in cycles. The sustained rate at
  1,200 MHz rests on credits back within 128 cycles and B responses
  within 64 (interface specification, section 4.3), and a PHY or memory
  whose latency is fixed in ns is not simulated.
* Software that leaves ``PRESCALE`` at its reset value at 1,200 MHz.
  The bench follows the value that it writes, so a timeout at 0.89 of
  its time is not a failure of the bench (interface specification,
  section 7.2).
* The open share of the clock gates at six banks. ``make
  CONFIG=anchovy_wlb_log6 bench-gates`` runs and prints three bank gates,
  but the table script expects the four of the eight-bank block and
  refuses the logs.
* Mutant 106 of commit e6ac621 (section 3.2), which only writes the
  idle pairs that the receive filter would drop. It changes no port
  beyond the latency that the specification leaves open, and shows
  only in the open share of the link gate.
* The open share of the clock gates on a netlist. The netlists have no
  ``clock_gate`` level to bind to, and the sign-off's bench does not
  contain the monitor, so both print that the share was not measured.
