# pcs_tx

pcs_tx is the transmit half of a channelized 64b/66b PCS for one 200 Gb/s
Ethernet port group, built in ASAP7 at 1.0 GHz. It takes one channel's entry
of four 72-bit words per clk_sys cycle from the MAC, buffers eight entries per
channel in five register-file macros, and sends four scrambled 66-bit blocks
with PCS lane numbers to the FEC on every clk_pma cycle. Up to 16 channels of
10GBASE-R, 25GBASE-R, 40GBASE-R and 100GBASE-R share the port through a
64-slot, five-round calendar, with per-channel context (scrambler state,
marker counter, lane pointer, deletion debt) in two more macros, alignment
markers with BIP-8 on up to 40 lanes, idle deletion, and AHB-Lite registers.
One layout closes three modes: FUNC_SYS (clk_core on clk_sys), FUNC_LINE
(clk_core on clk_pma) and SHIFT.

![routed layout](runs/pictures/r19_eco.png)

Routed layout of release 1.2 (run r19, the functional ECO's final
database; r21's, with the corner repair, draws the same picture byte for
byte), drawn by flow/picture.py: the five buffer register files and the
two context register files in dark grey (column A at the west edge, column
B with the context files above and below), and the standard cells coloured
by unit (MAC side red, read control yellow, context orange, encoders green,
scrambler light blue, lanes and markers blue, the rest of the core purple,
output FIFO magenta, AHB slave teal, active configuration brown, status
olive). The ECO's five cells are the red square, enlarged. Filler, decap
and tap cells are light grey.

Release 1.1 is **signed off** (run r14).

Release 1.2 is **signed off** (run r21, runs/r21_corner_repair.rst). It
is the functional ECO for design review L1 on the base layout that the
flow at this commit builds. The ECO's route holds every other net as
special wiring, and the router does not hold its new wires to the corner
spacing against it, so the first route leaves 29 corner-to-corner faults
(M2 8, M3 21) between rerouted and held nets. A repair stage after the
ECO's slew and hold stages (flow/eco_corner.tcl) finds them with the
router's checker in a session of its own and lengthens each rerouted line
end along its track until it overlaps the end beside it by 1 nm; a second
pass finds none. On r20's base (c73a896), with the ECO routed again
from this commit's flow inputs (its routed database equal, byte for
byte, to r19's route as r20 rebuilt it):

- `make check-corner-spacing` on the ECO's final GDS: 0 corner pairs and
  0 line-end gaps on M2 and M3 over the whole die (29 corner pairs
  before the repair), and `make eco-route-check`: 0 markers on the
  routed nets;
- the ECO's whole `signoff run --record` ended SIGNOFF PASS (30 passed,
  lock, routing and drc among them), and `signoff run
  signoff/pcs_tx_eco.toml --release` from commit 5124910 ended SIGNOFF
  PASS (31 passed, the record among them, 21 of 21 items);
- `--only drc --seed 2`, the windows that held 7 of the faults in r20,
  passed (on r21's first repair run, whose GDS differs from the final
  one only in one cell's threshold-voltage flavour).

The base's database is r20's rebuild of c73a896, whose routing sequence
and pictures are r19's; signoff was not run on it in r20 or r21 (r19's
base, from the same flow inputs, ended SIGNOFF PASS).

The defect is fixed in release 1.2: after an ahb_hresetn that withdraws a
pending commit, the commit is applied with the bank written before the
reset or not at all, and all 30 interface cases pass on the patched RTL,
its synthesized netlist and the ECO's final netlist.

## Targets and results

