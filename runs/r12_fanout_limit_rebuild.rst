=========================================
r12: fanout limit and the clean rebuild
=========================================

Run r11 ended SIGNOFF OPEN on one class, electrical: the far loads of two
placement-buffer nets were over the 320 ps slew limit (67 pins at FF,
worst 393.4 ps). The split ECO on the routed database did not finish its
incremental detailed route in two tries. This run keeps such nets from
forming and rebuilds the block by ``make signoff`` from an empty build
folder in a fresh clone.

Cause
-----

Both nets were made by the repair inside timing-driven global placement,
u_status/net9511 (a BUFx10 to 102 loads in a box of 11.6 by 17.8 um) and
u_core/u_lane_stage/net9338 (a BUFx6f to 79 loads in 17.9 by 16.2 um). The
placement estimate gave their far loads 177 ps, and the resizer had no
reason to split them. Routed, the same pins read 393 ps at FF, while nets
of 56 to 66 loads on the same database stayed at 106 to 196 ps. Figures
from the routed r11 database with the flow's extraction at the fast
corner:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - placement estimate, worst load
     - routed, worst load
   * - u_status/net9511
     - 102
     - 177 ps
     - 393.4 ps
   * - u_core/u_lane_stage/net9338
     - 79
     - not read
     - 329.2 ps
   * - u_core/u_calendar/net9759
     - 56
     - not read
     - 195.9 ps
   * - u_out_fifo/net9963
     - 66
     - not read
     - 147.1 ps
   * - u_core/u_encode_stage/net9204
     - 61
     - not read
     - 123.6 ps

A slew margin for the resizer would not have caught a factor of two, so
the flow's constraints now set a fanout limit of 32 (``set_max_fanout`` in
sdc/pcs_tx_flow.sdc, which signoff does not read). Tried first on the r11
global placement with ``repair_design``: 620 nets over the limit, 1,007
buffers, 0.8% more area. In the rebuild the limit already acts inside
global placement, which left 63,028 instances for the resizer (r11: 62,359)
and no net over 36 loads.

The rebuild
-----------

``make signoff`` ran in a fresh clone at commit 6fa5249 with an empty build
folder, at the Makefile's thread counts (8 for the flow, 10 for routing, 8
for sign-off). Commits that changed only the ECO scripts, tests, documents
and the pending list were pulled into the clone while detailed routing ran,
so that the run's later stages read them. No input of synthesis,
floorplan, placement, clock tree or routing changed, and every stage's
inputs equal those of commit ca264fd.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement
     - 7 min 31 s
     - no net over 36 loads
   * - placement repair
     - 1 min
     - 0 buffers (the limit had acted in global placement)
   * - clock tree and hold repair
     - 13 min 45 s
     - 2,737 hold buffers, every register-file clock pin on its own leaf
       buffer
   * - global route and repair
     - 13 min 34 s
     - 0 overflow, 25.4% of the resources, no setup violation, 362 hold
       buffers
   * - detailed route
     - 2 h 29 min at 10 threads
     - 24,199, 4,194, 3,259, 155, 13 and then 0 violations

Global route, final congestion:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              404346        162729           40.24%             0 /  0 /  0
   M3              539519        243933           45.21%             0 /  0 /  0
   M4              427985         71808           16.78%             0 /  0 /  0
   M5              400673         60085           15.00%             0 /  0 /  0
   M6              287824         19897            6.91%             0 /  0 /  0
   M7              146086          2452            1.68%             0 /  0 /  0
   Total          2206433        560904           25.42%             0 /  0 /  0

Detailed routing took 2 h 29 min against 1 h 51 min in r11, with about the
same violations after each pass. The split ECO found no load over the slew
limit at the fast corner, and the threshold-voltage pass none at either
corner:

::

   [INFO FLW-0950] fast: no load over its slew limit
   [INFO FLW-0944] fast: no pin over its slew limit
   [INFO FLW-0944] slow: no pin over its slew limit

The split stage then handed on a SPEF that it had not written, which the
first threshold-voltage pass would have stopped on. It now copies the
routed SPEF (commit b2fa69d, pulled before the stage ran).

First sign-off run
------------------

The whole run inside ``make signoff`` ended:

