.. ==============================================================
.. interface.rst
.. Ports, registers and observable behaviour
.. ==============================================================

=====================================
Anchovy-WLB interface specification
=====================================

1 Overview
==========

Anchovy-WLB sits between eight tracked bus masters and the memory
controller of one SoC of a lockstep pair. Every write that enters the
west AXI4 slave is logged as a 256-bit record and sent to the partner
SoC over the chip-to-chip PHY. A write leaves through the east AXI4
master only after the partner has sent the same record and confirmed
that it matched. This document gives what is seen at the ports and
registers. The internal structure is in the implementation plan.

Sizes used below are for the main block, ``LOG_BANKS`` = 8. Where a
figure depends on ``LOG_BANKS`` the formula is given. The six-bank
derivative (``LOG_BANKS`` = 6) differs only in the figures of section 9.
The specification accepts 6 to 9 banks.

2 Ports
=======

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the table below.

==============  =====  ========================================================
Port            Dir    Description
==============  =====  ========================================================
``clk_core``    in     CLK_CORE, 1,066 MHz (0.938 ns) or 1,200 MHz (0.833 ns)
``clk_lrx``     in     CLK_LRX, recovered PHY receive clock, nominally at the
                       frequency of CLK_CORE, asynchronous to it, may stop
``pclk``        in     PCLK, 100 MHz, asynchronous
``scan_clk``    in     SCAN_CLK, 100 MHz, used only when ``test_mode`` is high
``rst_core_n``  in     Core reset, active low, asynchronous assertion
``rst_lrx_n``   in     Link receive reset, active low, asynchronous assertion
``rst_apb_n``   in     APB reset, active low, asynchronous assertion
==============  =====  ========================================================

The block has two speed grades, 1,066 MHz and 1,200 MHz, from one
layout. Both SoCs of a pair must run the same grade, because each side
sends a pair every second cycle of its own CLK_CORE and drains one at
the same rate. Cycle counts in this document hold at both grades. Times
in nanoseconds are given for both where they follow from a count.

2.2 West AXI4 write slave
-------------------------

The slave implements the AXI4 write channels only. The ``s_axi_``
signals below are sampled on the rising edge of ``clk_core``.

=====================  ====  =====  ============================================
Port                   Dir   Width  Use
=====================  ====  =====  ============================================
``s_axi_awid``         in    8      Bits 7 to 5 are the master number (0 to 7)
``s_axi_awaddr``       in    40     Byte address of the first beat
``s_axi_awlen``        in    8      Beats minus one (1 to 256 beats)
``s_axi_awsize``       in    3      Bytes per beat, 1 to 16 (0 to 4)
``s_axi_awburst``      in    2      FIXED (0), INCR (1), WRAP (2)
``s_axi_awlock``       in    1      Exclusive access, see section 5.6
``s_axi_awcache``      in    4      Logged and forwarded
``s_axi_awprot``       in    3      Logged and forwarded
``s_axi_awqos``        in    4      Logged and forwarded
``s_axi_awvalid``      in    1
``s_axi_awready``      out   1      High while the address queue has room
``s_axi_wdata``        in    128
``s_axi_wstrb``        in    16
``s_axi_wlast``        in    1      Not used to delimit bursts (``awlen`` is)
``s_axi_wvalid``       in    1
``s_axi_wready``       out   1      High while the beat holding register is free
``s_axi_bid``          out   8
``s_axi_bresp``        out   2      The memory's response (section 4.6), or
                                         SLVERR (2) for an exclusive burst
``s_axi_bvalid``       out   1
``s_axi_bready``       in    1
=====================  ====  =====  ============================================

The master number is the top three bits of the ID, because the
interconnect extends each master's ID with its port number. Two
transactions with the same ID therefore come from the same master.
``awsize`` values above 4 and ``awburst`` value 3 are not supported,
and the result is undefined.

2.3 East AXI4 write master
--------------------------

The ``m_axi_`` signals are sampled on the rising edge of ``clk_core``.

