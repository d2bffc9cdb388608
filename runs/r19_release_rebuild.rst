=====================================================================
r19: release 1.2 rebuilt by one make signoff from a clean checkout
=====================================================================

Release 1.2 laid out once from the committed flow: the base as the flow
builds it since commit a01f3db (one SLVT buffer ahead of pma_selected's
synchronizer clock), and the functional ECO of design review L1
(eco/commit_withdraw.patch) on that base's final database.

The run
-------

``make signoff`` in the project's own checkout at commit 05babd6, with
nothing uncommitted, build/ a link to an empty folder, at the Makefile's
thread counts (flow 8, routing 10, signoff 8 jobs). It ran without a
break from 01:28 to 04:42, 3 h 14 min, and exited 0: every step passed,
the ECO's sign-off run with SIGNOFF OPEN. CI ran beside it for 10 minutes
during the clock tree stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan with scan and grid, placement
     - 9 min
     - 53,156 cells; global placement equal, byte for byte, to r16's
       and r18's (build/flow/gpl.odb and placed.odb)
   * - clock trees, trim and repair
     - 23 min
     - the clock-tree database equals r18's, byte for byte
   * - global route, detailed route (10 threads)
     - 6 and 50 min
     - 0 overflow; 24,792, 4,713, 3,764, 291, 54, 0 violations
   * - fill, final report, slew and hold stages, GDS, picture
     - 11 min
     - nothing to do: no pin over its slew limit, every hold slack over
       its margin, 0 cells swapped; the final database equals r18's,
       byte for byte, and so do the LEF and the six timing models
       (views/)
   * - views, base's whole sign-off run, own checks
     - 4, 14 and 15 min
     - SIGNOFF PASS; every own check passed
   * - patched copy, its synthesis, cone
     - 3 min
     - 53,773 cells; 2 registers (u_config_active/u_commit_req_sync's
       two stages, RESETN) and 5 gates, as in r15 and r17
   * - copy, placement, incremental route
     - 7 min
     - 5 cells added, 0 start cells moved, 7 fill cells removed under
       them and 10 one-site fillers beside them; 44,807 nets with patches
       read; 99 nets routed (90 of them only because their wiring ran over
       a changed pin); router 313, 42, 23, 1, 1, 0 violations in the first
       round, so no further session ran
   * - slew and hold stages, final report, GDS, picture
     - 8 min
     - no pin over its slew limit at either corner; every hold slack over
       its margin in each mode, 1 cell swapped in FUNC_SYS
   * - ECO views, ECO's whole sign-off run, own checks
     - 6, 16 and 21 min
     - SIGNOFF OPEN (routing, DRC, and the rebuilt views against r17's
       committed ones); every own check passed

Base
----

``signoff run signoff/pcs_tx.toml -j 8 --record --out
build/signoff/full`` ended SIGNOFF PASS with 29 checks passed, lock among
them; frozen, antenna, levels, faults and record (19 figures written, the
same as r18's, so runs/signoff.csv did not change) not applicable. Its
figures are r18's: setup at SS +96.0 ps (FUNC_SYS), +107.7 ps (FUNC_LINE),
+4,609.3 ps (SHIFT); hold +4.7 ps at FF and +23.5 ps at SS; clock-pin slew
57.8 ps at TT; IR drop 1.72%; power 70.15 mW; 68,884 placed cells, 329,953
um of wire, 680,601 vias, 0 router and 0 judged DRC markers.

Own checks on the base, as make signoff runs them: floorplan, scan (16
chains, 9,673 flops) and scan shift, four-state reset (982 samples),
clock-switch simulation on the RTL (0.500 ns over 68 switches, pma_selected
at least 0.640 ns from every clk_core rising edge), SLVT share (19.73%), the
checks' bad inputs (5 caught, 0 missed), the clock report on a 1 ps limit
(caught), the views check and its damaged copies (3 caught), the
clock-switch simulation on the final netlist (0.500 ns) and on a plain mux
(caught), the switch paths and their two bad inputs (caught): all passed.
The clock check passed every row; at the slow corner scan_clk skew in SHIFT
73.7 ps and the clk_core to clk_pma crossing in FUNC_LINE 65.7 ps, as in
r18.

ECO
---

``signoff run signoff/pcs_tx_eco.toml -j 8 --record --out
build/signoff/eco`` ended::

   OPEN  rebuilt      1 of 7 items passed, 2 s
   OPEN  drc          3 of 4 items passed, 829 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (53.27, 97.10) in pcs_tx, (50.89, 93.25) in pcs_tx
   OPEN  routing      5 of 7 items passed, 954 s
           fail rules/Corner_Spacing/M2: 8 in .../routing/violations.txt
           fail rules/Corner_Spacing/M3: 21 in .../routing/violations.txt
   SIGNOFF OPEN pcs_tx_eco (not signed off): 27 passed; open: routing, drc, rebuilt; not applicable: antenna, levels, faults, record

rebuilt compared the six timing models built from this layout with the
committed views/eco, which were r17's at 05babd6; its LEF equals
release 1.1's. ``make eco-views-update`` then committed this run's models
(commit 70ad6e8). Every other check passed, among them equivalence with
the patched netlist, gate simulation, crossings, frozen (ports, pins, pin
order, outline, placement, clock tree: 0 changes), slack, clocks,
electrical, IR drop, power, LVS and goals: 5 cells added (at most 15), 0
moved (0), 80 nets rerouted by signoff's count (at most 200). The record
check wrote pcs_tx_eco's 19 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup at SS, FUNC_SYS / FUNC_LINE / SHIFT
     - +96.0 / +107.7 / +4,609.3 ps
     - +95.5 / +107.7 / +4,609.2 ps
   * - hold at FF (every mode) / at SS
     - +4.7 / +23.5 ps
     - +4.7 / +23.5 ps
   * - static IR drop (worst rail)
     - 1.72%
     - 1.72%
   * - power, workload
     - 70.15 mW
     - 70.15 mW
   * - placed cells, wire, vias
     - 68,884, 329,953 um, 680,601
     - 68,889, 330,038 um, 681,101
   * - clock-pin slew at TT
     - 57.8 ps
     - 57.8 ps
   * - router markers (signoff routing)
     - 0
     - 29
   * - DRC markers (judged)
     - 0
     - 2

The markers
~~~~~~~~~~~

The 29 markers lie around the ECO cells (63.5 to 64.6, 85.3 to 86.7 um)
and along the rerouted nets, all but three between x = 50 and 70 um and y =
66 and 105 um. eco/marker_nets.py decoded the wiring of their 50 nets in
the base's final database, the database after the ECO's route
(build/flow/function/patched.odb) and the ECO's final database::

   29 markers between nets flagged -- and E-

Each marker pairs one net that the ECO's route changed (E) with one whose
wiring it held (-), and the later slew and hold stages changed neither
(the second flag). The router ended its round at 0 violations, so it did
not hold its new wires to the corner spacing against the held wiring,
which it reads as special wiring: the cause of r17's 26 markers (and r15's
46), which gives them again. Both DRC markers lie at two of these places.
They stay listed in signoff/pending; no further attempt was made in this
run.

