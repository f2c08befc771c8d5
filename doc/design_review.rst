.. ==============================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ==============================================================

===========================
Anchovy-WLB design review
===========================

1 Findings
==========

The plan was reviewed before any design work by readers who had only
the requirements and the plan, and again later from the plan and the
requirements alone. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the testbench run or
layout run that covers it. Run names are those of the testbench
(Anchovy-WLB verification plan, section 2) and of the run records.

1.1 First review
----------------

The findings of the first review are listed in the table below.

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
R1     serious   One SoC sends its first record while the     Credits start at 0, pairs carry a         ``link`` run (partner 1 us
                 partner's receiver is still in reset. The    link-up bit, and the 64 credits are       late, write in the first cycle),
                 pair is lost with its credit and both SoCs   granted only after the partner's link     message model
                 time out.                                    up is seen.
R2     serious   A partner clock 100 ppm fast overflowed the  The hold buffer is written in every       ``workload`` run (CLK_LRX
                 receive FIFO after 150 us, because hold      cycle in which the FIFO holds a record,   100 ppm fast, 400,000 cycles)
                 buffer writes took only even cycles.         so the surplus waits there under
                                                              credit control.
R3     serious   Power-up with CLK_LRX stopped left the FIFO  Gray pointers, receive valid flags and    ``link`` run (CLK_LRX stopped
                 write pointer at a random value.             synchronizers use asynchronous-reset      through a core reset), gate-level
                                                              flops outside the chains. The core        runs from random starts
                                                              reset also resets the link receive side.
R4     serious   Regional enables reset to 0, so gated flops  Every enable register is set in reset.    Gate-level runs from random
                 never saw the edge their synchronous reset   The minimum reset length counts the       starts and all ones, reset runs
                 needs.                                       edges of the gated regions.               at 500 ns
R5     serious   The outline did not fit two bank rows with   Outline from 52% at the chosen            Floorplan check, placement and
                 the planned channel at 52%.                  ``LOG_BANKS``, channel of about 22 um,    global route with no overflow
                                                              read buses on M6 over the banks.
R6     moderate  An APB reset during a freeze dropped         ``fault`` and its synchronizer are        ``apb`` run (APB reset while
                 ``fault`` for 60 ns.                         reset by the core reset only.             frozen)
R7     serious   Two masters in opposite orders on the two    One hold-buffer list per master, and the  ``order`` run (63 completes, 64
                 SoCs used all credits and deadlocked an      compare takes any master whose local      times out), message model
                 in-order hold buffer.                        record is written.
R8     serious   Bursts outstanding held AWREADY low and      West B is sent when memory returns the    ``bursts`` run (400 single beats
                 deadlocked the pair.                         B of the burst's last beat. Only log      of one master), ``workload``
                                                              space and credits limit capture.
R9     serious   Flit A left 7 or 8 cycles after the beat.    WREADY whenever the holding register is   ``latency`` run, worst 5 cycles
                                                              free, record and SEC-DED in one stage,
                                                              one transit stage.
R10    moderate  An exclusive write was released with         Exclusive bursts are accepted and         ``faults`` run
                 another ID and could never get EXOKAY.       discarded with SLVERR on both SoCs.
R11    moderate  RVT clock cells missed the 350 ps            LVT or SLVT clock cells, trunk on M6 and  Clock tree run and trunk report
                 insertion budget at the slow corner.         M7, a budget for each part.
=====  ========  ===========================================  ========================================  ================================

1.2 Second review
-----------------

The cases of the second review are listed in the table below. Each
held for the plan as reviewed.

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
S1     serious   A double error found in the log at release   An uncorrectable error in either read     ``faults`` run with a double
                 had no fault cause, so bad data went to      pipeline is fault cause 4, and the        error in a partner record. The
                 memory with OKAY.                            record is never written.                  release-side error cannot be
                                                                                                        reached from the ports.
S2     serious   SoCs reset at different times lost their     Link up is sent low while frozen. A SoC   ``link`` and ``resets`` runs,
                 credits for good, and one side's masters     that sees the partner's link up fall      message model
                 hung without a fault.                        restarts its link state if it has
                                                              captured nothing, else raises a link
                                                              fault.
S3     serious   Bank conflicts between capture and compare   The hold-buffer read is registered and a  ``workload`` run (eight masters
                 lost compare slots, so the sustained rate    losing log read retries in the next       in random order, 2.0 cycles a
                 fell with eight random masters.              cycle, where the bank is always free.     beat)
S4     serious   The SLVERR of a discarded exclusive write    The discarded burst is logged as one      ``faults`` run (exclusive write
                 overtook an earlier response of the same     record with the discard bit, and its      behind a same-ID write)
                 ID.                                          SLVERR leaves in that ID's order.
S5     serious   The timeout could not see the age of a       The release port reads each master's      ``timeout`` run (records released
                 waiting record, so late records escaped.     oldest epoch once a microsecond, and      at 3, 6 and 9 us against 4 us)
                                                              hold entries keep a local arrival epoch.
S6     moderate  A cross-master order difference of 64        The tolerated difference is 63 records    ``order`` run, message model
                 deadlocks, against the plan's claim.         each way, and 64 ends in the timeout.
=====  ========  ===========================================  ========================================  ================================

1.3 Closure review
------------------

The design that passed sign-off in run 11 was reviewed against its own
targets. The findings are listed in the table below.

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
F1     serious   The link region's gate had a constant        The gate's enable is formed from the      Gating check on the routed
                 enable, so its 2,455 flops (33% of           region's own work (implementation plan,   layout, its bad input with the
                 CLK_CORE) were clocked in every cycle, and   section 5.2). The gating check and the    enable tied high, the link gate
                 the gating check counted them as gated.      trunk report count only gates whose       event checks, the open-share
                                                              enable is driven by logic.                table of the testbench
