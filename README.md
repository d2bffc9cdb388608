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

![routed layout](runs/pictures/routed.png)

Routed layout of run r16 (the base layout of release 1.2), drawn by flow/picture.py from the routed database:
the five buffer register files and the two context register files in dark
grey (column A at the west edge, column B with the context files above and
below), and the standard cells coloured by unit (MAC side red, read control
yellow, context orange, encoders green, scrambler light blue, lanes and
markers blue, the rest of the core purple, output FIFO magenta, AHB slave
teal, active configuration brown, status olive). Filler, decap and tap
cells are light grey.

Release 1.1 is **signed off**. `make signoff` rebuilt it from an empty
build folder in a fresh clone of commit cf6cacd (run r14), in one
uninterrupted run of 4 h 6 min; its whole `signoff run --record` ended in
SIGNOFF PASS and every own check that follows it passed, and `signoff run
--release` passed on that build. Release 1.0 was the database of run r12.
Release 1.1's flow false-pathed the clock switch's enable paths, so they
were never timed on its database.

Release 1.2 is **not signed off**. It is the functional ECO for design
review L1 (run r17) on the base layout of run r16: release 1.1's RTL laid
out again at commit e5cb7a3 with the clock switch's enable paths timed
against their half period. The base's whole sign-off run ended in SIGNOFF
PASS. The ECO's run passes every check but routing (26 markers) and DRC (2
markers), which stand in `signoff/pending` with their cause after the three
attempts that the run records give. On both databases the own clock check
misses two of the specification's skew targets, both through the new clock
of pma_selected's synchronizer: scan_clk's skew in SHIFT (95.8 ps on the
ECO database against 80 ps) and the clk_core to clk_pma crossing in
FUNC_LINE (85.1 ps against 80 ps). The base flow at this commit puts one
SLVT buffer ahead of that synchronizer's clock (run r18, commit a01f3db,
runs/r18_switch_sync_buffer.rst): on its base database every own clock
check row passes (scan_clk 73.7 ps, the crossing 65.7 ps), the switch paths
keep +13.9 ps, and its whole sign-off run ended in SIGNOFF PASS (28 passed; its lock
check had no locked copy to compare with in the worktree that built it). The functional ECO has not run on it yet,
so release 1.2 stays the ECO of r17 on r16. The defect is fixed in release 1.2:
after an ahb_hresetn that withdraws a pending commit, the commit is applied
with the bank written before the reset or not at all, and all 30 interface
cases pass on the patched RTL, its synthesized netlist and the ECO's final
netlist.

## Targets and results

Release 1.1's figures come from run r14 (runs/r14_clean_rebuild.rst),
release 1.2's from run r17 (runs/r17_functional_eco.rst) on the base of run
r16 (runs/r16_switch_paths.rst): sign-off figures from the whole `signoff
run`, with parasitics that it extracts, and clock and switch path figures
from the own checks that follow it (flow extraction). The DRC deck ran on
the windows that signoff draws. The RTL of both is frozen at 280f449;
release 1.2's is that RTL with eco/commit_withdraw.patch.

