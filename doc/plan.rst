.. ==============================================================
.. plan.rst
.. Specification and implementation plan
.. ==============================================================

=================================
Anchovy-WLB implementation plan
=================================

1 Design
========

Anchovy-WLB is the lockstep write-log bridge of an automotive ADAS SoC
that ships in pairs running identical software. Every write that eight
tracked masters send to memory enters the west AXI4 slave, is logged as
a 256-bit record with SEC-DED and is sent to the partner SoC over the
chip-to-chip PHY. The partner's records return on the recovered clock,
wait in a hold buffer and are matched against the local log by master
and tag. A store leaves through the east AXI4 master only after the
local compare has matched it and the partner has confirmed the same
tag.

The block is the single flat level ``anchovy_wlb`` in ASAP7 at
1,066 MHz, with ``LOG_BANKS`` log banks of ``fakeram7_256x256`` and one
``fakeram7_64x256`` hold buffer. What is seen at the ports and registers
is given in the Anchovy-WLB interface specification, which this plan
does not repeat.

2 Units
=======

The RTL has one module per file. The units are listed in the table
below.

=====================  ========  ==============================================
Module                 Clock     Function
=====================  ========  ==============================================
``capture``            core      AW queue of 4 bursts, one-beat W holding
                                 register, beat address, per-master tag,
                                 record build with SEC-DED encode
``anchovy_wlb``        all       Transit register (one 256-bit stage in the
                                 central channel), clock muxes, reset
                                 synchronizers, regional clock gates
``log_store``          core      Bank wrappers, per-master write, compare and
                                 release pointers, bank arbitration, two read
                                 OR-buses
``link_tx``            core      Link bring-up, credit count, pair framer,
                                 CRC-16, confirmation and credit piggyback
``link_rx``            lrx       Pair assembly and CRC check
``rx_fifo``            lrx/core  Asynchronous FIFO of whole pairs with Gray
                                 pointers, 8 pairs deep
``rx_dispatch``        core      Records to the hold buffer, header events to
                                 the framer, tag sequence checks
``hold_buffer``        core      64 entries in the 64x256 macro, free list and
                                 one linked list per master, arrival epochs,
                                 credit return
``compare``            core      SEC-DED correction of both records, 200-bit
                                 compare, matched and confirmed counts
``retire``             core      Release scheduling, east AXI4 master, table
                                 of 32 outstanding writes, west B responses
``fault_monitor``      core      Microsecond time base, ageing, fault causes,
                                 freeze
``apb_regs``           pclk      Registers, configuration and status
                                 crossings, log readout buffer, fault line
Wrappers               any       ``sram_log_bank``, ``sram_hold``,
                                 ``clock_gate``, ``clock_mux``, ``sync_bits``,
                                 ``reset_sync``, the only modules that
                                 instantiate kit cells or macros
=====================  ========  ==============================================

Each master owns ``LOG_BANKS`` x 32 records of the log, striped over all
banks. The stripe of master m starts at bank ``m mod LOG_BANKS``. At
eight banks masters with equal counts therefore never write one bank in
consecutive records; at six, masters 0 and 6 and masters 1 and 7 share
banks at equal counts, and the outcome rule of the interface
specification, section 5.2, decides between them.

3 Pipelines and memory ports
============================

3.1 Capture to PHY
------------------

The capture path is pipelined as shown in the table below. Edge E0 ends
the cycle in which the W beat's handshake completes, or the cycle in
which its address reaches the queue head, whichever is later.

====  ===================================================  ================
Edge  Register                                             Region
====  ===================================================  ================
E0    Beat in the holding register, AW queue               capture
E1    Record with SEC-DED check bits, log write request    capture
E2    Transit register                                     central channel
E3    Flit A on ``phy_tx_data``                            link
E4    Flit B with CRC                                      link
====  ===================================================  ================

The latency port to port is 4 cycles, or 5 when the record misses the
start of a pair, against the bound of 6. The framer sends a pair every
second cycle, so records leave at one every two cycles, which is the
required sustained rate.

3.2 Log ports
-------------

The log banks and the hold buffer are single-port. Each bank makes at
most one access a cycle: the capture write first, then the compare
read, then the release read. A read that loses retries in the next
cycle. Capture writes at most every second cycle, so a retried read
always finds its bank free. Each read port has its own 256-bit OR-bus,
so the log can deliver two records a cycle against a demand of one.
The compare reads only a record whose log write has completed.

The hold buffer is written in every cycle in which the receive FIFO
holds a record, and the compare reads it in the other cycles. A surplus
from a partner clock that runs faster therefore waits in the hold
buffer under credit control, and the FIFO only covers the pointer
synchronization.

3.3 Compare and release
-----------------------

The compare pipeline is: hold-buffer read, log request, bank output and
OR-bus register at the east end of the channel, syndrome, then
correction with the 200-bit compare. The release pipeline is the same
up to correction, followed by the east AXI4 address and data registers.
An uncorrectable error in either pipeline freezes the block before any
write of that record.

In slots that the release does not use, the release port reads the
epoch of each master's oldest unreleased record once a microsecond, for
the timeout, and the fault monitor checks the head of each master's
hold-buffer list, one master a cycle. Each hold-buffer entry stores its
own local arrival epoch, because the epoch in a partner record comes
from the partner's time base. A tick that comes while a scan runs
starts the next scan once the running one has reached all eight
masters, so that a short microsecond (small ``PRESCALE``) never leaves
the higher masters unread. A timeout read that has waited behind seven
releases is issued before the next release, so that a run of releases
cannot hold a scan back, and releases keep at least seven of every
eight slots of the port while they wait.

