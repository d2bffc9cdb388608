=================================================
r07: clock trees with SLVT switch and mux cells
=================================================

The RTL of commit bd786d6 makes the clock path cells that r05 sized in a
scratch database real: the AO22x2 of each test multiplexer, the two clock
gates of the glitch-free multiplexer (now ICGx2) and its AO21x2 output are
SLVT cells. The flow was rebuilt from synthesis with the r05 settings
(SLVT tree buffers, no buffers between a test multiplexer and its switch
gate, clock trim) at 8 threads, and global routing at 10.

Clocks
------

``make flow-clocks`` on the clock tree database, with propagated clocks and
placement parasitics, met every target in both functional modes at both
corners::

  FUNC_SYS  slow  clk_core insertion (6872 sinks)       331.2    420.0  ok
  FUNC_SYS  slow  clk_sys insertion (754 sinks)         305.6    350.0  ok
  FUNC_SYS  slow  clk_pma insertion (316 sinks)         331.5    350.0  ok
  FUNC_SYS  slow  hclk insertion (1742 sinks)           339.6    350.0  ok
  FUNC_SYS  slow  clk_core to clk_sys (1388 pairs)       37.6     80.0  ok
  FUNC_LINE slow  clk_core insertion (6872 sinks)       342.6    420.0  ok
  FUNC_LINE slow  clk_core to clk_pma (20648 pairs)      22.1     80.0  ok

.. list-table::
   :header-rows: 1

   * - figure at the slow corner (ps)
     - target
     - r05
     - this run
   * - clk_core insertion, FUNC_SYS
     - 420
     - 417.4
     - 331.2
   * - clk_core insertion, FUNC_LINE
     - 420
     - 435.1
     - 342.6
   * - clk_sys insertion
     - 350
     - 411.8
     - 305.6
   * - clk_pma insertion
     - 350
     - 426.8
     - 331.5
   * - hclk insertion
     - 350
     - 365.3
     - 339.6
   * - skew within each domain
     - 80
     - 29 to 44
     - 23 to 42
   * - crossing skew, FUNC_SYS
     - 80
     - 28.7
     - 37.6
   * - crossing skew, FUNC_LINE
     - 80
     - 21.4
     - 22.1

At the fast corner insertion is 186.5 to 211.4 ps, skew within a domain
11.8 to 34.1 ps, and the crossing skew 23.0 ps (FUNC_SYS) and 13.0 ps
(FUNC_LINE). The trim took four of eight delay buffers off the clk_sys
register tree (it stood 76.8 ps behind clk_core) and two of seven off
clk_pma (42.7 ps behind).

clk_core came out about 10 ps earlier than the scratch sizing of r05
predicted, and hclk, whose tree has no cell of the switch, 26 ps earlier
than in r05. Neither difference was traced, and both trees are new builds
from a new placement.

Global route
------------

Global routing had no overflow (M2 40.0%, M3 43.3%, M4 16.5%, M7 0.7%),
with 427,682 um of wire. Its repair added 240 hold buffers. The database
has 68,608 instances, 3,774 of them hold buffers and 819 clock buffers,
against 75,332, 6,572 and 635 in r04. ``make flow-timing`` on it with
propagated clocks and placement parasitics, every TNS 0:

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup, slow (ps)
     - worst hold, slow (ps)
     - worst setup, fast (ps)
     - worst hold, fast (ps)
   * - FUNC_SYS
     - +48.1 (clk_core)
     - +25.3
     - +338.2
     - +9.8
   * - FUNC_LINE
     - +94.0 (clk_sys)
     - +25.3
     - +346.7
     - +9.8
   * - SHIFT
     - +4,578
     - +18.2
     - not run
     - not run

The worst FUNC_SYS path starts at the active clock select
(u_config_active/clk_sel), passes the mode control's unregistered hold of
the calendar (stop_at_wrap) and ends on the output FIFO's pacing register
(u_out_fifo/pace_allow). It had +108.8 ps in r05, and was not traced
further since it is met.

What was not checked
--------------------

The clock figures are from placement parasitics, not from extraction. The
fast corner was not timed in SHIFT. The routed figures are in the record
of the detailed route that started from this database.
