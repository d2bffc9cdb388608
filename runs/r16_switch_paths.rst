=================================================================
r16: rebuild with the clock switch's enable paths timed
=================================================================

Until this run the flow's merged constraints false-pathed every path
through pma_selected (u_clock_switch/u_pma_enable/Y), and both functional
sign-off modes held it, and the clk_sys gate's enable, by case analysis.
So no repair and no sign-off run had timed these paths, and no record gave
their slack. pma_selected leaves its synchronizer on the falling edge of
clk_pma, and every load, the clk_core registers behind the switch and the
FIFO's clk_pma read side included, takes it on the next rising edge, half a
clk_pma period later. The same holds for the clk_sys gate's enable and
clk_sys.

Release 1.1's own database (r14) was not on the machine of this run, so
these paths were not measured on it.

The change
----------

- The flow's merged constraints (sdc/pcs_tx_flow.sdc) drop the false
  path. The clk_core registers, which the merged set times under both
  source clocks, now see pma_selected against half a clk_pma period under
  clk_pma, and under clk_sys as a crossing bounded by 1.0 ns.
- The sign-off modes keep their case analysis, since it states the mode's
  steady values. With pma_selected freed in FUNC_SYS and FUNC_LINE (tried
  on the clock-tree database of this run's first try), the crossings check
  read 1,840 paths from u_clock_switch/u_sync_pma/q into clk_sys and
  clk_core registers in FUNC_SYS, three synchronizer inputs in FUNC_LINE
  and the FIFO pointers' bypass multiplexers as crossings without a listed
  scheme. These are safe only because pma_selected changes while clk_core
  is stopped, which the clock switch simulation asserts at every switch.
- ``make check-switch-paths`` (tests/switch_paths/switch_paths.tcl) reads
  each functional mode's sign-off constraints, frees pma_selected and the
  open gate's enable, closes the other gate at its own enable, and
  requires setup and hold slack of at least zero on those paths, for each
  capture clock, in FUNC_SYS and FUNC_LINE at both corners, each in a
  session of its own. It fails on a mode without such a path, a negative
  slack or a missing report. ``make check-switch-paths-negative`` runs it
  on two bad inputs: pma_selected held by case analysis as before
  (tests/cases/switch_paths_held.tcl), which must give no path, and a
  set_max_delay of 100 ps through pma_selected, which must give a negative
  slack.

First try: the synchronizer on a leaf
-------------------------------------

The first try kept the clock trees as in r14. After the tree and its
repair the flow's merged view stood at -140 ps of setup, all on these
paths, and repair stalled there. The new check on that clock-tree database
(placement parasitics, slow corner) failed::

   switch paths, mode FUNC_LINE, slow corner, placement parasitics
   pma_selected setup clk_core    1838     -45.0  FAIL
   pma_selected setup clk_pma      302     -60.4  FAIL
   pma_selected hold  clk_core    1838     749.7  pass
   pma_selected hold  clk_pma      302     879.2  pass

The worst path runs from pma_selected through the FIFO's pointer bypass,
the Gray-to-binary conversion and the fill comparison to
u_out_fifo/pace_allow: about 530 ps of logic after the synchronizer in
640 ps. The synchronizer sat on a leaf of the clk_pma register tree and
launched 351 ps after the clock's edge at the port, while clk_core's
registers took it at 313 ps. The try was stopped at global routing.

Second try: the synchronizer on the top of the register tree
------------------------------------------------------------

flow/cts_post.tcl hangs the clock inverters of pma_selected's two
synchronizer flops on the net below the clk_pma register tree's root
buffer, which launches pma_selected about 75 ps earlier. Three taps were
compared on the first try's clock-tree database (FUNC_LINE, slow corner,
placement parasitics; own clock check and the new check):

.. list-table::
   :header-rows: 1

   * - synchronizer's clock
     - setup clk_core (ps)
     - setup clk_pma (ps)
     - clk_pma skew (ps)
     - clk_core to clk_pma crossing skew (ps)
   * - leaf (as built)
     - -45.0
     - -60.4
     - 30.6
     - 35.3
   * - one level up
     - -17.2
     - -32.6
     - 10.8
     - 37.6
   * - below the register tree's root buffer (taken)
     - +21.3
     - +12.9
     - 52.9
     - 72.7
   * - the register tree's root net
     - +48.4
     - +38.9
     - 76.4
     - 98.1 (over 80)
   * - the test multiplexer's output, beside the gate
     - +190.3
     - +157.2
     - not measured (launches about 235 ps ahead of the leaf)
     - not measured

The clk_sys gate's enable has 115 ps of slack on its leaf and stays there.

The run
-------