The share of the releases matters when a microsecond is shorter than a
scan. Scans then run back to back and a timeout read nearly always
waits, and the releases must stay above the capture rate of one record
every two cycles with the cycles that they lose to bank conflicts
(section 3.2) and to the limit of four releases in flight on top. A
turn after every release leaves the releases every other slot, which is
the capture rate and no more, so the backlog grows until a false
timeout. In trials of the bench's sustained run at ``PRESCALE`` 3 to
52, the six-bank block's releases still fell behind with the turn after
every second or third release, and kept pace after every fourth or
later. The turn after every seventh keeps the time from flit to release
near that of an issue choice with no turn (run 46's record, section 1).

The freeze follows the tick that makes a record late within the 70
cycles that the interface specification gives in section 6.1. The worst
case is a local record of master 7 when that tick starts a scan: the
retire region wakes one cycle later, each of the eight masters can take
eight cycles (seven releases, then its timeout read), and a read reaches
``frozen`` six cycles after it is issued (request, bank, OR-bus
register, result, cause), so 8 x 8 + 6 = 70 cycles. A scan that is
already running reaches every master no later, because a tick that
comes during it starts the next scan right after it. The hold-buffer
scan needs at most nine cycles. Bank conflicts are not in the 70
cycles, since each lost bank cycle delays the read by one.

4 Ordering, credits and release
===============================

Records of one master are captured, compared, confirmed and released in
tag order on both SoCs. The order across masters may differ between the
SoCs. Each master has four counts: captured, matched, confirmed by the
partner and released. A master may release while released is behind
both matched and confirmed.

Capture builds a record only if the master's log region has space and a
credit for the partner's hold buffer is held. The hold buffer keeps one
list per master, and the compare takes the head of any master's list
whose local record is written, so one master's record never blocks
another's. The credit window of 64 entries tolerates a cross-master
order difference of 63 records each way. At a difference of 64 each SoC
spends its last credit on a record that the partner cannot yet match,
and neither can capture the record that the other needs. Both then end
in the timeout fault.

The link protocol, the credit window and the compare and retire
pipeline were model-checked before their RTL was written. The models,
their sizes, what they leave out and their results are given in the
Anchovy-WLB protocol models document.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed in the table below. The constraints name them
exactly so.

============  =============  ========  =========  ================================
Clock         Port           Period    Entry      Tree
============  =============  ========  =========  ================================
CLK_CORE      ``clk_core``   0.938 ns  mid west   Trunk with regional gates
CLK_LRX       ``clk_lrx``    0.938 ns  east       Tree builder
PCLK          ``pclk``       10 ns     north      Tree builder
SCAN_CLK      ``scan_clk``   10 ns     south      Through ``clock_mux`` in test
============  =============  ========  =========  ================================

The targets are insertion delay at most 350 ps and skew at most 80 ps
for CLK_CORE across all regions and for CLK_LRX, trunk latency to every
regional gate within a 30 ps window, and at least 90% of CLK_CORE flops
behind a regional gate.

5.2 CLK_CORE trunk and regional gates
-------------------------------------

The trunk runs from the west entry along the central channel on M6 and
M7. It taps the regional gates of capture, each log bank pair, link and
retire, and the ungated branch. Each gate stands on the trunk at the
middle of the x extent of its registers, and the layout sizes it up to
an SLVT ICGx8DC that drives the first level of its subtree itself. Taps nearer the
entry are padded so that every gate sees the same trunk latency within
30 ps. The subtrees below the gates are built by the tree builder and
balanced against each other by the project's own script, because the
tree builder balances each gated net alone.

The latency budget at the slow corner is given in the table below.
Clock buffers, gates and the clock mux are LVT or SLVT.

====================  ========
Part                  Budget
====================  ========
Clock mux             40 ps
Trunk                 120 ps
Regional gate         40 ps
Subtree below gate    120 ps
Total                 320 ps
====================  ========

Each bank pair's gate clocks its two macros and their control
registers. The capture gate's enable is an AO22 of ``s_axi_awvalid``
with the AWREADY register and ``s_axi_wvalid`` with the WREADY
register, ORed with a registered busy term, which is three gates at
most. Every other gate's enable comes from a register in its own
region. Every enable register is set during reset, so that each gated
region sees the clock edges that its synchronous reset needs. A gate's
enable arrives early in the cycle but is needed early too, because the
gate sits near the root of the tree, so these paths get their own
check in the timing reports.

The link region's gate closes whenever the region has nothing to do,
which on an idle SoC with the link up is almost always. The framer
starts a pair every second cycle in every state, so its pair phase and
flit output registers load in every cycle and run on the ungated
clock, as do the prescaler of the microsecond tick and the
synchronizers that must see new work while the gate is closed (the
receive FIFO's write pointer, write-side reset and overflow flag, and
the three APB requests). These 309 flops and the 11 enable, reset and
readout registers that were ungated before form the ungated branch of
320 flops. The
enable register ``link_enable_q`` is clocked by the ungated clock, set
in reset, and loads the wake terms of the table below ORed with a
linger count, which keeps the gate open for three cycles after the
last wake term. Because the enable is registered, a wake term seen in
one cycle opens the edge at the end of the next, so each term is either
a level that stays until its work is taken or is raised a cycle ahead
of the work.

The wake terms are listed in the table below.

=================================================  =========================================
Wake term                                          Work it covers
=================================================  =========================================
``s_axi_awvalid``, ``s_axi_wvalid``, capture busy  A capture edge sets ``credit_take`` or
                                                   ``captured_any`` for the next cycle
``retire_enable_q``                                A retire edge raises hold reads, frees,
                                                   faults, scan takes or readout done
Receive FIFO not empty or its output word valid    A received word waits in the FIFO
Pair register valid, quiet time running            Header to apply, quiet-time count
Tick in the next cycle                             Epoch, scan requests and hold scan
Hold scan active, scan request pending             Timeout scan after each tick
Receiver running differs from its sampled value    Receive reset seen while closed
Partner down, credit overflow                      One-cycle events to clear
Partner up with credits to grant                   A credit goes out at each pair start
APB request differs from its acknowledge,          Four-phase handshakes and log readout
snapshot busy, readout request or wait
Receive overflow while not frozen                  Fault cause to record
=================================================  =========================================

Two ungated registers load together with gated ones. The credit bit of
a pair also needs ``link_enable_q``, so that ``grants_q`` counts every
credit sent, and the prescaler's tick is announced a cycle ahead, so
that the epoch counts every tick. Records and confirmations leave
through the flit register but change no link-region register.

The partner's framer also sends a pair every second cycle, so the
receiver (CLK_LRX) writes a good pair into the receive FIFO only if it
carries a record, a credit or a confirmation, if its link-up bit
differs from that of the last good pair written, if the core has not
yet taken a good pair since its reset (``link_up_q`` of the framer,
seen through a two-stage synchronizer), or if it is the first good
pair after a receive reset. Pairs with a CRC error or broken pairs are
always written. The filter changes nothing at the ports, but a pair
that arrives while the gate is closed is taken two cycles later, so the
receive-to-transmit path grows from 24 to 26 cycles.

5.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through ``reset_sync``. Domain flops use synchronous reset so
that they can be scan flops. The framer's registers take the core reset
from one register of their own on the ungated clock, because the
synchronized reset falls at any point of a cycle and reaches the flops
at different times. Its pair phase and flit register then see the reset
at the same edge, and a pair is never cut. The receive FIFO's Gray
pointers, the link receive valid flags, the synchronizer stages and the
reset synchronizers use asynchronous-reset flops outside the scan
chains, so that they are cleared even while CLK_LRX is stopped. A core
reset also asserts the link receive reset.

No other register group has a stated behaviour at the reset edge that
a split arrival can break. One split stays inside the block: the
receiver-running synchronizer is cleared at once by ``rst_core_n``,
while the fault monitor takes the synchronized reset, so in the first
cycle of a core reset the monitor can record a receive reset as a link
fault and freeze. The cause and the freeze clear at the next edge,
``fault`` is held low by the core reset, and at most one pair with link
up low can leave in that cycle, which the partner would see at the end
of the reset in any case.

The effect of each reset alone, the minimum reset length of 500 ns and
the port behaviour in reset are given in the Anchovy-WLB interface
specification, section 8. The length of 500 ns covers 533 CLK_CORE and
CLK_LRX cycles at 1,066 MHz (600 at 1,200 MHz) and 50 PCLK cycles at
100 MHz. The longest sequence it must clear is
the two-stage reset synchronizer followed by the synchronous reset of
the gated regions, whose enable registers are set by the first reset
edge and then pass the clock, about 6 cycles of the domain clock. The
margin covers a clock that starts late in the reset.

5.4 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are high and SCAN_CLK clocks every scan flop through the
clock muxes. There are 16 chains, each inside one functional domain,
sorted by placement, and no chain ends on a synchronizer's first stage.
Flops with asynchronous reset stay out of the chains.

6 Threshold voltage plan
========================

Flops and logic use RVT and LVT cells, with SLVT only where synthesis
needs it for the 0.938 ns period. SLVT must stay at or below 35% of
cells. Clock buffers, clock gates and the clock mux are LVT or SLVT to
keep the insertion delay within 350 ps at the slow corner.

7 Floorplan
===========

The core is derived from 52% utilization, counting standard cells and
macros over the core, at the chosen ``LOG_BANKS``, with a width about
1.6 times its height. The regions follow the data flow from west to
east. The capture region holds the west 45 um. The log region holds the
middle, with two bank pairs against the north edge and two against the
south edge. The macros of a pair face each other with their pins, so
that a 24 um pin channel lies between them. The central channel between
the bank rows carries the trunk, the transit register and the write
bus. Both read OR-buses run on M6 over the bank rows. The link and
retire regions share the east 75 um, with the hold buffer near
``phy_rx_``, the framer near ``phy_tx_``, the release near ``m_axi_``
and the registers in the north-east corner. Signals route on M1 to M7,
and M8 and M9 carry the power mesh. The derived sizes are given in the
Anchovy-WLB floorplan document.

8 Size and LOG_BANKS
====================

The first full synthesis at the slow corner gave 40,766 to 41,736
cells for ``LOG_BANKS`` from 6 to 9, because the bank count changes
only the arbitration and the read buses (run 0). ``LOG_BANKS`` stays at
8, the nearest setting to the planned 48,000 cells and the plan's own
choice. The cells take about 5,700 um2 against the 7,600 um2 of the
estimate, so the outline derived from 52% utilization is smaller than
the estimate's 312 x 195 um. The outline and its derivation are given
in the Anchovy-WLB floorplan document.

9 RTL freeze
============

The RTL is frozen at commit d5f49bf, the last change to ``rtl/``, which
added the receive quiet time after a core reset. The frozen figures are
given in the table below. They come from the sign-off run of run 11.

==========================  ==========================================
Item                        Value
==========================  ==========================================
``LOG_BANKS``               8
Synthesized cells           41,295 (41,231 without buffers and ties)
Core                        301.806 x 188.730 um
Die                         306.126 x 193.050 um, 59,097.6 um2
Utilization                 52% at the floorplan, 55.7% when routed
==========================  ==========================================

The outline was derived from the synthesized area of the frozen RTL
and is fixed in the flow settings (``core_size``). The floorplan check
fails on any other core or die, so a later RTL change moves no edge.
Every later RTL change must cite its reason: a report, a review finding
or a failing test.

The RTL changed once after freeze, for finding F1 of the closure review
(Anchovy-WLB design review, section 1.3). The link region's gate got an
enable formed from the region's own work, the framer's flit registers,
the prescaler and the synchronizers that must see new work moved to the
ungated clock, and the receiver stopped writing idle pairs into the
receive FIFO (section 5.2). The change was reviewed before it was made
(design review, section 1.4). That change, commit ec4a19e, is now the
last change to ``rtl/``. It added 960 cells in synthesis, and the
sign-off of run 15 counts 42,255 synthesized cells, 10,281 registers
and 55.8% utilization when routed, on the same outline.

10 SRAM timing views
====================

The kit gives one timing view for each macro (``fakeram7_256x256`` and
``fakeram7_64x256``), characterized at the typical corner only, and the
same view is read at SS and at FF. Every figure whose paths touch an
SRAM is therefore an estimate resting on that view: setup and hold of
the paths into and out of the macros, the insertion delay of the bank
pair regions, the macros' share of power, and the IR drop. The
constraints derate the macros' cell delays by 10% either way, in place
of the 5% of the other cells, to cover the missing corners. The views
hold no layout, so nothing inside a macro is checked.

11 APB start change of release 1.1
==================================

11.1 Change
-----------

Release 1.1 lets an APB transfer start on any ``pclk`` edge after
``rst_apb_n`` rises (interface specification, section 8.3). In release
1.0 the register block started a transfer only on a setup phase
(``apb_psel`` high, ``apb_penable`` low). A setup phase on the first or
second edge after ``rst_apb_n`` rises falls while the synchronized APB
reset still holds the machine, so the access phase that follows was
never answered and the requester hung.

In the idle state the machine now starts a transfer on ``apb_psel``
unless the cycle is the access phase of a transfer that it answers in
this cycle (``apb_penable`` and ``pready_q`` both high). Every other
state returns to idle with ``pready_q`` set, and the idle state answers
its immediate accesses the same way, so an access phase with
``pready_q`` low in the idle state is always one whose setup phase the
synchronized APB reset hid, either because it fell on the first two
edges after the reset or because the requester held the transfer across
the reset. It is decoded exactly as a setup phase, at the third edge
after ``rst_apb_n`` rises. ``apb_pready`` stays gated by the
synchronized reset (section 8.2), and the core side, the link and
``fault`` are not touched.

The change alters the next state of the 39 registers that the idle
state loads, listed in the table below. No other register changes, and
no register is added or removed.

============================  ====  ========================================
Register                      Bits  Loaded in the idle state
============================  ====  ========================================
``u_apb_regs.state_q``        2     Configuration, snapshot or readout state
``u_apb_regs.master_sel_q``   3     Write of ``MASTER_SEL``
``u_apb_regs.prdata_q``       32    Read data of local registers
``u_apb_regs.pready_q``       1     Immediate answers
``u_apb_regs.pslverr_q``      1     Immediate errors
============================  ====  ========================================

11.2 ECO method
---------------

The change is made as an ECO on the routed and extracted database of
release 1.0, whose RTL, constraints and flow scripts stay as they are.
The RTL and test change is a patch applied to a copy, and the copy is
synthesized with the same script. The fan-in cone of each changed
register, from its D pin back to registers, ports and constants, is
copied from that netlist into the database, where registers and ports
carry the same names. Each new cone is connected to the registers'
outputs and, for a port, after the port's input buffer. The D pins are
moved to the new cones, and every cell that then drives nothing is
removed, back to the registers. Floorplan, placement, clock tree and
the full route are not run again.

The 1.0 database holds no spare cells, so this is an all-layer ECO:
new cells are placed on free sites and every layer may change around
them. A metal-only fix would have needed spare gates in the register
region, at least a NAND2 and an AND2 for the new start term and a few
more for its use in the decode, and a net in the netlist that carries
the setup term alone. Synthesis merged the setup term into the decode
of the 39 registers, so even with spares its loads would have had to be
rewired gate by gate, by hand, without a synthesis of the patched RTL
behind them.

11.3 Cones and goals
--------------------

The synthesized netlist of the patched RTL gives 445 cells in the cones
of the 39 registers (443 in the netlist of release 1.0). Their leaves
are 374 registers, mostly the readout and snapshot registers, and 18
ports. The cells of the old cones that feed nothing else, with the hold
and repair buffers that the flow added on them, are 482 cells in the
1.0 database, so the flow added 39 buffers to 443 synthesized cells
there. These figures come from the two netlists and the 1.0
database, before the first ECO run, and give the ECO's own goals in the
table below. The synthesized cones carry no wires, so the ECO repairs
their slew and load on global routes, and their hold where it is
missed. The bound allows the new cones as many buffers as the flow gave
the old ones.

==================  =====  =================================================
Figure              Bound  Derivation
==================  =====  =================================================
``cells_added``     484    445 cone cells and 39 buffers for slew, load
                           or hold, as many as the old cones got
``cells_removed``   482    The old cones' own cells, and nothing else
``cells_resized``   0      No old cell is resized
``cells_moved``     0      Old cells are locked while new ones are placed
``nets_rerouted``   1450   484 new nets (cones and buffers), 482 removed
                           nets, about 430 kept nets whose pins change
                           (374 register leaves, 18 ports and the inputs
                           of kept cells that lose loads), and 50 nets
                           that the router may move beside them
==================  =====  =================================================

11.4 Placement
--------------

The changed registers stand in the register region, a fence of 75.0 x
9.83 um (737.5 um2) against the north edge from x = 229 um to the east
edge, whose own cells cover 186 um2 (25%). The new cones cover about
35 um2. Each new cell is put at the mean position of the cells that
drive its inputs and load its outputs, iterated over the new cells, and
is then legalized with every old cell locked. A cell whose position
falls inside the register fence joins its group. The cones that mux
the readout and snapshot registers take their leaves from the link and
retire regions, so a few cells land south of the fence, near those
leaves. Fill leaves the rows before the edit and is placed again after
it, so it changes only where new cells stand.

11.5 Route and checks
---------------------

Only the nets whose pins changed are routed again, by incremental
global routing and detailed routing with their old wires removed. Fill,
extraction, the netlist and the GDS follow. Slew and load are repaired
on global routes, and hold buffers are added only if a new cone misses
hold there, with old cells held in both. After the route the nets that
the router moved without being edited are listed, with the clock nets
apart.

A wrong copy of a cone is found by the checks of function: the
equivalence of the ECO's final netlist with the patched RTL, in the
project's own run and in the sign-off's, and the testbench with the new
reset cases on the ECO's netlist, which the sign-off runs from random
starts. The ECO has its own sign-off configuration with the locked
limits, a frozen table that keeps the ports, pins, pin order, outline,
clock tree and placement of release 1.0 (the removed cells excepted) and
the goals above. The ECO database also gets the trunk report, the hold
slack at FF (10.3 ps in release 1.0), the gating and SLVT checks, the
scan shift, the reset simulation and the link gate checks.

12 The 1,200 MHz speed grade of release 2.0
===========================================

12.1 Grade
----------

Release 2.0 adds a speed grade in which CLK_CORE and CLK_LRX run at
1,200 MHz (0.833 ns), the command clock of an x16 LPDDR5X-9600
channel. PCLK and SCAN_CLK stay at 100 MHz. Setup uncertainty is 3% of
each period (25 ps at 0.833 ns, rounded up to a whole ps), hold
uncertainty 8 ps and OCV 5%, and every port budget keeps its share of
the launching clock's period (integration notes, section 4.1). Both
SoCs of a pair run the same grade (interface specification, section
2.1). The SRAMs' power is scaled with the clock: 10.2 mW for each
active ``fakeram7_256x256`` and 4.6 mW for the ``fakeram7_64x256``.

One routed database serves both grades. It is built and repaired with
``constraints/func.sdc`` at 0.833 ns and signed off twice: against the
1,200 MHz limits and against the 1,066 MHz limits of releases 1.0 and
1.1, whose constraints ``constraints/func_1066.sdc`` set only another
period. Both files source one body in which every period-dependent
figure is a share of the period, so the grades cannot drift apart. The
block keeps the slot of release 1.1: outline, pins, layers and pin
order are those of its final DEF, which the release run rebuilds from
its commit, checks against its checksum and holds as the frozen start
of the 1,200 MHz sign-off. Macros and cells may move. The function is
that of release 1.1, and no cycle count changes (section 12.4).

12.2 Trial at 0.833 ns
----------------------

The RTL of release 1.1 was synthesized and laid out at 0.833 ns with
the release flow, unchanged but for the period (run 20). Synthesis gave
42,295 cells. Before the placement's setup repair, the worst path was
the capture record's check bits, at -448.7 ps: the AW queue head selects
the beat address for all 256 record bits, so its register drives a
chain of five slew buffers, and the SEC-DED encoder's XOR tree follows
the address mux. The repair cloned that select and sized and swapped
threshold voltage, and every class of paths then met at placement,
with ideal clocks, scan flops, clock gates, OCV and uncertainty in. The
worst slack of each class at SS is given in the table below, at
placement and on the routed database with its extraction (both from
``scripts/path_classes.tcl``, run 20).

===========================  ==========  ==========  ==========================================
Class                        Placement   Routed      Worst path (routed)
===========================  ==========  ==========  ==========================================
``m_axi_`` inputs            +7.4 ps     +24.7 ps    ``m_axi_wready`` to ``u_retire.in_flight``
Capture registers            +26.2 ps    +34.5 ps    AW queue head to record check bits
Fault monitor registers      +45.6 ps    +37.0 ps    hold scan index to ``fault_tag``
Compare registers            +18.8 ps    +40.7 ps    FIFO read index to hold syndrome
Retire registers             +43.5 ps    +49.7 ps    B ID to the response table
Receive dispatch, hold       +39.0 ps    +49.9 ps    dispatched pair to hold allocation
Link transmit registers      +18.0 ps    +50.3 ps    low half to flit register
``s_axi_`` inputs            +60.3 ps    +60.1 ps    ``s_axi_wvalid`` to the beat register
``m_axi_`` outputs           +40.0 ps    +69.6 ps    core reset synchronizer to ``m_axi_bready``
Regional gate enables        +285.0 ps   +71.9 ps    ``s_axi_wvalid`` to the capture gate
Log store registers          +17.4 ps    +75.4 ps    confirmed counts to the release request
Link receive (CLK_LRX)       +123.7 ps   +107.9 ps   flit register to ``last_up_q``
``s_axi_`` outputs           +66.7 ps    +117.4 ps   core reset synchronizer to ``s_axi_wready``
Log bank reads               +136.7 ps   +121.1 ps   bank output to the compare read register
``phy_tx_`` outputs          +145.6 ps   +131.6 ps   flit register to ``phy_tx_data``
``phy_rx_`` inputs           +252.6 ps   +152.7 ps   ``phy_rx_data`` to the flit register
Into the hold buffer         +172.5 ps   +193.2 ps   expected tag to the hold buffer address
Into the log banks           +139.8 ps   +195.0 ps   record to the bank's write data
Hold buffer reads            +366.3 ps   +323.9 ps   hold buffer output to the hold FIFO
===========================  ==========  ==========  ==========================================

At placement the gate enables are timed against ideal clocks, so the
capture gate's enable shows the budget of a register; the routed figure
counts the gate's early clock on the trunk. The sign-off of the routed
trial gave setup +21.0 ps on the same ``m_axi_wready`` path (the flow's
own extraction read 3.7 ps more), hold +8.9 ps at FF, and passed its
clock checks.

Every class met at placement and on routed wires with the RTL as it
stands, so release 2.0 adds no pipeline stage and keeps every cycle
count. The tightest class, ``m_axi_`` inputs, ends the east handshake:
WREADY and AWREADY update the retire's count of writes in flight and
the released counts in the same cycle, as the AXI handshake requires.
If that class were lost, the fix would be to register the ready
handshake in a skid stage, which delays a release by one cycle, a
count that the specification leaves open. The layout with the spare
cells of section 12.6 and the held pins was signed off at both grades
before the release (run 23).

12.3 Budgets at 0.833 ns
------------------------

The time left for logic in each class follows from the period, the
uncertainty, the port budgets and the clock tree, at SS with OCV. A
register's setup time is 10 to 47 ps and an SDFH flop's clock-to-output
about 60 ps. The budgets are given in the table below.

==============================  ==========  ==============================================
Class                           Logic       Derivation
==============================  ==========  ==============================================
Register to register, one       about       833 - 25 ps, less setup, clock-to-output and
region                          675 ps      the region's skew (up to 25 ps); OCV takes 5%
                                            of the logic and the unshared clock branch
Register to register, across    about       as above, with the skew between regions (up to
regions                         620 ps      80 ps) in place of the region's
``s_axi_``, ``phy_rx_`` inputs  about       60% of the period (499.8 ps) less 25 ps and
                                440 ps      setup, from the mean clock arrival
``m_axi_`` inputs and outputs   about       50% (416.5 ps) less 25 ps and setup
                                370 ps
``phy_tx_`` outputs             about       65% (541 ps) from the clock edge; the flit
                                480 ps      registers drive the ports
SRAM reads                      about       808 ps less the bank's clock-to-output of
                                540 ps      218 ps with its 10% derate (240 ps) and setup
Capture gate enable             about       the west port budget (440 ps) less the 150 ps
                                290 ps      by which the gate's clock on the trunk leads
                                            the registers' clock
Other regional gate enables     about       a register's path less the same 150 ps
                                525 ps
==============================  ==========  ==============================================

Release 1.0 at 0.938 ns had about 105 ps more in every register class
and 63 ps more from a 40% port. The capture gate's enable is three
logic gates at most from ``s_axi_awvalid`` and ``s_axi_wvalid``
(section 5.2), which the project's ``enable_depth`` check counts on the
final netlist, and it kept +71.9 ps of its 290 ps in the trial. Hold
has 8 ps of uncertainty at FF and the SRAMs' early derate of 10%. The
flow repairs hold to 15 ps on global routes, because the west data
inputs lost about 10 ps from global to detailed routes (run 22). The
fix of each class is sizing and threshold voltage by the flow's
repairs, with the path report by class as the record. SLVT stays at
most 35% of cells.

12.4 Cycle counts
-----------------

No stage is added, so every cycle count stays. A west beat reaches the
first east flit in 4 or 5 core cycles (3.3 or 4.2 ns at 1,200 MHz,
against the bound of 6 cycles, 5.0 ns). The framer sends a pair every
second cycle, so the sustained rate stays 2.0 cycles per beat, provided
credits and B responses return within the cycles that the interface
specification, section 4.3, states; those loops hold PHY and memory
delays that are fixed in nanoseconds, so they are tighter at
1,200 MHz. The compare and retire order, the credit window, the
receive quiet time of 256 cycles and the link's cycle counts are those
of release 1.1. The microsecond tick counts ``PRESCALE`` + 1 core
cycles, and ``PRESCALE`` resets to 0x429, which gives 1 us only at
1,066 MHz. At 1,200 MHz software writes 0x4AF after every core or APB
reset, before traffic and before any ``TIMEOUT`` write (interface
specification, section 7.2). No reset value changes.

12.5 Clock tree and power
-------------------------

The CLK_CORE tree keeps its trunk and regional gates. The insertion
target of 330 ps of the project (350 ps in the requirements) and the
skew of 80 ps do not depend on the period. The trial's insertion at the
clock stage was 308.0 ps. The IR drop grows with power. The sign-off
takes each SRAM's power as the macro power of the limits (8 x 10.2 +
4.6 = 86.2 mW) plus the power that the SRAM's own Liberty view gives
for its pins and leakage (19.9 mW), 106.1 mW in all of the trial's
145.0 mW, and the trial dropped 2.27% on VDD and 1.97% on VSS against
the limit of 2.5%. The grid of release 1.1 (M5 to M9 straps, section 7
and the floorplan document) stays. A drop above 2.4% would be met by
denser M5 straps over the bank pins first, where the drop peaks.

