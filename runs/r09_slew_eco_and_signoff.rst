====================================
r09: slew ECO and the whole sign-off
====================================

The electrical misses of r08 sat on one net, the inverted scan enable that
a BUFx6f drives over a long wire to 82 AO22x1 scan multiplexers of the
active configuration. A stronger SLVT driver, and SLVT cells on the two
stages ahead of it, left 0.8 ps over the limit at the fast corner, since
the slew there comes from the wire and the pin load. The loads' RVT twins
have lighter input pins, and with them no pin is over its limit. The swap
keeps every footprint and wire, so the ECO is a scripted stage on the
routed database (flow/eco.tcl, target flow-eco). It judges the slew on the
extracted parasitics at the fast and then the slow corner, swaps the LVT
loads of every net over its limit to RVT, and stops if a pin is still over.
The flow then writes the final report and the GDS as the variant eco::

  [INFO FLW-0940] fast: 1 nets over their slew limit
  [INFO FLW-0941] fast: net10232, loads swapped from LVT to RVT
  [INFO FLW-0942] fast: 83 loads swapped
  [INFO FLW-0944] fast: no pin over its slew limit
  [INFO FLW-0940] slow: 0 nets over their slew limit

``signoff run signoff/pcs_tx.toml -j 8 --record`` on the eco variant, at
commit fb4b3f0, passed 26 checks and failed two::

  PASS  electrical   19 of 19 items passed
  PASS  slack        72 of 72 items passed
  FAIL  clocks       24 of 27 items passed
        fail slew/FUNC_SYS/TT: 83.743 ps (at most 60), u_core/u_context/lane_result[16]$_SDFF_PN0_/CLK; 16 of 9677 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.4106 % (at most 3), 30.9 mV at u_core/u_context/u_ram/u_bank1 (41.732, 115.728)
        fail drop/VSS: 4.845 % (at most 3), 33.9 mV at u_core/u_context/u_ram/u_bank0 (41.732, 30.96)
  SIGNOFF FAIL pcs_tx (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending rows for both were written while the run was under way, so it
judged them without the list and gave FAIL. A second whole run on the same
database at commit 070dd56 (``-j 14``, without ``--record``) read them and
ended::

  OPEN  ir           0 of 2 items passed
  OPEN  clocks       24 of 27 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF OPEN pcs_tx (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, DRC, LVS, routing, gate-level simulation, equivalence and the RTL
match passed in both runs. The first run's figures are in
runs/signoff.csv, and the second matched them.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - pins over their slew limit (FF)
     - 8
     - 0
   * - worst setup FUNC_SYS / FUNC_LINE (SS, ps)
     - +38.4 / +80.7
     - +38.4 / +80.7
   * - worst hold (FF, ps)
     - +1.7
     - +1.7
   * - clock-pin slew at TT (ps)
     - 83.7
     - 83.7
   * - IR drop VDD / VSS
     - 4.41% / 4.85%
     - 4.41% / 4.85%
   * - power (mW)
     - 69.99
     - 69.99

Own checks on the eco database
------------------------------

``make flow-clocks`` with the extracted parasitics met every functional
target::

  FUNC_SYS  slow  clk_core insertion (6872 sinks)       332.1    420.0  ok
  FUNC_SYS  slow  clk_sys insertion (754 sinks)         306.5    350.0  ok
  FUNC_SYS  slow  clk_pma insertion (316 sinks)         339.4    350.0  ok
  FUNC_SYS  slow  hclk insertion (1742 sinks)           340.6    350.0  ok
  FUNC_SYS  slow  clk_core to clk_sys (1388 pairs)       33.6     80.0  ok
  FUNC_LINE slow  clk_core insertion (6872 sinks)       348.9    420.0  ok
  FUNC_LINE slow  clk_core to clk_pma (20648 pairs)      20.2     80.0  ok

Skew within each domain is 22.7 to 40.5 ps at the slow corner. At the fast
corner every target is met in all three modes (insertion 187.2 to 247.4
ps, crossing skew 22.0 and 12.9 ps). Judged in SHIFT as well, scan_clk
misses its insertion target at the slow corner::

  SHIFT     slow  scan_clk insertion (9684 sinks)       408.2    350.0  FAIL
  SHIFT     slow  scan_clk skew                          51.0     80.0  ok

The floorplan and scan check, the scan shift through all 16 chains and the
SLVT share (21.17%) pass on the eco database.

What failed or was not checked
------------------------------

The IR drop and the clock-pin slew stand in signoff/pending, as does the
scan_clk insertion of the own check. The register files are black boxes
for DRC and LVS, and their power is an estimate. The DRC deck ran on 39 of
the die's 195 windows, as signoff draws them.
