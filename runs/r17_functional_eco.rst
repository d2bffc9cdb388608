=======================================================
r17: functional ECO on the base of r16 (release 1.2)
=======================================================

The functional ECO of design review L1 (eco/commit_withdraw.patch, see r15)
on the final database of r16, with the held wires' patches and the
router's rounds in sessions of their own (commit e55ba59). The database of
release 1.1 (r14) was not on the machine of this run, so the ECO starts
from r16's, which differs from it only in the clock switch's enable paths
(r16).

Stages
------

In /work/main's build folder, commit 60df09b's flow inputs (the same as
e5cb7a3's and e55ba59's for the ECO).

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - time
     - result
   * - patched copy, its synthesis, cone
     - ``make eco-cone`` (4 threads)
     - 5 min
     - 53,773 cells; 2 registers (u_config_active/u_commit_req_sync's two
       stages, RESETN) and 5 gates, as in r15
   * - copy, placement, incremental route
     - ``make eco-flow`` (10 threads)
     - 5 min
     - 5 cells added, 0 start cells moved, 6 fill cells removed under them
       and 4 one-site fillers beside them; 44,916 nets with patches read;
       101 nets routed (92 of them only because their wiring or patches
       ran over a changed pin); router 400, 40, 10, 0 violations in the
       first round, so no further session was needed
   * - slew and hold stages, final report, GDS, picture
     - ``make eco-flow``
     - 7 min
     - no pin over its slew limit at either corner; every hold slack over
       its margin in each mode, 0 cells swapped
   * - views
     - ``make eco-views-update``
     - 5 min
     - LEF byte for byte equal to release 1.1's (views/pcs_tx.lef)
   * - sign-off
     - ``signoff run signoff/pcs_tx_eco.toml -j 6 --record``
     - 22 min
     - SIGNOFF OPEN, see below

Sign-off
--------

``signoff run signoff/pcs_tx_eco.toml -j 6 --record --out build/signoff/eco``
ended::

   OPEN  routing      5 of 7 items passed, 1126 s
           fail rules/Corner_Spacing/M2: 8 in .../routing/violations.txt: net11699 and u_core/stage_first_lane[8] at 66.048 84.843 um, ...
           fail rules/Corner_Spacing/M3: 18 in .../routing/violations.txt: clknet_3_5__leaf_hclk_root_regs and net10675 at 55.107 89.310 um, ...
   OPEN  drc          3 of 4 items passed, 1164 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (68.93, 76.94) in pcs_tx, (55.11, 89.31) in pcs_tx
   SIGNOFF OPEN pcs_tx_eco (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

Every other check passed, among them equivalence with the patched netlist,
the RTL match, gate simulation, crossings, frozen (ports, pins, pin order,
outline, placement, clock tree), slack in every mode at every corner,
clocks, electrical, IR drop, power, LVS, rebuilt views and goals: 5 cells
added (at most 15), 0 moved (0), 86 nets rerouted by signoff's count (at
most 200), 0 resized, 0 removed.

The 26 markers lie between x = 55 and 75 um and y = 76 and 93 um, around
the ECO cells at (63.5 to 64.5, 85.3 to 86.4) um and along the rerouted
nets. Their 41 nets were compared between r16's database and the ECO's
(wire length in the database): in each of the 26 pairs one net's wiring
changed and the other's did not, so every marker lies between a new wire
and held wiring. The router ended its round at 0 violations, so it did not
hold its new wires to the corner spacing against the held wiring, which it
reads as special wiring. r15 without the held wires' patches left 46 such
markers and 7 DRC markers; two r15 runs with them stopped in the router's
second round; this run with them leaves 26 and 2. These are the three
attempts that the run records give; release 1.2 goes on not signed off,
with the markers in signoff/pending.

The router's further session (flow/eco_reroute.tcl) was not needed here.
It was run once by hand on this run's patched database, with two ECO nets
(eco_net_2, eco_net_4) and a 4 um box around eco_gate_2 given as the
violations left: it read 44,912 patched nets, routed 183 nets (181 within
half a micron of the box) to 0 violations in its one round (16 min at 4
threads), put the fill
back and wrote the database. That database was not given to signoff.