=====================  ====  =====  ============================================
Port                   Dir   Width  Use
=====================  ====  =====  ============================================
``m_axi_awid``         out   8      ID of the logged write
``m_axi_awaddr``       out   40     Beat address of the record
``m_axi_awlen``        out   8      Always 0
``m_axi_awsize``       out   3      Size of the logged write
``m_axi_awburst``      out   2      Always INCR (1)
``m_axi_awlock``       out   1      Always 0
``m_axi_awcache``      out   4      From the record
``m_axi_awprot``       out   3      From the record
``m_axi_awqos``        out   4      From the record
``m_axi_awvalid``      out   1
``m_axi_awready``      in    1
``m_axi_wdata``        out   128    From the record
``m_axi_wstrb``        out   16     From the record
``m_axi_wlast``        out   1      Always 1
``m_axi_wvalid``       out   1
``m_axi_wready``       in    1
``m_axi_bid``          in    8
``m_axi_bresp``        in    2      Anything but OKAY is a fault (section 6)
``m_axi_bvalid``       in    1
``m_axi_bready``       out   1      High except in core reset
=====================  ====  =====  ============================================

Each release is one single-beat write. ``m_axi_awvalid`` and
``m_axi_wvalid`` rise in the same cycle and each falls after its own
handshake. The memory must return B responses in order for each ID, as
AXI4 requires, and may reorder between IDs.

2.4 PHY transmit and receive
----------------------------

The PHY ports are listed in the table below.

====================  ====  =====  ======  ====================================
Port                  Dir   Width  Clock   Use
====================  ====  =====  ======  ====================================
``phy_tx_data``       out   144    core    Flit
``phy_tx_valid``      out   1      core    Flit present
``phy_tx_sof``        out   1      core    Flit A of a pair
``phy_rx_data``       in    144    lrx     Flit
``phy_rx_valid``      in    1      lrx     Flit present
``phy_rx_sof``        in    1      lrx     Flit A of a pair
====================  ====  =====  ======  ====================================

The transmitter sends a flit pair every second cycle once the core is out
of reset, with ``phy_tx_valid`` high in both cycles and ``phy_tx_sof``
high with flit A. A pair carries a record when one is ready, and
otherwise only its header. In reset ``phy_tx_valid`` is low. The
receiver takes a pair as flit A (``phy_rx_valid`` and ``phy_rx_sof``
high) followed in the next ``clk_lrx`` cycle by flit B (``phy_rx_valid``
high, ``phy_rx_sof`` low). Cycles with ``phy_rx_valid`` low are allowed
between pairs, never inside one. A pair reaches the core three
``clk_lrx`` edges after its flit B, so a pair received just before
``clk_lrx`` stops waits until the clock runs again.

2.5 APB and fault line
----------------------

The APB port is an APB3 completer on ``pclk``, with a 12-bit byte
address and 32-bit data. Only word accesses are defined.

=================  ====  =====  ==================================================
Port               Dir   Width  Use
=================  ====  =====  ==================================================
``apb_psel``       in    1
``apb_penable``    in    1
``apb_pwrite``     in    1
``apb_paddr``      in    12     Bits 1 and 0 are ignored
``apb_pwdata``     in    32
``apb_prdata``     out   32     Valid in the cycle in which ``apb_pready`` is high
``apb_pready``     out   1      Low for at most 64 ``pclk`` cycles after the setup phase
``apb_pslverr``    out   1      See section 7
``fault``          out   1      High while the block is frozen, on ``pclk``
=================  ====  =====  ==================================================

2.6 Test
--------

In normal operation ``test_mode`` and ``scan_en`` are low and
``scan_in`` is ignored. ``scan_out`` is undefined outside scan shift.
With ``test_mode`` high, ``scan_clk`` clocks every register and the
resets are held released by the reset synchronizers. With ``scan_en``
also high the 16 chains shift, from ``scan_in[n]`` to ``scan_out[n]``.

=================  ====  =====  ================================================
Port               Dir   Width  Use
=================  ====  =====  ================================================
``test_mode``      in    1      Selects ``scan_clk`` for all clock domains
``scan_en``        in    1      Shift enable
``scan_in``        in    16     Chain inputs
``scan_out``       out   16     Chain outputs
=================  ====  =====  ================================================

3 Record and flit formats
=========================

3.1 Record
----------

A record is 256 bits. Its fields are listed in the table below. The
compared field set is bits 199 to 0.

=========  ======  =============================================================
Bits       Width   Field
=========  ======  =============================================================
127:0      128     Write data of the beat
143:128    16      Write strobes of the beat
183:144    40      Beat address
186:184    3       Size
188:187    2       Burst
189        1       Last beat of the burst
192:190    3       Prot
196:193    4       Cache
199:197    3       Master number
208:200    9       Tag, the master's capture count modulo 512
215:209    7       Epoch, the capture microsecond modulo 128
223:216    8       AXI ID
227:224    4       QoS
228        1       Discard, set for an exclusive burst (section 5.6)
246:229    18      Reserved, zero
254:247    8       Hamming check bits
255        1       Overall parity
=========  ======  =============================================================

