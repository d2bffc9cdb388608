================================================
r14: clean rebuild with the scan inputs' budget
================================================

Run r13 rebuilt the clock trees and met every target of the own clock check
after detailed routing (scan_clk in SHIFT 330.5 ps against 350 ps), but hold
in SHIFT at the fast corner failed on the paths from the scan inputs to the
chains' first registers (-13.2 ps in the flow, -4.4 ps at sign-off), and
the hold ECO's delay buffers did not route incrementally. This run mends
the cause ahead of routing and rebuilds the block by ``make signoff`` from
an empty build folder.

Cause
-----

The flow closes every mode with one merged constraint set, in which
scan_mode is free and scan_clk is timed beside the functional clocks. The
scan ports' budget counts from the register nearest scan_clk's mean
arrival, and in the merged set both that mean and that register differ
from those in SHIFT. The flow's hold repair after the tree and after
global routing therefore left the scan-input paths at its 10 ps margin or
above in the merged reading, while SHIFT read them more than 20 ps lower
once routed.

Fix
---

The merged constraint set gives the scan inputs a minimum input delay of
-40 ps against SHIFT's 0 (commit cf6cacd), a hold budget 40 ps tighter,
so that the hold repair after the tree and after global routing covers
these paths where a buffer costs no rerouting. scan_mode and scan_en keep
their budget. Setup on the scan paths has more than 4.5 ns to spare.

The run
-------

A fresh clone of commit cf6cacd in a folder of its own, with an empty
build folder, ran ``make signoff`` at the Makefile's thread counts (8 for
the flow, 10 for global and detailed routing, 8 for sign-off). It took
4 h 6 min from the start of synthesis to the end of the last own check,
and exited without an error.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min 12 s
     - 53,156 cells
   * - floorplan, scan, grid, placement
     - 14 min (global placement 7 min 14 s)
     - no placement failure
   * - clock tree and hold repair
     - 10 min 37 s
     - 84 clock gates swapped; 272 hold buffers; partners' trim 5 of 8
       (clk_sys) and 4 of 8 (clk_pma) buffers; no pad behind the
       glitch-free multiplexer
   * - global route and repair
     - 8 min 21 s
     - 0 overflow, no setup violation, 312 hold buffers
   * - detailed route
     - 2 h 11 min at 10 threads
     - 16,542, 4,047, 2,984, 139, 19, 6, 6 and then 0 violations
   * - fill and the routed database's report
     - 7 min
     - 
   * - ECO stages (slew split, slew swaps, hold in each mode) and their
       report
     - 12 min
     - nothing to do: no net or pin over its slew limit at either
       corner, and in FUNC_SYS, FUNC_LINE and SHIFT every hold slack
       over its margin (FLW-0964), 0 cells swapped
   * - picture and views
     - 10 min
     - the views differ from r12's in the six timing models; the LEF is
       unchanged
   * - whole sign-off run (``-j 8``, ``--record``)
     - 36 min
     - SIGNOFF PASS, 29 passed

The clock-tree stage gave the same trees as r13, which started from r12's
placement: the clock check on the clock-tree database (placement
parasitics, slow corner) read scan_clk in SHIFT at 344.4 ps, clk_core at
322.4 ps (FUNC_SYS) and 336.2 ps (FUNC_LINE), and the clk_core to clk_sys
crossing skew at 47.3 ps, as in r13.

The paths from the scan inputs in SHIFT at the fast corner (flow
timing with placement parasitics, one corner loaded), worst endpoint of
each port:

.. list-table::
   :header-rows: 1

   * - scan input
     - first register
     - clock tree
     - global route
     - routed
   * - scan_in[0]
     - u_ahb_slave/event_seen[5]/SI
     - +39.4
     - +39.4
     - +23.5
   * - scan_in[2]
     - u_ahb_slave/g_calendar[31].entry[11]/SI
     - +42.0
     - +42.0
     - +33.7
   * - scan_in[4]
     - u_core/u_context/c3_base_state[41]/SI
     - +26.2
     - +48.7
     - +51.9
   * - scan_in[5]
     - u_core/u_context/state_result[203]/SI
     - +29.9
     - +41.0
     - +40.7
   * - scan_in[3]
     - u_core/u_encode_stage/c5_term[15]/SI
     - +27.2
     - +50.2
     - +50.1
   * - the other eleven
     - 
     - +26.3 to +94.6
     - +40.8 to +94.6
     - +43.9 to +91.1

The clock-tree and global-route columns use placement parasitics, the
routed column the flow's extraction of the final database (ps, SHIFT,
fast corner, the flow's timing with one corner loaded). scan_in[0], which
read -13.2 ps after routing in r13, now reads +23.5 ps.