F2     serious   CLK_CORE insertion met 350 ps by 0.2 ps.     The subtrees are rebuilt: tree buffers    Trunk report of run 15: 293.5
                 Every subtree took 185 to 200 ps against     inside the fences of their loads, gates   ps insertion, 31.2 ps skew,
                 the 120 ps of the budget.                    on the trunk driving the first level,     11.1 ps trunk window (runs 12
                                                              f buffers, smaller leaves, and pads       to 15)
                                                              placed after the tree.
F3     moderate  The floorplan stage derived the outline      The core is fixed in the flow settings    Floorplan check, its bad input
                 from the synthesized area, so an RTL change  at the frozen outline, and the floorplan  with an outline one site
                 after freeze moved it.                       check holds it.                           narrower
F4     moderate  Two mutants survived: the FAULT_INFO tag of  A hold-buffer timeout for each of the     ``timeout`` and every run
                 a hold-buffer timeout for some masters, and  eight masters with the tag checked, and   (verification plan, section
                 the ``m_axi_bready`` register stuck high.    a rule that the three ready outputs       3.2), mutants check of run 15
                                                              leave core reset in the same cycle.
F5     moderate  The README said that the macros have one     The figures that touch an SRAM are        README, implementation plan,
                 timing view for each corner. The kit has     marked as estimates on the typical        section 10
                 one typical-only view, read at every         view, and the 10% SRAM derate stays.
                 corner.
F6     minor     The run record gave no paths.                The record shows the worst setup and      Record of run 15, section 4
                                                              hold path of each mode and corner and
                                                              the worst enable check of each
                                                              regional gate.
=====  ========  ===========================================  ========================================  ================================

1.4 Review of the link gate
---------------------------

The plan for the link region's enable and the receive filter was
reviewed before the RTL was changed, by a reader who had only the
requirements, the interface specification and the plan. The findings
are listed in the table below. The reviewer found no problem with the
other events into the region, the resets alone and together, scan
mode changes, the filter's other cases or the new crossing, and gave
the enable's own clock-gating check at least 530 ps of slack.

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
G1     moderate  The 309 ungated flops on the trunk net       The ungated flops have their own branch   Trunk report of the final run
                 would be balanced with the gates' clock      from the trunk, balanced with the         (region ``ungated``)
                 pins and clocked about 130 ps before the     regions and listed as a region in the
                 gated leaves.                                trunk report.
G2     moderate  A memory fault or a receive FIFO overflow    A memory fault comes from a retire        Link gate event checks
                 arriving while the gate is closed had no     register while releases are outstanding,  (``make check-link-gate``) in
                 wake term. The prescaler and epoch are a     so ``retire_enable_q`` covers it. The     every run, and their bad input
                 second pair of ungated and gated registers.  overflow got a wake term, and the plan    without the retire term
                                                              lists both pairs.
G3     minor     After a receive reset alone, a partner's     The first good pair after a receive       ``link`` and ``resets`` runs
                 link-up fall during the reset could be       reset is always written.
                 dropped by the filter.
G4     minor     The link wake term loaded the capture        The link wake takes ``s_axi_awvalid``     Enable check of the capture gate
                 gate's enable net, its tightest enable.      and ``s_axi_wvalid`` from the ports.      in the final run's record
G5     minor     A pair that arrives while the gate is        The specification states 26 cycles for    Interface specification,
                 closed is taken two cycles later, so the     the partner's receive-to-transmit path.   section 4.3
                 receive-to-transmit path grows from 24 to    The filter decision is registered in
                 26 cycles.                                   CLK_LRX with the word's valid flag.
=====  ========  ===========================================  ========================================  ================================


1.5 Review of the APB start change
----------------------------------

The change of release 1.1, which lets an APB transfer start on any
``pclk`` edge after ``rst_apb_n`` rises (interface specification,
section 8.3), was reviewed before its RTL patch was committed, by a
reader who had only the requirements, the specification change and the
patch plan (Anchovy-WLB implementation plan, section 11) with the patch.
The reader found no fault in the RTL change. A random simulation of
about 230,000 transfers, 2,300 of them across an APB reset, with
requesters that hold or drop a transfer at the reset, back-to-back
transfers and core resets at random phases, gave no error, and a
register-by-register comparison of the two RTL versions showed that only
the 39 registers of the plan change. The cases worked without a fault
were a setup phase on each of the first four edges, back-to-back
transfers with ``apb_psel`` held high, a transfer held across the reset
or dropped at it, an answer on the edge of the reset, every PSLVERR
case, and the configuration, snapshot and readout handshakes across
both resets. The findings are listed in the table below. A6 to A9 lie
in behaviour that release 1.0 already had, and the specification now
states it.

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
A1     moderate  The new cones come from a netlist without    The ECO repairs slew and load of the new  ECO sign-off, ``electrical``
                 wires, with port bits driving up to 71 cone  cones on global routes with old cells     check, and the ``cells_added``
                 inputs, and the plan had no repair step and  held. The bound allows as many buffers    goal
                 allowed only hold buffers.                   as the flow gave the old cones (39).