The beat address follows the AXI4 rules for the burst type. The first
beat carries ``awaddr`` as given. Later beats of an INCR burst carry the
start address aligned to the size plus the beat number times the size.
A WRAP burst wraps at the boundary of ``(awlen + 1)`` times the size. A
FIXED burst repeats ``awaddr``.

The code is an extended Hamming code over data bits 246 to 0. The 247
data bits take the positions 1 to 255 of a 255-bit word that are not
powers of two, in ascending order, so that data bit 0 is at position 3
and data bit 246 at position 255. Check bit ``k`` (record bit
``247 + k``) is the exclusive OR of the data bits whose position has bit
``k`` set. Record bit 255 is the exclusive OR of bits 254 to 0. A
syndrome of zero with even overall parity is a good record. A non-zero
syndrome with odd parity is a single error, which is corrected. A zero
syndrome with odd parity is a single error in bit 255, and the record is
good. A non-zero syndrome with even parity is an uncorrectable error.

3.2 Flit pair
-------------

Flit A carries the header in bits 143 to 128 and record bits 255 to
128 in bits 127 to 0. Flit B carries the CRC in bits 143 to 128 and
record bits 127 to 0 in bits 127 to 0. The header fields are listed in
the table below.

======  =====  ================================================================
Bit     Width  Field
======  =====  ================================================================
15      1      Record present
14      1      Credit return
13      1      Link up
12      1      Confirmation valid
11:9    3      Confirmation master
8:0     9      Confirmation tag
======  =====  ================================================================

Fields that are not valid are zero, and so is the record of a pair
that carries none. The CRC is CRC-16 with polynomial 0x1021 and initial
value 0xFFFF, without reflection or final inversion. It covers 272 bits,
fed most significant bit first: header bit 15 down to header bit 0,
then record bit 255 down to record bit 0.

4 Normal operation
==================

4.1 Capture
-----------

``s_axi_awready`` is high while the address queue holds fewer than four
bursts. ``s_axi_wready`` is high while the beat holding register is
empty, whether or not the beat's address has arrived. A beat may
therefore be accepted before its burst's address (W before AW), and W
beats belong to the bursts in address order.

A beat in the holding register becomes a record when its burst's
address is at the head of the queue, the master's log region has space
and a credit for the partner's hold buffer is held. The holding
register is then free in the next cycle. Records leave at most one
every two cycles, so the sustained rate is one beat per two
``clk_core`` cycles.

4.2 Latency
-----------

On an idle block with credits held, the first flit A of a beat's record
(``phy_tx_sof`` high with the record-present bit set) appears 4 or 5
``clk_core`` cycles after the first cycle in which the beat's
``s_axi_wvalid`` and its burst's ``s_axi_awvalid`` (or its queued
address) are both presented. The fifth cycle occurs when the record
misses the start of a pair. The bound is 6 cycles (5.6 ns at 1,066 MHz
and 5.0 ns at 1,200 MHz, where 5 cycles take 4.2 ns).

4.3 Link bring-up and credits
-----------------------------

After a core reset a SoC sends pairs with link up low and holds no
credits. For 256 ``clk_core`` cycles after the core reset ends (the
quiet time) it drops every pair it receives unread. The quiet time
keeps a credit, confirmation or link-up bit that the partner sent
before it saw this reset from being taken as new. It must exceed the
link round trip, which is the PHY latency in both directions plus the
partner's own receive-to-transmit path of at most 26 cycles, so the PHY
latency of both directions together must stay below 200 cycles (187.6 ns
at 1,066 MHz and 166.7 ns at 1,200 MHz). After
the quiet time the SoC sets link up in the pairs it sends once its
receiver has taken a good pair. It grants the partner 64 credits, one in each pair
it sends, once it has received link up from the partner, and afterwards
returns one credit for each hold-buffer entry freed. A record may be
sent only with a credit, so the hold buffer never overflows.

Records of one master are sent in tag order. The partner's records of
one master must arrive in tag order starting at tag 0 after a reset.

The sustained rate of one beat every two cycles needs each credit back
within 128 cycles of the record that used it (64 credits), and each
memory B response within 64 cycles of its release (32 outstanding
releases), since log space returns only as releases are sent. Both
loops hold delays that are fixed in time, so they are tighter in
nanoseconds at 1,200 MHz (106.7 and 53.3 ns) than at 1,066 MHz (120.1
and 60.0 ns).