In /work/main's build folder, commit e5cb7a3, at the Makefile's thread
counts (8 for the flow, 10 for global and detailed routing). Synthesis,
floorplan and placement came from the first try, whose inputs up to
placement are the same; the second try ran from the clock tree on.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 53,156 cells
   * - floorplan, scan, grid, placement
     - 8 min (global placement 2 min 55 s)
     - no placement failure
   * - clock tree, trim and repair
     - 19 min
     - 84 clock gates swapped; synchronizer moved (FLW-0932); partners'
       trim 5 of 8 buffers (clk_sys and clk_pma); the flow's merged view
       at -73.8 ps of setup after its repair, on the switch paths, with
       518 hold buffers
   * - global route and repair
     - 6 min
     - 0 overflow; setup +0.8 ps in the flow's view (0 violating
       endpoints); 287 hold buffers
   * - detailed route
     - 54 min at 10 threads
     - 24,119, 4,377, 3,539, 217, 60, 16, 3, 3 and then 0 violations
   * - fill, report, ECO stages, GDS, picture
     - 18 min
     - nothing to do: no pin over its slew limit, every hold slack over
       its margin in each mode, 0 cells swapped
   * - views
     - 12 min
     - the LEF equals release 1.1's; the six timing models differ
   * - whole sign-off run (``-j 7``, ``--record``)
     - 38 min
     - SIGNOFF PASS, 29 passed

The switch paths on the routed database (``make check-switch-paths``,
flow extraction), worst slack in ps for each capture clock:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - pma_selected setup, clk_core / clk_pma
     - pma_selected hold, clk_core / clk_pma
     - clk_sys gate enable, setup / hold
   * - FUNC_LINE, slow
     - +20.4 / +11.6
     - +706.5 / +842.5
     -
   * - FUNC_LINE, fast
     - +256.7 / +255.9
     - +666.8 / +746.8
     -
   * - FUNC_SYS, slow
     - +356.8 (crossing, 1.0 ns bound) / +11.6
     - - / +842.5
     - +120.3 / +766.6
   * - FUNC_SYS, fast
     - +610.0 / +255.9
     - - / +746.8
     - +265.7 / +656.6

``make check-switch-paths-negative`` on the same database caught both bad
inputs: with pma_selected held, no path in either check (FAIL (no path));
with a 100 ps budget, setup at -528.4 ps (clk_pma) and -519.6 ps
(clk_core).

Sign-off
--------

``signoff run signoff/pcs_tx.toml -j 7 --record --out build/signoff/full``
ended in SIGNOFF PASS (29 passed; frozen, antenna, levels and faults not
applicable). Setup at SS +93.3 ps (FUNC_SYS), +111.4 ps (FUNC_LINE),
+4,610.6 ps (SHIFT); hold +26.6 ps at SS and +4.8 ps at FF; clock-pin slew
56.3 ps at TT; IR drop 1.61% (VDD) and 1.72% (VSS); power 70.15 mW on the
workload; 68,930 placed cells, 330,476 um of wire, 680,677 vias, 0 router
and 0 judged DRC markers.

Own checks
----------

Every own check that ``make signoff`` runs after the sign-off run was run
on this database by hand, in the same order. All passed but the clock
check, which failed two of its rows at the slow corner::

   FUNC_LINE slow  clk_core to clk_pma (20648 pairs)      82.7     80.0  FAIL
   SHIFT     slow  scan_clk skew                          94.9     80.0  FAIL

Both come from the synchronizer's new clock. Its two flops are the
earliest sinks in both cases: in SHIFT they take scan_clk at 245.7 and
246.1 ps, the next register at 273.6 ps and the latest at 340.6 ps, so
without them scan_clk's skew is 67.0 ps. At the crossing they launch at
228.6 ps against clk_core's registers at up to 334 ps. On the clock-tree
database the SHIFT row already read 94.8 ps; only FUNC_LINE had been read
before routing, which missed it. Every other row passed: clk_core 334.0
ps, clk_sys 293.6, clk_pma 283.1, hclk 318.9 and scan_clk 340.6 ps of
insertion at the slow corner, skew 23.0 to 54.6 ps in the functional
domains, clk_core to clk_sys 41.5 ps.

The other own checks passed: floorplan, scan (16 chains) and scan shift,
four-state reset, clock-switch simulation on the RTL and on the final
netlist and its plain-mux negative, SLVT share, the checks' negative
inputs, the clock report on a 1 ps skew limit, and the views check with its
damaged copies.

So the switch paths now meet their half period, and two of the
specification's skew targets are missed by 2.7 and 14.9 ps. This database
is the start of the functional ECO (r17).

Layout
------

.. image:: pictures/r16_routed.png

Drawn by flow/picture.py from r16's routed database, with the colours of
the README's picture.