Before and after
----------------

r16 is the base's whole sign-off run, the ECO this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - ECO
   * - setup at SS, FUNC_SYS / FUNC_LINE / SHIFT
     - +93.3 / +111.4 / +4,610.6 ps
     - +94.7 / +111.4 / +4,610.7 ps
   * - hold at FF (every mode) / at SS
     - +4.8 / +26.6 ps
     - +5.1 / +26.4 ps
   * - static IR drop (worst rail)
     - 1.72%
     - 1.72%
   * - power, workload
     - 70.15 mW
     - 70.15 mW
   * - placed cells, wire, vias
     - 68,930, 330,476 um, 680,677
     - 68,935, 330,572 um, 681,139
   * - clock-pin slew at TT
     - 56.3 ps
     - 56.4 ps
   * - router markers (signoff routing)
     - 0
     - 26
   * - DRC markers (judged)
     - 0
     - 2
   * - LVS
     - passed
     - passed

Release run
-----------

``signoff run signoff/pcs_tx_eco.toml --release -j 5 --out
build/signoff/eco_release`` on this build, from commit 60df09b, ended
SIGNOFF FAIL with 29 checks passed, the record among them (21 of 21 figures
within 2% of runs/signoff.csv), and routing and DRC failed with the same 26
and 2 markers; antenna, levels and faults were not applicable. It took 28
min at 5 jobs beside a routing run.

Own checks on the ECO database
------------------------------

Every own check that ``make eco-signoff`` runs after the sign-off run was
run on this database by hand, in the same order. All passed but the clock
check, which failed the same two rows as on r16 at the slow corner::

   FUNC_LINE slow  clk_core to clk_pma (20648 pairs)      85.1     80.0  FAIL
   SHIFT     slow  scan_clk skew                          95.8     80.0  FAIL

The other rows passed: clk_core 335.4 ps (FUNC_SYS) and 335.6 ps
(FUNC_LINE), clk_sys 293.6, clk_pma 283.4, hclk 318.9 and scan_clk 341.7 ps
of insertion at the slow corner, skew 23.0 to 54.6 ps in the functional
domains, clk_core to clk_sys 42.6 ps. Passed: floorplan, scan (16 chains),
scan shift, SLVT share (19.55%), the clock report on a 1 ps skew limit
(caught), the views check and its damaged copies (caught), the clock-switch
simulation on the switch cut out of the ECO netlist (0.500 ns) and on a
plain mux (caught), in the patched copy the four-state reset simulation (982
samples), the clock-switch simulation on the RTL (0.500 ns over 68
switches, pma_selected at least 0.640 ns from every clk_core rising edge),
the 30 interface cases (30 pass, 30 caught with wrong expectations) and the
30 cases on the ECO's final netlist (30 pass), and the switch paths
(pma_selected +11.6 ps to the clk_pma loads and +22.6 ps to the clk_core
loads at the slow corner in FUNC_LINE, hold +664.8 ps or more; the clk_sys
gate's enable +120.3 ps).

Hold ECO's delay buffers
------------------------

``make check-hold-eco FLOW_CORES=4 FLOW_ROUTE_CORES=4`` on r16's final
database planted the hold miss of tests/cases/hold_miss_planted.tcl, which
now lands on u_ahb_slave/standby_marker_period[12]'s scan input at -19.9 ps
in SHIFT. The hold stage added three delay buffers, held every other net
with its patches, routed 71 nets (67 of them over the new cells) to 0
router violations in one round (152, 23, 17, 3, 3, 0) and ended with every
hold slack over its margin, in 10 min::

   [INFO FLW-0969] SHIFT: u_ahb_slave/standby_marker_period[12]$_SDFFE_PP0P_/SI at -19.9 ps, 3 delay buffers ahead of it
   [INFO FLW-0983] round 1: 0 violations, 0 more nets to route
   [INFO FLW-0964] SHIFT: every hold slack over its margin

That layout was not given to signoff, so whether its new wires keep the
corner spacing to the held wiring is not known.

Layout
------

.. image:: pictures/r17_eco.png

The ECO cells are drawn in red, enlarged by 1.2 um, between the AHB slave
(teal) and the status block (olive).
