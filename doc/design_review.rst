====================
Design review
====================

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step and reported only faults that they could show, each
with its failing case. A second review of the revised plan found four more
cases (S1 to S4). The plan was changed for every finding, and the
specification describes the design after those changes.

The reviewers also found these parts sound: the macro area of 1,609 um2 and
the 120 um by 144 um core, both macro columns at 100.8 um, 200 Gb/s as 78% of
clk_sys slots, the pin counts per edge (312 west, 291 east, 124 south)
against the edge tracks, M6 capacity over the macro columns, the mac\_ and
fec\_ budgets at the port registers, the credit loop against eight entries,
the 92-bit context width, the 14-bit marker counter and the 6-bit lane field.
The clk_core insertion path came within about 10 ps of its 420 ps budget with
a test multiplexer after the glitch-free multiplexer, so scan_mode now forces
the multiplexer's gate enables instead.

Every testbench run that the table names passed again in the sign-off run
of r14, on the RTL and on both netlists (bench and gatesim checks).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - In FUNC_SYS at full load the loop from issue to FIFO write and back
       through both pointer synchronizers is about 12 ns. A room check at
       issue with 6 or 7 entries gives 120 to 187 Gb/s, short of 200.
     - serious
     - A pacer issues 51 slots in 64 cycles, and the write side holds a slot
       back only when the fill it sees reaches a high mark taken from a cycle
       model.
     - workload run (line rate and fill range)
     - passed, run f01: line_gbps 200, fill 4 to 5
   * - R2
     - A deletion moves a Gray read pointer by two bits (5 to 7). In
       FUNC_LINE clk_sys can sample the value between and return 15 credits
       for an eight-entry buffer.
     - serious
     - A credit pointer per channel follows the read pointer by at most one
       step a cycle, and only it crosses.
     - markers run, testbench assertion of one Gray bit a cycle
     - passed, run f01 (markers), with the one-bit assertion in the RTL at the credit pointer
   * - R3
     - With 64 slots of 3.125 Gb/s, 10GBASE-R needs 3.2 slots and 40GBASE-R
       12.8, so 100G, two 40G and two 10G channels cannot all run at line
       rate.
     - serious
     - Five rounds of 64 slots give 320 slot-rounds of 0.625 Gb/s, with an
       alternate channel and a round mask per slot. Every rate is exact, and
       a slot-round that serves nothing issues with fec_valid low.
     - workload and breakout16 runs
     - passed, run f01 (workload, breakout16)
   * - R4
     - Back-to-back slots of a 40GBASE-R channel decide marker and deletion
       before the earlier slot has updated the context, so the later slot
       frees an entry in a marker slot, or both delete against a debt of one.
       The transmit state has the same fault.
     - serious
     - Each context field is updated in the stage that uses it as a
       one-cycle loop (C2, C4, C5), with forwarding from in-flight stages and
       a write-back shift register.
     - back_to_back and markers runs
     - passed, run f01 (back_to_back, markers)
   * - R5
     - Reset disables every channel, so eight credits per enabled channel at
       mac_ready is none, and a later enable has no entry to free. Bring-up
       deadlocks.
     - serious
     - The MAC holds eight credits for all 16 channels when mac_ready rises,
       and entries of a disabled channel wait in its buffer.
     - reset_sys and reset_pma runs
     - passed, run f01 (reset_sys, reset_pma)
   * - R6
     - With toggle handshakes, ahb_hresetn alone clears the request toggle,
       the datapath sees a change and commits the reset bank under traffic. A
       datapath reset alone repeats or loses commits.
     - serious
     - Commit and snapshot use four-phase level handshakes, so a one-sided
       reset can only withdraw a request.
     - reset_ahb run (also during a commit), reset_sys run
     - passed, run f01 (reset_ahb)
   * - R7
     - A switch into FUNC_LINE leaves the FIFO at whatever fill the clock gap
       left, so two switches give latencies two or more cycles apart. A FIFO
       mode bit could bypass the synchronizers while clk_core still runs on
       clk_sys.
     - serious
     - The bypass follows the multiplexer's "clk_pma selected" state. A switch
       stops issue at a wrap and drains the FIFO, and in FUNC_LINE reading
       starts at exactly N entries.
     - modeswitch run (same latency after every switch)
     - passed, run f01 (modeswitch), and the clock-switch check (make check-clock-switch) measures the narrowest clk_core phase at 0.500 ns, again in run r14, on the RTL and on the switch cut out of the final netlist (make check-clock-switch-netlist)
   * - R8
     - A stage budget of 850 ps does not close at SS. With SDFHx1, 30 ps
       uncertainty and 5% OCV the slack is -66 ps at zero skew.
     - serious
     - The stage budget is about 750 ps with RVT flops and 40 ps of local
       skew.
     - placed timing at SS of the first synthesized netlist, then sign-off
       timing of the routed block
     - met, run r03 (FUNC_SYS clk_core +141 ps placed at SS), run r09
       (signoff on extracted parasitics, FUNC_SYS +38.4 ps at SS), run
       r11 (+121.2 ps), run r12 (+86.2 ps) and run r14 (+89.8 ps)
   * - R9
     - The macro output fed the encoders directly, and its 218 ps is a
       typical figure. At SS it is about 320 ps, so one stage could not hold
       the read and the encoders.
     - minor
     - A separate read register stage C3, encoders at C4, latency
       7 + (N - 1) with N at most 4, and macro figures marked as estimates.
     - line run (latency), timing runs
     - passed, run f01 (line, latency 8 cycles)
   * - R10
     - A release synchronizer on the AHB reset makes the slave ignore an
       access in the first hclk cycle after reset while answering OKAY.
     - minor
     - The port is ahb_hresetn, released in step with hclk and timed as an
       ahb\_ input, with no release synchronizer.
     - reset_ahb run (access in the first cycle)
     - passed, run f01 (reset_ahb)
   * - R11
     - A commit that changes a running channel from 100G (pointer 4) to 40G
       keeps the old lane pointer and sends blocks onto another channel's
       lanes.
     - minor
     - A commit that changes a channel's enable, type or first lane clears
       its context-valid bit and the BIP-8 of its lanes.
     - registers run
     - passed, run f01 (registers)
   * - R12
     - With a register on every port of a zero-wait AHB slave, ahb_hrdata
       loads from the previous transfer's address, so every read returns the
       data of the one before it and an out-of-map access completes OKAY.
     - serious
     - The address phase is registered at the port, and ahb_hrdata,
       ahb_hreadyout and ahb_hresp are driven in the data phase from those
       registers within the 40% output budget.
     - registers run
     - passed, run f01 (registers)
   * - S1
     - After a marker round a 100GBASE-R channel deletes five entries in
       consecutive slots, empties its buffer ahead of the credit loop, and
       sends error blocks inside a good packet.
     - serious
     - A hold-off counter of 16 keeps deletions of one channel at least 17
       clk_core cycles apart, with the rest of the debt carried forward.
     - markers run
     - passed, run f02 (line drains a channel after a marker round, markers checks the hold-off on every channel, and mutants without the hold-off are caught)
   * - S2
     - ahb_hresetn just before a calendar wrap clears the standby bank while
       the datapath still sees the request, so the cleared bank is copied
       into the active configuration.
     - serious
     - The request is withdrawn at once, the standby bank is cleared only
       three hclk cycles later, and an access that arrives earlier is held
       with ahb_hreadyout low.
     - reset_ahb run
     - passed, run f01 (reset_ahb). The fix assumes that clk_core runs: see
       finding L1 below.
   * - S3
     - A reset from one side clears the other side's live port outputs
       between that side's clock edges.
     - serious
     - Each domain asserts asynchronously only from its own port reset and
       synchronizes the other.
     - reset_sys and reset_pma runs, which check that port outputs change only
       on their own clock's edges
     - passed, run f01 (reset_sys, reset_pma), with the two known deviations that the interface specification lists
   * - S4
     - Slots of a channel that are in flight at a reconfiguring commit
       forward and write back their old context, which the reconfigured
       channel then uses.
     - minor
     - A generation bit per channel travels with every slot. Forwarding and
       write-back happen only within one generation, and the first slot of
       the new generation clears the BIP-8 of the channel's lanes at C6.
     - registers and back_to_back runs
     - passed, run f01 (registers, back_to_back)