12.6 Spare cells
----------------

Release 2.0 is a new base layer, so it carries spare cells, and the
next functional fix can be metal-only. The spares are placed after the
first global placement (``flow/spares.tcl``), in groups of 26 cells
beside the registers of each clock region, with the mix of the table
below in LVT. The groups per region follow the region's register count
and spread: 4 in retire (3,680 flops), 3 in link (2,149), 2 in capture
(1,176), one in each bank pair's control (22 each), one among the
ungated CLK_CORE registers (320), one in the CLK_LRX domain and one in
the PCLK register block. A region's registers are cut into as many runs
along x as it has groups, and each group stands at the median place of
its run. That gives 16 groups and 416 cells. The capture and register
regions are exclusive fences, which the spares do not join, so the
first capture group, the ungated group and the PCLK group were
legalized up to 8.6, 8.0 and 19.2 um from their places at the fence
edges; every other group stands within 2.3 um of its place (run 24).

================  ======  ===============================================
Cell              Count   Use
================  ======  ===============================================
TIELOx1           3       Inputs of the group, tied low
TIEHIx1           1       Reset and set of the resettable flop, tied high
NAND2xp5          3       General logic
NOR2xp33          3       General logic
NAND3xp33         1       Three-term decode
AOI22xp5          2       Mux and enable terms
OAI22xp5          2       Mux and enable terms
AO22x1            1       Two-way select
INVx2             2       Inversion
BUFx2             2       Rebuffering a moved load
XOR2xp5           1       Parity, CRC and compare terms
XNOR2xp5          1       Parity, CRC and compare terms
AND2x2            1       Qualifier
OR2x2             1       Qualifier
DFFHQNx1          1       A pipeline bit
DFFASRHQNx1       1       A state bit that a reset clears asynchronously
================  ======  ===============================================