4.4 Compare and confirmation
----------------------------

The partner's records wait in the 64-entry hold buffer, in one list per
master. The compare takes the oldest partner record of any master whose
local record with the same tag has been written to the log, choosing
masters in round-robin order. Both records are corrected by SEC-DED and
bits 199 to 0 are compared. Equal records count as matched, the hold
entry is freed, and a confirmation of that master and tag is sent to
the partner in a later pair header. Unequal records are a mismatch
(section 6). A received record is placed and checked by its master and
tag as received, before correction, so a single error in those fields
is a link fault, a mismatch or a timeout.

4.5 Release
-----------

A master's record is released when it has matched locally and the
partner has confirmed the same tag. Releases of one master follow tag
order. Between masters the order is free. Each release is one
single-beat write on ``m_axi_`` carrying the record's ID, address,
size, data, strobes, cache, prot and QoS. At most 32 releases are
outstanding. A release, or a discard record, stays outstanding until
its memory B response and those of all earlier releases have arrived
and, for the last record of a burst, the burst's west B response has
been presented. A record's log space is freed once both the address and
the data of its release have been accepted, or at its release for a
discard record.

4.6 West B responses
--------------------

When memory returns the B response of a release whose record has the
last bit set, the west B response of that burst goes out with the
burst's ID and the memory's response. West B responses of all IDs
leave in release order, so a response held by ``s_axi_bready`` low
stops release once 32 releases are outstanding, and a hold longer than
the timeout ends in the timeout fault. Only log space and credits limit
capture. Outstanding releases limit release, never capture.

4.7 Cross-master order window
-----------------------------

The two SoCs may see the writes of different masters in different
orders. A difference of up to 63 records in each direction completes.
A difference of 64 or more records can stall both SoCs, and the stall
ends in the timeout fault.

5 Cases where requests meet
===========================

5.1 Two masters writing one address
-----------------------------------

Records are compared and released per master in tag order. Writes of
different masters to the same byte address are released in any order,
as at any interconnect, and the final memory value is the one of
whichever release the memory takes last. Software that needs an order
between masters must enforce it with responses.

5.2 Bank conflicts
------------------

Each log bank makes one access a cycle. The capture write wins over the
compare read, which wins over the release read. A losing access retries
in the next cycle. Conflicts change only timing, never the outcome.

5.3 APB access during freeze and readout
----------------------------------------

While frozen, every register can be read and written as in normal
operation, and the log can be read out (section 7.3). Writes to
``TIMEOUT`` and ``PRESCALE`` take effect but do not lift the freeze.
Only a core reset ends a freeze.

5.4 A burst whose W arrives before its AW
-----------------------------------------

The first beat waits in the holding register until the burst's address
arrives, and ``s_axi_wready`` stays low meanwhile. The record and its
latency then count from the cycle in which both are presented.

5.5 Confirmations against releases
----------------------------------

A confirmation may arrive before or after the local compare of the same
tag. The release waits for both. A confirmation for a tag that is not
the next expected one of its master is a link fault.

5.6 Exclusive writes
--------------------

Exclusive writes are not supported. A burst with ``s_axi_awlock`` high
is accepted in full and discarded on both SoCs alike. It is logged as a
single record with the discard bit set, the burst's address fields,
the last bit set, and zero data and strobes, built when its last beat
is accepted. The record is sent, compared and confirmed as any other.
At release no memory write is made, and its west B response,
SLVERR, leaves in order with the other responses of its ID.

6 Faults and freeze
===================

Each fault cause sets a sticky bit in ``FAULT``. The first cause also
loads ``FAULT_INFO``. Its valid bit is set when that cause is a
mismatch, a timeout or an uncorrectable record, which name a master and
tag, and stays clear for link and memory faults. Any cause freezes the block: capture stops
(``s_axi_awready`` and ``s_axi_wready`` low), compare and release stop,
no more records are sent, the pairs carry link up low, and the log keeps
its contents for readout. Releases already sent complete, and their west
B responses still go out. ``fault`` rises within 4 ``pclk`` cycles and
stays high until a core reset.

The fault causes are listed in the table below.

===  ==============  ============================================================
Bit  Cause           Condition
===  ==============  ============================================================
0    Mismatch        A compared record differs from the local one
1    Link            CRC error, broken pair, record or confirmation tag out of
                     sequence, credit taking the count beyond 64, a record
                     without a free hold entry, receive FIFO overflow, link
                     receive reset while the core runs, partner link up lost
                     after a capture
