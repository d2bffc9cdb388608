  function automatic string bank_name(bank_t bank, bank_t line_bank, bank_t carried_bank, bank_t rewritten_bank);
    if (bank == cleared_bank())
      return "the cleared bank";
    if (bank == line_bank)
      return "the bank active before the stop";
    if (bank == carried_bank)
      return "the bank written before ahb_hresetn";
    if (bank == rewritten_bank)
      return "the bank written after ahb_hresetn";
    return "another bank";
  endfunction

  task automatic stop_pma_at_slot(int slot);
    int count;
    count = 0;
    do begin
      @(negedge clk_pma);
      count++;
      if (count > 1000)
        setup_failed($sformatf("the calendar never reaches slot %0d of round 4", slot));
    end while (!(dut.u_core.u_calendar.slot == 6'(slot) && dut.u_core.u_calendar.round == 3'd4));
    pma_running = 0;
  endtask

  // A commit that clk_core has taken in FUNC_LINE when clk_pma stops, withdrawn by ahb_hresetn
  // while the clock is stopped. The calendar wraps in the clk_core cycle wrap_cycle after the
  // restart. With late set the synchronizer output rises at the last edge before the stop,
  // and with rewrite set software writes part of the bank again before the restart.
  task automatic commit_withdrawn(int wrap_cycle, bit late, bit rewrite);
    bank_t line_bank;
    bank_t carried_bank;
    bank_t rewritten_bank;
    bank_t expected_bank;
    bank_t bank;
    int expected_edge;
    int applied_edge;
    int edges;
    bit error;
    bit rewrite_error;
    logic [31:0] value;
    logic [1:0] expected_status;
    bit expected_cause;
    int count;

    power_up();

    // FUNC_LINE with channel 0 in slot 0
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CHANNEL, 32'h0000_0001);
    write_register(ADDR_CALENDAR, 32'h0000_0010);
    commit_and_wait();
    poll_register(ADDR_STATUS, 32'h7, 32'h5, 400, "no switch into FUNC_LINE");
    line_bank = active_bank();

    // bank carried by the commit that the reset withdraws
    write_register(ADDR_MARKER_PERIOD, 32'd100);
    write_register(ADDR_CHANNEL + 12'h004, 32'h0000_0401);
    write_register(ADDR_CALENDAR + 12'h004, 32'h0000_0011);
    carried_bank = standby_bank();

    // Request just after a wrap, so that clk_core takes it long before the next one. A late
    // request is made with clk_pma stopped two cycles earlier, so that the two synchronizer
    // edges are the last two before the stop.
    if (late) begin
      stop_pma_at_slot(62 - wrap_cycle);
      write_register(ADDR_COMMIT, 32'h1);
      #3.1;
      pma_running = 1;
    end
    else begin
      @(posedge dut.clk_core iff dut.cal_wrap);
      write_register(ADDR_COMMIT, 32'h1);
    end

    // stop clk_pma when the calendar stands wrap_cycle cycles before its wrap
    stop_pma_at_slot(64 - wrap_cycle);
    #2;
    if (!dut.u_config_active.commit_req_sync || dut.u_config_active.armed == late || dut.u_config_active.commit_ack)
      setup_failed("clk_core's synchronizer and capture are not as the case needs when clk_pma stops");
    if (active_bank() != line_bank)
      setup_failed("the commit was applied before clk_pma stopped");
    if (late)
      $display("- clk_pma stopped at slot %0d of round 4, the synchronizer output rose at the last edge", 64 - wrap_cycle);
    else
      $display("- clk_pma stopped at slot %0d of round 4, the synchronizer output high for many cycles", 64 - wrap_cycle);

    // withdraw the request, then wait for the delayed clear of the standby bank
    ahb_reset(4);
    read_register(ADDR_CTRL, value);
    if (value != 32'h0)
      setup_failed("CTRL not cleared by ahb_hresetn");
    read_register(ADDR_MARKER_PERIOD, value);
    if (value != 32'd16384)
      setup_failed("MARKER_PERIOD not cleared by ahb_hresetn");
    if (standby_bank() != cleared_bank())
      setup_failed("standby bank not cleared by ahb_hresetn");

    rewritten_bank = cleared_bank();
    rewritten_bank.clk_sel = 1'b1;
    rewritten_bank.marker_period = 15'd200;
    rewritten_bank.channel[2] = channel_field(32'h0000_0801);
    rewritten_bank.slot[2] = slot_field(32'h0000_0012);
    rewrite_error = 0;
    if (rewrite) begin
      ahb_write(ADDR_CTRL, 32'h1, error);
      rewrite_error |= error;
      ahb_write(ADDR_MARKER_PERIOD, 32'd200, error);
      rewrite_error |= error;
      ahb_write(ADDR_CHANNEL + 12'h008, 32'h0000_0801, error);
      rewrite_error |= error;
      ahb_write(ADDR_CALENDAR + 12'h008, 32'h0000_0012, error);
      rewrite_error |= error;
      if (rewrite_error || standby_bank() != rewritten_bank)
        setup_failed("standby bank not rewritten after ahb_hresetn");
    end

    // restart, and count clk_core edges until the active bank changes
    #3.7;
    pma_running = 1;
    applied_edge = 0;
    edges = 0;
    while (edges < 400 && applied_edge == 0) begin
      @(negedge dut.clk_core);
      edges++;
      if (active_bank() != line_bank)
        applied_edge = edges;
    end
    bank = active_bank();

    // the outcome stated for a wrap in the first two cycles, and no commit for a later one
    if (wrap_cycle <= 2) begin
      expected_bank = rewrite ? rewritten_bank : cleared_bank();
      expected_edge = wrap_cycle;
    end
    else begin
      expected_bank = line_bank;
      expected_edge = 0;
    end
    expected_status = {1'b0, expected_bank.clk_sel};
    expected_cause = 0;

    // wrong values: the withdrawn request's own bank, one edge late, a commit-done cause, a switch still pending
    if (wrong_expectation) begin
      expected_bank = carried_bank;
      expected_edge = wrap_cycle <= 2 ? wrap_cycle + 1 : wrap_cycle;
      expected_status[1] = 1'b1;
      expected_cause = 1;
    end

    check("bank applied", bank == expected_bank,
          $sformatf("active bank is %s, expected %s", bank_name(bank, line_bank, carried_bank, rewritten_bank),
                    bank_name(expected_bank, line_bank, carried_bank, rewritten_bank)));
    check("apply edge", applied_edge == expected_edge,
          $sformatf("applied at clk_core edge %0d after the restart, expected %0d (0 is never, over %0d edges)",
                    applied_edge, expected_edge, edges));

    // the withdrawn request sets no commit-done cause
    poll_register(ADDR_COMMIT, 32'h1, 32'h0, 400, "COMMIT stays 1");
    read_register(ADDR_IRQ_STATUS, value);
    check("commit-done cause", value[0] == expected_cause,
          $sformatf("IRQ_STATUS bit 0 is %0d after COMMIT reads 0, expected %0d", value[0], expected_cause));

    // the clock that the applied bank selects, once a switch that it starts has ended
    #1000;
    count = 0;
    do begin
      read_register(ADDR_STATUS, value);
      count++;
    end while (value[1] && count < 200);
    check("clock select", value[1:0] == expected_status,
          $sformatf("STATUS bits 1 and 0 read %b, expected %b", value[1:0], expected_status));

    if (applied_edge == 0)
      finish_case($sformatf("the wrap in cycle %0d after the restart applies nothing", wrap_cycle));
    else
      finish_case($sformatf("the wrap in cycle %0d after the restart applies %s", wrap_cycle,
                            bank_name(bank, line_bank, carried_bank, rewritten_bank)));
  endtask