Findings after the review
-------------------------

Writing the interface specification out in full, with every meeting of
requests, turned up three cases that the review did not raise. They were
found by reading the RTL against the specification. The RTL is unchanged.
Directed cases for each (``make check-interface``, on the RTL) drive the
exact situation and compare the outcome with the interface specification.
Each case also ran with wrong expectations (``make check-interface-negative``)
and failed every one of its checks there, 13 of 13.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - In FUNC_LINE with clk_pma stopped, clk_core is stopped too. If
       ahb_hresetn withdraws a pending commit while clk_core has already
       seen the request, the request is still held in clk_core's
       synchronizer, and a calendar wrap in the first two cycles after
       clk_pma returns applies the standby bank as it then stands, which is
       the cleared bank (every channel off, marker period 16384, clk_sys
       selected). A reset of the register domain alone thereby stops all
       traffic and starts a clock switch.
     - serious
     - Functional ECO for release 1.2. The AHB slave's reset_delay[2], which
       rises one hclk edge before the bank is cleared, clears both stages of
       clk_core's commit request synchronizer asynchronously (held off by
       scan_mode). With clk_core running both stages hold 0 by then, so the
       clear changes no flop. The interface specification states one outcome
       for every mode and clock state, with the remaining hazard of finding
       E1.
     - check-interface and check-interface-netlist, 18 commit_withdrawn
       cases: six timings with clk_pma stopped, and each timing with clk_core
       running in FUNC_SYS and in FUNC_LINE
     - pass on the patched RTL, its synthesized netlist and the ECO's final
       netlist (run record r19). On release 1.1's final netlist four
       cases apply the cleared bank or a bank written after the reset, as
       the defect predicts. In release 1.1 commit_withdrawn_late_wrap1 was a
       listed miss; it now passes.
   * - L2
     - A datapath reset that asserts at the hclk edge on which the snapshot
       copy loads can load a mix of old and cleared counter values, since
       the held copy in clk_core is cleared asynchronously and loaded in hclk
       without a synchronizer.
     - minor
     - none in the RTL. The interface specification states that such a
       snapshot can hold a mix, and software takes a new one after a
       datapath reset.
     - check-interface, three snapshot_reset cases
     - pass. rst_sys_n or rst_pma_n at the loading edge left the whole copy
       as before the reset, 10 ps earlier the whole copy was cleared, and
       the next snapshot read 0. A zero-delay simulation cannot make the
       mix itself, so only those two outcomes were seen.
   * - L3
     - An entry sent without a credit is taken if a credit for its channel
       returns in the same cycle or one of the next two, since the write side
       compares against the synchronized credit pointer. The errors run
       sends such an entry only away from a credit pulse in the same cycle,
       so a pulse one or two cycles later would make the testbench expect a
       drop that the RTL does not make.
     - minor
     - The interface specification states the exact rule. The testbench's
       expectation is not changed.
     - errors run, for the same-cycle case only. check-interface, four
       credit cases (the entry 0 to 3 cycles before the credit pulse)
     - pass. Taken at 0, 1 and 2 cycles, dropped at 3, as the interface
       specification states. Run for a one-lane channel in FUNC_SYS only.
       The testbench's errors run keeps its gap.