2    Memory          ``m_axi_bresp`` not OKAY
3    Timeout         A record older than the timeout (section 6.1)
4    Uncorrectable   A double error in a record read from the log or the hold
                     buffer, at compare or at release
===  ==============  ============================================================

A record whose local copy shows an uncorrectable error at release is not
written to memory (``m_axi_awvalid`` and ``m_axi_wvalid`` stay low).

6.1 Timeout
-----------

``TIMEOUT`` holds the timeout T minus one, from 1 to 64 microseconds.
The time base counts ``PRESCALE`` + 1 ``clk_core`` cycles a microsecond.
The reset value 0x429 (1,066 cycles) is the microsecond of the 1,066 MHz
grade. At 1,200 MHz software writes 0x4AF (1,200 cycles) after an APB
reset and at power-up, or the tick comes every 888 ns and a timeout
fires at 0.89 of its time (section 7.2). After a core reset alone the
core takes the value again by itself (section 7.4).
The timeout applies to the oldest unreleased local record of each master
and to the oldest partner record of each master in the hold buffer. A
record captured or received at time t becomes late at a microsecond
tick between t + T and t + T + 1 microseconds. The fault is raised and
capture stops no earlier than t + T and no later than 70 ``clk_core``
cycles after t + T + 1 microseconds, unless the record has been
released (local) or matched (partner) by then. For a local record, each
cycle in which a read of the release port loses its bank (section 5.2)
while a timeout read waits adds one cycle to that bound. The bound
holds at every ``PRESCALE``, also while releases take the port. The
timeout reads of local records take at most one slot in eight of the
release port while releases wait, so releases keep the sustained rate
of section 4.1 at every ``PRESCALE``.

6.2 Partner link up lost
------------------------

When the received link-up bit falls, a SoC that has captured no record
since its core reset returns to its state after reset (no credits held,
64 credits to grant, hold buffer empty, receive tags from 0) and waits
for link up again, without a quiet time. A SoC that has captured a
record raises a link fault. Together with the quiet time of section
4.3, this lets a pair recover when its two SoCs are reset at different
times.

7 Registers
===========

7.1 Register map
----------------

The registers are listed in the table below. Addresses not listed read
zero with ``apb_pslverr`` high, and writes to them are ignored with
``apb_pslverr`` high. Writes to read-only registers are ignored without
an error. Bits not listed read zero, and writes to them are ignored.

=======  ==============  ====  ==========  ==================================
Offset   Name            Acc   Reset       Fields
=======  ==============  ====  ==========  ==================================
0x000    ``ID``          RO    0x574C4202  Block identifier and version
                                           (0x574C4201 up to release 2.0)
0x004    ``HWCFG``       RO    see fields  [3:0] LOG_BANKS, [15:8] hold
                                           entries (64), [23:16] outstanding
                                           releases (32)
0x010    ``TIMEOUT``     RW    0x3F        [5:0] timeout minus one, in us
0x014    ``PRESCALE``    RW    0x429       [11:0] core cycles per us minus one
                                           (0x4AF at 1,200 MHz)
0x020    ``STATUS``      RO    --          [0] frozen, [1] link up sent,
                                           [2] partner link up seen, [3] core
                                           in reset, [14:8] credits held,
                                           [22:16] hold buffer entries used
0x024    ``FAULT``       RO    0           Cause bits of section 6
0x028    ``FAULT_INFO``  RO    0           [2:0] master, [12:4] tag,
                                           [31] master and tag are valid
0x030    ``MASTER_SEL``  RW    0           [2:0] master for the counts
0x034    ``COUNT_A``     RO    --          [8:0] captured, [24:16] matched
0x038    ``COUNT_B``     RO    --          [8:0] confirmed, [24:16] released
0x040    ``LOG_ADDR``    RW    0           [7:0] row, [11:8] bank; a write
                                           starts a readout
0x044    ``LOG_STATUS``  RO    0           [0] data valid, [1] busy
0x060    ``LOG_DATA0``   RO    0           Record bits 31 to 0
...      ...             ...   ...         ...
0x07C    ``LOG_DATA7``   RO    0           Record bits 255 to 224
=======  ==============  ====  ==========  ==================================

