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

Routed layout of run r12, drawn by flow/picture.py from the routed database:
the five buffer register files and the two context register files in dark
grey (column A at the west edge, column B with the context files above and
below), and the standard cells coloured by unit (MAC side red, read control
yellow, context orange, encoders green, scrambler light blue, lanes and
markers blue, the rest of the core purple, output FIFO magenta, AHB slave
teal, active configuration brown, status olive). Filler, decap and tap
cells are light grey.

The design is **signed off**, as release 1.0. `make signoff` rebuilt it from an empty build
folder in a fresh clone (run r12), and its whole `signoff run --record`
ended in SIGNOFF PASS (29 checks pass, 5 not applicable with their
reasons), with `signoff/pending` empty. The run started at commit 6fa5249;
the hold ECO stage and the views were committed while it ran, and every
stage's inputs equal those of commit ca264fd, from which the database was
built. The views that the run built were committed as bf9bf8e before its
sign-off run compared them, and runs/signoff.csv as e2c9736.

## Targets and results

Figures come from run r12 (runs/r12_fanout_limit_rebuild.rst): sign-off
figures from the whole `signoff run` of `make signoff`, with parasitics that
it extracts, and clock figures from the own clock check that follows it
(flow extraction). The DRC deck ran on the windows that signoff draws. The
RTL is frozen at 280f449. CI (`make test` through `.ci/run`, from a fresh
clone with an empty HOME) passed at commit db604d6 with 10 of 10 steps in
29.0 minutes on an otherwise idle machine, against an aim of 20 minutes.
The steps now run side by side where they share no files: from a fresh
clone with the script of ba8f759 all 10 passed in 23 min 18 s, measured while a routing
job held up to 10 of the machine's 15 cores. Synthesis, floorplan and
global placement take about 20 minutes of that (global placement 8.9),
and the early sign-off run 3.5 minutes after it; no idle-machine time was
taken for this version.

| target | specification | measured | run, commit |
|---|---|---|---|
| line rate in the workload run | at least 200 Gb/s | 200.000 Gb/s, FIFO fill 4 to 5 | r12 (signoff bench), ca264fd |
| FUNC_LINE latency, buffer read to fec_ port | at most 10 clk_pma cycles | 8 cycles (fill 2) | r12, ca264fd |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack in any mode | FUNC_SYS +86.2 ps, FUNC_LINE +139.8 ps, SHIFT +4,576 ps (signoff) | r12, ca264fd |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +4.1 ps at FF (SHIFT; +6.1 ps in FUNC_SYS and FUNC_LINE), +19.9 ps at SS (signoff) | r12, ca264fd |
| insertion delay, slow corner, routed | 350 ps, clk_core 420 ps | clk_core 345.2 ps (FUNC_SYS) and 364.9 ps (FUNC_LINE), clk_sys 315.6, clk_pma 338.5, hclk 330.3; **scan_clk in SHIFT 357.0 ps** (open, own check) | r12, ca264fd |
| skew within each domain | at most 80 ps | 24.3 to 38.4 ps, scan_clk 70.2 ps (slow corner, routed) | r12, ca264fd |
| skew between clk_core and its partner at the crossing | at most 80 ps | 51.1 ps (FUNC_SYS), 47.7 ps (FUNC_LINE) | r12, ca264fd |
| clock-pin slew at TT | at most 60 ps (signoff) | 49.8 ps | r12, ca264fd |
| slew, capacitance, fanout | Liberty limits (signoff) | no pin over; worst slew 247.1 ps at SS, worst load 19.6 fF at FF | r12, ca264fd |
| static IR drop per rail | 3% | 1.61% VDD, 1.72% VSS (estimate: register-file power from Liberty and the specification) | r12, ca264fd |
| outline | 18,400 um2, 50% starting utilization, 1.2 | 18,310 um2, 50.1%, core 119.8 x 143.6 um | r12, ca264fd |
| routed utilization and size | | 61.2%, 68,290 placed cells, 327,939 um of wire, 674,823 vias, 0 router violations | r12 |
| routing layers and M7 reservation | M1 to M7, one M7 track in three | 645 of 1,935 M7 tracks reserved (floorplan check, signoff routing) | r12, ca264fd |
| DRC, LVS | clean | 0 judged DRC markers, LVS passed (register files as black boxes) | r12, ca264fd |
| SLVT share | at most 32% of cells | 19.1% routed | r12, ca264fd |
| power at 1.0 GHz, workload | | 69.9 mW, 47.9 mW of it in the register files | r12 |
| no clk_core pulse under half a clk_sys period | 0.5 ns | narrowest phase 0.500 ns over 68 switches, on the RTL (`make check-clock-switch`) and on the switch cut out of the final netlist (`make check-clock-switch-netlist`) | r12, ca264fd |
| mode switch with traffic | later traffic matches the model | modeswitch run passes on the RTL and on both netlists from four start states (signoff bench and gatesim) | r12, ca264fd |
| mutants, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | r12 |
| coverage | 90% of lines and branches | 99.87% and 99.44% | r12 |
| size | about 47,000 instances | 53,156 synthesized cells, 68,290 placed cells routed | r12 |

