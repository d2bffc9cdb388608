===================================================
r15: functional ECO on release 1.1 (release 1.2)
===================================================

Design review L1 is a functional defect of release 1.1: in FUNC_LINE with
clk_pma stopped, an ahb_hresetn that withdraws a commit which clk_core's
synchronizer has already taken leaves the request there, the standby bank is
cleared three hclk cycles later, and a wrap in the first cycles after
clk_pma returns applies the cleared bank (every channel off, marker period
16384, clk_sys selected). It is fixed as a functional ECO on release 1.1's
routed database, so that release 1.1's RTL and scripts stay as they are.

The patch
---------

eco/commit_withdraw.patch makes the AHB slave's reset_delay[2], which rises
at the third hclk edge after ahb_hresetn and one edge before the bank is
cleared, clear both stages of u_config_active/u_commit_req_sync
asynchronously, held off by scan_mode. With clk_core running, both stages
already hold 0 by then, so the clear changes no flop. With clk_core
stopped, it removes the request before any edge. The specification's
Resets and crossings section gives the reason and the one remaining hazard,
and the interface specification's reset table states the outcome. The patch
also holds the test changes: the six withdrawn-commit cases with their new
expectations, each timing with clk_core running in FUNC_SYS and FUNC_LINE,
and five cases in which clk_pma returns before the clear.

The cone
--------

``make eco-cone`` compares release 1.1's synthesized netlist with the
patched copy's (same frozen script) by simulating both from the same random
values at every register output and port (4,096 patterns)::

   2 registers changed (0 added), 0 removed, 5 gates in their cones
     changed u_config_active/u_commit_req_sync/q$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L): RESETN
     changed u_config_active/u_commit_req_sync/stage_first$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L): RESETN
     gate u_ahb_slave/_5513_ (INVx1_ASAP7_75t_SL)
     gate u_config_active/_2655_ (INVx1_ASAP7_75t_R)
     gate u_config_active/_2656_ (OA21x2_ASAP7_75t_R)
     gate u_reset_ctrl/u_core_reset/_6_ (INVx2_ASAP7_75t_SL)
     gate u_reset_ctrl/u_core_reset/_7_ (NAND2x2_ASAP7_75t_SL)

A structural comparison was tried first and found 2,897 registers changed,
since synthesis restructures whole modules whose ports changed. The cone
stops at registers and ports, so the datapath reset's NAND and inverter are
copied rather than tapped on the routed reset tree.

Incremental routing
-------------------