Every logic input and every flop's D is tied low by the group's three
tie cells, 16 or 17 pins each, and the resettable flop's reset and set
are tied high. Every output is open. Each flop's clock pin is on its
region's clock net, behind the region's gate, so the tree builder gives
it a leaf and a later fix gets a clocked flop in the right domain. The
logic spares and the tie cells and nets are dont_touch, so no repair
removes, sizes or buffers them. The flops are left free, since the tree
builder cannot clock a dont_touch flop, so repair may size them or
change their threshold voltage. Scan flops and clock gates are left out
of the mix: a chain is stitched by placement and cannot take a flop
later without a base-layer change, and a spare clock gate would need its
test enable and a subtree of its own.

The cost is small. The 416 cells cover about 36 um2, 0.1% of the cell
area, or 0.06 points of the core's utilization. The 32 spare flops are
not scan flops and join no chain, so the 16 chains and their length
stay, and the spares are untestable until a fix uses them. A fix that
uses a spare flop adds a state bit that scan does not load, which the
fix must keep out of the capture of the chains it feeds. 26 of the 28
CLK_CORE spare flops stand behind gates that can close, so the gating
share stays at 95.7%. The spares add no timing path, since every input
is constant. A metal-only fix cuts a spare's inputs from its tie net,
wires them to the logic and reroutes only the nets it touches, with the
base layers and the placement unchanged.

13 Configuration reload of release 2.1
======================================

Release 2.1 makes the core take ``TIMEOUT`` and ``PRESCALE`` again after
a core reset, without a write, and reads ``ID`` as 0x574C4202
(interface specification, section 7.4). It is a metal-only change on
the spare cells of release 2.0: every base-layer cell keeps its type
and place, and only M1 to M4 and the vias V1 to V3 change.

13.1 Change
-----------

The copy into the core already has a pending flag on the PCLK side
(``cfg_pending_q``), which a write sets and which raises the request
once the core is up and the previous handshake has ended. The reload
holds that flag set while the APB side sees the core in reset, so the
request rises on edge 3 or 4 of section 7.4 and copies both registers
as they read. An APB reset clears the flag as before, so an APB reset
alone starts no copy. The change adds no state bit, no crossing and no
path into the CLK_CORE domain, and the copy uses the handshake and the
core-side registers of release 2.0 unchanged.

The parts of release 2.0 that the reload rests on are these. The
core-up synchronizer is two PCLK flops whose clear is ``rst_core_n``
alone, so an APB reset leaves it up. While it reads the core in reset,
the request is held low, and the core side's request synchronizer and
acknowledge are cleared by the core reset, so a copy in flight is
dropped and never taken after the reset. The acknowledge synchronizer
on the PCLK side follows the cleared acknowledge within two edges, long
before the 500 ns reset ends, so the handshake is idle when the core is
seen up. The pending flag is set by a write in the cycle its registers
change, and the request may not rise in a cycle whose state is the
write's, so a write on edge 3 moves the request to edge 4 and is
carried. The core samples the registers themselves, not a copy, while
the request is high, and a write waits for the handshake to end. The
fall of ``core_up`` at a core reset is asynchronous to PCLK, as in
release 2.0, where it already feeds the request and the read states. A
metastable value at that edge sets or keeps the flag, and the next edge,
still inside the reset, sets it.

In gates, with R the synchronized APB reset released (test mode
included), ``core_up`` the output of the core-up synchronizer and
``id_read`` the term that loads ``ID`` into the read data register
(R, address 0x000 and a read that takes a local register):

- ``cfg_pending_q`` next = old next | (R & ~``core_up``)
- ``prdata_q[0]`` next = old next & ~``id_read``
- ``prdata_q[1]`` next = old next | ``id_read``

``ID`` differs from 0x574C4201 in bits 0 and 1 only. The netlist of
release 2.0 holds the address-zero decode on ``net15424``, ~(R & local
read) on ``net9070``, ~R on ``net16152`` and ``core_up`` on
``_21485_``, so ``id_read`` is built from the first two. These nets
were found by random simulation of the read-data and pending cones of
the final netlist and confirmed by enumerating every value of their 19
inputs.

Bit 1 does not take ``id_read`` at its D pin. Its old next state comes
from an OAI21xp5 about 50 um from the spare group, and the first layout
(run 26) broke the 320 ps slew limit on that wire. Instead the term
enters the bit's read multiplexer further up, at the group's own end of
the die: the select term ``_21511_`` of a ``LOG_DATA`` word, which runs
through two inverters to an OAI211 of bit 1, is ANDed with
~``id_read``. At an ``ID`` read the OAI211 then gives 1, the NOR4 after
it 0, and the bit's OAI21 1; at every other read, and whenever the read
data register is not loaded from a local register, the bit is as
before. This place was found by a search that tried an AND or OR with
``id_read`` at every pin of the bit's cone in random simulation; the
equivalence proof of the ECO's netlist against the patched RTL settles
the whole change.

13.2 Spare cells and connections
--------------------------------

Seven cells of the PCLK group (``spare_apb_0``) carry the change. The
group stands at x = 297.9 um, y = 179.6 um, 19.2 um east of its place
at the edge of the register block's fence (section 12.6). It is still
the nearest group to the APB registers; the next ones (``link_1``,
``ungated_0``) stand 75 and 98 um away. The table gives each cell, its
inputs and its output.

=========================  ==================================  ==============================
Spare cell                 Inputs                              Output drives
=========================  ==================================  ==============================
``invx2_1``                ``net9070``                         ``nand2xp5_1`` B
``nand2xp5_1``             ``net15424``, ``invx2_1``           ``and2x2_0``, ``nand2xp5_0``
``and2x2_0``               ``_21507_``, ``nand2xp5_1``         ``prdata_q[0]`` D
``nand2xp5_0``             ``_21511_``, ``nand2xp5_1``         ``invx2_0``
``invx2_0``                ``nand2xp5_0``                      ``rebuffer15996`` A
``nor2xp33_0``             ``net16152``, ``_21485_``           ``or2x2_0`` B
``or2x2_0``                ``net19947``, ``nor2xp33_0``        ``cfg_pending_q`` D
=========================  ==================================  ==============================