Global route, final congestion (0 overflow on every layer):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              404346        162138           40.10%             0 /  0 /  0
   M3              539519        244071           45.24%             0 /  0 /  0
   M4              427985         71129           16.62%             0 /  0 /  0
   M5              400673         59349           14.81%             0 /  0 /  0
   M6              287824         20090            6.98%             0 /  0 /  0
   M7              146086          2101            1.44%             0 /  0 /  0
   Total          2206433        558878           25.33%             0 /  0 /  0

Sign-off
--------

The whole run inside ``make signoff`` (``-j 8``, ``--record``) on the
database after the ECO stages, which changed nothing:

::

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  electrical   19 of 19 items passed, 981 s
   PASS  slack        72 of 72 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1391 s
   PASS  clocks       27 of 27 items passed, 1733 s
   SIGNOFF PASS pcs_tx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not applicable, with signoff's reasons: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), levels (no macro is a
hardened block), faults (no fault list for this run) and record (the run
wrote runs/signoff.csv, not compared). The views that the run built were
committed (36556fd) before its sign-off run read them, and runs/signoff.csv
as 78d24ca.

With the run's documents and ``signoff/pending`` without the clock row
committed (480ac67), ``signoff run signoff/pcs_tx.toml --release -j 8`` on
the same build ended:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pcs_tx: 30 passed; not applicable: frozen, antenna, levels, faults

This database is release 1.1.

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - r12, final
     - r14, final
   * - setup at SS, FUNC_SYS / FUNC_LINE / SHIFT
     - +86.2 / +139.8 / +4,576 ps
     - +89.8 / +149.9 / +4,597 ps
   * - hold at FF, FUNC_SYS and FUNC_LINE / SHIFT
     - +6.1 / +4.1 ps
     - +5.9 / +4.1 ps
   * - hold at SS, every mode
     - +19.9 ps
     - +27.8 ps
   * - clock-pin slew at TT
     - 49.8 ps
     - 52.2 ps
   * - static IR drop, worst rail
     - 1.72%
     - 1.72%
   * - power
     - 69.9 mW
     - 69.9 mW
   * - placed cells, utilization
     - 68,290, 61.2%
     - 68,217, 61.2%
   * - wire, vias, router violations
     - 327,939 um, 674,823, 0
     - 327,088 um, 674,011, 0
   * - DRC markers judged, LVS
     - 0, passed
     - 0, passed

Layout
------

.. image:: pictures/r14_routed.png
   :width: 60%

The routed database after the ECO stages, drawn by flow/picture.py in
``make flow-route`` (build/flow/routed.png, copied here). The register
files stand in dark grey, the standard cells are coloured by unit as the
README describes, and filler, decap and tap cells are light grey.

Clocks and own checks
---------------------

