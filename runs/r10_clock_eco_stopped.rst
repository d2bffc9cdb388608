=======================================
r10: leaf buffers for the context files
=======================================

The clock-pin slew miss of r08 and r09 (83.7 ps against 60 at the typical
corner) sits on clknet_leaf_34_clk_core_regs, one BUFx12 leaf that clocks
31 flops and both clock pins of context register file bank 1. Each of
those pins is 25 fF in the register file's Liberty, so the two add about
50 fF to a leaf that otherwise carries about 20 fF of flop pins. The
post-tree script (flow/cts_post.tcl) hangs every register file pin on the
nearest leaf of its own tree, and only the two context files have both
pins on one leaf (bank 0 on clknet_leaf_151).

flow/eco_clock.tcl gives each such register file a BUFx12 SLVT leaf buffer
of its own, driven by the net above its old leaf. The buffer goes into the
nearest run of filler cells that is wide enough, and the three nets that
each move touches are routed again by incremental global and detailed
routing. It was run as ``make flow-eco-clock`` on the database of r09::

  [INFO FLW-0951] u_core/u_context/u_ram/u_bank0: clock pins moved from clknet_leaf_151_clk_core_regs to clknet_regfile_0 at (30.294, 39.690)
  [INFO FLW-0951] u_core/u_context/u_ram/u_bank1: clock pins moved from clknet_leaf_34_clk_core_regs to clknet_regfile_1 at (37.800, 126.090)
  [INFO FLW-0952] 2 register files on a clock buffer of their own

The detailed router then swept the whole block and ended its first pass
with 571 violations, after 24 minutes at 10 threads, against none before::

  Viol/Layer          M1     M2     M3     V3     M4     V4
  Metal Spacing      196    329      2      0      0      0
  Short                0     10     10      0      3      0

The run was stopped in its second pass, as not converging in the time
left. The markers lie mostly on M1 and M2, where the flow's filler and
decap cells stand. The flow places those after detailed routing, and the
script left them in place while it routed, so the router met their rails
for the first time. The next attempt removes the fillers before the
incremental route and places them again after it.

What failed or was not checked
------------------------------

No database of this run was finished, timed or given to signoff. The
stage is a target of its own (flow-eco-clock) and is not part of
flow-route. The gap search starts 20 um west of the old leaf buffer and
takes the first run of fillers that is wide enough, so a new buffer can
stand up to 20 um from the leaf it replaces. Its distance and its effect
on the clock arrival at the register file were not measured.
