  task automatic read_snapshot(output snapshot_t copy);
    logic [31:0] value;
    for (int c = 0; c < 16; c++) begin
      read_register(ADDR_UNDERRUN + 12'(4 * c), value);
      copy.underrun[c] = value[15:0];
      read_register(ADDR_PARITY + 12'(4 * c), value);
      copy.parity[c] = value[15:0];
    end
    read_register(ADDR_OVERFLOW, value);
    copy.overflow = value[15:0];
    read_register(ADDR_FIFO_FILL, value);
    copy.fill_lowest = value[3:0];
    copy.fill_highest = value[11:8];
  endtask

  function automatic bit counters_equal(snapshot_t first, snapshot_t second);
    return first.underrun == second.underrun && first.parity == second.parity && first.overflow == second.overflow;
  endfunction

  // A datapath reset from one port, asserted at the hclk edge that loads the snapshot copy or
  // lead_ps before it
  task automatic snapshot_reset(bit system_side, int lead_ps);
    snapshot_t frozen;
    snapshot_t held;
    snapshot_t observed;
    snapshot_t after;
    snapshot_t stray;
    snapshot_t zero;
    logic [31:0] value;
    int count;
    int kept;
    bit returned;
    bit completed;
    bit allowed;
    string outcome;
    string port;

    if (system_side)
      port = "rst_sys_n";
    else
      port = "rst_pma_n";
    power_up();

    // sixteen 10GBASE-R channels, underruns in every slot without an entry
    for (int c = 0; c < 16; c++)
      write_register(ADDR_CHANNEL + 12'(4 * c), 32'h1 | 32'(c) << 8);
    for (int s = 0; s < 64; s++)
      write_register(ADDR_CALENDAR + 12'(4 * s), 32'h10 | 32'(s < 48 ? s % 16 : s % 8));
    commit_and_wait();

    // parity errors, c % 8 + 1 entries on channel c
    write_register(ADDR_INJECT, 32'h1);
    for (int c = 0; c < 16; c++)
      send_entries(c, c % 8 + 1);
    #200;
    write_register(ADDR_INJECT, 32'h0);

    // overflow, from clk_pma stopped in FUNC_SYS
    pma_running = 0;
    #150;
    pma_running = 1;
    #1500;

    // every channel off, so that the counters stand still
    for (int c = 0; c < 16; c++)
      write_register(ADDR_CHANNEL + 12'(4 * c), 32'h0);
    commit_and_wait();
    #100;
    snapshot_and_wait();
    read_snapshot(frozen);
    if (frozen.underrun[15] == 0 || frozen.parity[7] == 0 || frozen.overflow == 0)
      setup_failed("the counters were not all exercised");

    // the next snapshot meets the reset
    write_register(ADDR_SNAPSHOT, 32'h1);
    count = 0;
    do begin
      @(negedge hclk);
      count++;
      if (count > 100)
        setup_failed("the snapshot copy never loads");
    end while (!dut.u_ahb_slave.snapshot_load);
    held = dut.u_status.snapshot_data;
    if (!counters_equal(held, frozen))
      setup_failed("clk_core's held copy differs from the counters read before");
    if ($countones(held) < 64)
      setup_failed("too few counter bits set for the copy to show a mix");

    // the rising hclk edge at which the copy loads
    #(1.25 - real'(lead_ps) / 1000.0);
    if (system_side)
      rst_sys_n = 0;
    else
      rst_pma_n = 0;
    $display("- %s asserted %0d ps before the hclk edge that loads the copy, %0d bits set in clk_core's copy",
             port, lead_ps, $countones(held));
    #20;
    if (system_side)
      rst_sys_n = 1;
    else
      rst_pma_n = 1;

    // the handshake ends, with the snapshot-done cause
    count = 0;
    do begin
      read_register(ADDR_SNAPSHOT, value);
      count++;
    end while (value[0] && count < 400);
    returned = !value[0];
    read_register(ADDR_IRQ_STATUS, value);
    completed = returned && value[1];
    check("snapshot completes", completed != wrong_expectation,
          $sformatf("SNAPSHOT reads %0d after %0d reads, IRQ_STATUS bit 1 is %0d", !returned, count, value[1]));

    // each bit of the copy as before the reset or cleared to 0
    read_snapshot(observed);
    stray = observed & ~held;
    allowed = stray == '0;
    kept = $countones(observed & held);
    if (observed == held)
      outcome = "all as before the reset";
    else if (observed == '0)
      outcome = "all cleared";
    else
      outcome = $sformatf("a mix, %0d of %0d set bits kept", kept, $countones(held));
    check("copy at the edge", allowed != wrong_expectation,
          $sformatf("%s, %0d bits neither value", outcome, $countones(stray)));

    // a snapshot after the reset reads cleared counters
    wait_ready();
    snapshot_and_wait();
    read_snapshot(after);
    zero = '0;
    check("counters after the reset", counters_equal(after, wrong_expectation ? frozen : zero),
          $sformatf("%0d counter bits set, UNDERRUN[0] %0d, PARITY[7] %0d, OVERFLOW %0d",
                    $countones({after.underrun, after.parity, after.overflow}),
                    after.underrun[0], after.parity[7], after.overflow));

    finish_case($sformatf("%s %0d ps before the loading edge leaves the copy %s, and the next snapshot reads 0",
                          port, lead_ps, outcome));
  endtask