A2     moderate  A cone copied with a wrong leaf polarity     The plan names the equivalence of the     ``make eco-equivalence``, the
                 (``pready_q`` inverted) breaks back-to-back  ECO netlist with the patched RTL, the     ECO sign-off's ``equiv``, ``rtl``,
                 transfers, and none of the checks listed in  testbench on the ECO netlist and the      ``gatesim`` and ``frozen``
                 the plan runs an APB transfer.               ECO's own sign-off configuration.
A3     minor     The net bound counted the D-pin nets twice   The bound is derived again from new,      ECO sign-off, ``nets_rerouted``
                 and left out kept cells that lose loads;     removed and changed nets. The fence is    goal
                 the fence size was rounded.                  75.0 x 9.83 um.
A4     minor     The draft patch named an absolute path and   The patch has a/ and b/ paths, applies    ``make eco-source`` in CI
                 applied only with ``-p0``.                   with ``-p1`` and holds the bench change.
A5     minor     The RTL comment and the plan left out the    Both name a setup phase that the          Document only
                 transfer held across the reset and gave the  synchronized reset hid, decoded at the
                 wrong decode point.                          third edge after the rise.
A6     minor     The 64-cycle bound of section 2.5 had no     Section 2.5 counts from the setup phase,  ``apb`` and ``resets`` runs
                 start, and the edges of section 8.3 were     section 8.3 from the third edge, and the  (early and held transfers)
                 not defined for a rise near a ``pclk``       edges from the first that samples the
                 edge.                                        reset input high.
A7     minor     A core reset during a readout ends it and    Section 7.3 states both outcomes.         ``faults`` run (readout and core
                 a completed readout stays valid over it;                                               reset)
                 the specification said neither.
A8     minor     A ``LOG_ADDR`` write in the cycles after a   Section 7.3 names ``fault`` as the        ``faults`` run (writes after a
                 freeze, before ``fault`` rises, gets         condition and its lag of up to 4 cycles.  freeze)
                 PSLVERR although the block is frozen.