::

   FAIL  slack        69 of 72 items passed, 472 s
           fail hold/FUNC_SYS/FF: -0.002434 ns (at least 0), ahb_hwdata[10] to u_ahb_slave/standby_marker_period[10]$_SDFFE_PP0P_/D
           fail hold/FUNC_LINE/FF: -0.002434 ns (at least 0), ahb_hwdata[10] to u_ahb_slave/standby_marker_period[10]$_SDFFE_PP0P_/D
           fail hold/SHIFT/FF: -0.000262 ns (at least 0), scan_in[0] to u_ahb_slave/event_seen[5]$_DFF_P_/SI
   PASS  electrical   19 of 19 items passed, 467 s
   SIGNOFF FAIL pcs_tx (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults, record

Electrical passed with no pin over any limit. The lock check was not
applicable because the clone had no copy of the locked limits beside it;
the later runs had one. The flow's final report had shown the AHB miss
(-2.9 ps at the fast corner with the flow's merged constraints), but not
the SHIFT one: the flow read +5.2 ps on scan_in[0], since sign-off's mean
clock arrival chose another reference register for the scan ports. The
own checks that follow the sign-off run in ``make signoff`` were stopped.

The hold ECO
------------

flow/eco_hold.tcl, a new stage after the threshold-voltage passes, reads
each mode's sign-off constraints at the fast corner with the routed SPEF.
A path under its margin gets one data cell a round one flavour slower
(SLVT to LVT to RVT, same footprint and wires), nearest its endpoint
first, where the fast corner's setup slack through the cell is at least
500 ps. The margin is 3 ps between registers (r11: sign-off about 1 ps
under the flow) and 8 ps from input ports (the 5.5 ps above). A path still
under its margin stops the flow (FLW-0963), which a copy of the script
with no setup room left was seen to do on this database. On r12:

::

   [INFO FLW-0961] FUNC_SYS: u_ahb_slave/_9155_ AO22x1_ASAP7_75t_SL to AO22x1_ASAP7_75t_L, endpoint u_ahb_slave/standby_marker_period[10]$_SDFFE_PP0P_/D at -2.3 ps
   [INFO FLW-0961] FUNC_SYS: u_ahb_slave/_9158_ AO22x1_ASAP7_75t_SL to AO22x1_ASAP7_75t_L, endpoint u_ahb_slave/standby_marker_period[7]$_SDFFE_PP0P_/D at 6.3 ps
   [INFO FLW-0961] FUNC_SYS: u_ahb_slave/_9155_ AO22x1_ASAP7_75t_L to AO22x1_ASAP7_75t_R, endpoint u_ahb_slave/standby_marker_period[10]$_SDFFE_PP0P_/D at -0.0 ps
   [INFO FLW-0961] FUNC_SYS: input5488 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, endpoint u_ahb_slave/standby_marker_period[10]$_SDFFE_PP0P_/D at 4.2 ps
   [INFO FLW-0962] FUNC_SYS: 4 cells swapped
   [INFO FLW-0962] FUNC_LINE: 0 cells swapped
   [INFO FLW-0961] SHIFT: input5804 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, endpoint u_ahb_slave/event_seen[5]$_DFF_P_/SI at 6.6 ps
   [INFO FLW-0962] SHIFT: 1 cells swapped

Four cells changed (one twice). ``make signoff`` was started again in the
same clone at ca264fd and went on from the ECO stage: final report, GDS,
picture, views, the whole sign-off run with ``--record`` and the own
checks. The views that it built were committed (bf9bf8e) before its
sign-off run read them, and ``signoff run signoff/pcs_tx.toml --release
--record -j 6`` was started beside that run on the same build.

Sign-off
--------

The whole run inside ``make signoff`` (``-j 8``, ``--record``) on the
database after the hold ECO:

::

   PASS  electrical   19 of 19 items passed, 495 s
   PASS  slack        72 of 72 items passed, 499 s
   PASS  ir           2 of 2 items passed, 1695 s
   SIGNOFF PASS pcs_tx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not applicable, with signoff's reasons: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), levels (no macro is a
hardened block), faults (no fault list for this run) and record (the run
wrote runs/signoff.csv, committed as e2c9736).

With that commit in the clone, ``signoff run signoff/pcs_tx.toml --release
-j 10`` on the same build ended:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pcs_tx: 30 passed; not applicable: frozen, antenna, levels, faults

A first try combined ``--release`` with ``--record`` and stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``).

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (before the slew ECO)
     - r12
   * - slew over the limit
     - 67 pins on two nets (FF), worst 393.4 ps
     - none, worst 247.1 ps (SS)
   * - setup FUNC_SYS / FUNC_LINE / SHIFT (SS)
     - +121.2 / +134.4 / +4,599 ps
     - +86.2 / +139.8 / +4,576 ps
   * - hold (FF)
     - +3.7 ps (SHIFT), +5.1 ps (FUNC_SYS, FUNC_LINE)
     - +4.1 ps (SHIFT), +6.1 ps (FUNC_SYS, FUNC_LINE)
   * - static drop VDD / VSS
     - 1.61% / 1.72%
     - 1.61% / 1.72% (11.2 and 12.0 mV)
   * - clock-pin slew, worst (TT)
     - 55.7 ps
     - 49.8 ps
   * - power
     - 70.0 mW
     - 69.9 mW
   * - placed cells, utilization
     - 66,846, 60.8%
     - 68,290, 61.2%
   * - wire, vias
     - 322,781 um, 665,880
     - 327,939 um, 674,823
   * - die
     - 18,310 um2
     - 18,310 um2 (goal 18,400)

