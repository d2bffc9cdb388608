====================
Integration notes
====================

pcs_tx is delivered as one hardened block, placed once in each of the 64
port groups of the switch. It is flat, with no partition inside, and is handed
off as routed GDS, a LEF abstract, a netlist with extracted parasitics, and
constraints and timing models for each mode. These notes give what the top
level must provide and what it can rely on.

Delivered views
---------------

``make views`` builds every view from the routed database into
build/flow/views. The LEF abstract and the six timing models are also kept
in views/ of the repository, and sign-off compares them with the rebuilt
ones.

Release 1.2 is a functional ECO on the base layout's database, which is
release 1.1's RTL laid out again with the clock switch's enable paths timed
(run r19), and ``make eco-views`` builds its views from the ECO database into
build/flow/views_eco, with its timing models kept in views/eco/. Ports,
pins and outline are frozen, so release 1.2's LEF abstract is byte for byte
release 1.1's, and the top's floorplan and routing need no change. The GDS,
netlist, SPEF and timing models are new: the base is a new layout, and
the ECO adds five gates next to the AHB slave and the active configuration
and reroutes the nets around them. The sign-off constraints of the modes
are unchanged. The new path from the AHB slave's
delayed reset into clk_core falls under the bound that the constraints
already give every hclk crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and use
   * - pcs_tx.gds
     - routed layout, M1 to M7. The register files are empty cells in it,
       since the kit has no layout for them, and the top's stream-out must
       merge their layout
   * - pcs_tx.lef
     - outline, every signal pin on its layer and side, the M7 supply pins,
       and obstructions on M1 to M7 that leave open only the reserved M7
       tracks, for placement and routing at the top
   * - pcs_tx_func_sys_slow.lib, pcs_tx_func_sys_fast.lib,
       pcs_tx_func_line_slow.lib, pcs_tx_func_line_fast.lib,
       pcs_tx_shift_slow.lib, pcs_tx_shift_fast.lib
     - timing models of each mode at the slow (SS) and fast (FF) corner,
       for timing the top with the block as a cell
   * - pcs_tx.v, pcs_tx_physical.v
     - final netlist without and with the physical cells (taps, fill, decap)
       and supply pins, for flat timing and for LVS at the top
   * - pcs_tx_slow.spef, pcs_tx_fast.spef
     - extracted parasitics of the final netlist for flat timing. The kit's
       extraction rules have one model, so both files hold the same values
   * - pcs_tx_func_sys.sdc, pcs_tx_func_line.sdc, pcs_tx_shift.sdc
     - the sign-off constraints of each mode, for flat timing

Each timing model is written in a session with one corner loaded, from the
mode's constraints without port driving cells, so the top's own drivers are
not counted twice and the fast model keeps the fast clock-to-output. The
port arcs count from the block's clock ports, with the insertion delay
inside. The constraint files source the sign-off tool's sdc.tcl, which
provides at_mean_arrival, the mean clock arrival at a port's registers,
against which the port budgets are set.

The register files have only a typical timing view, timed with a 10% derate
at both corners, and an estimated power, so figures that depend on them are
estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - clock
     - side
     - frequency
     - source
   * - clk_sys
     - west
     - 1.000 GHz
     - switch core PLL, synchronous with the MAC
   * - clk_pma
     - east
     - 781.25 MHz
     - serializer PLL through the FEC (206.25 Gb/s over 264 bits),
       asynchronous to clk_sys
   * - hclk
     - south
     - 400 MHz
     - fabric clock, asynchronous to both
   * - scan_clk
     - south
     - 100 MHz
     - tester, in SHIFT only