A9     minor     After an APB reset alone, a write of one     Section 7.2 states that every write       ``timeout`` run (copy after an
                 configuration register copies the other's    copies both registers as they read.       APB reset)
                 reset value into the core.
=====  ========  ===========================================  ========================================  ================================


1.6 Review of the 1,200 MHz grade
---------------------------------

The plan of the 1,200 MHz grade (Anchovy-WLB implementation plan,
section 12) was reviewed after the trial of run 20 and before any
change to the RTL or the flow for the grade, by a reader who had only
the requirements, the interface specification of release 1.1 and that
plan section, with the targets of the grade. The reader recomputed the
plan's figures from those sources and ran nothing. The compare and
retire order, resets in mid-traffic, the port and SRAM budgets, the
scaled macro power, ``PRESCALE`` of 0x4AF, the epoch field outside the
compared bits and the spares' count, gating share and area were found
sound. The findings are listed in the table below, with the runs of
release 2.0 that cover them (Anchovy-WLB layout runs).

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
B1     fault     The plan gave 5.0 ns as the latency at       4 or 5 cycles are 3.3 or 4.2 ns; the      ``latency`` run at 0.833 ns
                 1,200 MHz, which is the six-cycle bound.     specification gives both grades.          (5 cycles), interface
                                                                                                        specification, section 4.2
B2     risk      The sustained rate rests on credits back     The specification states both loops in    ``workload`` run at 0.833 ns
                 within 128 cycles and B responses within     cycles and in ns at both grades.          (2.0 cycles per beat); the
                 64, which are tighter in ns at 1,200 MHz.                                              bench's partner and memory keep
                                                                                                        cycle latencies (open item)
B3     question  The PHY latency bound of 200 cycles is       The specification gives it in ns at both  Interface specification,
                 166.7 ns at 1,200 MHz.                       grades.                                   section 4.3, integration notes
B4     question  A 1,200 MHz SoC paired with a 1,066 MHz      Both SoCs of a pair run the same grade.   Interface specification,
                 partner overflows the partner's FIFO.                                                  section 2.1
B5     fault     The capture gate's enable budget was taken   About 290 ps from the port, derived in    ``regional gate enables`` class
                 from a register (550 ps), not from the       the plan.                                 of the path report (runs 20
                 west port budget.                                                                      and 23)
B6     risk      Repair could add gates between the valids    A project check counts the logic gates    ``make checks``
                 and the capture gate's enable.               on the final netlist (at most three).     (``enable_depth``), with its bad
                                                                                                        input of four gates
B7     risk      The register budget left out skew, OCV and   The plan gives same-region and            Path report by class (run 23)
                 paths between regions.                       cross-region budgets.
B8     risk      The decision for no new stage rested on a    The layout with spares, held pins and     Run 23 sign-off at both grades
                 trial without spares, and the m_axi input    both grades' constraints was signed
                 class had no fallback.                       off; the plan names a registered ready
                                                              path as the fallback.
B9     question  Reset recovery and removal at 0.833 ns and   Recovery and removal are timed by the     Run 23 sign-off (asynchronous
                 the synchronizers' MTBF were not given.      sign-off in both modes and corners. No    group); MTBF open
                                                              MTBF is computed, since the kit has no
                                                              metastability data.
B10    question  The trial reported only part of the          The run records give every figure for     Run 23 and the release run
                 sign-off figures.                            both grades.
B11    fault     The SRAM power of 106 mW did not match       The sign-off adds the views' own Liberty  Run 23 ``power`` and ``ir``
                 8 x 10.2 + 4.6 = 86.2 mW.                    power (19.9 mW) to the stated macro
                                                              power; the plan says so.
B12    fault     After a core or APB reset the time base      The specification states that software    Interface specification,
                 runs on 0x429, so a timeout fires at 0.89    writes ``PRESCALE`` after every core or   section 7.2; document only
                 of its time at 1,200 MHz.                    APB reset, before traffic and any
                                                              ``TIMEOUT`` write.
B13    fault     The specification named 1,066 MHz only and   Sections 2.1, 6.1 and 7.1 give both       Interface specification
                 no ``PRESCALE`` value per grade.             grades and both values.
B14    question  One constraint body for two grades holds     Every period-dependent figure is a share  Sign-off ``sdc`` check at both
                 only if every figure follows the period.     of ``core_period``; the uncertainty is    grades; hand-off writes both
                                                              rounded up to a whole ps.                 grades' constraints
B15    risk      The frozen pins are compared with a          The rebuilt DEF must equal the released   ``make release-defs``
                 rebuilt DEF, not the delivered one.          one byte for byte (checksums of runs 16
                                                              and 19), so it is the delivered layout.
B16    risk      No spares in the CLK_LRX and PCLK domains.   One group on each, on its own clock.      ``placement``, ``structure`` and
                                                                                                        ``clocks`` of run 23
B17    risk      The spare mix had no tie-high, no            Each group gets a tie-high and a flop     Run 23 sign-off; scan flops and
                 resettable flop, no scan flop and no gate.   with asynchronous set and reset tied      clock gates stay out (plan,
                                                              off.                                      section 12.6)
B18    risk      Spares could upset scan, equivalence and     The sign-off checks run on the database   Run 23 ``structure``, ``equiv``,
                 fanout checks, and a used spare flop is a    with spares; a used spare flop must stay  ``rtl``, ``electrical``; open
                 non-scan state bit.                          out of the chains' capture (listed).      item
=====  ========  ===========================================  ========================================  ================================

1.7 Review of the reload change
-------------------------------

The plan of release 2.1 (Anchovy-WLB implementation plan, section 13)
was reviewed before the patch was written, by a reader who had only the
requirements, the interface specification with the new section 7.4 and
that plan section, and who ran nothing. Most findings asked what the
plan took from release 2.0 without saying it; the answers went into
section 13.1 of the plan and section 7.4 of the specification. The
findings are listed in the table below with the runs that cover them
(Anchovy-WLB layout runs 26 onwards).

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
C1     question  A copy in flight at a core reset could       The request falls on the first pclk edge  ``reload`` run, core reset with
                 survive the reset and land after it, moving  of the reset and the core side's          a copy in flight, at both
                 the reload later than the bound.             synchronizer and acknowledge are          periods
                                                              cleared; the plan (13.1) and section 7.4
                                                              say so.
C2     gap       Section 7.4 put a write on edge 3 on edge 4  A write on edge 3 moves the request to    ``reload`` run, write swept over
                 and also called the order free.              edge 4 and is carried by the copy; the    the edges around the release, at
                                                              table says so and no longer calls the     both periods
                                                              order free.
C3     question  An APB reset that also cleared the core-up   Only ``rst_core_n`` clears that           ``reload`` run, APB reset alone
                 synchronizer would start a reload of reset   synchronizer (plan 13.1); section 7.4     with a written ``TIMEOUT``
                 values.                                      names it.
C4     fault     The tie nets are routed again, and a tie     The three tie nets had no wire above M3   Sign-off ``frozen`` (layers V4
                 wire above M4 would change a held mask.      in release 2.0; every other spare input   to V8, M5 to M9) and ``lvs``,
                                                              stays tied.                               runs 26 onwards
C5     question  Held clock nets lose their non-default       The kit has no antenna rules; the trunk   ``make eco21-trunk-report``;
                 spacing in the scratch copy, and rerouted    report must show the tree unchanged.      sign-off ``routing``,
                 nets cannot take diodes.                                                               ``antenna``, ``drc`` and
                                                                                                        ``clocks``
C6     question  The asynchronous fall of ``core_up`` now     It already reached the request and the    Sign-off ``crossings``;
                 reaches the D pin of ``cfg_pending_q``.      read states in release 2.0; a metastable  ``reload`` run
                                                              value at that edge is overwritten inside
                                                              the reset (plan 13.1).
C7     question  ``cfg_pending_q`` now depends on             Every reset order at power-up includes a  Reset-X check on the change's
                 ``core_up`` and could hold X after an APB    core reset, which clears ``core_up``.     netlist (``make eco21-checks``);
                 reset released before any core reset.                                                  ``powerup`` runs
C8     question  A rewired D pin of a flop behind a scan mux  The three registers are scan flops        Scan shift through all 16 chains
                 would break its chain.                       (SDFH) whose D is the functional input;   on the change's netlist (``make
                                                              their SI and SE stay.                     eco21-checks``)
C9     question  The equivalence proof holds test mode and    The proof's mode and assumptions are      ``make eco21-equivalence``;
                 scan enable, and treats RTL X as free.       those of release 2.0; the scan paths are  sign-off ``equiv`` and ``rtl``
                                                              checked by the shift check.
C10    question  The timing estimate of +70 ps was not        Run 26 broke the slew limit on three      Sign-off ``slack`` and
                 derived per endpoint, and the other sinks    long wires from weak drivers; run 27      ``electrical`` at both grades
                 of the rerouted nets were not listed.        routes from strong drivers and measured
                                                              the change (plan 13.3); the sign-off
                                                              times every sink with its slew and load
                                                              limits.
C11    gap       No record can be captured inside the         Section 7.4 says so and states what       ``reload`` run, timeout after a
                 window, since capture needs credits that     beats accepted inside the window become.  core reset with ``PRESCALE`` at
                 come after the 256-cycle quiet time.                                                   0x4AF
C12    gap       The window bound of 43 ns was rounded down   The bound is 44 ns at both grades,        Section 7.4; ``reload`` run
                 and left out the offset of edge 1.           counted from the rise of ``rst_core_n``
                                                              with the setup time named.
C13    gap       After an APB reset that ends first, the      The rows say so; the copy takes the       ``reload`` run, APB and core
                 reload copies what software wrote since; a   registers within 4 ``clk_core`` cycles,   resets in both orders and
                 copy could mix old and reset bits.           before the next pclk edge.                together
C14    gap       It was not said whether a write during the   The write completes once the copy is      ``reload`` run, writes in each
                 reload waits with ``apb_pready`` low.        acknowledged, at most 8 pclk cycles       pclk cycle around the release
                                                              after the request, within the 64-cycle
                                                              bound.
=====  ========  ===========================================  ========================================  ================================

1.8 Review of the power recovery
--------------------------------

The power recovery of release 3.0 (Anchovy-WLB implementation plan,
section 14) was reviewed before the RTL change, by a reader who had only
the requirements, the interface specification and that plan section,
and who ran nothing. Four findings changed the plan: the rule of the
clock pin move (D4), the lead of the macro clock (D6), the check that a
power figure comes from a passing workload (D13) and the reasons given
for the bars and figures. The findings are listed in the table below
with the runs that cover them (Anchovy-WLB layout runs 29 onwards).

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
D1     question  The leaf gate removes edges at which the     The view gives read data from the rising  Every bench run checks each
                 macro's chip enable is low; a view that      edge of an access and the model holds it  compare, release and readout
                 finishes a read at a later edge would lose   until the next read; the read bus takes   word; sign-off ``gatesim``
                 it.                                          it one cycle later (plan 14.2).
D2     gap       The plan did not list the accesses that      ``bank_ce`` is the macro's own            ``faults`` run (readout in a
                 must set ``bank_ce``, among them the log     ``ce_in``, so the gate passes exactly     freeze), ``stress`` run (bank
                 readout and a retried read.                  the enabled edges; the readout uses the   conflicts)
                                                              release port and a retried read stays
                                                              pending until granted.
