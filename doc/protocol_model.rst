.. ==============================================================
.. protocol_model.rst
.. Murphi models of the lockstep link protocol
.. ==============================================================

=============================
Anchovy-WLB protocol models
=============================

1 Models
========

The protocol between the two SoCs is checked with two explicit-state models
written in Murphi and checked with Rumur. The message model holds both SoCs and
the link between them, and a message that a state does not expect is an error.
The pipeline model holds the compare and retire pipelines of one SoC, cycle by
cycle, with the hold buffer, the log banks and the outstanding-write table.
Both run at the smallest size at which requests collide: two masters, a hold
buffer of HOLD = 2 entries (so a credit window of 2) and log regions of one or
two records per master. The message model also runs at HOLD = 3 to show how
the order window scales.

The message model is ``link_messages.m`` and the pipeline model
``compare_retire.m``, both in ``model/murphi/``. ``make model`` runs
``model/murphi/run.sh`` outside CI, through the make fragment ``model.mk``. The script installs
nothing. It makes each configuration as a copy of a model with its constants
set, translates it with Rumur, compiles the C with ``cc -O2 -mcx16 -pthread``
and runs it with 4 threads and a limit of 300 s, in ``build/model/``. It exits
non-zero when a run reports an error, a deadlock, a failed invariant, a
liveness failure or an unreached cover, or fails to build or finish. Runs that
must find a counterexample pass only when they report the expected one.

The models count cycles and hold no time in nanoseconds, so they serve
both speed grades. Release 2.0 adds no stage to the compare or retire
pipeline (Anchovy-WLB implementation plan, section 12.2), so the
pipeline model still matches the RTL and ``make model`` was not run
again for it. Its results below are those of release 1.0.

2 Message model
===============

2.1 Contents
------------

The state of each SoC and of the link is listed in the table below.

========================  ===================================================
State                     Contents
========================  ===================================================
Link state                own link-up bit, partner link up seen, frozen,
                          quiet time running
Credits held              records the SoC may still send, 0 to HOLD, 0 after
                          reset
Grants owed               credits still owed to the partner, HOLD after reset
Hold buffer               one count per master, tags in sequence, HOLD in all
Receive tags              next expected partner tag per master
Counts per master         captured, matched, confirmed by the partner,
                          released, confirmations sent
Capture order             a fixed script of all writes of both masters
Link, each direction      FIFO of up to 2 pairs, each with link up, credit
                          return, an optional record (master, tag) and an
                          optional confirmation (master, tag)
========================  ===================================================

Idle fields (the record and confirmation of a pair without one, empty link
slots) are left undefined.

2.2 Rules in normal operation
-----------------------------

The rules below are the ones checked. Each SoC follows them independently, in
any interleaving.

#. After reset a SoC sends pairs with link up low, holds no credit and owes
   HOLD grants.
#. A SoC sets link up once its receiver has taken a good pair. It sends one
   grant per pair only after it has seen link up from the partner, then one
   credit per hold entry freed.
#. Capture takes the next write of the script if the master's log region has
   space and a credit is held. The credit is consumed, and the record goes out
   in a pair with any owed grant and one pending confirmation.
#. A received record joins its master's list in the hold buffer. A record out
   of tag sequence, a record arriving at a full hold buffer and a credit
   beyond HOLD are errors.
#. The compare takes, in any order, the head of any master's list whose local
   record is captured (captured greater than matched). The head's tag must
   equal the matched count. Matched rises, the entry is freed, one grant is
   owed and a confirmation is queued.
#. A confirmation must carry the next tag of a record already captured.
   Confirmed rises.
#. A master releases while released is below both matched and confirmed.

Besides the errors in the rules, the model checks the invariants below in
every state.

* Released is at most matched and at most confirmed, matched and confirmed are
  at most captured, and captured less released is at most the log region.
* Credits held, records in flight, hold entries in use, credits in flight and
  grants owed add up to HOLD in each direction, so no credit is lost or made.
* A SoC has confirmed only what the partner has matched, and matched only what
  the partner has captured.
* A state in which no rule is enabled is a deadlock unless every write is
  released and both SoCs hold HOLD credits. A pair is sent only for a record,
  a grant, a confirmation or a change of link up, so the state graph has no
  cycle and every run ends in such a state.

Covers confirm that the runs reach capture waiting for a credit, a partner
record waiting for its local capture and a full hold buffer.

2.3 Order difference
--------------------