The own clock check that ``make signoff`` runs after sign-off (final
database, the flow's extraction, slow corner), against r12's final
database and r13's routed one:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r12
     - r13
     - r14
   * - scan_clk insertion, SHIFT
     - 350 ps
     - 357.0 ps
     - 330.5 ps
     - 330.4 ps
   * - scan_clk skew, SHIFT
     - 80 ps
     - 70.2 ps
     - 60.1 ps
     - 58.8 ps
   * - clk_core insertion, FUNC_SYS and FUNC_LINE
     - 420 ps
     - 345.2 and 364.9 ps
     - 324.1 and 330.8 ps
     - 323.6 and 333.6 ps
   * - clk_sys, clk_pma, hclk insertion
     - 350 ps
     - 315.6, 338.5, 330.3 ps
     - 298.5, 315.1, 317.4 ps
     - 298.3, 316.7, 317.6 ps
   * - skew within a functional domain
     - 80 ps
     - 24.3 to 38.4 ps
     - 25.6 to 35.7 ps
     - 25.8 to 35.4 ps
   * - crossing skew, clk_core to clk_sys and to clk_pma
     - 80 ps
     - 51.1 and 47.7 ps
     - 36.3 and 28.0 ps
     - 37.3 and 29.3 ps

At the fast corner every figure is lower (scan_clk 207.9 ps, clk_core 193.6
and 200.3 ps, crossing skew 24.1 and 18.3 ps). Every case of the check
passed, so ``signoff/pending`` loses its clock row.

The other own checks in ``make signoff`` ran on the same database and
passed: floorplan and scan check (16 chains hold all 9,673 scan flops, one
domain each), scan shift through all 16 chains on the final netlist,
four-state reset (no unknown control output in 982 samples), clock-switch
pulse width on the RTL (narrowest clk_core phase 0.500 ns over 68
switches) and on the switch cut out of the final netlist, SLVT share
19.24% (13,124 of 68,217 cells), the views check, and every check's run on
its bad inputs (each of them failed as it should).

Worst paths
-----------

Sign-off's worst setup path at SS and worst hold path at FF in each mode,
from its timing reports (``build/signoff/full/timing``); the data path from
the launching register's clock pin, then the capture side's adjustments.
No setup path starts or ends in the configuration or status register
banks. The SHIFT hold path ends in the status snapshot after a single gate,
and it met its margin; the banks were not guided south, since no path
that binds crosses them.

FUNC_SYS, setup at SS, +89.8 ps: the lane stage's lane-type register fans
out through five placement buffers (the flow's fanout limit of 32) to the
marker logic of the output FIFO's write data.

::

   u_core/u_lane_stage/c6_lane_type$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)            0.3233
   u_core/u_lane_stage/c6_lane_type$_DFF_P_/QN                          0.0691    0.3924
   u_core/u_lane_stage/_10532_/Y (INVx1_ASAP7_75t_R)                    0.0762    0.4686
   u_core/u_lane_stage/place10328/Y (BUFx2_ASAP7_75t_L)                 0.1015    0.5700
   ... place10327, place10326, place10325, g_block[2].u_marker/place10324  0.9768
   u_core/u_lane_stage/g_block[2].u_marker/_327_/Y (NAND2x1_ASAP7_75t_R) 0.0466   1.0234
   ... four gates
   u_core/u_lane_stage/fifo_wdata[186]$_SDFF_PN0_/D                     0.0020    1.1635
   data required time                                                            1.2533
   slack (MET)                                                                   0.0898

FUNC_LINE, setup at SS, +149.9 ps: a clk_sys input port (450 ps budget)
through its input buffer and six hold buffers.

::

   input external delay (from u_mac_in/g_credit_sync[10].u_sync/stage_first/CLK at 0.2987)  0.7487
   mac_data[89] (in)                                                    0.0465    0.7952
   hold17489, hold12048, hold17490 (BUFx2_ASAP7_75t_R)                            0.9113
   input5787/Y (BUFx2_ASAP7_75t_L)                                      0.0330    0.9443
   hold17491, hold12049, hold17492 (BUFx2_ASAP7_75t_R)                            1.0577
   u_mac_in/data_w0[89]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                  0.0003    1.0580
   data required time                                                            1.2079
   slack (MET)                                                                   0.1499

SHIFT, setup at SS, +4,597 ps: the clock switch's clk_sys enable, a
half-cycle path from the falling-edge synchronizer to the clock gate.

::

   u_clock_switch/u_sync_sys/q$_DFF_NN1_/CLK (DFFASRHQNx1_ASAP7_75t_SL)         5.3385
   u_clock_switch/u_sync_sys/q$_DFF_NN1_/QN                             0.0502    5.3887
   u_clock_switch/u_sync_sys/hold18853/Y (BUFx2_ASAP7_75t_R)            0.0397    5.4283
   u_clock_switch/u_sync_sys/_4_/Y (INVx3_ASAP7_75t_SL)                 0.0094    5.4377
   u_clock_switch/u_gate_sys/u_icg/ENA (ICGx2_ASAP7_75t_SL)             0.0003    5.4380
   data required time                                                           10.0354
   slack (MET)                                                                   4.5973

FUNC_SYS and FUNC_LINE, hold at FF, +5.9 ps: a MAC-side register into a
buffer register file's write data, whose 50 ps hold time binds.

::

   u_mac_in/data_w0[179]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)                        0.1537
   u_mac_in/data_w0[179]$_DFF_P_/QN                                     0.0383    0.1920
   u_mac_in/_3974_/Y (INVx1_ASAP7_75t_R)                                0.0073    0.1993
   place10993/Y (BUFx2_ASAP7_75t_L)                                     0.0191    0.2184
   u_buffer_ram/u_bank3/wdata_in[3] (fakeregfile_128x64)                0.0096    0.2280
   clock uncertainty 0.0080, reconvergence -0.0142, library hold time 0.0500     0.2221
   slack (MET)                                                                   0.0059

SHIFT, hold at FF, +4.1 ps: a register through a reset flop's scan
multiplexer into the status snapshot; no scan-input path is among the
worst.

::

   u_core/u_context/marker_last_c2[2]$_DFF_PN1_/CLK (DFFASRHQNx1_ASAP7_75t_L)   0.1783
   u_core/u_context/marker_last_c2[2]$_DFF_PN1_/QN                      0.0369    0.2152
   u_status/snapshot_data[78]$_DFF_PN0__scan_mux/Y (AO22x1_ASAP7_75t_L) 0.0151    0.2303
   u_status/snapshot_data[78]$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_L)     0.0000    0.2303
   clock uncertainty 0.0080, reconvergence -0.0124, library hold time 0.0125     0.2262
   slack (MET)                                                                   0.0041