| target | specification | release 1.1 (r14, cf6cacd) | release 1.2 (r17 on r16, e5cb7a3 and e55ba59) |
|---|---|---|---|
| line rate in the workload run | at least 200 Gb/s | 200.000 Gb/s, FIFO fill 4 to 5 | 200.000 Gb/s, FIFO fill 4 to 5 |
| FUNC_LINE latency, buffer read to fec_ port | at most 10 clk_pma cycles | 8 cycles | 8 cycles |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack in any mode | FUNC_SYS +89.8 ps, FUNC_LINE +149.9 ps, SHIFT +4,597 ps | FUNC_SYS +94.7 ps, FUNC_LINE +111.4 ps, SHIFT +4,611 ps |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +4.1 ps at FF (SHIFT; +5.9 ps in FUNC_SYS and FUNC_LINE), +27.8 ps at SS | +5.1 ps at FF (every mode), +26.4 ps at SS |
| clock switch enables, half a period (pma_selected, clk_sys gate enable) | no negative slack, SS and FF | not timed (false path in the flow, case analysis at sign-off) | pma_selected setup +11.6 ps (clk_pma loads) and +22.6 ps (clk_core loads) at SS, hold +664.8 ps or more; clk_sys gate enable setup +120.3 ps, hold +656.6 ps or more |
| insertion delay, slow corner, routed | 350 ps, clk_core 420 ps | clk_core 323.6 / 333.6 ps, clk_sys 298.3, clk_pma 316.7, hclk 317.6, scan_clk 330.4 ps | clk_core 335.4 / 335.6 ps, clk_sys 293.6, clk_pma 283.4, hclk 318.9, scan_clk 341.7 ps |
| skew within each domain | at most 80 ps | 25.8 to 35.4 ps, scan_clk 58.8 ps | 23.0 to 54.6 ps, **scan_clk 95.8 ps** |
| skew between clk_core and its partner at the crossing | at most 80 ps | 37.3 ps (FUNC_SYS), 29.3 ps (FUNC_LINE) | 42.6 ps (FUNC_SYS), **85.1 ps (FUNC_LINE)** |
| clock-pin slew at TT | at most 60 ps (signoff) | 52.2 ps | 56.4 ps |
| slew, capacitance, fanout | Liberty limits (signoff) | no pin over; worst slew 257.2 ps at SS, worst load 19.2 fF at FF | no pin over; worst slew 288.5 ps at SS, worst load 19.5 fF at FF |
| static IR drop per rail | 3% | 1.61% VDD, 1.72% VSS (estimate: register-file power from Liberty and the specification) | 1.61% VDD, 1.72% VSS (same estimate) |
| outline | 18,400 um2, 50% starting utilization, 1.2 | 18,310 um2, 50.1%, core 119.8 x 143.6 um | unchanged |
| routed utilization and size | | 61.2%, 68,217 placed cells, 327,088 um of wire, 674,011 vias, 0 router markers | 61.6%, 68,935 placed cells, 330,572 um of wire, 681,139 vias, **26 router markers** |
| routing layers and M7 reservation | M1 to M7, one M7 track in three | held (floorplan check, signoff routing) | held (floorplan check) |
| DRC, LVS | clean | 0 judged DRC markers, LVS passed (register files as black boxes) | **2 judged DRC markers** (M3.S.6), LVS passed |
| SLVT share | at most 32% of cells | 19.2% | 19.6% (ECO database; 19.5% on r16, counted alike) |
| power at 1.0 GHz, workload | | 69.9 mW, 47.9 mW of it in the register files | 70.1 mW, 47.9 mW of it in the register files |
| no clk_core pulse under half a clk_sys period | 0.5 ns | 0.500 ns over 68 switches, on the RTL and on the final netlist | 0.500 ns over 68 switches, on the patched RTL and the ECO netlist; pma_selected at least 0.640 ns from every clk_core rising edge in the RTL simulation |
| mode switch with traffic | later traffic matches the model | modeswitch run passes on the RTL and both netlists | the same on the patched RTL and both netlists |
| withdrawn commit (design review L1) | never applied with the cleared bank | 12 of 13 interface cases pass, one listed miss | 30 of 30 pass on the patched RTL, its netlist and the ECO netlist |
| mutants, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 28 of 30 and 20 of 20 |
| coverage | 90% of lines and branches | 99.87% and 99.44% | 99.87% and 99.44% |
| ECO cells added, start cells moved, nets routed again | at most 15, 0, at most 200 (specification, Functional ECO) | | 5, 0, 86 |
| size | about 47,000 instances | 53,156 synthesized cells, 68,217 placed | 53,773 synthesized cells, 68,935 placed |

Closed in release 1.1: every sign-off class, on one database rebuilt by
one `make signoff` from a clean checkout, and every own check on it.
Closed in release 1.2: finding L1 (the interface case
commit_withdrawn_late_wrap1 now passes with the rest); the clock switch's
enable paths are timed by the flow, whose repair sees them, and by `make
check-switch-paths` at both corners, and meet their half period; every
sign-off check of the ECO database but routing and DRC; the ECO moved no
start cell and left ports, pins, outline and clock tree as they were, and
release 1.2's LEF is byte for byte release 1.1's. The hold ECO's last
resort, delay buffers routed incrementally with the held wires' patches,
converges on r16's database: on a planted miss of -19.9 ps it added three
buffers and routed 71 nets to 0 router violations (`make check-hold-eco`,
r17 record); that layout was not given to signoff.

Open, and listed:

- The own clock check's scan_clk skew in SHIFT (94.9 ps on r16, 95.8 ps on
  r17) and clk_core to clk_pma crossing skew in FUNC_LINE (82.7 and 85.1
  ps), against 80 ps. pma_selected's paths have about 530 ps of logic in
  half a clk_pma period; on a leaf of the register tree (release 1.1's
  tree) its synchronizer left them 45 ps short after the tree, and on the
  net below the tree's root buffer, where r16 clocks it, it launches early
  enough but is the earliest register in both measures. The third layout
  (r18), with one SLVT buffer ahead of the synchronizer's clock inverters
  (about 19 ps later), passes both rows and the switch paths; release 1.2
  does not contain it, and the ECO has not run on it.