For a write w, count the writes that one SoC captures before w and the other
SoC captures after w. The order difference of a workload is the largest such
count over all writes, in either direction. Master 0 then master 1 on one SoC
and the reverse on the other, with K writes each, has an order difference of K.

Every pair of capture scripts in the studied range was checked, as listed in
the table below. The SoCs are symmetric, so one script pair of each swapped
pair is enough. Opposite means master 0 then master 1 on A and the reverse on
B. The log region is at least HOLD, as in the design.

=========  ========  =======  ==========  ================  =================
HOLD       Writes    Log      Scripts     Order difference  Result
           /master   /master
=========  ========  =======  ==========  ================  =================
2          3         2        78 pairs    0 to 1            completes
2          2         2        opposite    2                 deadlock
3          2         3        21 pairs    0 to 2            completes
3          3         3        opposite    3                 deadlock
=========  ========  =======  ==========  ================  =================

At both sizes the pair completes every workload whose order difference is at
most HOLD - 1, and the opposite order with HOLD writes each deadlocks. A
deadlock needs HOLD records of each SoC waiting in the partner's hold buffer
for writes that the partner has not reached, which takes an order difference of
HOLD. Taken to the specification's 64 entries, the tolerated difference is 63
records in each direction, not 64. The deadlock at HOLD = 2 runs as follows.

#. The link comes up and each SoC holds two credits.
#. A captures master 0 tags 0 and 1, B captures master 1 tags 0 and 1. Each
   spends both credits.
#. A's hold buffer is full of master 1 records and B's of master 0 records,
   and neither SoC has captured the master that it holds.
#. A's next write (master 1) and B's next write (master 0) each need a credit,
   which only a compare can return. No rule is enabled.

In hardware this stall ends in the timeout fault on both SoCs, which is the
intended outcome beyond the window. This confirms the window of 63 records in
the Anchovy-WLB interface specification (section 4.7), and a window of 64, the
full credit window, would not hold.

2.4 Resets and freeze
---------------------

The reset runs add the rules below to those of 2.2, as the Anchovy-WLB
interface specification gives them (sections 6 and 6.2). A SoC also sends an
idle pair whenever its link is empty, as the hardware sends pairs continuously.

#. A fault freezes a SoC. It sends link up low with no credit, record or
   confirmation, stops capture, compare and release, and discards what it
   receives.
#. A SoC that has seen the partner's link up and then takes a pair with link up
   low returns to its post-reset link state (no credit held, HOLD grants owed,
   hold buffer empty, receive tags cleared, partner link up not seen) if it
   has captured nothing since its own reset. Otherwise it raises a link fault
   and freezes.
#. A core reset returns every state of the SoC to its reset value and may
   empty any part of its receive FIFO.

Each running SoC may be reset once and may freeze once at any time, and a
frozen SoC may be reset at any time. A link fault counts as false when the
partner has neither been reset nor frozen since the session started. False
faults and every error of 2.2 are errors of the model. From every reachable
state both SoCs must be able to reach the end with every write released and
HOLD credits held. These runs use one write per master. Covers confirm that
they reach stale pairs in flight during a quiet time, a record in flight from
a SoC that has been reset since, and one SoC frozen while the other runs with
records captured.

With these rules alone the model finds the counterexample below.

#. Both SoCs leave reset. A sends a pair with link up low. B takes it, sets
   link up and sends a pair with link up high.
#. A takes it, sets link up and sends its two grants in two pairs. B sends an
   idle pair with link up high, then takes both grants and holds two credits.
#. A is reset while that idle pair is in flight.
#. A's receiver takes the idle pair before A has sent anything. A sets link up
   and sees B's link up at once, so B never sees A's link up fall.
#. A grants two credits again. B would hold three and raises a link fault
   (credit beyond HOLD).

Requiring one pair with link up low before link up rises does not fix it, as
the second counterexample shows.

#. The link comes up and B grants A one credit. A captures master 1 tag 0.
   B captures master 1 tag 0, compares it with A's record and sends a pair
   with a grant and the confirmation of master 1 tag 0.
#. A is reset. Its receive FIFO loses the pair with B's record, but the pair
   with the grant and the confirmation is still on the link.
#. A sends a pair with link up low and then takes B's pair. Link up is high,
   so A sets link up, takes the credit and the confirmation of a record that
   it has not captured since reset, and raises a link fault.

Any credit, record or confirmation that the partner sent before it saw the
reset causes such a false fault or a duplicated credit. Emptying the receive
FIFO at reset cannot prevent it, because the partner keeps sending until the
first pair with link up low reaches it.