Own checks on the ECO database
------------------------------

As make eco-signoff runs them, all passed. The clock check passed every
row at both corners; at the slow corner:

.. list-table::
   :header-rows: 1

   * - row
     - r17 (release 1.2 before)
     - r19 ECO
   * - scan_clk skew, SHIFT
     - 95.8 ps (FAIL)
     - 75.6 ps
   * - clk_core to clk_pma crossing, FUNC_LINE
     - 85.1 ps (FAIL)
     - 66.8 ps
   * - clk_core to clk_sys crossing, FUNC_SYS
     - 42.6 ps
     - 40.5 ps
   * - skew, clk_core / clk_sys / clk_pma / hclk
     - 33.6 / 23.0 / 54.6 / 37.5 ps
     - 32.7 / 22.4 / 34.1 / 36.7 ps
   * - insertion: clk_core FUNC_SYS / FUNC_LINE, clk_sys, clk_pma, hclk,
       scan_clk
     - 335.4 / 335.6, 293.6, 283.4, 318.9, 341.7 ps
     - 333.5 / 334.7, 293.3, 279.4, 313.9, 342.5 ps

At the fast corner the functional insertion delays are 169.2 to 202.2 ps,
scan_clk's 216.3 ps, skews 16.6 to 50.6 ps, the crossings 26.5 and 44.7
ps.

The switch paths passed: pma_selected +15.0 ps to the clk_core loads and
+18.6 ps to the clk_pma loads at the slow corner in FUNC_LINE, hold +716.8
ps or more; the clk_sys gate's enable +119.7 ps (setup) and +656.7 ps (hold)
or more. Passed as well: floorplan, scan (16 chains) and scan shift, SLVT
share (19.73%), the clock report on a 1 ps limit (caught), the views check
and its damaged copies (3 caught), the clock-switch simulation on the switch
cut out of the ECO netlist (0.500 ns) and on a plain mux (caught), and in
the patched copy the four-state reset (982 samples), the clock-switch
simulation on the RTL, the 30 interface cases with their 30 wrong
expectations caught, and the 30 cases on the ECO's final netlist.

make eco-signoff at 05babd6 does not run the switch paths' bad inputs on
the ECO database. ``make check-switch-paths-negative`` was run on it by
hand after the run, and the Makefile now runs it there too. Both bad
inputs were caught: with pma_selected's pin held as the sign-off modes hold
it, no path (setup and hold); with a 100 ps budget, -525.0 ps to the
clk_core loads and -521.4 ps to the clk_pma loads.

Hold ECO's delay buffers
------------------------

``make check-hold-eco FLOW_CORES=4 FLOW_ROUTE_CORES=4`` at commit 030f2bb
on this run's base database planted the miss of
tests/cases/hold_miss_planted.tcl on u_ahb_slave/standby_marker_period[12]'s
scan input, at -21.2 ps in SHIFT. The hold stage added three delay
buffers, held every other net with its patches, routed 71 nets (67 of them
over the new cells) to 0 router violations in one round (187, 6, 6, 1, 1,
0) and ended with every hold slack over its margin, in 9 min; hold ECO
PASS. That layout was not given to signoff.

Release run
-----------

``signoff run signoff/pcs_tx_eco.toml --release -j 12 --out
build/signoff/eco_release`` on this build, from commit 70ad6e8 (views/eco
and the recorded figures of this run), ended SIGNOFF FAIL in 10 min: 29
checks passed, lock, rebuilt (7 of 7) and record (21 of 21 figures within
2% of runs/signoff.csv) among them; routing (the same 29 markers) and DRC
(the same 2) failed; antenna, levels and faults were not applicable.

Layout
------

.. image:: pictures/r19_eco.png

Drawn by flow/picture.py from the ECO's final database, with the colours of
the README's picture; the ECO cells in red, enlarged by 1.2 um.
