==========================================
r13: scan_clk insertion in SHIFT
==========================================

Run r12 met every sign-off class, but the own clock check failed on one
target: scan_clk reached its latest registers 357.0 ps after the port in
SHIFT at the slow corner, against the specification's 350 ps. This run
takes the difference out of clk_core's tree, through which scan_clk
reaches every clk_core register, and leaves synthesis and placement as
they were.

Cause
-----

In SHIFT scan_clk passes the port buffer, the clk_sys test multiplexer and
the glitch-free multiplexer, and then the whole of clk_core's tree. The
clock path to one of the latest registers on the routed r12 database, slow
corner, late edge:

::

   scan_clk (in)                                   23.6    23.6
   clkbuf_scan_clk_port/Y (BUFx12_ASAP7_75t_SL)    33.2    56.9
   u_test_mux_sys/u_mux/Y (AO22x2_ASAP7_75t_SL)    49.6   106.4
   u_clock_switch/u_gate_sys/u_icg/GCLK            23.1   129.6
   u_clock_switch/u_or/Y (AO21x2_ASAP7_75t_SL)     23.0   152.6
   delaybuf_6_clk_sys/Y (BUFx12_ASAP7_75t_SL)      25.9   178.5
   delaybuf_7_clk_sys/Y (BUFx12_ASAP7_75t_SL)      21.4   199.9
   clkbuf_regs_1_clk_sys/Y (BUFx12_ASAP7_75t_SL)   20.8   220.7
   clkbuf_0_clk_core_regs/Y                        27.5   248.3
   ... two levels and the leaf                            368.3

Three buffers behind the OR gate (about 66 ps) do nothing but delay. The
tree builder put them there to match the register branch to clk_core's
gated branches, whose clock gates (ICGx1_ASAP7_75t_R, instantiated by the
RTL) took 46.4 ps each. The segment that scan_clk alone adds, from its port
to the test multiplexer's output, was 106.4 ps against 93.3 ps for clk_sys,
and resizing the port buffer moved it by at most 5 ps (BUFx12 106.4 ps,
BUFx16f 104.1, BUFx24 109.5, BUFx12f 101.4, each swapped into the r12
database in turn). The register branch and the gated branches ended within
5 ps of each other (latest sinks 357.0 and 352.0 ps), so both had to come
down.

Fix
---

Three changes to the clock-tree stage, none to the RTL:

* Every data-side clock gate becomes ICGx2_ASAP7_75t_SL before the trees
  are built (84 cells, FLW-0937). Swapped into the r12 database, this took
  14 ps off the gated branches (status snapshot 352.0 to 338.1 ps).
* clk_core's own pad behind the glitch-free multiplexer is trimmed like the
  partners' pads: buffers come off its end while the register branch's
  latest sink stays within half a buffer of the gated branches' latest
  (FLW-0938).
* The port buffer of scan_clk is a BUFx12f.

The run
-------

Synthesis, floorplan and placement were not run again: their inputs are
those of r12, and the run started from r12's placed database in a copy of
that build folder. From the clock tree on, the stages ran by ``make`` at
the Makefile's thread counts (8 for the flow, 10 for routing).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and hold repair
     - 14 min 54 s
     - 84 clock gates swapped; the builder put no delay buffer behind the
       glitch-free multiplexer, so the new trim had nothing to remove;
       partners' trim 5 of 8 (clk_sys) and 4 of 8 (clk_pma) buffers
   * - global route and repair
     - 13 min 13 s
     - 0 overflow, no setup violation, 282 hold buffers
   * - detailed route
     - 2 h 13 min at 10 threads
     - 23,925, 4,499, 3,426, 194, 16 and then 0 violations

The clock check on the clock-tree database (placement parasitics, slow
corner), against the same check on r12's:

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - scan_clk insertion, SHIFT
     - 373.0 ps
     - 344.4 ps
   * - clk_core insertion, FUNC_SYS
     - 345.9 ps
     - 322.4 ps
   * - clk_core to clk_sys crossing skew
     - 60.0 ps
     - 47.3 ps

Global route, final congestion:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              404346        162125           40.10%             0 /  0 /  0
   M3              539519        244112           45.25%             0 /  0 /  0
   M4              427985         71244           16.65%             0 /  0 /  0
   M5              400673         59073           14.74%             0 /  0 /  0
   M6              287824         19726            6.85%             0 /  0 /  0
   M7              146086          2751            1.88%             0 /  0 /  0

Hold in SHIFT
-------------

The hold ECO stage stopped the first pass (FLW-0963). In SHIFT at the fast
corner, paths from the scan inputs to the first register of a chain read
down to -13.2 ps (scan_in[0] to u_ahb_slave/event_seen[5]/SI), against
-0.3 ps in r12. These paths count from scan_clk's mean arrival, and with
clk_core's tree 20 ps shorter the mean came earlier, while the AHB slave's
registers, which head several chains, did not. Threshold-voltage swaps of
the input buffers lifted the worst to -8.7 ps and no further, since an RVT
BUFx2 is the slowest cell of its footprint.

