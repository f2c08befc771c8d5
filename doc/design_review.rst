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
R4     serious   Regional enables reset to 0, so gated flops  Every enable register is set in reset.   Gate-level runs from random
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