The inputs leave the group's three tie nets, which are routed again
without them; every other spare of the group stays tied. Two D pins and
the inverter ``rebuffer15996`` leave their old nets (``_21507_``,
``net19947`` and ``_21511_``), which now drive the spares. Of the nets
that only gain a load, ``_21485_`` and ``net15424`` run on M5 and M6,
so they keep their wires and get a branch on M2 to M4 from a pin near
the group (``_76088_`` B and ``_53788_`` B). ``net9070`` and
``net16152`` stay below M5 and are routed again whole. So 17 nets
change: 15 routed again (five old signal nets, three tie nets and seven
new nets) and two with a branch. The lengths of run 27's route are in
its record; the longest new wires are ``_21507_`` (46 um) and
``net9070`` (62 um, a BUFx3 with 12 loads).

13.3 Timing
-----------

Every new path lies in the PCLK domain (10 ns), apart from the read data
paths that start at the CLK_CORE snapshot and readout registers and end
at ``prdata_q``, whose bound is one core period (``set_max_delay``). The
slacks of release 2.0 (run 25's database, the project's own timing with
its extracted parasitics) and of the change's routed database (run 27,
same method) are below, at 1,200 MHz; at 1,066 MHz the setup slacks of
the read data paths are 105 ps larger.

=======================  ============  ============  ============  ============
Endpoint                 Setup SS      Setup SS      Hold FF       Hold FF
                         release 2.0   release 2.1   release 2.0   release 2.1
=======================  ============  ============  ============  ============
``prdata_q[0]`` D        475.9 ps      365.1 ps      95.0 ps       107.2 ps
``prdata_q[1]`` D        540.7 ps      538.8 ps      78.8 ps       78.1 ps
``cfg_pending_q`` D      9,035 ps      9,019 ps      115.5 ps      122.2 ps
=======================  ============  ============  ============  ============

The ``ID`` terms start at the APB input ports, whose budget leaves about
3.7 ns at SS, and the pending term at PCLK registers. The sign-off runs
time every sink of the 17 nets with their slew and load limits.

13.4 Scan, reset and masks
--------------------------

No spare flop is used, so no state bit is added that scan does not
load. The three registers whose next state changes are scan flops of
their chains; their scan input and enable stay as they are, so every
chain keeps its order and length, and in capture the registers take
the new function. After an APB reset ``cfg_pending_q`` is cleared as
before and then follows the core-up synchronizer, which the core reset
clears asynchronously, so no register can hold X after reset. Each
spare used here was a dont_touch cell with all inputs tied, so its
output was open and no logic changes beyond the three next states.

The change is routed on release 2.0's final database. The script cuts
the spare inputs from their tie nets, connects them, and removes the
wires of the 15 nets that are routed again. In a scratch copy every
other net becomes a special net with its shapes as special wires, so
the router cannot move it; the two branched nets are held too, and each
branch is an ordinary net from the chosen pin to the new loads. The
router works on M2 to M4 only. The wires are then put back into the
database, each branch into its net. The keep list of the sign-off's
``[frozen]`` table holds the base layers, the clock tree, the ports,
the pins, their order and the outline, and its layers list holds V4 to
V8 and M5 to M9, since each changed mask is a cost of the fix.

The sign-off's register-by-register proof compares the layout with a
synthesized netlist. A new synthesis of the patched RTL shapes the
SEC-DED trees differently from release 2.0's, and one syndrome register
(``u_compare.s_hold_syndrome[7]``) stayed undecided against the layout
in run 26. The change is therefore also applied to release 2.0's
synthesized netlist (``eco/reload_id.synth``), which is proved against
the patched RTL in full and is the sign-off's synthesized netlist.

13.5 Goals
----------

The goals of both sign-off configurations follow from the tables
above: no cell added, removed, resized or moved, and at most 17 nets
rerouted.

14 Power recovery of release 3.0
================================

Release 3.0 brings the block to the SoC's power budget of 135.0 mW at
1,200 MHz in the sign-off's workload (``test=workload``, seed 1, mode
func, TT), from 144.7 mW in release 2.1, on a new base layer. The
budget is set by the SoC for this block and grade. The RTL is that of
release 2.1 with the savings below, and ``ID`` stays 0x574C4202, since
nothing changes at the ports or in the registers. The outline, the ports,
their pins and their order stay those of release 2.1 (the SoC's slot);
macros and cells may move.

14.1 Where the power is
-----------------------

The table below gives the power by class at both grades on release
2.1's database, as ``scripts/power_report.py`` takes it from the
sign-off's instance table (run 28 figures). The macro class holds the
fixed figures of each grade's limits (10.2 mW a log bank and 4.6 mW for
the hold buffer at 1,200 MHz, 9 and 4 mW at 1,066 MHz) and the power
of the SRAM views' own Liberty. The view charges each clock edge
without a chip-enable condition, so a macro's own power follows its
clock, and the saving of P1 below is the saving in that view.

==================  ==========  ==========
Class               1,200 MHz   1,066 MHz
==================  ==========  ==========
Macro, fixed        86.20       76.00
Macro, Liberty      19.89       17.78
Sequential          17.11       15.20
Clock               8.13        7.22
Combinational       13.37       11.88
Total               144.70      128.09
==================  ==========  ==========

Leakage (1.24 mW) is included in each class. The 58.5 mW that the
design can move at 1,200 MHz lie as follows by unit. Combinational and
clock cells, which synthesis leaves without a unit name, count to the
unit of the first register or macro that their output reaches.

==================  ======  ==========  =====  =============  ======
Unit (1,200 MHz)    Macro   Sequential  Clock  Combinational  Total
==================  ======  ==========  =====  =============  ======
u_log_store         97.95   1.99        0.54   2.43           102.91
u_hold_buffer       8.14    1.47        0.36   0.21           10.17
u_compare           0.00    2.11        1.73   1.21           5.05
u_retire            0.00    2.42        0.69   1.39           4.51
u_rx_fifo           0.00    3.63        0.16   0.70           4.48
u_link_rx           0.00    1.34        1.73   1.40           4.47
u_capture           0.00    1.44        0.66   0.96           3.07
u_link_tx           0.00    0.78        0.27   1.53           2.58
Ports and ties      0.00    0.00        0.00   2.34           2.34
Other units         0.00    1.91        2.00   1.20           5.11
==================  ======  ==========  =====  =============  ======

By clock region the four bank pairs take 24.6 to 24.7 mW each, the
link region (with the hold buffer) 14.3 mW, the retire region 13.8 mW,
CLK_LRX 8.0 mW, the capture region 4.7 mW and the ungated registers
2.9 mW. Three figures of the workload set the plan:

- Each log bank's clock runs in 58% of the cycles (its pair's gate is
  open), but its chip enable is high in 18.5% of them. The view charges
  1.35 pJ for each clock edge, so a bank's own Liberty power (2.05 mW)
  is 1.89 mW of clock.
- The hold buffer's chip enable is high in 98% of the cycles, so its
  clock cannot be stopped to any purpose.
- The 2,184 slot registers of the receive FIFO take 3.04 mW, 1.39 uW
  each, nearly all of it on their clock pins. Each slot is written once
  in 16 cycles.

14.2 Savings
------------

The savings are listed below in their order, with the estimate at
1,200 MHz (at 1,066 MHz each dynamic figure scales by 0.888).

====  ==========================================  =======  ================================================
ID    Saving                                      mW       Cost
====  ==========================================  =======  ================================================
P1    A leaf clock gate for each log bank,        -10.3    8 ICG cells; the macro's clock passes the
      enabled by the bank's own chip-enable                gate, which the layout takes from higher in
      register (``bank_ce``), test enable                  the pair's branch (section 14.3); the gate
      ``scan_en``                                          check has the cycle less the gate's lead
P2    A clock gate for each receive FIFO slot,    -2.6     8 ICG cells with a subtree each on
      enabled by a push to that slot, test                 CLK_LRX; 2,184 enable multiplexers leave
      enable ``scan_en``                                   (area falls); the slot registers keep no
                                                           enable in the RTL
P3    SRAM input hold by design: the macro's      -0.4     Setup of the macro inputs loses the lead;
      clock is taken ahead of the bank                     the macro read path gains it
      registers' by a planned lead, not by hold
      buffers
P4    Spare groups inside their fences            0        None for power; needed for the next
                                                           metal-only change
====  ==========================================  =======  ================================================

P1 follows from the chip-enable register of each bank, which is loaded
by the pair clock in the cycle before the access and is the macro's
``ce_in``. The gate latches it while the pair clock is low, so the
macro sees exactly the rising edges at which its chip enable is high,
and no other. A bank then draws 0.60 mW of clock in place of 1.89 mW.
The bank registers themselves stay on the pair clock, as the address
and write enable must load in the cycle before the access.

P2 replaces the load enable of each slot by a gate on its clock. The
gate's enable is the FIFO's push term decoded by the write pointer, the
same term that selected the slot before. A gated slot register takes
about 0.2 uW in the workload, and the leaf buffers of its subtree run
at the same rate.

The view gives read data from the rising edge of an access, and the
model holds it until the next read, so the edges that the gate removes
carry no work. The read bus takes the data one cycle after the access.

P3 is the hold that the README lists for this base layer. The view
asks 50 ps of hold at the macro pins, and in release 2.0 (whose clock
cells release 2.1 kept) the macro's clock came about 9 ps after the bank
registers', so the repair of the extracted layout put hold buffers on
most macro inputs (1,225 in run 24). With the leaf gate the macro's
clock is a separate net, and the layout hooks the gate's clock input at
the point of the pair's branch where the macro's clock arrives
``sram_clock_lead`` (25 ps at SS) ahead of the earliest register of the
pair. The registers' clock-to-output and the lead then cover the view's
hold with the 8 ps hold uncertainty. Hold repair still runs on what is
left, and the run record counts the buffers on macro inputs. The macro
input paths lose the lead in setup, and the read path gains it.

The following were looked at and are not taken in this release:

- A leaf gate on the hold buffer saves under 0.1 mW (its chip enable
  is high in 98% of the cycles).
- Operand isolation of the 256-bit write data at each bank needs 2,048
  gates, about 180 um2 over the area of release 2.1, for the toggles of
  a bus that already changes only once a record.
