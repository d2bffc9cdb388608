==================================================
r11: power grid, register-file clocks and scan_clk
==================================================

Run r09 left three misses: the static drop (4.41% on VDD and 4.85% on VSS
against 3%), the clock-pin slew at the typical corner (83.7 ps against
60 ps on the leaf that also clocked a context register file), and the own
check's scan_clk insertion in SHIFT (408.2 ps against 350 ps). This run
rebuilds the block by ``make signoff`` from an empty build folder with a fix
for each, judged at placement and at the tree stage before routing.

Power grid
----------

The r09 drop sat on the context register files. Their current enters the
M4 supply bars only where an M5 strap crosses them, and with 0.12 um straps
at 5.4 um about one strap of each net crossed a 6.08 um wide macro, so the
current passed through about 24 V4 cuts and 7 V5 cuts per net. The
specification's power grid section derives the new pitches from the via
counts. M5 went to 2.16 um, M6 to 4.32 um and the M7 supply straps to
5.4 um, with the M7 pins where they were and one more of each net between
them. The M7 reservation script now counts its one track in three over all
tracks, so a track under a strap passes its turn on, and exactly 645 of the
1,935 tracks are reserved.

sign-off's ir check needs a routed database (on the placed one it stopped
with "extraction found no routed net"), so the grid was judged before
routing with OpenROAD's analyze_power_grid, given the r09 instance power
and fed at the same M7 points as sign-off. These are estimates:

.. list-table::
   :header-rows: 1

   * - grid
     - database
     - VDD
     - VSS
   * - r09 grid (M5 5.4, M6 5.4, M7 10.8 um)
     - r07 placement
     - 4.38%
     - not run
   * - M5 2.16, M6 4.32, M7 10.8 um
     - r07 placement
     - 2.06%
     - 2.76%
   * - M5 2.7, M6 2.7, M7 10.8 um
     - r07 placement
     - 2.02%
     - not run
   * - M5 2.16, M6 4.32, M7 5.4 um
     - r07 placement
     - 1.59%
     - 2.11%
   * - the same, built by the flow
     - this run's placement
     - 1.59%
     - 2.08%

The r09 grid read 4.38% in this setup, against sign-off's 4.41% on the
routed block. A macro grid with its own M5 and M6 straps was tried first,
but pdngen left the bars of one buffer macro and 19 crossings of a context
macro without vias, and it was dropped.

Register-file clock pins
------------------------

flow/cts_post.tcl puts each of the 14 register-file clock pins on a BUFx12
of its own, driven from the net that feeds the nearest leaf buffer and
placed beside the pin. The clock ECO on the routed database (run r10) is no
longer needed, and flow/eco_clock.tcl and its target were removed.

::

   [INFO FLW-0931] u_core/u_context/u_ram/u_bank1/wclk on clkbuf_regfile_12, beside leaf buffer clkbuf_leaf_35_clk_core_regs
   [INFO FLW-0931] u_core/u_context/u_ram/u_bank1/rclk on clkbuf_regfile_13, beside leaf buffer clkbuf_leaf_35_clk_core_regs

scan_clk insertion in SHIFT
---------------------------

In r09 the latest scan_clk sink was a clk_pma register. Its path spent
169 ps from the port to the output of the clk_pma test multiplexer: 60 ps
in the port's 18 fF of wire, two tree buffers of 46 and 28 ps, then the
multiplexer. The port was 104 um from the multiplexers at the core's
centre. Three changes were tried, each judged by flow-clocks at the tree
stage (slow corner, wires estimated on M5):