The counts are the master's counts modulo 512, read as one snapshot per
access. ``STATUS``, ``FAULT``, ``FAULT_INFO``, ``COUNT_A`` and
``COUNT_B`` read core state. While the core is in reset they read zero
with ``apb_pslverr`` high, apart from ``STATUS`` bit 3, which reads one
without an error.

7.2 Configuration
-----------------

``TIMEOUT`` and ``PRESCALE`` are copied into the core domain after each
write. Each write copies both registers, as they read at that time. The
core keeps its copy over an APB reset, so an APB reset alone returns
the registers to their reset values while the core runs on with its
last configuration, until the next write of either register copies both
reset values with the new one. A core reset returns the core's copy to
the reset values above, and the core then takes both registers again
as they read on APB, without a write (section 7.4).

At 1,200 MHz the reset value of ``PRESCALE`` is wrong for the grade, so
software must write ``PRESCALE`` with 0x4AF at power-up and after every
APB reset, before it sends traffic and before or together with any
write of ``TIMEOUT``. An APB reset alone followed by a ``TIMEOUT``
write would copy 0x429 into the core. After a core reset alone no write
is needed: the reload of section 7.4 copies 0x4AF back into the core.
The grade is not readable from ``ID`` or ``HWCFG``; software takes it
from the SoC's clock setting.

Up to release 2.0 (``ID`` 0x574C4201) there is no reload: a core reset
alone leaves 0x4AF readable on APB while the core runs on 0x429, so
software must also write ``PRESCALE`` after every core reset. Software
that reads ``ID`` can keep one routine for both: the write after a core
reset is harmless on release 2.1.

7.3 Log readout
---------------

A write to ``LOG_ADDR`` while ``fault`` is high starts a readout of
the stored word at that bank and row: ``LOG_STATUS`` shows busy and
then data valid, and ``LOG_DATA0`` to ``LOG_DATA7`` hold the 256 stored
bits as written, without correction. A write while ``fault`` is low,
or with a bank number of ``LOG_BANKS`` or more, returns ``apb_pslverr``
and starts nothing. Note that ``fault`` follows a freeze of the core
by up to 4 ``pclk`` cycles, so a write in those cycles gets
``apb_pslverr``. A core reset during a readout ends it: ``LOG_STATUS``
then reads 0 and ``LOG_DATA0`` to ``LOG_DATA7`` read 0. A readout that
has completed stays valid over a core reset, until the next write to
``LOG_ADDR`` or an APB reset. A refused write leaves ``LOG_ADDR``,
``LOG_STATUS`` and ``LOG_DATA0`` to ``LOG_DATA7`` as they were. The
record of master m with capture index i (the master's count of captured
records since the core reset, modulo ``LOG_BANKS`` x 32) is stored in
bank ``(m + i) mod LOG_BANKS`` at row ``m x 32 + i div LOG_BANKS``.

7.4 Reload after a core reset
-----------------------------

From release 2.1 (``ID`` 0x574C4202), the end of a core reset starts a
copy of ``TIMEOUT`` and ``PRESCALE`` into the core, as though software
had written them. The edges below are counted from the first ``pclk``
edge that samples ``rst_core_n`` high (edge 1), which follows the rise
of ``rst_core_n`` by at most one ``pclk`` cycle; a rise within the setup
time of the synchronizer may be taken one edge later.

- The APB side sees the core leave reset on edge 2. Only
  ``rst_core_n`` clears that synchronizer, so an APB reset never
  starts a reload. The copy is requested on edge 3, or on edge 4 when a
  write of ``TIMEOUT`` or ``PRESCALE`` completes on edge 3, and then
  carries the written value.
- The copy lands in the core at most 4 ``clk_core`` cycles after the
  ``pclk`` edge that requests it. From the rise of ``rst_core_n`` to
  the copy the window is therefore at most 4 ``pclk`` cycles and 4
  ``clk_core`` cycles, plus the synchronizer's setup time. With
  ``pclk`` at 100 MHz that is at most 44 ns at both grades, or 47
  ``clk_core`` cycles at 1,066 MHz and 53 at 1,200 MHz.
- Until the copy lands the core runs on the reset values. With a
  100 MHz ``pclk``, no record is captured inside the window, since
  capture needs a credit (section 4.1) and the partner's first credits
  come only after the quiet time of 256 cycles (section 4.3). Beats may
  already be accepted into the address queue and the holding register,
  and become records after the copy. The time base starts at the end of
  the synchronized core reset and ticks when its count reaches the
  ``PRESCALE`` that the core holds. With a 100 MHz ``pclk`` the count
  is below 53 when the copy lands, so with ``PRESCALE`` at 53 or more
  the first tick already uses the copied value, and every record is
  aged against the copied ``TIMEOUT``. With a smaller ``PRESCALE`` the
  first tick may come at once after the copy.