The bring-up rules as first written therefore did not let a pair recover
from resets at different times. The rule adopted adds a receive quiet time
after core reset to the bring-up of section 4.3 and keeps the rest.

   After a core reset a SoC sends pairs with link up low and discards every
   pair that its receiver takes, link-up bit included, for a quiet time longer
   than the link round trip. The round trip is the flight of a pair to the
   partner, the partner's receive path up to its framer, and the flight back.
   After the quiet time the bring-up rule of 2.2 applies unchanged. A SoC that
   returns to its post-reset link state without a fault does not wait a quiet
   time.

The interface specification, section 4.3, now gives the quiet time as 256
core cycles, with a bound on the PHY latency in both directions. In the model the quiet time may end at
any point after every pair that the partner sent before it took a pair sent
after this reset (or was itself reset or frozen) has left the link, which
stands for a fixed timer of at least one round trip. With this rule the model
finds no false fault and no lost credit, and both SoCs always return to normal
operation after both have been reset, in either order, with the other frozen
or running and with records, credits and confirmations in flight.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model holds one SoC. The partner and memory are its inputs, one
choice of each per cycle. The state is listed in the table below.

=======================  ====================================================
Unit                     Modelled state
=======================  ====================================================
Capture                  holding register, one log write every second cycle,
                         captured count, credits held
Log                      tag stored in each slot of each master's region,
                         slot t of master m in bank (m + t) mod BANKS
Receive FIFO             2 pairs, records of the partner script in order
Hold buffer              2 entries, free list, one linked list per master
Compare                  request, then stages O (OR-bus), S (syndrome) and
                         K (correction and compare), round robin over masters
Release                  request, then R1 (OR-bus), R2 (syndrome),
                         R3 (correction) and the AXI address and data
                         register, round robin over masters
Outstanding-write table  2 entries, memory B in order per ID
West B                   one response per burst, in order per ID
=======================  ====================================================

Master 0 writes two single-beat bursts and master 1 one burst of two beats.
Each master has its own AXI ID. The partner captures in a script of its own,
with an order difference of at most 1 from the local script.

3.2 Cycle rules
---------------

Only the stalls and bypasses of the specification are modelled.

#. Capture writes the log at most every second cycle, and only with log space
   and a credit.
#. A bank makes one access per cycle: the capture write first, then the compare
   read, then the release read. A read that loses is retried in a later cycle.
#. The hold buffer is written in every cycle in which the receive FIFO holds a
   record. The compare reads it only in the other cycles.
#. The compare reads only a record whose log write has completed. The captured
   count rises at the clock edge that ends the write.

3.3 Decisions
-------------

The specification leaves the points below open. The model fixes them as
follows, and they are checked with it.

#. A compare request reads the hold buffer and requests the log bank in one
   cycle and is retried whole when the bank is taken. When it goes ahead, the
   head entry leaves its master's list and belongs to the compare pipeline
   until stage K, where it returns to the free list and one credit becomes
   owed.
#. The hold buffer write takes the free list as it stood at the start of the
   cycle. An entry freed by stage K in the same cycle is not bypassed to it.
#. A release request needs a free table entry and room in R1. In the cycle in
   which its log read wins the bank it takes the table entry, frees the log
   slot and advances the release count.
#. The release pipeline holds as a whole while the AXI register waits for
   ready.
#. Memory B frees the table entry. For a beat with last set it also issues
   the west B response of the burst.
#. A confirmation from the partner comes with the credit of the same record.
   The partner confirms only records that it has captured itself.

3.4 Checks
----------

The model checks the properties below in every state or transition.

* Every hold entry is on exactly one of the free list, a master's list or a
  compare stage, and each list holds its master's records in tag order from
  the next tag to compare.
* Partner credits, FIFO records, hold entries in use and credits owed add up
  to HOLD. A record never meets an empty free list.
* Every valid table entry belongs to exactly one release stage or to one write
  sent to memory, and a free entry to none.
* Stage K compares the partner record of the next tag with the local record of
  the same tag, and the AXI register carries the data of its own record.
  Reading a freed or unwritten log slot is an error.
* Memory writes, memory B responses and west B responses each go in order
  per ID, and a release follows both its match and its confirmation.
* From every reachable state the end (every burst answered on the west port,
  every credit home) can be reached, and no state is stuck.

