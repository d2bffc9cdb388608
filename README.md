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

Routed layout of run r08, drawn by flow/picture.py from the final database:
the five buffer register files and the two context register files in dark
grey (column A at the west edge, column B with the context files above and
below), and the standard cells coloured by unit (MAC side red, read control
yellow, context orange, encoders green, scrambler light blue, lanes and
markers blue, the rest of the core purple, output FIFO magenta, AHB slave
teal, active configuration brown, status olive). Filler, decap and tap
cells are light grey. The placed layout of r03 is runs/pictures/layout.png.

The design is **not signed off**. The whole `signoff run` on the routed
database ends in SIGNOFF OPEN (run r09, second run): 27 checks pass, and
two are open, the static IR drop and the clock-pin slew at the typical
corner. Both stand with their figures in `signoff/pending`, with the one
own clock target that is missed.

## Targets and results

Figures come from the runs that runs/index.rst lists, at the commit named.
Sign-off figures are from the whole `signoff run` on the routed database
with the slew ECO (run r09), with parasitics extracted by signoff. The DRC
deck ran on 39 of the die's 195 windows, as signoff draws them.
`make test` passed from a fresh clone with an empty HOME in about 29
minutes (9 passed, 0 failed) at commit 183cbdd. The later commits change
only documents, run records, the `make signoff` target and a check target
that it calls.

| target | specification | measured | run, commit |
|---|---|---|---|
| line rate in the workload run | at least 200 Gb/s | 200.000 Gb/s, FIFO fill 4 to 5 | r09 (signoff bench), fb4b3f0 |
| FUNC_LINE latency, buffer read to fec_ port | at most 10 clk_pma cycles | 8 cycles (fill 2) | r09, fb4b3f0 |
| setup at SS, 5% OCV, 30 ps uncertainty | no negative slack in any mode | FUNC_SYS +38.4 ps, FUNC_LINE +80.7 ps, SHIFT +4,588 ps (signoff) | r09, fb4b3f0 |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +1.7 ps at FF, +22.4 ps at SS (signoff) | r09, fb4b3f0 |
| insertion delay, slow corner, routed | 350 ps, clk_core 420 ps | clk_core 332.1 ps (FUNC_SYS) and 348.9 ps (FUNC_LINE), clk_sys 306.5, clk_pma 339.4, hclk 340.6 ps; scan_clk in SHIFT **408.2 ps** (open) | r09, fb4b3f0 |
| skew within each domain | at most 80 ps | 22.7 to 40.5 ps at SS (routed), 51.0 ps for scan_clk | r09, fb4b3f0 |
| skew between clk_core and its partner at the crossing | at most 80 ps | 33.6 ps (FUNC_SYS) and 20.2 ps (FUNC_LINE) at SS, routed | r09, fb4b3f0 |
| clock-pin slew at TT | at most 60 ps (signoff) | **83.7 ps** on 16 flops beside a context register file (open) | r08, r09 |
| static IR drop per rail | 3% | **4.41% VDD, 4.85% VSS** (open) | r08, r09 |
| starting utilization and aspect | 50%, 1.2 | 50.1%, core 119.8 x 143.6 um (1.199) | r03, 681cfac |
| routed utilization and size | | 60.3%, 65,881 placed cells, 326,211 um of wire, 0 router violations | r08 |
| routing layers and M7 reservation | M1 to M7, one M7 track in three | met (floorplan check, signoff routing) | r09, fb4b3f0 |
| DRC, LVS | clean | 0 judged DRC markers, LVS passed (register files as black boxes) | r09, fb4b3f0 |
| SLVT share | at most 32% of cells | 21.2% routed | r09, fb4b3f0 |
| power at 1.0 GHz, workload | | 70.0 mW, 47.9 mW of it in the register files | r08 |
| no clk_core pulse under half a clk_sys period | 0.5 ns | narrowest phase 0.500 ns over 68 switches (`make check-clock-switch`) | RTL of bd786d6 |
| mutants, default draw and seed 3 | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20, seed 3 29 of 30 and 20 of 20 | f03 |
| coverage | 90% of lines and branches | 99.87% and 99.40% | f03 |
| size | about 47,000 instances | 52,926 synthesized cells, 65,881 placed cells routed | r07, r08 |

The RTL is frozen at commit bd786d6 (runs/index.rst).

Closed: the RTL at full size with its testbench (all runs, coverage and both
mutant draws pass), constraints for every mode, clock trees that meet every
functional insertion and skew target after routing, a clean detailed route,
GDS, DRC, LVS, timing with no negative slack in any mode or corner, and the
own checks on the routed database. Open: the static IR drop, the clock-pin
slew beside the context register files, and the scan_clk insertion delay in
SHIFT (`signoff/pending`). A leaf buffer for each context register file
(`make flow-eco-clock`, run r10) was stopped in detailed routing with 571
violations, and is not part of the flow yet.

## Documents

| document | content |
|---|---|
| doc/specification.rst | the specification: function, pipeline, clocks and modes, resets and crossings, floorplan, power grid, budgets, targets |
| doc/interface.rst | ports, registers, block formats and what each reset does, enough to verify from |
| doc/integration.rst | integration notes: clocks, constraints by mode, supply and M7 reservation, scan, views |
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
| `make flow-route` | from placement on: clock trees, global and detailed routing, the slew and clock ECO stages, final report, GDS and the routed picture |
| `make flow-timing` | placed timing in every mode at the slow corner |
| `make fifo-model` | the cycle model behind the output FIFO's high mark |
| `make signoff` | rebuilds from a clean checkout to GDS and runs the whole sign-off and the own checks |

`build/` is for generated files only. A clean checkout rebuilds everything
from the committed sources and the installed tools.