- With a slower ``pclk`` records may be captured before the copy
  lands, and the first tick after it comes at once where ``PRESCALE``
  is below the count reached.

The copy takes both registers directly, within 4 ``clk_core`` cycles of
the ``pclk`` edge that requests it and so before the next edge at which
a write or an APB reset could change them. A copy therefore never mixes
two values of a register. Where the reload meets other events, the
outcome is as follows.

==================================  ==========================================
Event                               Outcome
==================================  ==========================================
``TIMEOUT`` or ``PRESCALE`` write   A write that completes before the copy is
completing during the core reset    requested, on edge 3 included, is carried
or in the window                    by the copy. A write whose transfer
                                    starts while the copy is in flight is
                                    completed, with ``apb_pready``, once the
                                    copy is acknowledged in the APB domain,
                                    as for any write that follows a copy,
                                    which takes at most 8 ``pclk`` cycles
                                    from the request. It then copies both
                                    registers again. The core never ends with
                                    a value older than the last completed
                                    write. Writes during the core reset
                                    complete at once.
A copy in flight when a core reset  Dropped: the request falls on the first
is asserted                         ``pclk`` edge of the reset, and the core
                                    side's synchronizer and acknowledge are
                                    held cleared, so the core never takes it
                                    after the reset. The reload after the
                                    reset carries both registers as they read
                                    then, the write that started the dropped
                                    copy included.
A second core reset in the window   The window starts again at the end of the
or during the reload                last core reset, and one copy follows it.
APB reset and core reset together,  If the APB reset ends first, the reload
or in either order                  copies the registers as they read, which
                                    are the reset values unless software has
                                    written them since. If the APB reset is
                                    still asserted when the APB side sees the
                                    core leave reset, there is no reload and
                                    the core keeps the reset values, which
                                    the registers then read too.
APB reset asserted during the       The copy lands with the values before the
reload                              APB reset or not at all, and the
                                    registers read their reset values.
APB reset alone                     No reload: the registers return to their
                                    reset values and the core runs on its last
                                    copy, as in release 2.0, until a write of
                                    either register copies both.
Register read in the same cycles    Reads of ``TIMEOUT`` and ``PRESCALE``
                                    return the APB-side registers, never the
                                    core's copy. The reload changes no read
                                    value, and no timing of ``apb_pready`` or
                                    ``apb_pslverr`` of a read.
==================================  ==========================================

After an APB reset the core's copy can differ from what the registers
read, at both grades, until software writes a register. At 1,200 MHz
software must write ``PRESCALE`` then (section 7.2); at 1,066 MHz it
writes either register if it had changed them from their reset values.

8 Resets
========

8.1 Reset of each domain alone
------------------------------

The effect of each reset on its own is listed in the table below.

================  ============================================================
Reset             Effect
================  ============================================================
``rst_core_n``    Clears the whole core: queues, log pointers, counts, hold
                  buffer lists, credits, faults and the core's copy of the
                  configuration. Also asserts the link receive reset and
                  resets ``fault``. Log and hold-buffer contents are not
                  cleared and are never read before being written. From
                  release 2.1 the core then takes ``TIMEOUT`` and
                  ``PRESCALE`` again from APB (section 7.4). It is the
                  AXI4 reset of both AXI ports, so the far end of each
                  must be reset with it.
``rst_lrx_n``     Empties the receive FIFO and the receive pair assembly.
                  While the core runs, this raises a link fault.
``rst_apb_n``     Returns the registers to their reset values and ends any
                  readout. The core and ``fault`` are not affected.
================  ============================================================

8.2 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset.
During a core reset and until the reset synchronizer has released it,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready`` and
``phy_tx_valid`` are low. The framer takes the core reset through one
register, so it can still start a pair at the first ``clk_core`` edge
after the reset is asserted, and every pair that has started is
completed by its flit B. ``phy_tx_valid`` can therefore stay high for
two cycles after that edge. This keeps the partner's receiver from
seeing a broken pair. During a link receive reset
received flits are ignored, and after it a flit B that arrives before
any flit A is dropped without an error. During an APB reset
``apb_pready`` is low.

8.3 Minimum reset length
------------------------

