==========================================
r08: detailed route and the first sign-off
==========================================

Detailed routing started from the global route of r07 with 10 threads and
finished clean after seven passes in 2 h 17 min (peak memory 22.9 GB)::

  [INFO DRT-0199]   Number of violations = 21619.   pass 0
  [INFO DRT-0199]   Number of violations = 3177.    pass 1
  [INFO DRT-0199]   Number of violations = 2316.    pass 2
  [INFO DRT-0199]   Number of violations = 89.      pass 3
  [INFO DRT-0199]   Number of violations = 8.       passes 4 and 5
  [INFO DRT-0199]   Number of violations = 0.       pass 6

Most of the early markers were end-of-line keep-outs and spacing on M2 and
M3. The routed block has 326,211 um of signal wire (M3 148,245 um, M2
69,372 um, M4 65,260 um, M7 1,098 um) and 653,694 vias. The flow's final
report on the extracted parasitics, with the merged constraint set, gave
+38.4 ps setup at the slow corner and +1.7 ps hold at the fast one.

Sign-off
--------

``signoff run signoff/pcs_tx.toml -j 12 --record`` on that database failed
three checks and passed 25::

  FAIL  electrical   13 of 19 items passed
        fail slew/FUNC_SYS/FF: 8 pins over; worst place10248/A 0.3234 ns (at most 0.32)
  FAIL  clocks       24 of 27 items passed
        fail slew/FUNC_SYS/TT: 83.743 ps (at most 60), u_core/u_context/lane_result[16]$_SDFF_PN0_/CLK; 16 of 9677 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.4106 % (at most 3), 30.9 mV at u_core/u_context/u_ram/u_bank1 (41.732, 115.728)
        fail drop/VSS: 4.845 % (at most 3), 33.9 mV at u_core/u_context/u_ram/u_bank0 (41.732, 30.96)

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - this run
   * - worst setup, FUNC_SYS / FUNC_LINE / SHIFT (SS)
     - 0
     - +38.4 / +80.7 / +4,588 ps
   * - worst hold (FF, every mode)
     - 0
     - +1.7 ps
   * - clock latency, worst (SS)
     - 350, clk_core 420
     - 382 ps (scan_clk in SHIFT), clk_core 310 (FUNC_SYS) and 327 (FUNC_LINE)
   * - clock skew, worst
     - 80
     - 51.0 ps
   * - port registers from their mean arrival
     - 30 ps
     - 24.8 ps
   * - DRC markers judged / router violations
     - 0
     - 0 / 0 (22,951 markers in rules that stock blocks break, not judged)
   * - static IR drop
     - 3%
     - 4.41% VDD, 4.85% VSS
   * - power at 1.0 GHz (workload run)
     -
     - 70.0 mW, 47.9 mW of it in the register files
   * - placed cells, utilization
     -
     - 65,881, 60.3%

The slew misses are on one net, the inverted scan enable that reaches 82
scan multiplexers of the active configuration, driven by one BUFx6f over a
long wire. They are 0.5 to 3.4 ps over the Liberty limit of 320 ps. The
clock slew misses are on the leaf that also clocks both pins of context
register file bank 1, whose 25 fF clock pins the post-tree script had hung
on the nearest leaf. The IR drop peaks at the two context register files,
which draw about 6.3 mW each from the M4 supply bars of the macro grid
through the 0.12 um M5 straps that cross them.

What was not checked
--------------------

The DRC deck ran on 39 of the die's 195 windows, as signoff draws them.
The register files have no layout, so DRC and LVS take them as their LEF
pins. Their power is the Liberty figure and the stated macro power, so the
IR figure is an estimate.