Closed: every sign-off class, on one database rebuilt by `make signoff`,
and on it the own checks for scan shift through every chain, four-state
reset, SLVT share, clock-switch pulse width (RTL and final netlist),
floorplan and scan, views, and every check's run on a bad input. Open, and
listed: the own clock check fails on scan_clk's insertion in SHIFT at the
slow corner (357.0 ps against the specification's 350 ps; every other
insertion, skew and crossing target is met), so `make signoff` exits with
an error although signoff's verdict is PASS; the interface case
commit_withdrawn_late_wrap1 fails (`make check-interface`, 12 of 13 pass;
design review L1); and a zero-delay simulation cannot show the mixed
snapshot of finding L2. The first two stand as the project's own rows in
`signoff/pending` (named pcs_tx_own, which signoff leaves to the project).

## Run r13: scan_clk's insertion

Run r13 (runs/r13_scan_clk_tree.rst) rebuilds the clock trees from r12's
placement to close the own clock check's one miss. The data-side clock
gates become ICGx2 SLVT cells before the trees are built, so the builder
no longer pads clk_core's register branch behind the glitch-free
multiplexer, and scan_clk's port buffer is a BUFx12f (commit 63563f8).
After detailed routing (0 violations), the own clock check on the routed
database reads scan_clk's insertion in SHIFT as 330.5 ps against 350 ps,
with clk_core at 324.1 and 330.8 ps and the crossing skew at 36.3 and
28.0 ps. The hold ECO stage then stopped on scan-input paths in SHIFT at
the fast corner (-8.7 ps after its swaps in the flow's timing). The stage
now adds routed delay buffers (9b67b16), but their incremental detailed
route did not converge (518 violations after two passes) and was stopped.
A whole sign-off run on the routed database before the ECO failed on one
item only, hold in SHIFT at FF (-4.4 ps, scan_in[0] to
u_ahb_slave/event_seen[5]/SI, 1 of 15,074 endpoints), with 29 checks
passed. Until r13 has passed a whole sign-off run, the release and the
table above stay those of r12.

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
| `make test` | the test command that CI runs (`.ci/run`): signoff's lock, design, bench, coverage and mutants checks, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, the own checks and their runs on bad inputs |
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

## Release 1.0

Release 1.0 is the database of run r12. `signoff run signoff/pcs_tx.toml
--release` on that build, from commit e2c9736 (the flow inputs of ca264fd,
the views of bf9bf8e and the figures of the make signoff run), ended
SIGNOFF PASS with 30 checks passed, the record among them (21 figures
compared), and frozen, antenna, levels and faults not applicable. The tag
v1.0 is on the commit that records that run. What stays open in the
release is listed above: the own clock check's scan_clk insertion in
SHIFT, and the interface findings L1 and L2.

