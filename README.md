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

Routed layout of run r14, drawn by flow/picture.py from the routed database:
the five buffer register files and the two context register files in dark
grey (column A at the west edge, column B with the context files above and
below), and the standard cells coloured by unit (MAC side red, read control
yellow, context orange, encoders green, scrambler light blue, lanes and
markers blue, the rest of the core purple, output FIFO magenta, AHB slave
teal, active configuration brown, status olive). Filler, decap and tap
cells are light grey.

The design is **signed off**, as release 1.1. `make signoff` rebuilt it from an empty
build folder in a fresh clone of commit cf6cacd (run r14), in one
uninterrupted run of 4 h 6 min at the Makefile's thread counts. Its whole
`signoff run --record` ended in SIGNOFF PASS (29 checks pass, 5 not
applicable with their reasons), and every own check that follows it
passed, the clock check's insertion and skew targets in every mode among
them, so `make signoff` exits without an error. The views that the run
built were committed as 36556fd before its sign-off run compared them, and
runs/signoff.csv as 78d24ca. `signoff/pending` holds one row, the
project's own listed interface miss (see below). Release 1.0 was the
database of run r12, whose own clock check missed scan_clk's insertion.

## Targets and results

Figures come from run r14 (runs/r14_clean_rebuild.rst): sign-off
figures from the whole `signoff run` of `make signoff`, with parasitics that
it extracts, and clock figures from the own clock check that follows it
(flow extraction). The DRC deck ran on the windows that signoff draws. The
RTL is frozen at 280f449.

| target | specification | measured | run, commit |
|---|---|---|---|
| line rate in the workload run | at least 200 Gb/s | 200.000 Gb/s, FIFO fill 4 to 5 | r14 (signoff bench), cf6cacd |
| FUNC_LINE latency, buffer read to fec_ port | at most 10 clk_pma cycles | 8 cycles (fill 2) | r14, cf6cacd |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack in any mode | FUNC_SYS +89.8 ps, FUNC_LINE +149.9 ps, SHIFT +4,597 ps (signoff) | r14, cf6cacd |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +4.1 ps at FF (SHIFT; +5.9 ps in FUNC_SYS and FUNC_LINE), +27.8 ps at SS (signoff) | r14, cf6cacd |
| insertion delay, slow corner, routed | 350 ps, clk_core 420 ps | clk_core 323.6 ps (FUNC_SYS) and 333.6 ps (FUNC_LINE), clk_sys 298.3, clk_pma 316.7, hclk 317.6, scan_clk in SHIFT 330.4 ps (own check) | r14, cf6cacd |
| skew within each domain | at most 80 ps | 25.8 to 35.4 ps, scan_clk 58.8 ps (slow corner, routed) | r14, cf6cacd |
| skew between clk_core and its partner at the crossing | at most 80 ps | 37.3 ps (FUNC_SYS), 29.3 ps (FUNC_LINE) | r14, cf6cacd |
| clock-pin slew at TT | at most 60 ps (signoff) | 52.2 ps | r14, cf6cacd |
| slew, capacitance, fanout | Liberty limits (signoff) | no pin over; worst slew 257.2 ps at SS, worst load 19.2 fF at FF | r14, cf6cacd |
| static IR drop per rail | 3% | 1.61% VDD, 1.72% VSS (estimate: register-file power from Liberty and the specification) | r14, cf6cacd |
| outline | 18,400 um2, 50% starting utilization, 1.2 | 18,310 um2, 50.1%, core 119.8 x 143.6 um | r14, cf6cacd |
| routed utilization and size | | 61.2%, 68,217 placed cells, 327,088 um of wire, 674,011 vias, 0 router violations | r14 |
| routing layers and M7 reservation | M1 to M7, one M7 track in three | one M7 track in three obstructed or under a strap (floorplan check), no net above M7 (signoff routing) | r14, cf6cacd |
| DRC, LVS | clean | 0 judged DRC markers, LVS passed (register files as black boxes) | r14, cf6cacd |
| SLVT share | at most 32% of cells | 19.2% routed | r14, cf6cacd |
| power at 1.0 GHz, workload | | 69.9 mW, 47.9 mW of it in the register files | r14 |
| no clk_core pulse under half a clk_sys period | 0.5 ns | narrowest phase 0.500 ns over 68 switches, on the RTL (`make check-clock-switch`) and on the switch cut out of the final netlist (`make check-clock-switch-netlist`) | r14, cf6cacd |
| mode switch with traffic | later traffic matches the model | modeswitch run passes on the RTL and on both netlists from four start states (signoff bench and gatesim) | r14, cf6cacd |
| mutants, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | r14 |
| coverage | 90% of lines and branches | 99.87% and 99.44% | r14 |
| size | about 47,000 instances | 53,156 synthesized cells, 68,217 placed cells routed | r14 |