clk_core is made inside the block by a glitch-free multiplexer and never
leaves it. Each port clock enters through a test multiplexer, and the trees
are built inside the block, so the top delivers each clock to its pin only.
The figures below are the routed block's at the slow corner (release 1.2,
run r19, the flow's extracted parasitics). Each register and register-file
clock pin's arrival is the active edge midway between early and late.
Insertion is the latest of those arrivals in the clock's domain, and skew
their spread.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 14 40

   * - mode
     - clock
     - insertion (ps)
     - skew (ps)
     - root
   * - FUNC_SYS
     - clk_core
     - 333.5
     - 32.7
     - clk_sys port, through the glitch-free multiplexer
   * - FUNC_LINE
     - clk_core
     - 334.7
     - 32.7
     - clk_pma port, through the glitch-free multiplexer
   * - both
     - clk_sys
     - 293.3
     - 22.4
     - clk_sys port
   * - both
     - clk_pma
     - 279.4
     - 34.1
     - clk_pma port
   * - both
     - hclk
     - 313.9
     - 36.7
     - hclk port
   * - SHIFT
     - scan_clk
     - 342.5
     - 75.6
     - scan_clk port, every register

The skew between clk_core and its synchronous partner over the registers
that a timed path joins is 40.5 ps in FUNC_SYS and 66.8 ps in FUNC_LINE. At
the fast corner the functional insertion delays are between 169.2 and
202.2 ps, and scan_clk's in SHIFT is 216.3 ps. Every figure meets the
specification's targets. The two flops of pma_selected's synchronizer are
clocked from the top of the clk_pma register tree through one buffer,
so that pma_selected meets its half period; they
lie inside the block and are no port register.

The block's port registers are timed against the mean clock arrival at those
registers, so the top balances its own registers at the mac\_, fec\_ and
ahb\_ boundaries to the latencies that the models give.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mode
     - constraints
   * - FUNC_SYS
     - clk_sys, clk_pma and hclk on their ports, clk_core from clk_sys by
       case analysis on the multiplexer's gate enables, scan_mode, scan_en,
       scan_clk and scan_in at 0. clk_sys to and from clk_core is timed.
       Crossings to and from clk_pma and hclk are bounded by set_max_delay
       -ignore_clock_latency of 1.0 ns with set_false_path -hold.
   * - FUNC_LINE
     - as FUNC_SYS, but clk_core from clk_pma, so clk_pma to and from
       clk_core is timed and the crossings to clk_sys are bounded.
   * - SHIFT
     - Only scan_clk exists. scan_mode and scan_en are at 1, and clk_sys,
       clk_pma and hclk are held at 0. Every register is on scan_clk, and no
       chain crosses a clock domain. Every other port is timed against
       scan_clk with the scan ports' budget of 40%.

The case analysis of the functional modes states the multiplexer's steady
state. The paths that carry a switch, from each gate enable's falling-edge
synchronizer to its loads on the next rising edge, are internal to the block
and timed by its flow and its own switch paths check; they need nothing from
the top.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - ports
     - clock
     - budget outside the block
   * - mac\_ inputs and outputs
     - clk_sys
     - 450 ps each way
   * - fec\_ outputs
     - clk_pma
     - 640 ps
   * - ahb\_ inputs and outputs
     - hclk
     - 40% of the period each way (1,000 ps)
   * - scan_in, scan_out
     - scan_clk
     - 40% of the period each way, SHIFT only
   * - rst_sys_n, rst_pma_n
     - own clock
     - asynchronous, input delay 0, bounded at 1.0 ns with no hold check

ahb_hresetn is timed as an ahb\_ input. The block was closed with a BUFx2
driver and a 5 fF load on every port, so the top drives each input at least
as strongly and loads each output no more. No clock other than these four
and clk_core is created in any mode, virtual clocks included. Every timing
exception carries a comment that gives its reason.

Layers and supply pins
----------------------

The block routes signals on M1 to M7. Its supply pins are the VDD and VSS
straps on M7, which run north to south, 0.544 um wide, one of each net every
5.4 um (22 of each). Every third M7 track, 645 of the 1,935 across the block,
is left free for the top's buses that cross the group. The LEF abstract
obstructs M7 everywhere except those tracks and the supply pins, so the
top's router can use exactly them. M8 and M9 are left to the top.

Pins are on the west (MAC side, clk_sys and rst_sys_n), east (FEC side,
clk_pma and rst_pma_n) and south (AHB, hclk and scan) edges, on M4 and M6
at the west and east edges and on M5 at the south edge. hclk and scan_clk
are below the core's centre. The north edge has no pins. The outline is
123.9 um by 147.8 um.