- Gates below the retire and link regions' gates (the compare's holding
  FIFO, 0.79 mW, and the hold buffer's link and epoch arrays, 1.2 mW).
  The pin move of section 14.3 would serve them as it serves P1, but
  their 960 registers sit in the deepest regions, where CLK_CORE
  insertion stands at 322.8 ps against the project's bar of 330 ps
  (20 ps under the specification's 350 ps). They are the next step if
  the goals are missed.
- Wire length of the record buses: the outline and pins stay, and the
  regions follow the data flow already (section 7).
- Size recovery after routing, which would move cells and wires.

The first sign-off of the new base layer (run 31) met every power goal
but leakage, 1.262 mW against release 2.1's 1.24 mW, because the repairs
left 14.6% of the cells in SLVT against 11.5%. The ECO stage therefore
swaps cells from SLVT to LVT of the same footprint, so that no wire
moves. The first form (runs 31 and 32) took logic cells whose pins all
kept more than 60 ps of setup and 20 ps of hold slack, in batches of 500
from the most slack down, on the slacks taken before the first swap, and
stopped at the first batch that made a worst slack fall: 2,500 of 4,303
cells, leakage 4.7% lower at the loaded corner (SS) but only 1.3% at TT,
where the nine macros take 1.160 of the 1.2455 mW and the standard cells
0.085 mW, 0.070 mW of it in SLVT (run 32). The goal asks 5.5 uW more,
about 8% of the SLVT share. The second form changes what limited the
first:

- candidates are taken again from fresh slacks after each pass, and a
  batch that lowers a worst slack is undone and split in halves down to
  eight cells, so one costly cell no longer ends the recovery;
- registers take part: their data and scan pins are judged, their clock
  pin is on the tree. The clock gates and the tree's buffers keep SLVT,
  since the insertion bar has 7.5 ps to spare;
- logic needs no hold floor, since a slower cell only delays the paths
  through it; the worst hold is checked after each batch, as the worst
  setup is, because a register's own hold requirement can change;
- the setup floor is 30 ps instead of 60 ps; the check of the worst
  slacks after each batch, not the floor, keeps the worst paths.

On run 32's routed database the second form swapped 5,294 cells (1,383
refused, 527 batches undone), cut leakage by 9.7% at SS, with setup
15.1 ps and hold 8.1 ps at the ECO (15.2 and 8.1 before), and the same
TT analysis as the sign-off's, without the workload's activity, gave
1.2284 mW against 1.2448 mW for run 32's final database (the sign-off
gave 1.2455). The release run (run 33) routed the same wires as run 32,
swapped the same 5,294 cells and gave 1.2283 mW in the sign-off at both
grades, with the worst setup at +14.0 ps (1,200 MHz) and the worst hold
at +4.0 ps (shift mode, FF), 3.0 and 3.3 ps below run 32; SLVT cells
fell from 10.0% to 4.9%.

The 16 new gates take about 0.05 mW. The estimate for the new base
layer is 131.4 mW at 1,200 MHz and 116.3 mW at 1,066 MHz, before any
change in wire or buffer power from the new placement.

14.3 Clock tree
---------------

The regional gates, the trunk and their balancing stay as in release
2.0. The new gates are local gates below a regional gate (P1) or below
the CLK_LRX mux (P2). They take the regional gates' cell
(``ICGx8DC``), since the wrapper's ``ICGx2`` took 90 ps to drive a
macro's clock pin and up to 90 ps to reach the root buffer of a slot's
subtree (run 29). The tree builder treats a gate's clock pin as a sink
of the branch above it and builds a subtree only for a net that it is
given, so the slot gates' nets are given to it and the macro gates'
nets, with one macro pin each, are not.

A slot's 273 registers spread along the east edge with the PHY pins, so
a slot gate and its subtree stand about 80 ps deeper than the rest of
CLK_LRX even from the mux. The slot gates stand together at the centre
of their registers on one tap buffer, which hangs on the mux output
(the tree builder had put it on a leaf, 94 ps down), and the rest of
CLK_LRX is padded at the mux until its median register lines up with
the median slot register. CLK_LRX insertion rises from 188 to about
265 ps, within the 350 ps limit, and hold at the slot inputs stays a
matter of ordinary repair.

A macro gate adds its own delay to its macro. After the tree is built
and padded, each macro gate's clock pin is tried on every net up its
pair's branch, through the tree and pad buffers, and stays on the one
that brings the macro nearest the aim, the earliest register of the
pair less ``sram_clock_lead`` (25 ps at SS), without making the pair's
latest register later. The move walks up through buffers only and ends
at the regional gate that starts the branch; a branch that starts
elsewhere stops the stage. Every net of the branch therefore carries
the same clock and the logic does not change, and the equivalence proof
of the final netlist sees the moved pins. The clock stage's report
gives each gate's aim, its arrival before and after, and the distance
to its new driver. A gate whose pin would load a weak pad with its long
wire stays where the tree builder put it, so not every macro reaches
the lead, and the rest of the view's hold is repaired as before.

The local gates are not regional gates. The trunk report and the ECO
stage take the trunk window over the regional gates alone, count the
registers and macros below a local gate in the leaf skew of its
region, and hold CLK_LRX, slot registers included, to 350 ps and 80 ps.

In shift, SCAN_CLK reaches every register through its domain's tree,
so a chain that hops between the subtrees of different gates meets the
skew between them. Chains are therefore stitched gate by gate inside
each domain: mixed chains took 1,627 hold buffers on the slot
registers' scan inputs, and chains stitched by gate took 242 hold
buffers in all at the clock stage (run 29). The slot registers take
their data from CLK_LRX registers and feed only the FIFO's output
register on the core clock, through the Gray pointers, as before.

14.4 Scan, reset and test mode
------------------------------

Each new gate takes ``scan_en`` as its test enable, as the regional
gates do, so in shift every register below it is clocked. In capture
and in function a gate follows its enable. A bank's chip-enable
register is reset to 0, so the macro gets no edge in reset; the macro
has no reset of its own. A core reset that asserts near a clock edge
can give a macro a short edge, which is harmless because the log is
written before it is read after a core reset. The slot registers hold
data only and have no reset. Their gates' enable is the push term,
which the write side's asynchronous reset clears. A test-mode bench
(``make check-local-gates``) counts the edges that every new gate passes
in shift, with ``scan_en`` high and low and every enable low.

14.5 Equivalence
----------------

The gates are instances in the RTL (the same wrapper as the regional
gates), so synthesis keeps them and the equivalence check compares the
same gates on both sides, with ``scan_en`` held at 0 and ``test_mode``
free. The cell model of the wrapper has a latch that is transparent
while the clock is low and a gated clock by continuous assignment, as
the regional gates have had since release 1.0. No proof against release
2.1's RTL is made; the locked bench and model of release 2.1 pass on
the new RTL at both periods.

14.6 Power of the workload
--------------------------

The sign-off's workload stays as it is: one record every two cycles
on each side, striped over the eight banks, for 336 us. That is the
full sustained rate, three accesses in 16 cycles a bank (18.5% measured
against 18.75%), so the saving of P1 measured there is its smallest. A
block that froze would draw less, so a power figure counts only from a
workload run that passed at one beat per two cycles, which
``scripts/power_report.py`` checks in the run's log. The sign-off's
power settings are those of release 2.1.

14.7 Base layer
---------------

The floorplan, the regions and the fences are those of release 2.0.
The 416 spare cells stand in 16 groups inside the fences of the
regions that they serve (release 2.0 put the capture, ungated and PCLK
groups up to 19.2 um outside). Both grades are signed off on one
database, built at 1,200 MHz. The ``[frozen]`` table of each
configuration starts from release 2.1's final DEF and keeps the ports,
the pins, their order and the outline.

14.8 Goals
----------

The goals of both sign-off configurations are set from the estimate,
with the margin that a new placement can move. Cell area and leakage
may not exceed release 2.1's figures.

==========================  =========  =========
Figure                      1,200 MHz  1,066 MHz
==========================  =========  =========
``power_mw``                135.0      120.0
``macro_power_mw``          97.0       86.0
``sequential_power_mw``     15.5       13.8
``clock_power_mw``          8.6        7.7
``combinational_power_mw``  13.8       12.3
``cell_area_um2``           7,841.6    7,841.6
``leakage_power_mw``        1.24       1.24
==========================  =========  =========

15 Six-bank derivative of release 4.0
=====================================

Release 4.0 holds two designs: the eight-bank block, whose database is
release 3.0's, and the six-bank derivative below. The SoC's cost-down derivative takes the block with ``LOG_BANKS`` = 6:
1,536 records, 192 for each master, striped over six banks. Function,
ports, clocks, modes, port budgets, the local gates of release 3.0 and
both grades (1,200 and 1,066 MHz on one database) carry over. The RTL is
that of release 3.0. The top's parameter takes the define ``LOG_BANKS``,
which each configuration's design description sets. At release 4.0
the eight-bank RTL was equivalent to release 3.0's (``make
equivalence-rtl`` at commit d6529b8); the repairs of sections 3.3 and
5.3 have changed the RTL of both designs since. The eight-bank block
stays the main product. Its flow at this release
rebuilds release 3.0's final DEF, whose checksum the release run checks.

15.1 Outline
------------

The outline is derived as in section 7, from the derivative's own
synthesis: 52% utilization of the core by cells and macros, and a core
1.6 times as wide as it is tall. Synthesis at 0.833 ns gives 39,996
cells (10,252 registers), which the floorplan reads as 5,566.0 um2 of
cells beside 18,314.1 um2 of macros (six banks of 2,793.0 um2 and the
hold buffer of 1,556.1 um2). The derived figures are listed in the
table below and are fixed in the flow settings by bank count.

===========================  ===================  ===================
Figure                       Eight banks          Six banks
===========================  ===================  ===================
Cells (floorplan), um2       5,583.1              5,566.0
Macros, um2                  23,900.1             18,314.1
Core, um                     301.806 x 188.730    271.080 x 169.290
Die, um                      306.126 x 193.050    275.400 x 173.610
Die area, um2                59,098               47,812
Utilization of the core      51.8%                52.0%
===========================  ===================  ===================

The die is within the specification's bound of 48,400 um2, which holds
up to 5,800 um2 of cells.