Closed: every sign-off class, on one database rebuilt by one `make
signoff` from a clean checkout, and on it every own check: insertion, skew
and crossing skew in every mode at both corners, scan shift through every
chain, four-state reset, SLVT share, clock-switch pulse width (RTL and
final netlist), floorplan and scan, views, and every check's run on a bad
input. Open, and listed: the interface case commit_withdrawn_late_wrap1
fails (`make check-interface`, 12 of 13 pass; design review L1), and stands
as the project's own row in `signoff/pending` (named pcs_tx_own, which
signoff leaves to the project); a zero-delay simulation cannot show the
mixed snapshot of finding L2. A known weakness of the flow: the hold ECO
stage's last resort, delay buffers routed incrementally, has not been seen
to finish. In r13 its incremental detailed route swept the whole die and
was stopped after two passes with 518 violations; in r14 the stage had
nothing to repair, so that branch did not run.

## Runs r13 and r14: scan_clk's insertion

Run r12 met every sign-off class but missed the own clock check's scan_clk
insertion in SHIFT (357.0 ps against 350 ps). Run r13
(runs/r13_scan_clk_tree.rst) rebuilt the clock trees: the data-side clock
gates become ICGx2 SLVT cells before the trees are built, so the builder
no longer pads clk_core's register branch behind the glitch-free
multiplexer, and scan_clk's port buffer is a BUFx12f (commit 63563f8).
That met every clock target after routing, but hold in SHIFT at FF failed
on the paths from the scan inputs to the chains' first registers (-4.4 ps
at sign-off), which the flow's merged constraints had not shown to its
hold repair; the hold ECO's routed delay buffers did not converge in
incremental detailed routing. The flow's constraints now give the scan
inputs a hold budget 40 ps tighter than SHIFT (commit cf6cacd), and run
r14 (runs/r14_clean_rebuild.rst) rebuilt the block with it: the scan-input
paths read +23.5 ps or more after routing, the ECO stages found nothing to
do, and sign-off passed.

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
| `make check-interface` | directed cases for a commit withdrawn while clk_core is stopped, a datapath reset at the snapshot load and an entry sent without a credit; one case is a listed miss (tests/interface/misses), and CI passes when exactly the listed cases fail |
| `make signoff` | rebuilds from a clean checkout to GDS (with the slew and hold ECO stages), builds the views, and runs the whole sign-off and the own checks |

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

The table gives the time from the start of CI at which each point was
reached. The run at 4b7facb had the machine to itself. The run at 8e0fa89
shared it with a routing run at 10 threads and other flows, at a
one-minute load average of 12 to 24 on 15 cores, so its times are
pessimistic and do not show the idle figure.

| point in the run | 4b7facb, idle | 8e0fa89, load 12 to 24 |
|---|---|---|
| synthesis done | 4:12 | 5:45 |
| floorplan with scan insertion done | 7:00 | 9:05 |
| placed database copied | 17:01 | 24:15 |
| flow's floorplan and constraint checks done | 17:52 | 25:41 |
| ECO configuration's checks done | not run | 2:47 |
| function checks done | 8:50 | 10:58 |
| early sign-off run done, end of CI | 20:56 | 27:56 |
| from the placed database to the end | 3:55 | 3:41 |
| steps passed | 10 of 10 | 11 of 11 |

## Release 1.1

Release 1.1 is the database of run r14. `signoff run signoff/pcs_tx.toml
--release -j 8` on that build, from commit 480ac67 (the flow inputs of
cf6cacd, the views of 36556fd, the figures of the make signoff run in
78d24ca, and `signoff/pending` without the clock row), ended SIGNOFF PASS
with 30 checks passed, the record among them (21 figures compared), and
frozen, antenna, levels and faults not applicable. The tag v1.1 is on the
commit that records that run. What stays open in the release is listed
above: the interface findings L1 and L2, and the hold ECO's untried last
resort.

## Release 1.0

Release 1.0 is the database of run r12. `signoff run signoff/pcs_tx.toml
--release` on that build, from commit e2c9736 (the flow inputs of ca264fd,
the views of bf9bf8e and the figures of the make signoff run), ended
SIGNOFF PASS with 30 checks passed, the record among them (21 figures
compared), and frozen, antenna, levels and faults not applicable. The tag
v1.0 is on the commit that records that run. What stays open in the
release is listed above: the own clock check's scan_clk insertion in
SHIFT, and the interface findings L1 and L2.