Review of the functional ECO
----------------------------

The change for L1 was reviewed by a reviewer who had no part in it and was
given the requirements, the specification, the interface specification and
the patch. The reviewer ran about 60 return-time, reset-length and
second-commit cases in a copy of the interface testbench and argued the rest
from the RTL, and found no case that applies the cleared bank. The findings
below are those that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - In FUNC_LINE clk_core has taken a commit and clk_pma stops one cycle
       before the wrap. ahb_hresetn is asserted 0.9 ns after an hclk edge, so
       reset_delay[2] rises 6.6 ns later. If clk_pma returns at 6.6 ns (wrap
       at its first edge) or at 5.32 ns (wrap at its second edge), the clear
       reaches the synchronizer's last stage as the apply edge arrives, and
       the bank's clock gate can catch apply changing. The specification
       accepted a partly loaded bank where the interface specification
       promised the bank written before the reset or nothing, gave the window
       for the first edge only, and said that a later commit repairs the bank,
       although a channel loaded without its reconfiguration pulse finds no
       change in a repeated commit and is never restarted. The path from the
       clear through the stage's output to apply is not timed.
     - minor
     - none in the RTL, because any asynchronous clear that feeds a
       synchronous enable has such a window. Both specifications state the
       hazard, its window (one clk_core period earlier for a wrap at the
       second edge, 1.28 ns in FUNC_LINE and 1.0 ns in FUNC_SYS) and the
       workaround, a commit with each affected channel disabled and then one
       with it enabled.
     - none by simulation, since a zero-delay simulation resolves the race
       one way
     - open as a stated hazard
   * - E2
     - The ECO's sign-off configuration had no [files] entries for the
       patched netlist and the ECO database and no [frozen] table, so nothing
       would have checked that the routed database is unchanged outside the
       cone.
     - minor
     - The configuration names the resynthesized patched netlist, the ECO
       database and GDS, and a [frozen] table with the base layout's final
       database as its start.
     - signoff run of pcs_tx_eco (frozen, equiv, goals)
     - passed in run r19 (frozen 6 of 6, equiv, goals 5 of 5)
   * - E3
     - Every case with clk_pma stopped returned the clock after the clear had
       acted, so an apply with the bank written before the reset was never
       seen with clk_core stopped at the assertion.
     - minor
     - Five cases return clk_pma 2.0 ns after the assertion, before the
       clear at 6.6 ns, with the wrap at edges 1 to 3 and a late request at
       edges 1 and 2.
     - check-interface, check-interface-negative and
       check-interface-netlist, five commit_withdrawn_early_return cases
     - pass. Edges 1 and 2 apply the bank written before the reset, and
       edge 3 and the late request at edge 1 apply nothing, as with clk_core
       running. 30 of 30 pass on the patched RTL and its synthesized
       netlist, and 30 of 30 are caught with wrong expectations.