The stage now adds delay buffers where the swaps leave an endpoint under
its margin: a chain of RVT BUFx2 cells right ahead of the endpoint's pin,
one for every 10 ps short, legalized with every other cell locked and
routed incrementally, then extracted again. In this run it added 8 buffers
ahead of 6 scan inputs:

::

   [INFO FLW-0969] SHIFT: u_ahb_slave/event_seen[5]$_DFF_P_/SI at -8.7 ps, 2 delay buffers ahead of it
   [INFO FLW-0969] SHIFT: u_ahb_slave/g_calendar[31].entry[11]$_DFF_P_/SI at -0.3 ps, 2 delay buffers ahead of it
   [INFO FLW-0969] SHIFT: u_out_fifo/storage[4][138]$_DFFE_PP_/SI at 2.5 ps, 1 delay buffers ahead of it
   [INFO FLW-0969] SHIFT: u_out_fifo/storage[5][140]$_DFFE_PP_/SI at 6.0 ps, 1 delay buffers ahead of it
   [INFO FLW-0969] SHIFT: u_core/u_encode_stage/c5_term[15]$_DFF_P_/SI at 7.0 ps, 1 delay buffers ahead of it
   [INFO FLW-0969] SHIFT: u_out_fifo/storage[5][180]$_DFFE_PP_/SI at 8.0 ps, 1 delay buffers ahead of it

The flow's hold repair after the tree and after global routing did not see
these paths coming: it times them with the flow's merged constraints, not
against scan_clk's mean arrival in SHIFT as sign-off does. A hold pass
with the SHIFT constraints ahead of detailed routing would catch them
where buffers cost no rerouting.

Clocks after routing
--------------------

The own clock check on the routed database before the hold ECO (base
variant, the flow's extraction, slow corner), against r12's final
database:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r12
     - r13
   * - scan_clk insertion, SHIFT
     - 350 ps
     - 357.0 ps
     - 330.5 ps
   * - scan_clk skew, SHIFT
     - 80 ps
     - 70.2 ps
     - 60.1 ps
   * - clk_core insertion, FUNC_SYS and FUNC_LINE
     - 420 ps
     - 345.2 and 364.9 ps
     - 324.1 and 330.8 ps
   * - clk_sys, clk_pma, hclk insertion
     - 350 ps
     - 315.6, 338.5, 330.3 ps
     - 298.5, 315.1, 317.4 ps
   * - skew within a functional domain
     - 80 ps
     - 24.3 to 38.4 ps
     - 25.6 to 35.7 ps
   * - crossing skew, clk_core to clk_sys and to clk_pma
     - 80 ps
     - 51.1 and 47.7 ps
     - 36.3 and 28.0 ps

Every target of the own clock check is met on this database, the scan_clk
insertion by 19.5 ps. The hold ECO adds data buffers only, so these
figures stand for the database after it.

Incremental route of the delay buffers
--------------------------------------

The stage's incremental detailed route (8 threads) swept the whole die as
in r11: its first pass took 34 minutes and ended with 530 violations, and
the second was at 80% with 518 after another 21 minutes. It was stopped
there, as not converging within the session, and the ECO database was not
written.

Sign-off of the routed database
-------------------------------

``signoff run signoff/pcs_tx.toml -D variant=base -j 14`` judged the routed
database before the hold ECO (its GDS written by the flow's ``do-gds`` for
that variant). It took 17 minutes and failed on one item:

::

   FAIL  slack        71 of 72 items passed, 257 s
           fail hold/SHIFT/FF: -0.004371 ns (at least 0), scan_in[0] to u_ahb_slave/event_seen[5]$_DFF_P_/SI; 1 of 15074 endpoints miss, by 0.004371 ns in all
   SIGNOFF FAIL pcs_tx (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

Every other class passed, clocks and record among them. Sign-off read the
path 8.8 ps better than the flow (-13.2 ps), where r12's port paths read
up to 5.5 ps worse, so the flow's port margin of 8 ps does not predict
sign-off on these paths in either direction.

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - r12, final
     - r13, routed before the hold ECO
   * - setup at SS, FUNC_SYS / FUNC_LINE / SHIFT
     - +86.2 / +139.8 / +4,576 ps
     - +84.2 / +149.6 / +4,597 ps
   * - hold at FF, FUNC_SYS and FUNC_LINE / SHIFT
     - +6.1 / +4.1 ps
     - +5.4 / -4.4 ps
   * - hold at SS, FUNC_SYS / SHIFT
     - +19.9 ps
     - +26.0 / +15.6 ps
   * - clock-pin slew at TT
     - 49.8 ps
     - 52.5 ps
   * - static IR drop, worst rail
     - 1.72%
     - 1.72%
   * - power
     - 69.9 mW
     - 69.9 mW
   * - placed cells, utilization
     - 68,290, 61.2%
     - 68,149, 61.2%

Not run on r13: the hold ECO's end, the views, ``make signoff`` and its own
checks other than the clock check, and a ``--record`` run.