D3     question  A slot gate's enable has less time than the  Each gate's enable is timed by the sign-  Sign-off ``slack`` at both
                 load enable it replaces.                     off as a clock-gating setup check at      grades
                                                              every corner; the 273 bits of a slot
                                                              load at one edge as before.
D4     fault     The pin move had no rule to stay below the   The move walks up through buffers only    Clock stage report; ``make
                 regional gate and keep the polarity.         and stops the stage when a branch does    equivalence-final``; sign-off
                                                              not start at a gate or a clock mux; the   ``equiv`` and ``electrical``
                                                              report gives each tap's distance (plan
                                                              14.3).
D5     gap       Trunk window, insertion and skew were        They are measured on the routed           ``make trunk-report`` in the
                 assumed.                                     database. Local gates are not regional    release run
                                                              gates; their leaves count in their
                                                              region's skew (plan 14.3).
D6     fault     A 20 ps lead against the latest register     The lead is 25 ps at SS against the       Sign-off ``slack`` (hold at FF);
                 left about 2 ps of hold before OCV.          earliest register of the pair; hold       hold-buffer count in the run
                                                              repair still runs and the hold buffers    record
                                                              on macro inputs are counted (plan 14.2).
D7     gap       Slot subtrees were not held to the CLK_LRX   The trunk report holds CLK_LRX to 350     ``make trunk-report``; sign-off
                 targets, and a median aim adds hold paths    and 80 ps; hold at slot inputs is         ``slack``
                 at the slot inputs.                          repaired and counted.