.. list-table::
   :header-rows: 1

   * - attempt
     - scan_clk insertion
     - scan_clk skew
     - result
   * - r09, routed
     - 408.2 ps
     - 51.0 ps
     - before
   * - 1: hclk and scan_clk pins below the core's centre, one buffer at the
       scan_clk port in place of the tree's two levels
     - 377.4 ps
     - 81.5 ps
     - the port to multiplexer part fell to about 113 ps, but the hclk
       multiplexer now sits by the south pins and its registers arrive
       early, so the skew broke its target
   * - 2: the clk_sys and clk_pma test multiplexers moved beside the
       glitch-free multiplexer before the tree build
     - 377.4 ps
     - 81.5 ps
     - no change: after the tree stage both multiplexers stood where they
       stood in attempt 1, 15 to 25 um from where they had been moved, and
       the trim found the same latencies to 0.1 ps
   * - 3: the clock trim leaves the partner trees about 45 ps ahead of
       clk_core instead of 20 ps
     - 356.2 ps
     - 60.4 ps
     - the pads that align clk_sys and clk_pma with clk_core are also on
       scan_clk's way to those registers, and one more delay buffer came
       off each

Attempt 3 kept every functional target with room: clk_sys insertion
317.9 ps (340.1 before it), clk_pma 310.2 ps, crossing skew 38.5 ps in
FUNC_SYS and 50.7 ps in FUNC_LINE. The first pass of this run reached
detailed routing with attempt 1 and was stopped 20 minutes into it; the run
went on from the tree stage with attempt 3.

What still limits scan_clk is the clk_core path: scan_clk reaches clk_core's
registers through the clk_sys test multiplexer and the glitch-free
multiplexer, about 113 ps to the test multiplexer's output (the port is on
the south edge, the multiplexers near the centre) and 245 ps from there to
the registers, which is clk_core's own insertion less its port part. A test
multiplexer at clk_core's root would take the glitch-free multiplexer's
50 ps off it, but it is an RTL change with its own constraints, and it was
not tried in this run.

Routing
-------

Global route: no overflow. Usage by layer against the r07 route:

.. list-table::
   :header-rows: 1

   * - layer
     - r07
     - r11
   * - M2
     - 40.0%
     - 40.0%
   * - M3
     - 43.3%
     - 44.2%
   * - M4
     - 16.5%
     - 16.6%
   * - M5
     - 12.3%
     - 14.8%
   * - M6
     - 5.7%
     - 6.3%
   * - M7
     - 0.7%
     - 1.5%

Detailed route: eight passes, 1 h 51 min at 10 threads, with 24,281,
4,273, 3,443, 279, 36, 4, 4 and then 0 violations (r08: 2 h 09 min, 21,619
after the first pass).

The slew ECO
------------

The flow's slew ECO stopped the rebuild:

::

   [INFO FLW-0940] fast: 2 nets over their slew limit
   [INFO FLW-0942] fast: 31 loads swapped
   [ERROR FLW-0943] fast: 67 pins still over their slew limit: u_status/_4616_/B u_status/_4617_/A2 ...

Both nets are placement buffers with many loads, u_status/net9511 (a BUFx10
to 102 loads) and u_core/u_lane_stage/net9338 (a BUFx6f to 79). The driver's
own slew is 23 ps at the fast corner, and the far loads see 389 ps through
the wire's resistance, so lighter loads change nothing. flow/eco_split.tcl
moves the loads over the limit to a buffer of their own placed among them
(50 and 17 loads), with the other cells locked, and routes the changed nets
incrementally. Its detailed route went over the whole die and was still in
its first pass, at 40%, after 12 minutes, when it was stopped so that the
session could close. The ECO stage is therefore unfinished, and the rest of
this record judges the routed database before it (``-D variant=base``).
The flow now runs the split as its own stage ahead of the threshold-voltage
swaps. After the sign-off run, ``make flow-eco`` ran that stage again at 10
threads: the incremental detailed route again covered the whole die, ended
its first pass after 16 minutes with 631 violations, and was at 60% of its
second pass with 606 violations after another 12 minutes, when it was
stopped to close the session.

Sign-off
--------

``signoff run signoff/pcs_tx.toml -D variant=base -j 8`` on the routed
database failed on electrical and on the record of r09's figures. With the
pending row for the two nets, the rebuilt views and ``--record``
(``-j 12``) it ends:

::

   SIGNOFF OPEN pcs_tx (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

The first run's lines:

::

   FAIL  electrical   10 of 19 items passed, 678 s
           fail slew/FUNC_SYS/FF: 67 pins over; worst u_status/_4616_/B 0.3934 ns (at most 0.32), ...
   PASS  clocks
   PASS  ir           2 of 2 items passed, 1492 s

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (slew ECO)
     - r11 (before the ECO)
   * - static drop VDD / VSS
     - 4.41% / 4.85%
     - 1.61% / 1.72% (11.2 and 12.0 mV)
   * - clock-pin slew, worst (TT)
     - 83.7 ps
     - 55.7 ps
   * - setup FUNC_SYS / FUNC_LINE / SHIFT (SS)
     - +38.4 / +80.7 / +4,588 ps
     - +121.2 / +134.4 / +4,599 ps
   * - hold (FF)
     - +1.7 ps
     - +3.7 ps (SHIFT), +5.1 ps (FUNC_SYS, FUNC_LINE)
   * - slew over the limit
     - none
     - 67 pins on two nets (FF)
   * - power
     - 70.0 mW
     - 70.0 mW
   * - placed cells, utilization
     - 65,881, 60.3%
     - 66,846, 60.8%
   * - wire, vias
     - 326,211 um, 653,694
     - 322,781 um, 665,880
   * - die
     - 18,318 um2
     - 18,310 um2 (goal 18,400)

Worst paths, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup (SS)
     - worst hold (FF)
   * - FUNC_SYS
     - u_core/u_lane_stage/c6_lane_type to bip[162], +121.2 ps (arrival
       1.155 ns, required 1.276 ns)
     - u_out_fifo/storage[1][172] to storage[1][169], +5.1 ps
   * - FUNC_LINE
     - mac_data[22] to u_mac_in/data_w0[22], +134.4 ps
     - u_out_fifo/storage[1][172] to storage[1][169], +5.1 ps
   * - SHIFT
     - u_clock_switch/u_sync_sys/q to the clk_sys gate, +4,599 ps
     - scan_in[0] to u_ahb_slave/event_seen[5], +3.7 ps

No worst path crosses the configuration or status banks at the centre of
the die, so those banks were not guided south.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion and skew (flow-clocks, flow's parasitics)
     - pass in every mode at both corners: scan_clk in SHIFT 347.5 ps
       (slow) and 223.2 ps (fast), skew 57.9 ps; clk_core 329.2 and 337.6 ps;
       crossing skew 38.7 ps (FUNC_SYS) and 44.5 ps (FUNC_LINE)
   * - floorplan and scan (flow-check)
     - pass, 16 chains hold all 9,673 scan flops
   * - scan shift through all 16 chains
     - pass
   * - SLVT share
     - 19.48%
   * - four-state reset (xcheck)
     - pass, no unknown control output in 982 samples
   * - clock switch
     - pass, narrowest clk_core phase 0.500 ns, pma_selected at least
       0.640 ns from any clk_core edge
   * - checks on bad inputs
     - 5 of 5 caught, and the clock report fails on a 1 ps skew limit
   * - views (check-views)
     - pass, negative run catches all three damaged copies

These ran by hand with the targets of ``make signoff`` on the database
before the ECO, because ``make signoff`` stopped at the ECO stage. The
flow's clock report reads the flow's extraction, which holds the same values
as sign-off's.

What failed or was not checked
------------------------------

- The slew ECO stage failed, and its replacement did not finish, so
  ``make signoff`` from the empty build folder did not run to its end. The
  electrical check fails on two nets and stands in signoff/pending.
- The scan_clk insertion meets its target by 2.5 ps on the routed database,
  against 356.2 ps at the tree stage, since the estimate there overstates
  the clock wires.
- The views were built from the database before the ECO.