Top power grid
--------------

The top's M8 straps, which run east to west, and its M9 straps form its own
grid, and the M8 straps join the block's M7 straps where they cross. The
block's static IR analysis feeds each M7 supply strap at its crossings with
M8 straps of the same net, so its figure holds only if the top's M8 straps
are at least as dense as the analysis assumes. The analysis assumes an M8
strap of each net every 25 um, with VDD at y = 7.5 + 25k um and VSS at
y = 20 + 25k um from the block's origin, which gives 132 feed points for each
net on the 22 M7 straps of that net.

The block's limit is 3% of the supply per rail, counted from its M7 pins.
Drops at the two levels add, so this is the block's share of the chip's
budget, and the top's own drop from its bumps to the M7 crossings comes on
top of it. The analysis counts 1.5 mW for each 128x64 macro and 0.8 mW for
each 32x46 macro, on top of the register-file view's own internal power.

Reset sequencing
----------------

rst_sys_n and rst_pma_n assert asynchronously and may be asserted and
released in either order. Either one resets the whole datapath, and each
domain leaves reset on its own clock, so both clocks must run for the
datapath to leave reset. mac_ready rises when it has. ahb_hresetn must be
released in step with hclk, as an AHB system does. It has no release
synchronizer inside, and the slave takes an access in the first hclk cycle
after it. At power-up ahb_hresetn must be low over at least three hclk edges,
because the standby bank has no reset of its own and is cleared at the third
edge. A shorter ahb_hresetn later costs the first transfer up to two wait
states.

After power-up, or after any datapath reset, software writes the standby
registers, commits them, and waits for the commit-done cause. A datapath
reset clears the active configuration but keeps the standby bank, so a
commit alone restores the configuration. A datapath reset can also set the
underrun, parity, overflow and clock-switch-done causes, so software clears
IRQ_STATUS after it. ahb_hresetn clears the standby bank and leaves traffic
running, so software rewrites the bank before its next commit.

From release 1.2, an ahb_hresetn that withdraws a pending commit also clears
clk_core's copy of the request, so the commit is applied with the bank
written before the reset or not at all, whether clk_core runs or is stopped.
In release 1.1 a reset of the register domain alone with clk_pma stopped
could apply the cleared bank when clk_pma returned, which stopped every
channel and selected clk_sys. One timing remains open in release 1.2: clk_pma
returning within the clear's window while a wrap falls in its first two
cycles (interface specification, reset table). Software that must avoid it
does not assert ahb_hresetn while COMMIT reads 1 with clk_pma stopped, or
else follows the recovery that the interface specification gives.

Mode switch
-----------

The clock mode is changed with the group idle: the MAC has stopped sending
and every channel's entries have left the block. Software then writes
CTRL.clk_sel (0 for FUNC_SYS, 1 for FUNC_LINE) in the standby bank and
commits it. While the switch is pending STATUS bit 1 reads 1. When it ends,
STATUS bit 0 shows the new clock, STATUS bit 1 falls and IRQ_STATUS bit 5
(clock switch done) sets, and traffic may start again. Both directions need
clk_pma running. A switch into FUNC_LINE always starts reading at the same
FIFO fill, so the latency is the same after every switch. The narrowest
clk_core pulse in the block's clock-switch simulation is half a clk_sys
period.

Scan
----

In SHIFT, scan_mode selects scan_clk at the test multiplexer of every clock
root and holds every internal reset inactive. The test multiplexers have a
static select, so scan_mode changes only while every clock input is stopped.
The glitch-free multiplexer is held on its clk_sys side, which then carries
scan_clk. scan_en selects the shift path. The chains run from scan_in bit i
to scan_out bit i, each within one functional clock domain:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - domain
     - length (flops)
   * - 0 to 2
     - hclk
     - 581, 581, 580
   * - 3 to 13
     - clk_core
     - 625 each, 615 for chain 13
   * - 14
     - clk_sys
     - 752
   * - 15
     - clk_pma
     - 314

Each chain leaves through an AND with scan_mode, so scan_out is 0 in the
functional modes. The chains hold 9,673 flops. The flops of the glitch-free
multiplexer are not on them.