D8     gap       Nested gates were rejected for the 330 ps    The bar is the project's own, 20 ps       Plan 14.2
                 bar while P1 nests gates too.                under the specification's 350 ps. The
                                                              same method would serve the retire and
                                                              link regions; it is left out of this
                                                              release for its verification (plan
                                                              14.2).
D9     gap       The capture gate's three-gate enable is not  The capture gate and its enable are       ``make checks
                 checked again on the new base layer.         unchanged, and the enable depth check     CHECK_STAGE=final`` in the
                                                              runs on the final database, counting      release run
                                                              buffers apart.
D10    gap       Scan tests of the new gates cover shift      A test-mode bench counts the edges that   ``make check-local-gates``, a
                 only, and the leaf gates drive no chain.     every leaf and slot gate passes in shift  test-mode bench, and its bad
                                                              with ``scan_en`` high and low; capture    input; scan shift check on the
                                                              through the slot gates is the functional  final netlist
                                                              path of every run.
D11    gap       Reset of the new enables was only partly     The slot registers hold data only and     Reset-X check; ``resets`` and
                 stated.                                      have no reset. ``bank_ce`` resets to 0,   ``powerup`` runs
                                                              and a short macro edge at a core reset
                                                              reaches a log that is written before it
                                                              is read again (plan 14.4).
D12    gap       Equivalence does not reach back to release   No proof against release 2.1's RTL was    ``make equivalence-final``;
                 2.1 or to the netlist after the move.        run; the locked bench and model of        sign-off ``equiv`` and ``bench``
                                                              release 2.1 pass at both periods. The
                                                              final netlist, after the move, is proved
                                                              against the RTL with ``scan_en`` held at
                                                              0 and ``test_mode`` free.
D13    fault     A broken gate would freeze the block and     The power report refuses a sign-off       ``make power-report`` and its
                 read as a saving.                            whose workload run did not pass at one    bad input
                                                              beat per two cycles (plan 14.6).
D14    question  The saving rests on how the view charges     The view charges every clock edge         Sign-off ``power``, per macro in
                 its clock pin.                               without a chip-enable condition; the      the instance table
                                                              saving is that of the sign-off's view
                                                              (plan 14.1).
D15    question  The power run may not carry the activity     The workload runs on the final netlist    Sign-off ``power``; macro clock
                 below the new gates.                         and annotates every pin, gate outputs     duty in the run record
                                                              included.
D16    note      The idle-phase argument was wrong.           The workload runs at the full sustained   Plan 14.6
                                                              rate, 3 accesses in 16 cycles a bank, so
                                                              the saving measured there is its
                                                              smallest (plan 14.6).
D17    question  The new gates go beyond the regional gates   They are local gates below a regional     ``make trunk-report``
                 of the requirements.                         gate or on CLK_LRX; the regional gates
                                                              are unchanged and the trunk report lists
                                                              only them.
D18    gap       The estimate left out the new gates' own     The 16 gates take about 0.05 mW; the      Run record; sign-off goals
                 power and hold buffers.                      class figures are measured on the routed
                                                              database.
D19    gap       The leakage goal has no margin.              It is release 2.1's figure, which         Sign-off goals
                                                              release 3.0 may not exceed; 2,184
                                                              multiplexers leave and 16 gates come in.
D20    gap       The area goal has no derivation.             It is release 2.1's cell area, which      Sign-off goals
                                                              release 3.0 may not exceed.
D21    note      The fixed macro figures are not the          They are the limits of each grade; the    Plan 14.1
                 requirements'.                               plan says so.
D22    note      Release 2.0 figures were applied to release  Release 2.1 kept every clock cell and     Release 2.1 sign-off ``frozen``
                 2.1.                                         placement of release 2.0 (its frozen
                                                              check), so the tree figures hold for it.
D23    gap       The plan did not say what ``ID`` reads.      ``ID`` stays 0x574C4202: the function is  ``apb`` run
                                                              release 2.1's, and the locked bench
                                                              checks that value.
D24    question  The gate wrapper's simulation model was not  The cell model's latch is transparent     Every bench run
                 given.                                       while the clock is low and the gated
                                                              clock is a continuous assignment, as for
                                                              the regional gates since release 1.0.
D25    question  The crossing check may not see the gated     The slots stay CLK_LRX registers read     Sign-off ``crossings`` and
                 slots as FIFO storage.                       through the Gray pointers; the            ``exceptions``
                                                              constraints are unchanged.
D26    note      No spare group holds a clock gate.           Listed as open: a metal-only fix of a     README open items
                                                              local gate needs a new base layer.
D27    note      The 135 mW budget had no source.             It is the SoC's power budget for the      Plan 14
                                                              block at 1,200 MHz in the sign-off's
                                                              workload, TT, mode func (plan 14).