Each reset must be held for at least 500 ns and for at least 32 cycles
of every running clock that it must clear. The cycles include the two
synchronizer stages of each reset and the clock edges that the gated
regions need. The AXI and PHY ports may be used from the first cycle
after the synchronized reset ends, which is at most 4 cycles of the
port's clock after the reset input rises.

An APB transfer may start on any ``pclk`` edge after ``rst_apb_n``
rises, the first one included. The synchronized APB reset ends on the
second ``pclk`` edge after ``rst_apb_n`` rises, and until then
``apb_pready`` stays low (section 8.2). A transfer whose setup phase
falls on one of those edges is taken up at the third edge, as though its
setup phase fell there, so ``apb_pready`` completes it on the fourth
edge at the earliest. It has the outcome that section 7 gives for its
register just after an APB reset, and the 64-cycle bound of section 2.5
counts from the third edge. A transfer that the requester holds in its
access phase across an APB reset gets no ``apb_pready`` while
``rst_apb_n`` is low and completes in the same way after it rises. An
APB reset ends any readout, and a write to ``LOG_ADDR`` that completes
after the reset starts a new one if ``fault`` is still high. The
edges are counted from the first ``pclk`` edge that samples
``rst_apb_n`` high. A rise within the setup time of the reset
synchronizer may be taken one edge later, and every edge named here
then moves with it.

9 Six-bank derivative
=====================

The derivative is the same block built with ``LOG_BANKS`` = 6. Its
ports, clocks, modes, record and flit formats, link protocol and
registers are those of sections 2 to 8. Only the size of the log and
the figures derived from it change, as listed in the table below.

==============================  ==================  ==================
Figure                          ``LOG_BANKS`` = 8   ``LOG_BANKS`` = 6
==============================  ==================  ==================
Log records                     2,048               1,536
Records for each master         256                 192
Rows of each master in a bank   32                  32
First bank of master m          m                   m mod 6
Valid banks of ``LOG_ADDR``     0 to 7              0 to 5
``HWCFG``                       0x00204008          0x00204006
``ID``                          0x574C4202          0x574C4202
==============================  ==================  ==================

9.1 Log capacity
----------------

Each master owns 192 records of the log: rows ``m x 32`` to
``m x 32 + 31`` of every bank. A master with 192 records captured and
not yet released gets no new record until a release returns space
(section 4.1), so at most 192 of its writes are outstanding between
capture and release. Other masters are not affected. The hold buffer,
credits and outstanding releases keep their sizes.

9.2 Stripe order
----------------

The records of master m go to the banks in turn, starting at bank
``m mod 6``, so masters 6 and 7 start at banks 0 and 1 and share the
banks of masters 0 and 1 at equal counts. After bank 5 the stripe
wraps to bank 0, and the row steps by one each time the stripe comes
back to bank ``m mod 6``. The record with capture index i, where i is
the master's count of captured records since the core reset modulo 192,
is stored in bank ``(m + i) mod 6`` at row ``m x 32 + i div 6``. After
index 191 the row returns to ``m x 32``. For master 5, indexes 0, 1 and
6 are stored in bank 5 row 160, bank 0 row 160 and bank 5 row 161.

The tag of section 3.1 and the counts of ``COUNT_A`` count modulo 512
and the index modulo 192, so neither gives a record's place after the
first 512 records of a master. Software that reads out the log after a
freeze reads the master's 192 places and takes each record's tag from
its bits 208 to 200. Once a master has captured 192 records, each place
holds one of its last 192 records, whose tags are all different.

With 192 records a master, one master at the full rate of one record
every two cycles must see each record released within 384 ``clk_core``
cycles of its capture (320 ns at 1,200 MHz, 360 ns at 1,066 MHz), or it
waits for log space (512 cycles with eight banks).

9.3 Register values
-------------------

``HWCFG`` reads 0x00204006: bits 3 to 0 give the bank count and the
other fields are unchanged. ``ID`` keeps 0x574C4202 because the
programming model is that of release 3.0. Software that must know the
log size reads it from ``HWCFG``, which is the field meant for it.

9.4 Log readout
---------------

A write to ``LOG_ADDR`` with a bank number of 0 to 5 and any row from 0
to 255, while ``fault`` is high, starts a readout as in section 7.3.
A row that its master has not yet written returns whatever the bank
holds there. A write with a bank number from 6 to 15 returns
``apb_pslverr`` and starts nothing: ``LOG_ADDR``, ``LOG_STATUS`` and
``LOG_DATA0`` to ``LOG_DATA7`` keep what they held before the write.
