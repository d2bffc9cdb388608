=====================================
f03: tests for the second mutant draw
=====================================

The second draw (``--seed 3``) of f02 left seven survivors and failed the
mutants check. The testbench got new checks from the specification, with
the RTL of commit bd786d6 unchanged:

.. list-table::
   :header-rows: 1

   * - run
     - addition
   * - registers
     - two more reconfigurations of a running pair of channels: a 100GBASE-R
       channel moved to first lane 7 and then 8, next to a 40GBASE-R channel
       at lane 28 that keeps running
   * - back_to_back
     - the FUNC_LINE hold-off on all 16 channels, ten 40GBASE-R channels at a
       time in three slots 17 cycles apart, so that a deletion is required
       exactly when the hold-off ends
   * - modeswitch
     - a snapshot as soon as the switch shows pending and one 30 ns after it,
       whose FIFO fill range must reach 2
   * - reset_sys, reset_pma
     - a 0.5 ns datapath reset pulse between two clk_sys edges in mid-traffic
   * - every run
     - mac_ready rises no sooner than 8 clk_sys edges after the clk_sys
       domain's release and 7 after the clk_pma done flag

The last bound comes from the reset chain that the specification describes
under resets and crossings. The interface specification leaves the count
open, so the check holds the design to that description.

Results
-------

``signoff run signoff/pcs_tx.toml --only design,bench,mutants --seed 3 -j 4``
and the same with ``coverage`` on the default draw:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - seed 3, all modules
     - 25 of 30, fail
     - 29 of 30 (1 proved equivalent), pass
   * - seed 3, control logic
     - 18 of 20
     - 20 of 20
   * - default, all modules
     - 28 of 30
     - 28 of 30, pass
   * - default, control logic
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - pass
     - 99.87% and 99.40%

The default draw's "before" was taken with the f02 testbench on the RTL of
bd786d6 outside signoff, with signoff's mutant harness. The 11 runs take
4.7 to 4.9 s of simulation together, against 4.0 s before, and pass with
Verilator seeds 2 to 7.

Survivors
---------

Seed 3 keeps the entry for lane 3 of the 40GBASE-R marker table in block 2's
marker logic. That instance always gets a lane index whose low bits are 2,
so entry 3 is never selected, and all 11 logs are identical with and
without the mutant.

The default draw keeps two. The never-reset idle flags of f02 stand as
argued there. The new one holds the enable of the clk_pma switch gate at 1.
It entered the draw with the new switch gate module of bd786d6. The gate's
output is ANDed again with the same enable (pma_selected) in the AO21, and
that enable changes only while clk_pma is low or falls at once in reset, so
clk_core has the same waveform with zero delays. It would differ only if
scan_mode fell while clk_pma was stopped high, which no functional mode
allows. All 11 logs are identical with and without it.

What failed or was not checked
------------------------------

The bench fails at time 0 under ``+verilator+rand+reset+2`` on the RTL,
with an assertion in pcs_mac_in before reset has acted. The f02 testbench
fails the same way, and signoff does not use that option, but it is a
weakness of the assertion (run f04 holds the assertions off until reset).
The specification's verification table was not brought up to date with
these additions in this run; commit 4fc8a32 did that.
