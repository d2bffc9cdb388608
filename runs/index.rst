====
Runs
====

Each row of the table is one run of the flow that decided something.
Runs of the function checks are listed after it. Each run has a record
that starts with its name. Slack is the
worst over the clocks of the mode at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the register-file macros (typical view
only, so figures through them are estimates), 30 ps setup and 8 ps hold
uncertainty. Before the clock tree the clocks are ideal. From r08 on the
figures are signoff's, on parasitics that it extracts from the routed
database. Area is the standard-cell and macro area that the flow reports.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS FUNC_SYS (ps)
     - WNS FUNC_LINE (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - synthesis, global placement
     - -251.6
     - +28.4
     - -89,174 (FUNC_SYS)
     - +33.4
     - not routed
     - not routed
     - 8,416 (synthesis)
   * - r02
     - detailed placement (failed)
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not reported
   * - r03
     - detailed placement
     - +141.0
     - +393.6
     - 0
     - +33.0
     - not routed
     - not routed
     - 9,846 (57% of the core)
   * - r04
     - global route
     - +103.5
     - +155.3
     - 0
     - +9.7 (fast)
     - 0
     - not routed
     - 9,280 standard cells (63.3%)
   * - r05
     - clock tree
     - +108.8
     - +118.4
     - 0
     - -0.9 (slow), +7.9 (fast)
     - not routed
     - not routed
     - 9,097 standard cells (62.2%)
   * - r06
     - detailed route, third pass (not finished)
     - not timed
     - not timed
     - not timed
     - not timed
     - 0 (from r04)
     - 3,423 after pass 1
     - as r04
   * - r07
     - global route
     - +48.1
     - +94.0
     - 0
     - +9.8 (fast)
     - 0
     - not routed
     - 8,842 standard cells (60%)
   * - r08
     - detailed route, final, whole sign-off
     - +38.4
     - +80.7
     - 0
     - +1.7 (fast)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 8,694 standard cells, 60.3% with macros
   * - r09
     - slew ECO, whole sign-off
     - +38.4
     - +80.7
     - 0
     - +1.7 (fast)
     - 0
     - 0 router violations, 0 judged DRC markers
     - as r08
   * - r10
     - clock ECO, detailed route stopped in pass 1
     - not timed
     - not timed
     - not timed
     - not timed
     - not reported
     - 571 router violations after pass 0
     - as r09 plus two BUFx12
   * - r11
     - detailed route, whole sign-off before the slew ECO (the ECO stage
       stopped)
     - +121.2
     - +134.4
     - 0
     - +3.7 (fast)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 8,766 standard cells and macros, 60.8%
   * - r12
     - clean rebuild by ``make signoff`` with a fanout limit of 32, hold
       ECO, whole sign-off (SIGNOFF PASS) and ``--release`` (SIGNOFF PASS),
       release 1.0
     - +86.2
     - +139.8
     - 0
     - +4.1 (fast)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 8,849 standard cells and macros, 61.2%
   * - r13
     - clock trees again from r12's placement (ICGx2 SLVT clock gates,
       BUFx12f scan_clk port buffer), detailed route, own clock check
       (scan_clk 330.5 ps in SHIFT); hold ECO with routed delay buffers
       not converged; sign-off of the routed database fails only hold in
       SHIFT at FF
     - +84.2
     - +149.6
     - 0
     - -4.4 (fast, SHIFT)
     - 0
     - 0 router violations, 0 judged DRC markers (before the ECO)
     - 8,839 standard cells and macros, 61.2%
   * - r14
     - clean rebuild by one ``make signoff`` with the scan inputs' hold
       budget in the flow's constraints; ECO stages with nothing to do;
       whole sign-off (SIGNOFF PASS) and every own check passes
       (scan_clk 330.4 ps in SHIFT); ``--release`` (SIGNOFF PASS),
       release 1.1
     - +89.8
     - +149.9
     - 0
     - +4.1 (fast, SHIFT)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 8,844 standard cells and macros, 61.2%
   * - r15
     - functional ECO of design review L1 on release 1.1's database (5
       gates, 0 start cells moved, 126 nets routed incrementally); sign-off
       of the ECO database fails routing (46 markers) and DRC (7 markers)
       against held wiring without its patches; every own check passes;
       hold ECO's delay buffers converge on a planted miss; two later
       routing runs that also held the nets' patches stopped in the
       router's second round (DRT-0218) and were not signed off
     - +88.8
     - +149.9
     - 0
     - +4.4 (fast, SHIFT)
     - incremental
     - 46 routing markers, 7 judged DRC markers
     - 8,844 standard cells and macros, 61.2%
   * - r16, first try
     - release 1.1's flow without the false path through pma_selected;
       the new switch paths check failed on the clock-tree database (-45.0
       and -60.4 ps in FUNC_LINE), and the flow's repair stalled at -140
       ps; stopped at global routing (record r16)
     - 
     - -45.0 (switch paths)
     - 
     - 
     - 
     - not routed
     - 
   * - r16
     - rebuild from release 1.1's RTL with the clock switch's enable paths
       timed (flow's false path dropped, own switch paths check,
       pma_selected's synchronizer clocked from the top of the clk_pma
       register tree); whole sign-off (SIGNOFF PASS); switch paths +11.6 ps
       at SS; own clock check misses scan_clk skew in SHIFT (94.9 ps) and
       the FUNC_LINE crossing (82.7 ps)
     - +93.3
     - +111.4
     - 0
     - +4.8 (fast)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 8,916 standard cells and macros, 61.6%
   * - r17
     - functional ECO of design review L1 on r16's database (5 gates, 0
       start cells moved, 101 nets routed in one round, held wires'
       patches held), release 1.2; sign-off of the ECO database fails
       routing (26 markers) and DRC (2 markers), each between a rerouted
       and a held net
     - +94.7
     - +111.4
     - 0
     - +5.1 (fast)
     - incremental
     - 26 routing markers, 2 judged DRC markers
     - 8,917 standard cells and macros, 61.6%
   * - r18
     - r16's placement with one SLVT buffer ahead of pma_selected's
       synchronizer's clock; every own clock check row passes (scan_clk
       73.7 ps in SHIFT, FUNC_LINE crossing 65.7 ps), switch paths +13.9
       ps; whole sign-off SIGNOFF PASS (28 passed, lock not
       applicable in its worktree); no ECO on it yet
     - +96.0
     - +107.7
     - 0
     - +4.7 (fast)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 8,914 standard cells and macros, 61.6%
   * - r19
     - one make signoff from a clean checkout at 05babd6: the base (equal,
       byte for byte, to r18's; SIGNOFF PASS, 29 passed) and the
       functional ECO on it, release 1.2 (5 gates, 0 moved, 99 nets
       routed in one round); every own check passes on both databases;
       the ECO's sign-off fails routing (29 markers) and DRC (2), each
       between a rerouted and a held net
     - +95.5
     - +107.7
     - 0
     - +4.7 (fast)
     - incremental
     - 29 routing markers, 2 judged DRC markers
     - 8,914 standard cells and macros, 61.6%
   * - r20
     - the base rebuilt at c73a896 on a new machine (to GDS; own spacing
       check 0 over the whole die, signoff not run); the ECO routed as in
       r19 measures 29 corner-spacing faults (M2 8, M3 21) over the whole
       GDS, which the router's checker shows only in a session of its own;
       routing the markers' nets again in further sessions made 59 after
       four (stopped)
     - not timed
     - not timed
     - not timed
     - not timed
     - incremental
     - 29 corner-spacing faults (own check), 7 judged DRC markers with
       --seed 2
     - not reported
   * - r21
     - the ECO's 29 corner faults mended on r20's build by a repair stage
       after the slew and hold stages (flow/eco_corner.tcl: 29 line ends
       lengthened 1 to 9 nm, a second pass finds none); own spacing check
       0 over the whole GDS; the ECO's whole sign-off SIGNOFF PASS
     - +95.5
     - +107.7
     - 0
     - +4.7 (fast)
     - incremental
     - 0 router violations, 0 judged DRC markers (default draw and
       --seed 2), 0 corner and line-end faults (own check)
     - 8,914 standard cells and macros, 61.6%

RTL freeze
----------

The RTL was frozen at commit bd786d6, the one that r07 to r10 were built
from. From there on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. Commit 280f449
changed only the assertions, which synthesis ignores, after they failed
under random initial values (f04). The RTL is frozen at 280f449, from which
r11 to r14, r16 and r18 to r21 were built.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - f01
     - lock, design, bench, coverage, mutants
     - all pass, line_gbps 200, mutants 27 of 30 and 19 of 20
   * - f02
     - design, bench, mutants (default draw and seed 3)
     - default draw 29 of 30 and 20 of 20, seed 3 fails at 25 of 30
   * - f03
     - design, bench, coverage, mutants (default draw and seed 3)
     - seed 3 29 of 30 and 20 of 20, default draw 28 of 30 and 20 of 20 (one new survivor with the switch gate of bd786d6), coverage 99.87% of lines and 99.40% of branches
   * - f04
     - the 11 testbench runs with random initial values
       (``+verilator+rand+reset+2``), then lock, design, bench
     - seeds 1 and 2 pass, seed 3 fails at 41 ns (Verilator's reset of a
       gated register), default start values pass; with the testbench start
       of 6fa5249, seeds 1 to 60 pass (660 of 660 runs)
   * - f05
     - interface cases for findings L1 to L3, clock switch on the final
       netlist
     - 12 of 13 interface cases pass (commit_withdrawn_late_wrap1 fails,
       listed miss), negative run 13 of 13; netlist clock switch 0.500 ns
       over 68 switches
   * - f06
     - release 1.2's patched copy: lock, design, bench; coverage and
       mutants; four-state reset; clock switch; 30 interface cases on the
       RTL, the patched netlist and the ECO netlist
     - all pass; mutants 28 of 30 and 20 of 20, the two survivors of
       release 1.1 and none in the changed logic; coverage 99.87% of lines
       and 99.44% of branches; interface 30 of 30 on each, 30 of 30 caught
       with wrong expectations (record r15)