15.2 Macro placement
--------------------

A bank stands 84 um tall, so two rows need 168 um and the 169.3 um core
leaves no channel between them. The six banks therefore stand in one
row along the south edge, three pairs whose macros face each other over
a pin channel, west to east across the full width. The banks take
199.5 um, the two gaps between pairs 6 um, and the three pin channels
share the rest, 21.8 um each against 24 um in the eight-bank block. The
row is flipped, as the eight-bank block's south row is, so that the
read data pins lie at the top of each macro beside the logic, and the
clock and control pins at the bottom. With the clock pins on top
instead, the read buses had to run up the full height of the channels,
crowded their floors (1,275 overflowed edges on global routes) and
missed setup by 56 ps after repair.

The logic fills the strip of 83 um above the row. The data flow runs
west to east along it: capture at the west pins, the log's write bus
down into the channels, the read buses up out of them to compare and
release, and the framer, the receive path and the hold buffer at the
east pins. The hold buffer stands, as before, 10 um from the east edge
below the register corner.

The ports keep their edges and their order, which the derivative's
``[frozen]`` table checks against the eight-bank block. The west and
east pins are spread over the edge above the bank row, since a macro
reaches both core edges: 236 pins on the west edge and 528 on the east
edge in about 80 um, at 0.34 and 0.15 um. The north pins stay at the
east end of the north edge. The scan pins stay at the west end of the
south edge, under bank 0, and reach the logic over the macro on M5,
which the macros leave free.

15.3 Regions and fences
-----------------------

The capture, link and register fences keep their sizes and stand above
the bank row: capture the west 45 um of the logic strip, the framer's
registers the 67 um at the east edge beside the transmit pins, and the
registers the north-east corner above the hold buffer. The log's
pairs, compare, release and receive logic are placed freely in the
strip, as before.

15.4 Record path
----------------

The record leaves capture at the west edge (E1), passes the transit
register (E2) and reaches the framer at the east edge (E3), about
230 um in all, against about 260 um along the central channel of the
eight-bank block. The transit register has no fence and stands in the
middle of the strip, where placement puts its 256 bits between x = 58
and 181 um (median 151 um) and y = 114 and 142 um in the final layout
(run 36), so each stage spans about half the distance. The pipeline of section 3.1 is unchanged, so the
latency stays at 4 or 5 cycles against the bound of 6, and the bench's
latency run checks it at both periods.

15.5 Trunk and regional gates
-----------------------------

The trunk runs along the middle of the logic strip, halfway between the
bank row and the north edge. The regional gates stand beside it as
before, at the middle of the x extent of their sinks: capture, link,
retire, the ungated tap and one gate for each of the three bank pairs.
In the final layout (run 36) the pair gates stand at x = 88, 137 and
179 um, the capture gate at 109 um, the retire gate at 157 um and the
link gate at 161 um, all west of the hold buffer (x = 230 to 263 um),
so no gate falls on the macro. The trunk report of run 36 gives a
window of 7.0 ps, an insertion of 274.0 ps against the project's 330 ps
and a skew of 43.5 ps.

15.6 Power grid and drop
------------------------

The grid is that of the eight-bank block: M5 straps every 5.4 um, M6
and M7 above, and the M8 and M9 mesh. Each bank takes 10.2 mW at
1,200 MHz in the limits' figures, so the row draws 61.2 mW along the
south edge, against 81.6 mW in two rows in the eight-bank block, and
the hold buffer 4.6 mW. The drop of the eight-bank block was 1.91% on
each rail at 1,200 MHz (run 33). The drop follows the current density,
not the total: the derivative's estimate of 110.1 mW on 47,812 um2 is
2.30 mW for each 1,000 um2 against 2.21 for the eight-bank block, and
the bank row carries slightly more for each unit of area than the two
rows did. The drop is therefore expected at about 1.9 to 2.0%, against
the 2.5% of the specification; a drop above 2.4% would be met by
denser M5 straps over the bank pins. The sign-off's figures are given
in the run record.

15.7 Hold at the SRAM inputs
----------------------------

Each macro needs about 50 ps of hold at its inputs, which its clock
earns when it arrives ahead of the registers that drive them. The plan
gives each macro a lead of ``sram_clock_lead`` (25 ps at SS) on the
earliest register of its branch. In release 3.0 each macro gate tried
every level of its branch and kept the one nearest that aim without
slowing the branch's registers, which left four of eight banks short.
In the derivative each bank's gate hangs on its regional gate's output,
above the pads and the subtree of the pair's registers. The hold
buffer's macro has no gate of its own and keeps the trial of each
level: on the gate's output its wire slowed the whole link region by
45 ps, and a buffer beside the gate brought it no earlier. At the clock
stage the banks' clocks came 220 to 248 ps from the port against aims
of 244 to 247 ps (four of six banks within the aim, two within 4 ps),
and this left 106 of 1,860 macro input pins (266 for each bank and 264
for the hold buffer, clock pins not counted) behind hold buffers, 104
of them on the hold buffer's macro. In the final layout (run 36) the
count is 157 of 1,860, 133 of them on the hold buffer's macro, against
209 of 2,392 in release 3.0 (``scripts/macro_hold.tcl``). The bank
gates' wires of up to 126 um made the pairs' latest registers later by
up to 22 ps at the clock stage, within the insertion limit. The lead is
taken at SS against the earliest register of the pair's branch, while
the write data come from the capture region, so the lead against each
launching region at FF is not planned, and hold repair closes what
remains.

15.8 Spare cells
----------------

The spare groups follow the clock regions as in section 12.6, with one
group for each bank pair: 15 groups and 390 cells. A group whose
registers lie mostly inside a fence joins that fence.

15.9 Scan chains
----------------

The 16 chains are stitched by domain and by gate as before. Synthesis
gives the derivative 29 fewer registers than the eight-bank block. One
bank pair's control holds 22 of them; the other 7 were not traced.

15.10 Power estimate
--------------------

Synthesis gives nearly the same logic as the eight-bank block (39,996
against 40,039 cells), so the estimate takes release 3.0's power by
class (run 33) and changes only the macros. Two banks fewer take 20.4
mW of the fixed figures at 1,200 MHz (18.0 mW at 1,066 MHz). The banks'
own Liberty power follows their accesses, which the same workload
spreads over six banks, so that part is kept. The table below gives the
estimate.

==================  ===========  ===========  ===========  ===========
Class               3.0, 1,200   Six banks,   3.0, 1,066   Six banks,
                    MHz          1,200 MHz    MHz          1,066 MHz
==================  ===========  ===========  ===========  ===========
Macro               95.82        75.42        84.68        66.68
Sequential          14.63        14.6         13.00        13.0
Clock               7.41         7.4          6.59         6.6
Combinational       12.67        12.7         11.26        11.3
Total               130.53       110.1        115.53       97.6
==================  ===========  ===========  ===========  ===========

Leakage is included in each class. The macros' own leakage is
128.9 uW each in their views, so two banks fewer take 257.8 uW from
release 3.0's 1.2283 mW, which gives 0.9705 mW.

15.11 Goals
-----------

The goals of the derivative's configurations are given in the table
below. The power at 1,200 MHz is the SoC's budget for the derivative.
The 1,066 MHz figure scales it as release 3.0's two grades relate
(115.53 against 130.53 mW), and cell area may not exceed release 3.0's.

==========================  =========  =========
Figure                      1,200 MHz  1,066 MHz
==========================  =========  =========
``power_mw``                115.0      102.0
``cell_area_um2``           7,559.9    7,559.9
``leakage_power_mw``        0.9705     0.9705
==========================  =========  =========

16 Area recovery of release 5.0
===============================

Release 5.0 keeps the slots of release 4.0 for both designs: outline,
pins and pin order stay, and each configuration's ``[frozen]`` start
is the same design's final DEF of release 4.0. The function, the RTL,
the bench and the model do not change. Standard-cell area comes down by
at least 5% in both designs without spending timing margin, power or
leakage. The area freed goes to later ECOs and to routing, and the
cells removed take their switching and leakage with them. One flow
serves both designs, and the method that it kept by bank count so that
release 3.0's DEF was rebuilt goes: both designs take the method of
this section. Release 4.0 stays rebuildable from its commit
(``make release-4.0``).

16.1 Where the area goes
------------------------

The area of release 4.0 by stage is given in the table below, counted
on each stage's DEF of the release run with the cell sizes of the kit's
LEF; macros, fill, decap and tap cells are left out (run 39). The
final figures equal the sign-off's ``cell_area_um2``.

========================================  ===========  ===========
Stage (um2)                               Eight banks  Six banks
========================================  ===========  ===========
Synthesis                                 5,583.1      5,566.0
Scan flops (swap to SDFH)                 +764.6       +755.9
Port buffers, spare cells, scan gates     +101.0       +98.6
Timing-driven placement and its repair    +731.1       +471.8
Clock tree, gates, pads and hold          +214.6       +260.4
Route stage repair and hold               +165.5       +132.8
ECO (threshold swaps only)                0.0          0.0
Final                                     7,559.9      7,285.5
========================================  ===========  ===========

The final netlists hold the classes of the next table.

========================================  ==================  ==================
Class                                     Eight banks         Six banks
========================================  ==================  ==================
Flops (10,281 and 10,252)                 3,772.5             3,774.0
Logic of synthesis, resized               2,615.2             2,614.9
Repair buffers and inverters (rebuffer)   9,606 cells, 626.2  6,251 cells, 431.7
Hold buffers (hold)                       2,604 cells, 212.2  2,506 cells, 203.2
Clock tree buffers, gates and pads        162.9               122.3
Slew and load repair buffers              67.6                38.5
Port buffers                              59.0                59.0
Spare cells                               39.2                36.7
Scan gates                                5.1                 5.1
========================================  ==================  ==================

The hold cells are counted as the instances named ``hold*`` in the
final DEF, which is where the repair inserts them. The eight-bank block
took 2 at placement, 66 and 1,057 at the clock stage and 41 and 1,438
at the route stage. The derivative took 5, then 78 and 1,193, then 33,
14 and 1,183, which gives 2,506. The README of release 4.0 gave 1,803
for the derivative, a figure that no count of the final DEF repeats.

16.2 Causes
-----------

