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

Routed layout of run r11, drawn by flow/picture.py from the routed database:
the five buffer register files and the two context register files in dark
grey (column A at the west edge, column B with the context files above and
below), and the standard cells coloured by unit (MAC side red, read control
yellow, context orange, encoders green, scrambler light blue, lanes and
markers blue, the rest of the core purple, output FIFO magenta, AHB slave
teal, active configuration brown, status olive). Filler, decap and tap
cells are light grey.

The design is **not signed off**. The whole `signoff run` on the routed
database of run r11 ends in SIGNOFF OPEN (28 checks pass), and the one miss is the slew
at the far loads of two high-fanout nets (electrical, in `signoff/pending`).
The slew ECO that would mend it (flow/eco_split.tcl) did not finish in
this run, so `make signoff` stopped at its ECO stage, and the sign-off and
the own checks ran on the routed database before the ECO
(`signoff run signoff/pcs_tx.toml -D variant=base`). Release 1.0 is not
made, since the block is not signed off.

## Targets and results

Figures come from run r11 (runs/r11_grid_clock_rebuild.rst), built by
`make signoff` from an empty build folder, through placement at commit
280f449 and from the clock trees on at 3a5e92e (the placement inputs are the
same at both), with the RTL frozen at 280f449.
Sign-off figures are from the whole `signoff run` with parasitics that it
extracts. The DRC deck ran on the windows that signoff draws.
`make test` passed from a fresh clone with an empty HOME at commit 3a5e92e
(9 passed, 0 failed) in 24.6 minutes while the flow used ten threads
beside it.

| target | specification | measured | run, commit |
|---|---|---|---|
| line rate in the workload run | at least 200 Gb/s | 200.000 Gb/s, FIFO fill 4 to 5 | r11 (signoff bench), 3a5e92e |
| FUNC_LINE latency, buffer read to fec_ port | at most 10 clk_pma cycles | 8 cycles (fill 2) | r11, 3a5e92e |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack in any mode | FUNC_SYS +121.2 ps, FUNC_LINE +134.4 ps, SHIFT +4,599 ps (signoff) | r11, 3a5e92e |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +3.7 ps at FF (SHIFT; +5.1 ps in FUNC_SYS and FUNC_LINE), +20.4 ps at SS (signoff) | r11, 3a5e92e |
| insertion delay, slow corner, routed | 350 ps, clk_core 420 ps | clk_core 329.2 ps (FUNC_SYS) and 337.6 ps (FUNC_LINE), clk_sys 317.7, clk_pma 311.8, hclk 328.6, scan_clk in SHIFT 347.5 ps | r11, 3a5e92e |
| skew within each domain | at most 80 ps | 23.9 to 34.5 ps, scan_clk 57.9 ps (slow corner, routed) | r11, 3a5e92e |
| skew between clk_core and its partner at the crossing | at most 80 ps | 38.7 ps (FUNC_SYS), 44.5 ps (FUNC_LINE) | r11, 3a5e92e |
| clock-pin slew at TT | at most 60 ps (signoff) | 55.7 ps | r11, 3a5e92e |
| slew, capacitance, fanout | Liberty limits (signoff) | **67 pins over 320 ps on two nets at FF, worst 393.4 ps** (open) | r11, 3a5e92e |
| static IR drop per rail | 3% | 1.61% VDD, 1.72% VSS (estimate: register-file power from Liberty and the specification) | r11, 3a5e92e |
| outline | 18,400 um2, 50% starting utilization, 1.2 | 18,310 um2, 50.1%, core 119.8 x 143.6 um | r11, 3a5e92e |
| routed utilization and size | | 60.8%, 66,846 placed cells, 322,781 um of wire, 0 router violations | r11 |
| routing layers and M7 reservation | M1 to M7, one M7 track in three | 645 of 1,935 M7 tracks reserved (floorplan check, signoff routing) | r11, 3a5e92e |
| DRC, LVS | clean | 0 judged DRC markers, LVS passed (register files as black boxes) | r11, 3a5e92e |
| SLVT share | at most 32% of cells | 19.5% routed | r11, 3a5e92e |
| power at 1.0 GHz, workload | | 70.0 mW, 47.9 mW of it in the register files | r11 |
| no clk_core pulse under half a clk_sys period | 0.5 ns | narrowest phase 0.500 ns over 68 switches (`make check-clock-switch`, RTL) | r11, 3a5e92e |
| mutants, default draw | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | r11 |
| coverage | 90% of lines and branches | 99.87% and 99.44% | r11 |
| size | about 47,000 instances | 53,156 synthesized cells, 66,846 placed cells routed | r11 |

Closed: the RTL at full size with its testbench (all runs, coverage and
mutants pass, also on both netlists), constraints for every mode, clock
trees that meet every insertion and skew target in every mode after
routing, the clock-pin slew beside the register files, the static IR drop,
a clean detailed route, GDS, DRC, LVS, timing with no negative slack in any
mode or corner, the own checks on the routed database, and the hand-off
views (`make views`, compared by signoff's rebuilt check). Open: the slew
at the far loads of two nets (`signoff/pending`) and so the sign-off
itself; three interface cases found by reading the RTL (design review
L1 to L3).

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
| `make flow-route` | from placement on: clock trees, global and detailed routing, the slew ECO stage, final report, GDS and the routed picture |
| `make flow-timing` | placed timing in every mode at the slow corner |
| `make fifo-model` | the cycle model behind the output FIFO's high mark |
| `make views` | the hand-off views under `build/flow/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC) from the ECO's database, or from another one given as `VIEWS_DB`, `VIEWS_GDS` and `VIEWS_SPEF_SLOW`/`_FAST` |
| `make check-views` | the views' ports against the RTL and the models' arcs against the port budgets |
| `make signoff` | rebuilds from a clean checkout to GDS, builds the views, and runs the whole sign-off and the own checks |

`build/` is for generated files only. A clean checkout rebuilds everything
from the committed sources and the installed tools.