=====  ========  ===========================================  ========================================  ================================

1.9 Review of the six-bank derivative
-------------------------------------

The six-bank derivative (interface specification, section 9, and
implementation plan, section 15) was reviewed by a reader who had only
those two documents and the macros' LEF views, and who worked five
cases through them with numbers: area and pins against the outline,
the bus wiring over and between the macros, the record's path at
0.833 ns, the stripe wrap and the readout, and the clock and the drop.
The review was made after the derivative's first layouts (runs 35 and
36), not before them, so its findings on the layout were checked
against run 36. The findings are listed in the table below with their
fixes and the tests or runs that cover them.

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
F1     note      The rounding of the derived core to the      The floorplan rounds the width to the     ``make check-floorplan``
                 site and row grid is not stated.             site (0.054 um) and the height to the     (outline, utilization, aspect)
                                                              row (0.270 um).
F2     note      The 48,400 um2 and 2.5% bounds are not in    They are the sign-off limits of the       Sign-off ``size`` and ``ir``
                 the interface specification.                 derivative's configurations.
F3     note      The pair gaps of "6 um" read as each or      Two gaps of 3 um, 6 um in all.            ``make check-floorplan`` (pair)
                 both.
F4     gap       The fences do not keep their sizes above     Open: the capture fence is 45 x 83 um     Run 36 picture; sign-off
                 one row, and the framer fence overlaps the   and the link fence overlaps the hold      ``placement``
                 hold buffer.                                 buffer in both designs.
F5     gap       The hold buffer's place and the east pins    The hold buffer stands 10 um from the     Run 36 picture
                 beside it are not given.                     east edge and 12 um below the north edge
                                                              (x = 230 to 263 um, y = 113 to 159 um).
F6     gap       The congestion of the chosen orientation is  Run 36: 169 overflowed edges before       Run 36 record
                 not given.                                   repair, none left after detailed route.
F7     gap       The read buses and their register lose the   They run up the channels into the strip;  Sign-off ``slack``
                 central channel.                             run 36 meets setup after repair.
F8     gap       The write bus's driver is not named.         Open in the plan; the write paths meet    Sign-off ``slack``
                                                              setup in run 36.
F9     question  The hold buffer may cover the top of the     It stands at x >= 230 um, east of         Run 36 picture
                 third channel.                               channel 3 (x = 218 to 240 um) above
                                                              y = 113 um, clear of its mouth.
F10    error     The transit register is placed in a          Plan 15.4 gives its place in run 36.      Bench ``latency``; sign-off
                 central channel that no longer exists.                                                 ``slack``
F11    error     "After bank 5 the row steps" holds only for  Corrected: the row steps when the stripe  Bench ``apb`` (held records
                 masters 0 and 6.                             comes back to bank m mod 6.               across the wrap)
F12    error     Section 7.3 places a record by its tag,      Corrected to the capture count modulo     Bench ``apb``; model placement
                 true only at eight banks.                    32 x LOG_BANKS.
F13    error     ``COUNT_A`` counts modulo 512 too, so it     Corrected: software reads the master's    Bench ``apb`` (readout of the
                 cannot locate a record.                      192 places and takes each tag from the    held records)
                                                              record.
F14    question  The rule for a refused write is stated only  Moved to section 7.3 for both designs.     Bench ``apb`` (banks 6 to 15)
                 at six banks.
F15    gap       The release loop of 384 cycles is missing.   Added to section 9.2.                     Bench ``bursts`` (master fills
                                                                                                        its 192 records)
F16    error     Equal-count masters share banks at six       Plan 2 corrected; the outcome rule of     Bench ``order`` and ``stress``
                 banks.                                       section 5.2 decides.
F17    gap       The gate positions and the trunk over the    Plan 15.5 gives the gates of run 36, all  ``make trunk-report``
                 hold buffer are not given.                   west of the hold buffer.
F18    gap       The lead reached and the cost to the         Plan 15.7 gives the clock stage's         Clock stage report;
                 pairs' registers are not given.              arrivals and the final count of held      ``scripts/macro_hold.tcl``
                                                              inputs (157 of 1,860).
F19    gap       The lead is taken at SS against the pair's   Open: plan 15.7 says so, and hold repair  Sign-off ``slack`` (hold, FF)
                 registers, not at FF against the capture     closes the rest.
                 region.
F20    error     The drop argument used total power, not      Plan 15.6 corrected to density, expected  Sign-off ``ir``
                 density.                                     1.9 to 2.0%.
F21    gap       The leakage goal equals the estimate.        Run 36's final database reads 0.952 mW    Sign-off ``goals``
                                                              at TT in the layout tool, 18 uW under
                                                              the goal.
F22    note      29 fewer registers are not all bank          Plan 15.9 corrected; 7 are not traced.    Synthesis report
                 control.
F23    question  What release 4.0 holds for the eight-bank    Plan 15 states it: release 3.0's          Release run (checksum)
                 block is not said.                           database, checked by checksum.
=====  ========  ===========================================  ========================================  ================================

1.10 Review of the area recovery
--------------------------------