**Scan swap.** SDFHx1 is 0.0729 um2 larger than DFFHQNx1, and the
swap keeps each flop's drive, which gives the 765 um2 of the swap.
Every register but the asynchronous-reset flops of section 5.3 is on a
chain, so this share stays.

**Placement.** Timing-driven placement adds 683 um2 (11.8%), which its
own log puts on slew, load and fanout repair during placement, and the
repair that follows starts from -405 ps at ``u_compare.r_equal``. That
path runs through an INVxp67 and a NAND2xp5 that drive the syndrome's
fanout over the compare region's width (162 and 199 ps), so the first
sizing pass alone takes it to -104 ps. Synthesis itself estimates the
block at -7 ps with its clock trees, so the netlist is near timing and
the miss comes from undersized drivers of long nets. The repair then
removes 2,284 buffers, inserts 2,208 and resizes 41,518 cells (11,034
up, 26,561 threshold swaps). A trial at a lower price of area per
period in timing-driven placement left its added area unchanged (run
40), since that area is electrical repair, not timing. Synthesis at
high effort gave 32 um2 less (5,551.1 um2) and the same start at
placement (-413 ps, run 40).

**Hold.** One margin of 15 ps applies to every endpoint at the clock
stage and again at the route stage. It was set in run 22 for the west
data inputs alone. The route stage's last repair starts at a worst hold
of +1.9 ps with 25 endpoints under the margin and inserts 1,438 buffers
and resizes 430 cells to lift them all to 15 ps. The endpoints behind
hold cells in the eight-bank block are 723 register data pins, 138
scan inputs, 241 macro input pins and about 480 gate inputs. In the
shift mode the receive FIFO's slot registers (CLK_LRX) launch into the
core's read registers about 47 ps earlier at FF than those capture
(``u_rx_fifo.g_slot[5]`` at 251.8 ps against ``u_rx_fifo.out_data_q``
at 298.7 ps), because SCAN_CLK is balanced on the mean latency of each
domain and the slot gates lie early in CLK_LRX. The receive FIFO alone
holds 331 of the padded data pins.

**Views.** The difference between the flow's views and the sign-off's
hold slack was measured on release 4.0's final layout at FF, over the
endpoints within 25 ps in the flow's view (``scripts/hold_views.tcl``
and ``scripts/hold_view_diff.py``, run 39). A positive figure is a view
that reads better than the sign-off.

==================  ============  ============  ===============
Class               Placement     Global        Extracted (ECO)
                    max / p99     max / p99     max / p99
==================  ============  ============  ===============
Scan input          15.0 / 3.0    9.0 / 3.3     8.4 / 1.8
Register data       0.5 / 0.5     1.4 / 1.4     1.0 / 1.0
Macro input         11.3 / 11.3   5.7 / 5.7     3.9 / 3.9
West data input     4.9 / 3.8     -0.9 / -3.7   5.1 / 4.4
Other input port    14.1 / -2.4   3.8 / 3.8     4.4 / 4.4
==================  ============  ============  ===============

The same layout timed by the flow on the sign-off's own parasitics
still read scan inputs up to 7.9 ps better, so the difference lies in
the timing of the two tools as well as in the extraction.

**Clock tree.** The 143 um2 of tree buffers serve 10,281 registers at
the insertion, skew and window of sections 14.3 and 15.5 and stay.

16.3 Changes
------------

The changes were judged on the eight-bank block at placement or at the
clock stage before the full layout of both designs (runs 40 to 44). The
table below lists them with the gains measured on the final layouts of
run 44 against release 4.0, eight banks first.

========  ============================================  ==============================
ID        Change                                        Gain in run 44
========  ============================================  ==============================
A1        Hold margins by stage and class               With A2 to A4, hold cells
                                                        2,604 to 1,803 and 2,506 to
                                                        1,321
A2        Shift mode without the hold check of the      About 480 hold cells (run 42
          receive FIFO's slots into its read register   against run 43)
A3        Scan chains stitched again by leaf            Scan inputs behind hold cells
                                                        138 to 5 and 242 to 10
A4        SRAM clock lead for every macro               Macro pins behind hold 241 to
                                                        43 and 174 to 45
A5        Area recovery in the ECO                      34.8 and 35.5 um2
A6        Hold cells in RVT as well as LVT              Hold cell area 212.2 to 111.9
                                                        and 203.2 to 85.3 um2
========  ============================================  ==============================

**A1.** The placement view reads scan and macro inputs up to 15 and
11 ps better than the sign-off, so the clock stage repairs hold only
where it fails (margin 0). Near the margin, over the endpoints within
16 ps in the flow's view, every class read within 2.8 ps of the
sign-off on global routes and within 2.5 ps on extracted wires (run 39,
both designs at FF, 1 to 172 endpoints a class). The goal of 4 ps plus
these differences gives 6.8 ps on global routes and 6.5 ps extracted,
and the repair takes one margin a call, so the route stage repairs to
8 ps and the ECO stage lifts every endpoint under 6 ps to 7 ps. The
large differences of the table above belong to endpoints with 20 ps
and more, whose paths are long. The west data inputs read worse on
global routes than at the sign-off and need no margin of their own.

**A2.** In the shift mode the receive FIFO's slots (CLK_LRX) launch
about 47 ps earlier at FF than its read register (CLK_CORE) captures,
because SCAN_CLK is balanced on the mean of each domain and the slot
gates lie early in CLK_LRX. Padding the SCAN_CLK branch of CLK_LRX was
examined and not taken: the PHY inputs are captured in CLK_LRX against
the mean SCAN_CLK arrival, and they would lose the same hold, as would
the ``link_up_q`` synchronizer and the scan inputs of the CLK_LRX
chains. In the functional mode the two clocks are apart and the
crossing keeps its own bound. In shift, ``scan_en`` holds every read
register on its scan input, so the slots' data never load into it.
The shift mode therefore carries ``set_false_path -hold`` from the slot
registers to the read register's D pins, with its reason in the SDC,
and ``make check-shift-exception`` proves on each netlist that every
read register is an SDFH whose SE pin reaches ``scan_en`` through
buffers and inverter pairs and whose Liberty next state ignores D while
SE is 1. The PHY and AXI inputs keep their hold checks in shift, since
the sign-off keeps the hold check of every clocked port.

**A3.** After the tree each chain keeps its registers and its last
register (never a synchronizer's first stage) and is stitched again
leaf buffer by leaf buffer, the leaves in falling order of their mean
clock arrival. Every hop then launches on the same leaf or a later one
than it captures on, so no hop needs hold cells for clock skew, and
setup in shift has 10 ns for the longer scan wires. Repeaters that
placement had put on the old hops are removed. The chains' lengths are
unchanged, and the clock stage writes the chain report that the scan
check reads.

**A4.** Both designs hang each bank's gate on its regional gate's
output, which brings the banks' clocks 40 to 60 ps ahead of their aims.
The trunk report counts the macros in their pair's leaf skew, and in
run 43 the eight-bank pairs reached 103.7 ps against the limit of
80 ps, so pads after each bank gate hold its macro to at most 55 ps
(``macro_lead_limit``) ahead of the pair's latest register.
The hold buffer's macro has no gate of its own. On a level of its
branch its clock pin loaded the level and made the region's registers
later, so release 4.0 left it on its leaf, 40 ps behind its aim (run
41). It now gets a clock buffer of its own beside its clock pin, fed
from the level of its branch nearest the aim: 276.0 ps against an aim
of 273.8 ps in the eight-bank block and 235.4 against 245.2 ps in the
derivative (run 42, SS).

**A5.** The ECO stage first repairs setup to the goal of 10 ps plus
the setup view margin (15.5 ps). It then takes each cell to the next
smaller cell of its family and threshold voltage, with the same pins,
where every signal pin keeps more than 30 ps of setup slack, in batches
from the most slack down. A batch is undone and split when a worst
slack falls under its line (10 ps plus 5.5 ps for setup, 4 ps plus
5.0 ps for hold, or the starting figure if lower), when a pin of its
cells falls under 20 ps, or when a slew or load limit is missed.
Registers, clock cells and hold cells keep their size. The router
mends the wires at the moved pins. In run 41 the changed nets were
routed anew and the worst setup fell from 19.5 ps in the stage's view
to -61.2 ps after the route, through a downsized AND4 and buffer on
long nets, which the per-batch floor now prevents. The leakage
recovery follows before the route.

**A6.** The hold cells are taken in RVT as well as LVT. HB4xp67 gives
36.4 ps at FF in RVT against 30.6 ps in LVT, so fewer cells are needed,
and they leak less.

Synthesis at high effort was tried and left out: 32 um2 less at
synthesis came out 15 um2 more at placement, with the same start at
-413 ps (run 40). Placement with a lower price of area per period, with
slack given for area, or without keeping the placer's buffers (-176 um2
at placement) was tried in the same run. The first two moved the area
by under 6 um2, and the third left setup at -22.5 ps on global routes,
beyond the route stage's limit.

16.4 Where the area stays
-------------------------

Scan flops (765 um2) and the placer's slew, load and fanout repair (683
um2 during timing-driven placement) are the largest shares beyond
synthesis, and neither is changed by this release. The sign-off holds
every net to the Liberty slew limit, and the repair buffers the long
nets of a block whose registers feed wide memories across the core. The
hold cells that remain serve data paths in shift from the PHY and AXI
inputs and between the receive FIFO's slots and the link register,
whose hold checks stay.

16.5 Goals
----------

The goals of release 5.0 are listed in the table below. Power and
leakage are those of release 4.0 in the same workload and settings
(release 3.0's database in run 34 for the eight-bank block, run 38 for
the derivative),
and the hold cells and held macro pins are counted by the project's
script on the final DEF (``make cell-counts``).

==========================  ==================  ==================
Figure                      Eight banks         Six banks
==========================  ==================  ==================
``cell_area_um2``           7,180.0             6,920.0
``power_mw`` 1,200 MHz      130.53              107.24
``power_mw`` 1,066 MHz      115.53              94.93
``leakage_power_mw``        1.2283              0.9518
Setup at 1,200 MHz          at least +10 ps     at least +10 ps
Hold                        at least +4.0 ps    at least +4.0 ps
Hold cells                  1,302               1,253
Macro pins behind hold      30                  30
==========================  ==================  ==================