Release 1.1's figures come from run r14 (runs/r14_clean_rebuild.rst),
release 1.2's from the ECO database of run r19, and where marked r21, the
ECO routed and repaired from the flow inputs of 7297457 on r20's base
(c73a896, the same base inputs as r19's): sign-off figures from the whole `signoff
run`, with parasitics that it extracts, and clock and switch path figures
from the own checks that follow it (flow extraction). The DRC deck ran on
the windows that signoff draws. r21's whole sign-off run gave r19's
figures, and its ECO views and layout picture equal r19's byte for
byte. The RTL of both is frozen at 280f449; release 1.2's is
that RTL with eco/commit_withdraw.patch.

| target | specification | release 1.1 (r14, cf6cacd) | release 1.2 (r19, 05babd6) |
|---|---|---|---|
| line rate in the workload run | at least 200 Gb/s | 200.000 Gb/s, FIFO fill 4 to 5 | 200.000 Gb/s, FIFO fill 4 to 5 |
| FUNC_LINE latency, buffer read to fec_ port | at most 10 clk_pma cycles | 8 cycles | 8 cycles |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack in any mode | FUNC_SYS +89.8 ps, FUNC_LINE +149.9 ps, SHIFT +4,597 ps | FUNC_SYS +95.5 ps, FUNC_LINE +107.7 ps, SHIFT +4,609 ps |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +4.1 ps at FF (SHIFT; +5.9 ps in FUNC_SYS and FUNC_LINE), +27.8 ps at SS | +4.7 ps at FF (every mode), +23.5 ps at SS (r19 and r21) |
| clock switch enables, half a period (pma_selected, clk_sys gate enable) | no negative slack, SS and FF | not timed (false path in the flow, case analysis at sign-off) | pma_selected setup +15.0 ps (clk_core loads) and +18.6 ps (clk_pma loads) at SS, hold +669.8 ps or more; clk_sys gate enable setup +119.7 ps, hold +656.7 ps or more |
| insertion delay, slow corner, routed | 350 ps, clk_core 420 ps | clk_core 323.6 / 333.6 ps, clk_sys 298.3, clk_pma 316.7, hclk 317.6, scan_clk 330.4 ps | clk_core 333.5 / 334.7 ps, clk_sys 293.3, clk_pma 279.4, hclk 313.9, scan_clk 342.5 ps |
| skew within each domain | at most 80 ps | 25.8 to 35.4 ps, scan_clk 58.8 ps | 22.4 to 36.7 ps, scan_clk 75.6 ps |
| skew between clk_core and its partner at the crossing | at most 80 ps | 37.3 ps (FUNC_SYS), 29.3 ps (FUNC_LINE) | 40.5 ps (FUNC_SYS), 66.8 ps (FUNC_LINE) |
| clock-pin slew at TT | at most 60 ps (signoff) | 52.2 ps | 57.8 ps |
| slew, capacitance, fanout | Liberty limits (signoff) | no pin over; worst slew 257.2 ps at SS, worst load 19.2 fF at FF | no pin over; worst slew 295.0 ps at SS, worst load 19.6 fF at FF |
| static IR drop per rail | 3% | 1.61% VDD, 1.72% VSS (estimate: register-file power from Liberty and the specification) | 1.61% VDD, 1.72% VSS (same estimate) |
| outline | 18,400 um2, 50% starting utilization, 1.2 | 18,310 um2, 50.1%, core 119.8 x 143.6 um | unchanged |
| routed utilization and size | | 61.2%, 68,217 placed cells, 327,088 um of wire, 674,011 vias, 0 router markers | 61.6%, 68,889 placed cells, 330,038 um of wire, 681,101 vias; r21: 0 router markers (29 in r19) |
| routing layers and M7 reservation | M1 to M7, one M7 track in three | held (floorplan check, signoff routing) | held (floorplan check) |
| DRC, LVS | clean | 0 judged DRC markers, LVS passed (register files as black boxes) | r21: 0 judged DRC markers (default windows and `--seed 2`), LVS passed; 0 corner pairs and 0 line-end gaps on M2 and M3 over the whole GDS by `make check-corner-spacing` (r20: 29 corner faults; r19: 2 judged DRC markers) |
| SLVT share | at most 32% of cells | 19.2% | 19.73% |
| power at 1.0 GHz, workload | | 69.9 mW, 47.9 mW of it in the register files | 70.15 mW, 47.9 mW of it in the register files |
| no clk_core pulse under half a clk_sys period | 0.5 ns | 0.500 ns over 68 switches, on the RTL and on the final netlist | 0.500 ns over 68 switches, on the patched RTL and the ECO netlist; pma_selected at least 0.640 ns from every clk_core rising edge in the RTL simulation |
| mode switch with traffic | later traffic matches the model | modeswitch run passes on the RTL and both netlists | the same on the patched RTL and both netlists |
| withdrawn commit (design review L1) | never applied with the cleared bank | 12 of 13 interface cases pass, one listed miss | 30 of 30 pass on the patched RTL, its netlist and the ECO netlist |
| mutants, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 28 of 30 and 20 of 20 |
| coverage | 90% of lines and branches | 99.87% and 99.44% | 99.87% and 99.44% |
| ECO cells added, start cells moved, nets routed again | at most 15, 0, at most 200 (specification, Functional ECO) | | 5, 0, 80 (signoff's count, r19 and r21; the route itself routed 99, and the repair lengthened 24 of those) |
| size | about 47,000 instances | 53,156 synthesized cells, 68,217 placed | 53,773 synthesized cells, 68,889 placed |

Closed in release 1.1: every sign-off class, on one database rebuilt by
one `make signoff` from a clean checkout, and every own check on it.
Closed in release 1.2: finding L1 (the interface case
commit_withdrawn_late_wrap1 now passes with the rest); the clock switch's
enable paths are timed by the flow, whose repair sees them, and by `make
check-switch-paths` at both corners, and meet their half period; every
skew and insertion target of the own clock check on the ECO database;
every sign-off check of the ECO database, routing and DRC among them
(r21); the ECO moved no start cell and left ports, pins, outline and
clock tree as they were, and release 1.2's LEF is byte for byte release
1.1's.

Open, and listed:

- signoff's drc judges only the windows that it draws (39 of 195 on this
  die, signoff 1.6d in r21), and the flow's deck that it runs passes gaps
  at line ends (its M2.S.2 and M2.S.4-5 rules, and M3's, drop every
  marker that touches a longer edge). A row starting 'tool:' in
  `signoff/pending` says so; `make check-corner-spacing` measures
  corner-to-corner and line-end spacing of M2 and M3 over the whole GDS
  and stands in for those rules, and `make signoff` runs it on the base's
  and the ECO's final GDS. Pairs of 24 to 36 nm edges (via pads' sides)
  closer than 25 or 27 nm are counted and not judged: the technology LEF
  that the router works to has no such rule, and the base, which the
  router routed to that LEF without a violation, has 5,690 such pairs on
  M3 and none on M2 (r20; the ECO's final GDS 5,679, r21). Every other
  rule of the deck is judged on the windows only.
- The ECO's route still makes the corner faults, which the repair stage
  then mends; the repair only lengthens line ends, so a fault that
  lengthening cannot mend (another rule, or one in a later pass at a
  place patched before) stops the flow rather than pass. The base's own
  slew and hold stages and `make check-hold-eco` route with the same
  held view and have no repair pass; in r20 the base's stages routed
  nothing, and its GDS measured 0 corner pairs.
- The router's checker session (the repair's passes, `make
  eco-route-check`) reached 38 GB in r21, at 4 and at 10 threads alike
  (its box spans the routed nets' extent), and was killed for memory when
  run beside a sign-off run; on this 48 GB machine it runs alone.
- The remaining hazard of a withdrawn commit (design review E1: clk_pma
  returning within the clear's window) is stated in both specifications
  and not shown by any simulation.
- A zero-delay simulation cannot show the mixed snapshot of finding L2.

## Release 1.2

Release 1.1's RTL is unchanged, so that `make` rebuilds the base database.
The base flow differs from release 1.1's in the clock switch's enable
paths: the flow's merged constraints no longer false-path them, and the
clock tree step clocks pma_selected's synchronizer from the net below the
clk_pma register tree's root buffer through one SLVT buffer
(flow/cts_post.tcl). The RTL and test change is eco/commit_withdraw.patch,
which `make eco-source` applies to a copy of the tree. The copy is
synthesized with the frozen script, eco/eco_cone.py finds the registers
whose inputs differ (two, the stages of clk_core's commit request
synchronizer) and their cones (five gates), and eco/eco_function.tcl copies
them into the base's routed database, places them in fill space next to
their registers with every start cell fixed, and routes only the nets
whose pins changed and the nets that run over the new cells.
flow/eco_route.tcl does that routing for the functional ECO and for the
hold ECO's delay buffers: the router reworks every regular net that it
reads, so every other net, with its patch rectangles, is held as special
wiring and gets its own wiring back afterwards. The router does not hold
its new wires to the corner spacing against that held wiring; after the
slew and hold stages, flow/eco_corner.tcl checks every net that the ECO's
stages routed with the router's checker in a session of its own and
lengthens the rerouted line end at each corner marker (29 in r21, then
none). The ECO has its own
sign-off configuration (signoff/pcs_tx_eco.toml), with the locked limits,
the patched netlist as its synthesis netlist, a [frozen] table with the
base's final database as its start, its own goals and its views (views/eco
for the timing models; the LEF is release 1.1's). The specification's
Resets and crossings and Functional ECO sections and the interface
specification's reset table give the change, its reason and its targets;
its Glitch-free multiplexer section gives the switch paths' timing.

`signoff run signoff/pcs_tx_eco.toml --release -j 8` on the r21 build
(the corner repair on r20's rebuild), from commit 5124910 (the flow
inputs of 7297457 and r21's figures), ended SIGNOFF PASS with 31 checks
passed, the record among them (21 of 21 items), and antenna, levels and
faults not applicable. The tag v1.2.2 is on the commit that records that
run. The tag v1.2.1 is on the commit that recorded r19's
release run (SIGNOFF FAIL: routing with 29 markers and DRC with 2), and
the tag v1.2 holds release 1.2's first database (run r17, the ECO on the
base of run r16), whose clock tree missed two of the specification's skew
targets.

### ECO scripts that this layout does not exercise

These stay in the tree and are not part of CI. On r19's layout they had
nothing to do or were not run:

- The slew ECO's split stage (flow/eco_split.tcl) runs in the flow and in
  the ECO's repair stages; on r19 no load was over the slew limit, so its
  split branch did not run. That branch has not run to the end on any
  layout: in r11 it split two nets with an older whole-die route, which was
  stopped unfinished, and since commit 6f713bc, which routes it through the
  shared ECO procedures, no layout has needed it.
- The router's further sessions (flow/eco_reroute.tcl) run in the ECO's
  route only when a round leaves violations; the first round of r19 and
  r20 ended at 0. They were run by hand at commit e55ba59 on r17's patched
  database (183 nets to 0 violations, not given to signoff), and in r20,
  driven by the checker's markers, four sessions that were stopped (see
  runs/r20_corner_spacing.rst).
- The hold ECO's delay buffers (`make check-hold-eco`, not part of make
  signoff): on r19 every hold slack was over its margin without them. The
  check plants a miss in the base's final database (tests/cases/
  hold_miss_planted.tcl); at commit 030f2bb on r19's base database it
  planted -21.2 ps in SHIFT, added 3 buffers and routed 71 nets to 0
  router violations in one round (9 min at 4 threads); that layout was not
  given to signoff. In the functional ECO's flow the corner repair checks
  the nets that its hold stage routes; `make check-hold-eco` works on the
  base, where no repair pass follows, so corner-spacing faults against
  held wiring would go unseen there until signoff's routing check or
  `make check-corner-spacing`; it was not run since the checker was
  added.

## Documents

| document | content |
|---|---|
| doc/specification.rst | the specification: function, pipeline, clocks and modes, resets and crossings, floorplan, power grid, budgets, targets |
| doc/interface.rst | ports, registers, block formats and what each reset does, enough to verify from |
| doc/integration.rst | integration notes: views, clocks with their figures, constraints and port budgets, supply pins and M7 reservation, resets, mode switch, scan chains |
| doc/design_review.rst | the review cases, their fixes and the tests that cover them |
| runs/index.rst | every run that decided something, with a record of each |

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME` and its asap7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3. The flat block has one level, so flat
timing across a hierarchy does not apply. Where signoff's drc cannot judge
the whole layout (its windows, and the deck's line-end rules), `make
check-corner-spacing` stands in for the corner and line-end rules of M2
and M3, as listed under Open above.

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`): signoff's lock, design, bench, coverage and mutants checks, the ECO configuration's lock, design and bench checks, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, the own checks and their runs on bad inputs |
| `make bench` | the testbench on the RTL through signoff |
| `make flow-place` | synthesis, floorplan, scan, power grid and placement under `build/flow` |
| `make flow-route` | from placement on: clock trees, global and detailed routing, the slew and hold ECO stages, final report, GDS and the routed picture |
| `make flow-timing` | placed timing in every mode at the slow corner |
| `make fifo-model` | the cycle model behind the output FIFO's high mark |
| `make views` | the hand-off views under `build/flow/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC) from the ECO's database, or from another one given as `VIEWS_DB`, `VIEWS_GDS` and `VIEWS_SPEF_SLOW`/`_FAST` |
| `make check-views` | the views' ports against the RTL and the models' arcs against the port budgets |
| `make check-clock-switch-netlist` | the clock-switch simulation on the switch and mode control cut out of a final netlist (`NETLIST=`, default the views' netlist) |
| `make check-interface` | directed cases for a commit withdrawn while clk_core is stopped, a datapath reset at the snapshot load and an entry sent without a credit, on release 1.1's RTL; one case is a listed miss there (tests/interface/misses), and CI passes when exactly the listed cases fail |
| `make eco-source` | release 1.2's patched copy of the tree in `build/eco/source` (eco/commit_withdraw.patch), in which the frozen targets run unchanged (`make -C build/eco/source check-interface`, `check-interface-netlist INTERFACE_NETLIST=...`) |
| `make eco-flow` | the functional ECO on the base's final database: the patched copy's synthesis, the changed registers' cones, their placement and incremental route, the slew and hold stages, the corner repair, final report, GDS and picture (`build/flow/function.*`) |
| `make eco-views` | release 1.2's hand-off views under `build/flow/views_eco` |
| `make check-hold-eco` | a hold miss planted in the base's final database (tests/cases/hold_miss_planted.tcl), which the hold ECO's routed delay buffers must mend |
| `make check-switch-paths` | the clock switch's enable paths against half a period of their clock, with the pins that the functional modes hold freed, in FUNC_SYS and FUNC_LINE at both corners (`SWITCH_DB=`, `SWITCH_SPEF=`); `make check-switch-paths-negative` runs it on two bad inputs that it must fail |
| `make check-corner-spacing` | the corner-to-corner spacing (rules M2.S.6, M3.S.6) and the gaps at line ends (M2.S.2, M2.S.4-5, M3 alike) of M2 and M3, measured over the whole GDS (`CORNER_GDS=`, default the base's final GDS); `make check-negative` runs it on a layout with five corner and two line-end gaps, which it must fail, and on the same wires spaced to the rules, which it must pass |
| `make eco-route-check` | the router's checker on the ECO's final database (or `ECO_CHECK_DB=`) in a session of its own, where every net is regular: fails on a marker that names a net that an ECO stage routed |
| `make eco-corner-negative` | the corner repair on the first route's database with the flow's own patches given as an earlier pass's: it must refuse every marker and write no database |
| `make signoff` | rebuilds from a clean checkout to GDS (with the slew and hold ECO stages), builds the views, and runs the whole sign-off and the own checks; then `make eco-signoff`, the same for the functional ECO on that database |

`build/` is for generated files only. A clean checkout rebuilds everything
from the committed sources and the installed tools.

## CI

CI runs `make test` through `.ci/run` from a fresh clone with an empty
HOME, and aims at 20 minutes. `.ci/run` needs only PATH, because
flow/flow.mk sets FLOW_HOME to /opt/orfs/flow when it is missing and
signoff does the same for FLOW_HOME and PDK_ROOT. The flow through global
placement is the critical path. The function checks, the ECO
configuration's lock, design and bench checks on the patched copy that
`make eco-source` writes, and the simulations run beside it. The checks on
the placed database start as soon as make has copied it, beside the flow's
own floorplan and constraint checks, and the early sign-off run takes nine
jobs, one for each mode and corner, so that its audits start after one
round.

CI places at 15 threads, where `make signoff` places at 8. The placed
database (`build/flow/gpl.odb`) of the fresh-clone runs at 895574f,
17a5dcd and 8e0fa89 was identical, byte for byte, to that of the 8-thread
run at 4b7facb, so the thread count does not change it.

From a fresh clone of 0ca6ab8 with `env -i`, only PATH and an empty HOME,
`.ci/run` passed 11 of 11 steps in 19 min 1 s on the same machine (run
r21), with nothing else running.
From a fresh clone of 2042246 with `env -i`, only PATH and an empty HOME,
`.ci/run` passed 11 of 11 steps in 19 min 13 s on the slower machine of
run r20 (2.0 GHz), with nothing else running; the bad-input step caught
the spacing check's bad layout (7 violations) among its 6.
From a fresh clone of 030f2bb with `env -i`, only PATH and an empty HOME,
`.ci/run` passed 11 of 11 steps in 9 min 57 s (597 s), beside a hold ECO
check at 4 threads. At 05babd6 it passed in 603 s beside the clock-tree
stage of `make signoff` (8 threads).
The earlier runs in the table ran on another machine of the same kind.

The table gives the time from the start of CI at which each point was
reached. The run at 4b7facb had the machine to itself. The run at 8e0fa89
shared it with a routing run at 10 threads and other flows, at a
one-minute load average of 12 to 24 on 15 cores, so its times are
pessimistic. The run at 6f713bc had the machine to itself.

| point in the run | 4b7facb, idle | 8e0fa89, load 12 to 24 | 6f713bc, idle |
|---|---|---|---|
| synthesis done | 4:12 | 5:45 | 4:29 |
| floorplan with scan insertion done | 7:00 | 9:05 | 7:14 |
| placed database copied | 17:01 | 24:15 | 18:27 |
| flow's floorplan and constraint checks done | 17:52 | 25:41 | 18:42 |
| ECO configuration's checks done | not run | 2:47 | 1:48 |
| function checks done | 8:50 | 10:58 | 8:41 |
| early sign-off run done, end of CI | 20:56 | 27:56 | 21:12 |
| from the placed database to the end | 3:55 | 3:41 | 2:45 |
| steps passed | 10 of 10 | 11 of 11 | 11 of 11 |

## Release 1.1

Release 1.1 is the database of run r14. `signoff run signoff/pcs_tx.toml
--release -j 8` on that build, from commit 480ac67 (the flow inputs of
cf6cacd, the views of 36556fd, the figures of the make signoff run in
78d24ca, and `signoff/pending` without the clock row), ended SIGNOFF PASS
with 30 checks passed, the record among them (21 figures compared), and
frozen, antenna, levels and faults not applicable. The tag v1.1 is on the
commit that records that run. Open in that release were the interface
findings L1 and L2 and the hold ECO's untried last resort; release 1.2
fixes L1 and the last resort.

## Release 1.0

Release 1.0 is the database of run r12. `signoff run signoff/pcs_tx.toml
--release` on that build, from commit e2c9736 (the flow inputs of ca264fd,
the views of bf9bf8e and the figures of the make signoff run), ended
SIGNOFF PASS with 30 checks passed, the record among them (21 figures
compared), and frozen, antenna, levels and faults not applicable. The tag
v1.0 is on the commit that records that run. What stays open in the
release is listed above: the own clock check's scan_clk insertion in
SHIFT, and the interface findings L1 and L2.

