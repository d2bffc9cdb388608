======================================================
f05: interface cases and the clock switch on a netlist
======================================================

Findings L1 to L3 of the design review had no test. Directed cases in
tests/interface (``make check-interface``, Verilator on the RTL) drive each
situation exactly and compare the outcome with the interface
specification. On commit 159d615:

::

   interface commit_withdrawn_late_wrap1 FAIL: 3 of 4 checks failed
     - bank applied: MISMATCH, active bank is the bank active before the stop, expected the cleared bank
     - apply edge: MISMATCH, applied at clk_core edge 0 after the restart, expected 1 (0 is never, over 400 edges)
   interface: 12 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - finding
     - cases
     - result
   * - L1, commit withdrawn while clk_core is stopped
     - 6
     - 5 pass; commit_withdrawn_late_wrap1 fails (listed miss)
   * - L2, datapath reset at the snapshot load
     - 3
     - pass (the copy is whole, old or cleared; the mix is not seen at zero
       delay)
   * - L3, entry without a credit, 0 to 3 cycles before it returns
     - 4
     - pass

The failing case's request reached clk_core at its last edge before the
stop. The RTL arms a commit one cycle after the request arrives, so the
wrap in the first cycle after the restart applied nothing, as the
specification's Calendar section requires, while the interface
specification's row promised the cleared bank. That row now states the
one-cycle rule, and the case keeps its first expectation. With wrong
expectations every case failed every check (13 of 13 caught). CI runs both
and passes when exactly the cases in tests/interface/misses fail.

The clock-switch pulse-width testbench also runs on the switch and mode
control cut out of a final netlist (``make check-clock-switch-netlist``).
On the r11 netlist and on the r12 netlist it gave 68 switches and a
narrowest clk_core phase of 0.500 ns, and a copy of the netlist with a
plain multiplexer at the clk_core root failed it. The cut-out cells run
without delays, so glitches from unequal delays are left to timing.