The fanout limit cost FUNC_SYS 35 ps of setup slack. Its worst path now
ends on the lane stage's FIFO write data:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup (SS)
     - worst hold (FF)
   * - FUNC_SYS
     - +86.2 ps, u_core/u_lane_stage/c6_lane_type to
       u_core/u_lane_stage/fifo_wdata[186]
     - +6.1 ps, u_core/u_scramble_stage/c6_block[203] to
       c6_block[201] (scan input)
   * - FUNC_LINE
     - +139.8 ps, mac_data[12] to u_mac_in/data_w0[12]
     - +6.1 ps, the same path
   * - SHIFT
     - +4,576 ps, u_clock_switch/u_sync_sys/q to the clock gate's enable
       in u_clock_switch/u_gate_sys
     - +4.1 ps, scan_in[0] to u_ahb_slave/event_seen[5] (scan input)

No worst path crosses the configuration and status banks.

Own checks
----------

The own checks that ``make signoff`` runs after the sign-off run, on the
database after the hold ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks in every mode at both corners (flow-clocks)
     - **fails**: scan_clk insertion in SHIFT at the slow corner 357.0 ps
       against 350 ps. Every other insertion, skew and crossing skew
       passes (clk_core 345.2 ps in FUNC_SYS and 364.9 ps in FUNC_LINE,
       clk_pma 338.5, crossing skew 51.1 and 47.7 ps); at the fast corner
       scan_clk reads 227.8 ps
   * - floorplan and scan check
     - pass, 16 chains hold all 9,673 scan flops
   * - scan shift through every chain
     - pass
   * - four-state reset (xcheck)
     - pass, no unknown control output in 982 samples
   * - clock switch, RTL and final netlist
     - pass, narrowest clk_core phase 0.500 ns over 68 switches in both
   * - SLVT share
     - pass, 19.10% (13,044 of 68,290 cells)
   * - views check
     - pass
   * - runs on bad inputs (check-negative, clocks, views, clock switch on
       the netlist)
     - 5, 1, 3 and 1 caught, none missed

``make signoff`` therefore exits with an error. The latest scan_clk sinks
are clk_core registers (u_core/u_calendar/entry_ahead at 357.0 ps), which
scan_clk reaches through the clk_sys test multiplexer and the glitch-free
multiplexer. The clk_core tree itself grew by about 16 ps against r11
(latest 345.2 ps in FUNC_SYS, r11 329.2), with 1,444 more placed cells,
and r11's 2.5 ps of room under the target is gone. No fix was tried in this
run: every structural one (scan_clk's test multiplexer at clk_core's root,
or a shorter clk_core trunk) needs a new clock tree and routing.

What was not done
-----------------

The rebuild did not run as one uninterrupted ``make signoff`` from one
commit: the first pass stopped at its sign-off run on the hold misses, and
the second went on from the ECO stage. A rebuild from commit ca264fd or
later from an empty folder was not run again, so its sameness rests on the
flow's fixed thread counts, not on a second run.