Covers show that the model reaches the cases in the list below, and a cover
that is never reached fails the run: a compare request retried behind a
capture write, the compare held off by a hold buffer write, a release retried
behind a capture write and behind a compare read, a release waiting for a
table entry, the AXI register held with R3 full, a partner record waiting for
its local log write, capture waiting for log space, a full hold buffer, both
masters in the hold buffer and a west B response for a two-beat burst.

4 Results
=========

The runs of ``make model`` and their results are listed in the table below.
Times are wall-clock seconds with 4 threads, and they vary by a few seconds
between runs.

=================  ========  ==========================  =========  ====  ================
Run                Model     Configuration               States     Time  Result
=================  ========  ==========================  =========  ====  ================
window_hold2       message   HOLD 2, 3 writes, log 2     7,981,020   106  pass
beyond_hold2       message   HOLD 2, 2 writes, opposite        193     0  deadlock found
window_hold3       message   HOLD 3, 2 writes, log 3     7,780,746   112  pass
beyond_hold3       message   HOLD 3, 3 writes, opposite        786     0  deadlock found
reset_proposed     message   resets, no quiet time         152,755     4  counterexample 1
reset_low_first    message   resets, one low pair first    202,633     6  counterexample 2
reset_quiet        message   resets, quiet time          6,430,284   199  pass
pipeline_striped   pipeline  log 2 per master, 2 banks     970,475   109  pass
pipeline_one_bank  pipeline  log 1 per master, 1 bank      622,968    75  pass
=================  ========  ==========================  =========  ====  ================

The whole run takes about 11 minutes. The runs that must find a counterexample
use one thread, so that the first error found is always the same.

``run.sh --broken`` (``make model-broken``) runs two copies with one rule
broken, and it was seen to fail as it must, each copy within a second. With
the release no longer waiting for the confirmation, the invariant on the
counts fails. With the compare allowed to read a record in the cycle of its
log write, the model reports a read of an unwritten log slot.

5 Limits
========

The models leave out the items below.

* Record contents. Records are known by master and tag only, so a wrong record
  shows as a tag error, and mismatches, SEC-DED and CRC errors, broken pairs,
  memory error responses and the timeout are not modelled. A deadlock is
  reported in place of the timeout.
* Timing of the link. Pairs are ordered, with no pace of one pair per two
  cycles, no clock offset and at most 2 pairs in flight each way. The quiet
  time is a condition on the link contents, not a count.
* Sizes. Two masters, at most 3 writes per master in the message model and 2
  beats per master in the pipeline model, one write per master in the reset
  runs, at most one reset of each running SoC, a table of 2 entries and log
  regions of 1 to 3 records. The order runs keep the log region at least HOLD,
  so a smaller region is not studied. The message model sends the confirmation
  of the lower master first.
* The west side before the log write (AW queue, W holding register timing,
  transit stage), exclusive writes, the link-side reset alone, the APB reset,
  registers and log readout.
* In the pipeline model, the partner and memory are free inputs, the receive
  FIFO has no clock crossing, each master has one AXI ID, and the link
  transmit pace of credits and confirmations is not modelled.

6 Bench scenarios
=================

Each counterexample and boundary above becomes a testbench scenario, as listed
in the table below.

===  ==========================================================================
No.  Scenario and expected outcome
===  ==========================================================================
1    Master 0 writes 63 beats then master 1 writes 63, and the partner model
     takes the reverse order. Every write is released with no fault.
2    As 1 with 64 beats each. Both SoCs stall with the hold buffer full and
     every credit spent, and the timeout fault is the only cause raised.
3    The partner is up and idle with an idle pair in flight when this SoC is
     reset. No credit beyond 64 is seen on either side, the link comes up
     again and later writes are released with no fault.
4    Both SoCs capture master 1 tag 0, and this SoC is reset after the
     partner has sent the credit and the confirmation but before they arrive.
     This SoC raises no fault. The partner raises a link fault because it has
     captured, and after its reset every later write is released.
5    The partner freezes, then this SoC is reset, then the partner. Writes
     issued after both resets are all released with no fault.
6    Reset each SoC alone with records, credits and confirmations in flight
     in both directions, in each order, with the other running or frozen.
     After both resets no false link fault is raised and no credit is lost.
7    Pipeline cases of 3.4: a compare and a release retried behind a capture
     write in the same bank, a release retried behind a compare read, a
     partner record arriving before its local log write completes, a full
     outstanding-write table and AXI ready held low with the release pipeline
     full. Data, order and B responses match the reference model.
===  ==========================================================================
