  longint credit_cycles[$];

  always @(negedge clk_sys)
    if (mac_credit[0])
      credit_cycles.push_back(sys_cycle);

  // Channel 0 alone sends, so the fec_ stream descrambles as one. An entry of data words out of a
  // packet goes out as four error blocks, and an underrun slot as four idle blocks.
  logic [57:0] descrambler = '0;
  int error_slots = 0;
  int other_slots = 0;

  always @(negedge clk_pma)
    if (fec_valid) begin
      int errors;
      int idles;
      logic [57:0] state;
      logic [65:0] block;
      errors = 0;
      idles = 0;
      state = descrambler;
      for (int k = 0; k < 4; k++) begin
        block = fec_block[66*k +: 66];
        block[65:2] = descramble(state, block[65:2]);
        errors += int'(block == error_block());
        idles += int'(block == idle_block());
      end
      descrambler = state;
      if (errors == 4)
        error_slots++;
      else if (idles != 4)
        other_slots++;
    end

  // cycle in which channel 0's credit pointer in clk_core has moved
  task automatic wait_pointer_move(output longint cycle);
    logic [3:0] seen;
    int count;
    seen = dut.credit_gray[3:0];
    count = 0;
    do begin
      @(negedge clk_sys);
      count++;
      if (count > 2000)
        setup_failed("the credit pointer of channel 0 never moves");
    end while (dut.credit_gray[3:0] == seen);
    cycle = sys_cycle;
  endtask

  function automatic longint first_credit_from(longint cycle);
    foreach (credit_cycles[i])
      if (credit_cycles[i] >= cycle)
        return credit_cycles[i];
    return -1;
  endfunction

  function automatic int credits_before(longint cycle);
    int count;
    count = 0;
    foreach (credit_cycles[i])
      if (credit_cycles[i] < cycle)
        count++;
    return count;
  endfunction

  // An entry of channel 0 sent without a credit, distance cycles before the credit pulse of
  // channel 0 that follows it
  task automatic credit_late(int distance);
    longint change_cycle;
    longint pulse_cycle;
    longint entry_cycle;
    longint latency;
    int sent;
    int taken;
    bit expect_taken;
    string outcome;

    power_up();
    write_register(ADDR_CHANNEL, 32'h0000_0001);
    write_register(ADDR_CALENDAR, 32'h0000_0010);
    commit_and_wait();

    // eight entries use every credit of channel 0
    send_entries(0, 8);
    sent = 8;

    // cycles from the credit pointer moving in clk_core to the pulse at the port
    wait_pointer_move(change_cycle);
    repeat (8)
      @(negedge clk_sys);
    pulse_cycle = first_credit_from(change_cycle);
    if (pulse_cycle < 0)
      setup_failed("no credit pulse follows the credit pointer");
    latency = pulse_cycle - change_cycle;

    // the returned credit goes to a ninth entry, after which the MAC holds none
    send_entries(0, 1);
    sent++;

    wait_pointer_move(change_cycle);
    entry_cycle = change_cycle + latency - longint'(distance);
    if (entry_cycle < sys_cycle)
      setup_failed($sformatf("the pulse comes %0d cycles after the pointer moves, too soon for %0d", latency, distance));
    while (sys_cycle < entry_cycle)
      @(negedge clk_sys);
    drive_entry(0, 64'h0123_4567_89AB_CDEF);
    @(negedge clk_sys);
    mac_valid = 0;
    sent++;
    repeat (8)
      @(negedge clk_sys);

    pulse_cycle = first_credit_from(entry_cycle);
    if (credits_before(entry_cycle) != sent - 9)
      setup_failed($sformatf("the MAC holds %0d credits when the entry is sent", 8 - (sent - 1) + credits_before(entry_cycle)));
    if (pulse_cycle - entry_cycle != distance)
      setup_failed($sformatf("the credit pulse came %0d cycles after the entry, not %0d", pulse_cycle - entry_cycle, distance));
    $display("- entry sent in cycle %0d without a credit, credit of channel 0 pulses in cycle %0d", entry_cycle, pulse_cycle);

    // taken entries, by their credits and at the fec_ port
    #3000;
    if (credit_cycles[$] > sys_cycle - 1000)
      setup_failed("credits still returning at the end");
    taken = credit_cycles.size() - (sent - 1);
    expect_taken = (distance <= 2) != wrong_expectation;
    if (taken == 1)
      outcome = "taken";
    else if (taken == 0)
      outcome = "dropped";
    else
      outcome = "miscounted";
    check("entry taken", taken == int'(expect_taken),
          $sformatf("%s, %0d credits returned for %0d entries sent", outcome, credit_cycles.size(), sent));
    check("entries at the fec_ port", error_slots == sent - int'(!expect_taken) && other_slots == 0,
          $sformatf("%0d slots of error blocks for %0d entries expected taken, %0d slots neither error nor idle",
                    error_slots, sent - int'(!expect_taken), other_slots));

    finish_case($sformatf("an entry sent %0d cycles before the credit pulse is %s", distance, outcome));
  endtask
