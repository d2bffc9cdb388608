==========================================================================
r18: the base again, with a buffer ahead of pma_selected's synchronizer
==========================================================================

r16 met the clock switch's half-period paths by clocking pma_selected's
synchronizer from the net below the clk_pma register tree's root buffer, but
its two flops then became the earliest registers of two skew measures of the
own clock check: scan_clk in SHIFT (94.9 ps) and the clk_core to clk_pma
crossing in FUNC_LINE (82.7 ps), each against the specification's 80 ps.
In SHIFT they took scan_clk 28 ps before the next register, and the spread
without them was 67.0 ps.

The change
----------

flow/cts_post.tcl puts one BUFx4f SLVT between that net and the two flops'
clock inverters (commit a01f3db). On r16's clock-tree database (placement
parasitics, slow corner) a BUFx2 RVT cost 42 ps of the switch paths' slack
and BUFx2, BUFx4f and BUFx6f SLVT cost 24, 19 and 16 ps, against the 15 ps
or so that SHIFT needed; BUFx4f gave 75.9 ps of scan_clk skew there.

The run
-------

In its own worktree and build folder, at commit a01f3db, from r16's
placement (the inputs up to placement are unchanged), at the Makefile's
thread counts beside other runs: clock tree, trim and repair 23 min (the
flow's view at -91.9 ps of setup after its repair, 494 hold buffers);
global route and repair 7 min (0 overflow, +8.3 ps in the flow's view, 0
violating endpoints, 272 hold buffers); detailed route 49 min at 10 threads
(24,792, 4,713, 3,764, 291, 54, 0 violations); fill, report and ECO stages
11 min (nothing to do: no pin over its slew limit, every hold slack over
its margin, 0 cells swapped).

Own checks on the routed database
---------------------------------

The clock check (flow extraction) passed in every mode at both corners.
At the slow corner:

.. list-table::
   :header-rows: 1

   * - row
     - r16
     - r18
   * - scan_clk skew, SHIFT
     - 94.9 ps (FAIL)
     - 73.7 ps
   * - clk_core to clk_pma crossing, FUNC_LINE
     - 82.7 ps (FAIL)
     - 65.7 ps
   * - clk_core to clk_sys crossing, FUNC_SYS
     - 41.5 ps
     - 38.8 ps
   * - clk_pma skew
     - 54.6 ps
     - 34.1 ps
   * - insertion: clk_core FUNC_SYS / FUNC_LINE, clk_sys, clk_pma, hclk,
       scan_clk
     - 334.0 / 334.0, 293.6, 283.1, 318.9, 340.6 ps
     - 331.3 / 332.4, 293.3, 279.2, 313.3, 339.9 ps

The switch paths (``make check-switch-paths``) passed: pma_selected +13.9
ps to the clk_core loads and +18.5 ps to the clk_pma loads at the slow
corner (r16: +20.4 and +11.6), hold +670.6 ps or more; the clk_sys gate's
enable +119.7 ps (setup) and +656.7 ps (hold) or more.

``signoff run signoff/pcs_tx.toml -j 12 --record --out build/signoff/full``
in that worktree ended SIGNOFF PASS with 28 checks passed. Its lock check
was not applicable there, since the worktree has no copy of the locked
limits beside it to compare with; the run in the project's own folder
(r16) passed it. Setup at SS +96.0 ps (FUNC_SYS), +107.7 ps (FUNC_LINE),
+4,609.3 ps (SHIFT); hold +23.5 ps at SS and +4.7 ps at FF; clock-pin slew
57.8 ps at TT; IR drop 1.72% (worst rail); power 70.15 mW; 68,884 placed
cells, 329,953 um of wire, 680,601 vias, 0 router and 0 judged DRC markers.
The views' LEF equals release 1.1's; the six timing models change.

The other own checks, run by hand in make signoff's order: floorplan, scan (16 chains) and scan
shift, four-state reset, clock-switch simulation on the RTL, SLVT share,
the checks' negative inputs, the clock report on a 1 ps skew limit, the
views check and its damaged copies, and the clock-switch simulation on the
final netlist and its plain-mux negative all passed.

This base has no functional ECO yet: release 1.2 stays the ECO of r17 on
r16.

Layout
------

.. image:: pictures/r18_routed.png

Drawn by flow/picture.py from r18's routed database, with the colours of
the README's picture.