- Release 1.2's routing (26 markers) and DRC (2 markers): each marker lies
  between a rerouted net and a net whose wiring the incremental route held
  as special wiring, and the router, which ended at 0 violations, did not
  hold its new wires to the corner spacing against it. Three attempts
  (r15 without the held wires' patches, 46 and 7; two r15 runs with them,
  stopped in the router's second round; r17, 26 and 2); the release goes on
  not signed off.
- `make signoff` has not been run from a clean checkout with the ECO: r16
  and r17 were built stage by stage in one build folder, r16 from the
  clock tree on after a first try that shared its synthesis and placement,
  r18 from r16's placement in a worktree of its own, and their own checks
  were run by hand in make signoff's order. At this commit the committed
  ECO views (views/eco) and pcs_tx_eco's figures are still r17's, so the
  ECO's sign-off fails its rebuilt views until the ECO runs on r18.
- The remaining hazard of a withdrawn commit (design review E1: clk_pma
  returning within the clear's window) is stated in both specifications
  and not shown by any simulation.
- A zero-delay simulation cannot show the mixed snapshot of finding L2.
- The slew ECO's split stage (flow/eco_split.tcl) places and routes through
  the same procedures as the hold and functional ECOs; no run since r11 has
  had a load over the slew limit, so that branch has not run with them.

## Release 1.2

Release 1.1's RTL is unchanged, so that `make` rebuilds the base database.
The base flow differs from release 1.1's in the clock switch's enable paths:
the flow's merged constraints no longer false-path them, and the clock tree
step clocks pma_selected's synchronizer from the net below the clk_pma
register tree's root buffer (flow/cts_post.tcl; release 1.2's base, r16,
hung it there directly, and at this commit one SLVT buffer stands between,
r18). The RTL and test change is
eco/commit_withdraw.patch, which `make eco-source` applies to a copy of the
tree. The copy is synthesized with the frozen script, eco/eco_cone.py finds
the registers whose inputs differ (two, the stages of clk_core's commit
request synchronizer) and their cones (five gates), and
eco/eco_function.tcl copies them into the base's routed database, places
them in fill space next to their registers with every start cell fixed, and
routes only the nets whose pins changed and the nets that run over the new
cells. flow/eco_route.tcl does that routing for the functional ECO and for
the hold ECO's delay buffers: the router reworks every regular net that it
reads, so every other net, with its patch rectangles, is held as special
wiring and gets its own wiring back afterwards. Violations that a round
leaves are routed again in a session of its own (flow/eco_reroute.tcl). The
ECO has its own sign-off configuration (signoff/pcs_tx_eco.toml), with the
locked limits, the patched netlist as its synthesis netlist, a [frozen]
table with the base's final database as its start, its own goals and its
views (views/eco for the timing models; the LEF is release 1.1's). The
specification's Resets and crossings and Functional ECO sections and the
interface specification's reset table give the change, its reason and its
targets; its Glitch-free multiplexer section gives the switch paths' timing.

`signoff run signoff/pcs_tx_eco.toml --release -j 5` on the r17 build, from
commit 60df09b (the flow inputs of e5cb7a3 and e55ba59, the views and
figures of the r16 and r17 sign-off runs), ended SIGNOFF FAIL: 29 checks
passed, the record among them (21 figures compared), routing (26 markers)
and DRC (2 markers) failed, and antenna, levels and faults were not
applicable. The tag v1.2 is on the commit that records that run; release
1.2 goes out not signed off, with the misses listed above.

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
timing across a hierarchy does not apply.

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
| `make eco-flow` | the functional ECO on the base's final database: the patched copy's synthesis, the changed registers' cones, their placement and incremental route, the slew and hold stages, final report, GDS and picture (`build/flow/function.*`) |
| `make eco-views` | release 1.2's hand-off views under `build/flow/views_eco` |
| `make check-hold-eco` | a hold miss planted in the base's final database (tests/cases/hold_miss_planted.tcl), which the hold ECO's routed delay buffers must mend |
| `make check-switch-paths` | the clock switch's enable paths against half a period of their clock, with the pins that the functional modes hold freed, in FUNC_SYS and FUNC_LINE at both corners (`SWITCH_DB=`, `SWITCH_SPEF=`); `make check-switch-paths-negative` runs it on two bad inputs that it must fail |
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

From a fresh clone of ea0cfec on an idle machine of this session, with
`env -i`, only PATH and an empty HOME, `.ci/run` passed 11 of 11 steps in
8 min 32 s (512 s). The earlier runs in the table ran on another machine of
the same kind.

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

