=============================================
f04: the testbench from random initial values
=============================================

Verilator's ``+verilator+rand+reset+2`` starts every variable at a random
value. On the RTL of bd786d6 every run of the testbench failed at time 0:

::

   test back_to_back, clk_sys period 1000 ps
   [0] %Error: pcs_mac_in.sv:180: Assertion failed in pcs_tx_tb.dut.u_mac_in.g_check[0]: 'assert' failed.

The assertions are disabled while their reset is low, but a reset that
comes from a synchronizer starts at a random value, which can be high, and
the pointers that the assertions compare hold random values until the first
clock edge that sees the reset. Each module with assertions now has a
``checks_armed`` flag that an initial block clears and the first clock edge
with its reset low sets, and every assertion is disabled until it is set.
Once pcs_mac_in's checks were held off, the same failure came from
pcs_out_fifo, so all nine modules with assertions got the flag. Synthesis
reads the RTL with assertions ignored, and the flag has no other reader.

With the assertions held off, the registers run still failed:

::

   BENCH FAIL at 285100 ps (registers): register 0x200 reads 00007575, expected 00000000 (mask ffffffff)

UNDERRUN[0] reads the held snapshot copy, whose registers are clocked by a
clock gate that has not opened yet and are cleared by ahb_hresetn. The
testbench declared its three resets low from time 0, so an asynchronous
reset never saw a falling edge, and Verilator, which evaluates the reset
of an ``always_ff`` block on its edge, never cleared those registers. A
four-state simulator sees the same reset fall from X. The testbench's
resets now start high, and power-up drives them low at time 0, as before.

Results
-------

Eleven runs with ``+verilator+rand+reset+2``, on the bench that
``signoff run signoff/pcs_tx.toml --only lock,design,bench`` built from the
working tree that became commit 280f449:

.. list-table::
   :header-rows: 1

   * - Verilator seed
     - before
     - after
   * - 1
     - 11 of 11 fail at time 0
     - 11 of 11 pass
   * - 2
     - not run
     - 11 of 11 pass
   * - 3
     - not run
     - 11 of 11 fail at 41 ns (see below)

The same signoff run passed lock, design and bench with the default
initial values, and gives the same figures as before (200 Gb/s, FIFO fill
4 to 5, FUNC_LINE latency 8 cycles).

What failed or was not checked
------------------------------

With seed 3 every run fails 41 ns after power-up, before any traffic, on
``bip_lanes_within_channel`` in pcs_lane_stage. This failure stays in as a
listed miss. Probes in a private copy of the RTL give the cause:

#. The flop behind the clk_core reset (u_reset_ctrl.u_core_reset.stage_last)
   starts at 0, so the reset is low before power-up drives the ports low,
   and no process on its falling edge ever runs.
#. Flops on the plain clk_core still take their reset branch at each clock
   edge. The active configuration bank in pcs_config_active is clocked by a
   gate that only the apply pulse opens, so it keeps its random contents.
#. When the reset rises at 32 ns, calendar entry 0x7db3 names channel 3,
   which the random bank holds as an enabled 100GBASE-R channel at first
   lane 42. The slot reaches C6 at 41 ns with lanes 42 to 45, and the
   assertion rejects lanes above 39.

On silicon the clear is level-sensitive, and the specification clears the
active configuration on every datapath reset, so no channel is served
before a commit. This is Verilator's edge-evaluated asynchronous reset,
which the bench's port resets no longer hit but a synchronized reset still
can. Over seeds 1 to 20, a seed passes exactly when that flop starts at 1
(8 pass, 12 fail). Starting scan_mode high in the testbench, which holds
every internal reset inactive, and dropping it with the port resets at
0.05 ns passed seeds 1 to 60 in a private copy. It was not applied in this
run, because the whole sign-off run of r11 was about to read the
testbench.

The fix applied
---------------

Commit 6fa5249 applied that testbench start: scan_mode is high at time 0
and falls with the three port resets at 0.05 ns, and the reset times that
the checks count from are taken there. No RTL file changed. The bench built
by ``signoff run signoff/pcs_tx.toml --only lock,design,bench`` from that
commit passed all three checks with the default start values and the same
figures as above. Its binary then ran the 11 tests with
``+verilator+rand+reset+2`` at seeds 1 to 60:

.. list-table::
   :header-rows: 1

   * - Verilator seeds
     - runs
     - pass
     - fail
   * - 1 to 60
     - 660
     - 660
     - 0

Seed 3 now passes. Seeds above 60 were not run, and a four-state simulator
was not used.