The area recovery of release 5.0 (implementation plan, section 16) was
reviewed by a reader who had only the interface specification and the
plan, before the layout work of runs 41 to 43. Three cases were worked
through with numbers: the hold of a scan hop between two leaf groups
at FF, the SRAM clock lead against each launching region at FF, and a
path that the area recovery sizes down against the sign-off's view.
The findings are listed in the table below with their fixes and the
tests or runs that cover them.

=====  ========  ===========================================  ========================================  ================================
ID     Severity  Failing case                                 Fix                                       Covered by
=====  ========  ===========================================  ========================================  ================================
G1     error     Leaves taken in the order of their first     Leaves in falling order of clock          Run 44: 5 and 10 scan inputs
                 register put the later leaf on the capture   arrival, so every hop launches late       behind hold cells (138 and 242
                 side in half of the leaf changes.            (plan 16.3, A3).                          in release 4.0)
G2     gap       Changes of regional gate keep 26 to 48 ps    The same order covers gate changes.       Run 43, sign-off ``slack``
                 of skew.
G3     gap       Scan class margins came from the p99, not    The margins are taken from the            Sign-off hold of the record
                 the maximum.                                 differences near the margin, where        (run 44)
                                                              every class reads within 2.8 ps
                                                              (plan 16.3, A1).
G4     gap       Padding CLK_LRX in shift also costs the      A2 pads nothing; the read register's      ``make check-shift-exception``
                 ``link_up_q`` synchronizer and the CLK_LRX   hold check in shift is false, with a
                 chains' scan inputs.                         proof on the netlist.
G5     gap       The capture region drives 256 of 266 bank    Banks' gates at the top, held to 55 ps    Run 44: 43 and 45 held macro
                 pins and has no planned lead.                ahead of the pair's latest register.      pins
G6     error     The 25 ps lead is set at SS, hold is at      As G5; the remaining pins are repaired    Run 43, sign-off ``slack``
                 FF.                                          with the ECO floor.
G7     gap       The write data's bus delay is given          Open: not stated in the plan.             Run 43 (held pin count)
                 nowhere.
G8     error     The goal of 30 held pins is out of reach     The hold buffer's macro gets its own      Run 44: 43 and 45 held pins,
                 with the hold buffer's macro unchanged.      clock buffer (A4).                        goal missed
G9     error     Two counts of held macro pins, 241 and       ``scripts/cell_counts.py`` is the count   ``make cell-counts``,
                 209, for one DEF.                            of the goal: pins driven by any cell      ``cell-counts-fails``
                                                              named hold*. ``scripts/macro_hold.tcl``
                                                              passed over hold cells that a later
                                                              repair had resized out of the hold list.
G10    gap       A4 may take the eight-bank insertion over    Run 43 missed the skew (103.7 ps); pads   ``make trunk-report``: run 44
                 330 ps.                                      after the bank gates (plan 16.3, A4).     327.6 ps and 69.1 ps
G11    gap       ECO floor of 6 ps from the scan p99 alone.   As G3.                                    Run 44 sign-off ``slack``
G12    error     The recovery's setup floor of 5.5 ps is      The ECO repairs setup to 15.5 ps first,   Run 44 sign-off at 1,200 MHz
                 under the 10 ps goal.                        and the recovery keeps that line.
G13    gap       Changed nets are timed on old wires.         The router mends the moved pins and the   Run 43 ECO log, run 44
                                                              stage times the result extracted.
G14    error     Only the worst slacks were guarded.          Each batch keeps every pin of its cells   Run 43 ECO log
                                                              over 20 ps.
G15    error     The view margins cited from section 15 do    They come from run 33's final layout      Plan 16.3 (A5)
                 not stand there.                             (flow settings); stated in A5.
G16    gap       A5 was checked against slacks alone.         A batch that adds a slew or load miss is  Sign-off ``electrical``
                                                              undone.
G17    gap       The setup goal lets the eight-bank block     Release 4.0's sign-off slacks are in the  README target table
                 drop from +14.0 ps.                          README beside 5.0's.
G18    question  Runs 32 and 33 gave 7.3 and 4.0 ps hold on   Open: one database signed off twice was   --
                 the same wires.                              not run.
G19    error     A1's rule gives 6 ps for register data;      The margins are restated from the near    Plan 16.3 (A1)
                 the base margin had no value.                differences.
G20    gap       No class for gate inputs or output ports,    Counts given in A1; gate inputs lie on    Run 39
                 and no counts.                               the register paths they serve.
G21    question  1,438 buffers for 25 endpoints.              The 25 are those under 0; the repair      Run 39
                                                              lifted thousands under 15 ps.
G22    error     Not every register is on a chain; 749.5      Plan 16.2 corrected: the swap keeps       ``make area-stages``
                 against 764.6 um2.                           drives.
G23    gap       A6's estimate has no run.                    Synthesis at high effort left out (run    Run 40
                                                              40).
G24    gap       The expected gains may not reach the area    Measured in runs 41 to 43; the goal is    Runs 41 to 43
                 goal.                                        missed and listed.
G25    gap       The derivative's goals name no run.          Run 38 (release 4.0's sign-off).          Plan 16.5
=====  ========  ===========================================  ========================================  ================================