The router reworks every regular net that it reads. With the flow's guides
left in the database, a plain incremental detailed route on release 1.1's
database (4 threads, no edit) started track assignment for every net; with
all guides but the changed nets' cleared, its first pass still covered the
whole die and stood at 209 violations after 30% (stopped). That is the
sweep that stopped the hold ECO's delay buffers in r11 and r13.
flow/eco_route.tcl now holds every other net as special wiring, built from
its own wire shapes, which the router routes around and leaves alone, and
gives each net its wiring and guides back afterwards. Nets with wiring
within 0.5 um of a new or changed cell are routed again with the changed
nets, since held wiring there left a pin without access in a first try (a
short on M2 at the last stage's RESETN that 20 iterations did not clear).
The stored access points are removed before routing, since the router's
write-back stopped with a segmentation fault in dbITerm::setAccessPoint
without that. Fill cells come back under their own names where no new cell
stands.

Stages
------

Run in /work/main's build folder on release 1.1's final database (the
database of run r14, tag v1.1), at the thread counts shown.

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - time
     - result
   * - patched copy and its synthesis
     - ``make eco-source``, ``make eco-synth``
     - about 4 min
     - 53,773 cells (53,156 in release 1.1; the extra cells lie in modules
       that the patch does not touch and come from resynthesis)
   * - cone
     - ``make eco-cone``
     - 40 s
     - 2 registers, 5 gates
   * - copy, placement, incremental route
     - ``make eco-route`` (7 threads)
     - 22 min, 16 min of it in the router
     - 5 cells added, 0 start cells moved, 7 fill cells removed under them
       and 6 one-site fillers beside them; 126 nets routed (9 changed, 117
       over a changed or new cell); router 429, 58, 48, 6, 6, 0 violations
   * - slew and hold stages, final report, GDS, picture
     - ``make eco-flow`` (10 threads)
     - 16 min
     - no slew miss; hold: one threshold-voltage swap in FUNC_SYS
       (u_ahb_slave/_9159_ AO22x1 SLVT to LVT, endpoint
       standby_marker_period[6] at 7.8 ps against the 8 ps port margin)
   * - views
     - ``make eco-views``
     - 5 min
     - LEF byte for byte equal to release 1.1's (views/pcs_tx.lef)
   * - sign-off
     - ``signoff run signoff/pcs_tx_eco.toml -j 12 --record``
     - 26 min
     - see below

Sign-off
--------

``signoff run signoff/pcs_tx_eco.toml -j 12 --record --out build/signoff/eco``
on the ECO database ended::

   FAIL  drc          3 of 4 items passed, 1125 s
           fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (66.88, 74.92) in pcs_tx, (67.96, 69.68) in pcs_tx, (55.14, 54.17) in pcs_tx and 4 more; stock blocks have none
   FAIL  routing      5 of 9 items passed, 1539 s
           fail rules/Corner_Spacing/M2: 14 in .../routing/violations.txt: ...
           fail rules/Corner_Spacing/M3: 27 in .../routing/violations.txt: ...
           fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: ...
           fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL pcs_tx_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record

Every other check passed: equivalence of the ECO netlist with the patched
netlist and the patched RTL, gate simulation of every testbench run on both
netlists, structure, crossings (with the new reset crossing), frozen (ports,
pins, pin order, outline, placement and clock tree), slack in every mode at
every corner, clocks, electrical, power, IR drop, LVS, bench, coverage,
mutants, rebuilt views (the LEF and the six models) and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ECO
   * - cells added
     - at most 15
     - 5
   * - start cells moved
     - 0
     - 0
   * - cells resized
     -
     - 1 (the hold stage's swap)
   * - cells removed
     -
     - 0
   * - nets routed again
     - at most 200
     - 107 by signoff's count of changed wiring (126 handed to the router)

The 46 routing markers and the 7 DRC markers lie between 49 and 117 um in
y and 30 and 79 um in x, around the ECO cells and along the rerouted nets.
Each pairs a rerouted net with a net whose wiring was held. The held wiring
was built from the shapes that odb's wire path walk returns, and that walk
does not return a wire's patch rectangles (RECT in its DEF): net5498 has 101
paths, 50 vias and 9 patches in its wire, and the walk gives 92 shapes, its
segments and vias only. Release 1.1's wiring holds 105,460 such patches on
44,369 nets, so the router routed the new wires without seeing the held
nets' patches, and the corner spacing to them is what fails. A second
attempt that also took every net within 0.3 um of the new wiring as a
regular net found nothing to mend (0 violations in the router's first
pass), which fits: the router saw the same geometry. flow/eco_route.tcl now
reads each held net's patches from a DEF of the database and holds them
with its wiring (commit 37c437d).

That run (14 threads) read 105,460 patches on 44,369 nets and ended its
first round after 20 router passes with 5 violations (465, 49, 36, 7, ...,
5), a short and four end-of-line keep-out markers on M2 between the held
net u_ahb_slave/_3141_ and the rerouted net u_ahb_slave/net11038 at (72.16,
76.83). The stage then released _3141_ for a second round, and the router
stopped it with DRT-0218 (guide is not connected to design): the guides
that the stage sets aside while a net is held came back without their
connected-to-term flags (two of _3141_'s five guides carry it). The guides
now keep those flags (commit 5c5e1fa). The run with that fix took the same
path: 5 violations after the first round on the same pair, and DRT-0218 on
_3141_ again in the second, after the router had warned that the pins of
u_ahb_slave/_7422_ and _7423_ were not covered by a guide although the
restored M1 guides cover them. The second round runs in the same session as
the first, and the router may keep its first round's view of the design,
in which _3141_ was a special net; that was not shown. Routing each round
in a session of its own, or releasing such nets in the first round, is the
next step. No database of these two runs was given to signoff.

Before and after
----------------

Release 1.1 is run r14 (signoff of make signoff), the ECO is this run
(signoff of the ECO database).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup at SS, FUNC_SYS / FUNC_LINE / SHIFT
     - +89.8 / +149.9 / +4,597.3 ps
     - +88.8 / +149.9 / +4,597.2 ps
   * - hold at FF, FUNC_SYS / FUNC_LINE / SHIFT
     - +5.9 / +5.9 / +4.1 ps
     - +5.9 / +5.9 / +4.4 ps
   * - hold at SS
     - +27.8 ps
     - +27.9 ps
   * - static IR drop (worst rail)
     - 1.72%
     - 1.72%
   * - power, workload
     - 69.92 mW
     - 69.92 mW
   * - placed cells, wire, vias
     - 68,217, 327,088 um, 674,011
     - 68,222, 327,270 um, 674,549
   * - clock-pin slew at TT
     - 52.2 ps
     - 52.0 ps
   * - router markers (signoff routing)
     - 0
     - 46
   * - DRC markers (judged)
     - 0
     - 7
   * - LVS
     - passed
     - passed

Own checks on the ECO database
------------------------------

All passed: the clock check in every mode at both corners (clk_core 324.3
ps in FUNC_SYS and 335.3 ps in FUNC_LINE, scan_clk 331.2 ps in SHIFT with
59.1 ps of skew, crossing skew 37.8 and 30.0 ps at the slow corner),
floorplan and scan (16 chains hold every scan flop), scan shift through the
16 chains, SLVT share, the clock report on a 1 ps skew limit (caught), the
views check and its damaged copies (caught), the clock-switch simulation on
the switch cut out of the ECO netlist (0.500 ns) and on a plain mux
(caught), and, in the patched copy, the four-state reset simulation (982
samples), the clock-switch simulation on the RTL, the 30 interface cases
(30 pass, 30 caught with wrong expectations) and the 30 interface cases on
the ECO's final netlist (30 pass, commit_withdrawn_late_wrap1 among them).

Hold ECO's delay buffers
------------------------

``make check-hold-eco`` plants a hold miss in release 1.1's database
(tests/cases/hold_miss_planted.tcl): the three hold buffers ahead of
u_ahb_slave/standby_marker_period[4]'s scan input go, and the input is
joined to the chain net without wires. The hold stage in SHIFT then read
-18.2 ps, added three delay buffers, routed 57 nets (4 new, 53 over the new
cells) to 0 router violations in 19 min at 3 threads, and ended with every
hold slack over its margin (worst SHIFT hold path after it +17.8 ps)::

   [INFO FLW-0969] SHIFT: u_ahb_slave/standby_marker_period[4]$_SDFFE_PP0P_/SI at -18.2 ps, 3 delay buffers ahead of it
   [INFO FLW-0983] round 1: 0 violations, 0 more nets to route
   [INFO FLW-0964] SHIFT: every hold slack over its margin

That run held the nets without their patches, as the functional ECO's did,
and its layout was not given to signoff.

Layout
------

.. image:: pictures/r15_eco.png

The ECO cells are drawn in red, enlarged by 1.2 um, between the AHB slave
(teal) and the status block (olive).

What failed or went unchecked
-----------------------------

- Sign-off of the ECO database fails routing (46 markers) and DRC (7
  markers), for the cause above. Release 1.2 is not signed off.
- ``make signoff`` from a clean checkout was started (base flow at the
  commit before the ECO) and stopped in the base's detailed routing after
  3 h 30 min, at its third pass, to free the machine for the ECO runs. The
  base and the ECO were not rebuilt by one run from a clean checkout. The
  ECO ran on release 1.1's own database, whose make signoff run is r14.
- ``signoff run --release`` was not run for pcs_tx_eco.
- The remaining hazard of finding E1 is not shown by any simulation.
