`timescale 1ns/1ps

module clock_switch_tb;

  localparam real SYS_HALF_NS = 0.5;
  localparam real PMA_HALF_NS = 0.64;
  localparam real MIN_PHASE_NS = 0.5;
  localparam int CALENDAR_SLOTS = 320;
  localparam int PIPE_STAGES = 8;
  localparam int FIFO_DRAIN_CYCLES = 4;
  localparam int ROUND_TRIPS = 8;
  localparam int COUNT_WINDOW = 32;
  localparam int SWITCH_TIMEOUT_CYCLES = 2000;

  logic clk_sys = 1'b0;
  logic clk_pma = 1'b0;
  logic pma_running = 1'b0;
  logic rst_n = 1'b0;
  logic requested_sel = 1'b0;
  int pause = 0;

  wire clk_core;
  wire pma_selected;
  wire stop_at_wrap;
  wire mux_select;
  wire switch_pending;

  logic clk_sel;
  logic issue;
  logic cal_wrap;
  logic pipe_empty;
  logic fifo_empty;
  logic [8:0] slot;
  logic [PIPE_STAGES-1:0] pipe;
  logic [2:0] fifo_wait;
  logic switch_seen;
  int hold;

  int errors = 0;
  int switches = 0;
  real narrowest = 100.0;
  real narrowest_here = 100.0;

  // clocks
  always #(SYS_HALF_NS) clk_sys = !clk_sys;

  always begin
    wait (pma_running);
    clk_pma = !clk_pma;
    #(PMA_HALF_NS);
  end

  pcs_clock_switch dut_switch (
    .clk_sys_root (clk_sys),
    .clk_pma_root (clk_pma),
    .select       (mux_select),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .clk_core     (clk_core),
    .pma_selected (pma_selected)
  );

  pcs_mode_ctrl dut_mode (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .clk_sel        (clk_sel),
    .cal_wrap       (cal_wrap),
    .pipe_empty     (pipe_empty),
    .fifo_empty     (fifo_empty),
    .pma_selected   (pma_selected),
    .stop_at_wrap   (stop_at_wrap),
    .mux_select     (mux_select),
    .switch_pending (switch_pending)
  );

  // idle core: calendar, pipeline and FIFO write side
  assign issue = hold == 0 && !(stop_at_wrap && slot == 0);
  assign cal_wrap = issue && slot == 9'(CALENDAR_SLOTS - 1);
  assign pipe_empty = pipe == 0;
  assign fifo_empty = fifo_wait == 0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      pipe <= '0;
      fifo_wait <= '0;
      clk_sel <= 1'b0;
      switch_seen <= 1'b0;
      hold <= 0;
    end else begin
      if (issue) begin
        slot <= cal_wrap ? '0 : slot + 1'b1;
      end
      pipe <= {pipe[PIPE_STAGES-2:0], issue};
      if (pipe[PIPE_STAGES-1]) begin
        fifo_wait <= 3'(FIFO_DRAIN_CYCLES);
      end else if (fifo_wait != 0) begin
        fifo_wait <= fifo_wait - 1'b1;
      end
      if (cal_wrap) begin
        clk_sel <= requested_sel;
      end

      // Holding issue for a few cycles after a switch moves the next wrap, and with it the phase of the next switch.
      switch_seen <= switch_pending;
      if (switch_seen && !switch_pending) begin
        hold <= pause;
      end else if (hold != 0) begin
        hold <= hold - 1;
      end
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("%t ns: %s", $realtime, text);
    end
  endtask

  // clk_core phase widths
  // A phase that overlaps a reset is not judged, because every clk_core register is then in reset.
  logic measuring = 1'b0;
  logic phase_judged = 1'b0;
  realtime last_edge = 0.0;

  always @(clk_core) begin
    realtime width;
    string level;
    width = $realtime - last_edge;
    level = clk_core ? "low" : "high";
    if (phase_judged && measuring && rst_n) begin
      narrowest = width < narrowest ? width : narrowest;
      narrowest_here = width < narrowest_here ? width : narrowest_here;
      if (width < MIN_PHASE_NS - 0.0001) begin
        fail($sformatf("clk_core %s phase of %0.3f ns", level, width));
      end
    end
    last_edge = $realtime;
    phase_judged = measuring && rst_n;
  end

  always @(negedge rst_n) phase_judged = 1'b0;

  // edge counts
  int core_rises = 0;

  always @(posedge clk_core) core_rises++;

  // pma_selected against clk_core
  // The merged flow constraints leave paths through pma_selected untimed, on the grounds that it changes
  // only in a gap of clk_core. Every change must come at least half a clk_pma period after the last rising
  // edge of clk_core and before the next one.
  realtime last_core_rise = 0.0;
  realtime select_change = 0.0;
  logic select_changed = 1'b0;
  real select_gap = 100.0;

  always @(posedge clk_core) begin
    if (select_changed && measuring && rst_n) begin
      select_gap = $realtime - select_change < select_gap ? $realtime - select_change : select_gap;
      if ($realtime - select_change < PMA_HALF_NS - 0.001) begin
        fail($sformatf("clk_core rose %0.3f ns after pma_selected changed", $realtime - select_change));
      end
    end
    select_changed = 1'b0;
    last_core_rise = $realtime;
  end

  always @(pma_selected) begin
    if (measuring && rst_n) begin
      select_gap = $realtime - last_core_rise < select_gap ? $realtime - last_core_rise : select_gap;
      if ($realtime - last_core_rise < PMA_HALF_NS - 0.001) begin
        fail($sformatf("pma_selected changed %0.3f ns after clk_core rose", $realtime - last_core_rise));
      end
    end
    select_change = $realtime;
    select_changed = 1'b1;
  end

  task automatic source_fall(logic pma);
    if (pma) begin
      @(negedge clk_pma);
    end else begin
      @(negedge clk_sys);
    end
  endtask

  // Counting starts and ends on a falling edge of the source, where clk_core cannot rise if it follows it.
  task automatic check_source(logic pma, string after);
    int core_start;
    source_fall(pma);
    core_start = core_rises;
    repeat (COUNT_WINDOW) source_fall(pma);
    if (core_rises - core_start != COUNT_WINDOW) begin
      fail($sformatf("clk_core rose %0d times in %0d %s cycles after %s", core_rises - core_start, COUNT_WINDOW,
                     pma ? "clk_pma" : "clk_sys", after));
    end
    if (pma_selected != pma) begin
      fail($sformatf("pma_selected is %b after %s", pma_selected, after));
    end
  endtask

  task automatic switch_to(logic pma);
    string name;
    int waited;
    name = pma ? "a switch to clk_pma" : "a switch to clk_sys";
    requested_sel = pma;
    waited = 0;
    while (!(clk_sel == pma && pma_selected == pma && !switch_pending) && waited < SWITCH_TIMEOUT_CYCLES) begin
      @(posedge clk_sys);
      waited++;
    end
    if (waited == SWITCH_TIMEOUT_CYCLES) begin
      fail($sformatf("%s did not complete", name));
    end
    switches++;
    check_source(pma, name);
  endtask

  task automatic stop_pma(logic level);
    wait (clk_pma == level);
    pma_running = 1'b0;
  endtask

  task automatic start_pma(real phase_ns);
    @(posedge clk_sys);
    #(phase_ns);
    pma_running = 1'b1;
  endtask

  // Low, clk_pma stops before its gate opens and clk_core stops with the clk_sys gate closed. High, it
  // stops on the first pulse through its gate and holds clk_core high. The reset must restart clk_core
  // from clk_sys in both cases without waiting for clk_pma.
  task automatic reset_in_switch(logic level);
    string name;
    name = $sformatf("a reset with clk_pma stopped %s", level ? "high" : "low");
    requested_sel = 1'b1;
    if (level) begin
      wait (pma_selected);
    end else begin
      wait (mux_select);
    end
    stop_pma(level);
    repeat (4) @(posedge clk_sys);
    #0.3;
    rst_n = 1'b0;
    requested_sel = 1'b0;
    check_source(1'b0, name);

    start_pma(0.2);
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    check_source(1'b0, name);
    if (mux_select || switch_pending) begin
      fail($sformatf("switch still pending after %s", name));
    end
    switch_to(1'b1);
    switch_to(1'b0);
  endtask

  real phases_ns[4] = '{0.000, 0.010, 0.020, 0.030};

  initial begin
    $timeformat(-9, 3, "", 0);
    pma_running = 1'b1;
    #5.3;
    rst_n = 1'b1;
    measuring = 1'b1;
    check_source(1'b0, "reset");

    // switches with the group idle, clk_pma at several phases to clk_sys
    foreach (phases_ns[p]) begin
      stop_pma(1'b0);
      #5.0;
      start_pma(phases_ns[p]);
      narrowest_here = 100.0;
      for (int trip = 0; trip < ROUND_TRIPS; trip++) begin
        pause = trip;
        switch_to(1'b1);
        switch_to(1'b0);
      end
      $display("clk_pma %0.3f ns after clk_sys: %0d switches, narrowest clk_core phase %0.3f ns", phases_ns[p],
               2 * ROUND_TRIPS, narrowest_here);
    end

    // datapath reset in a switch
    reset_in_switch(1'b1);
    reset_in_switch(1'b0);

    if (errors == 0) begin
      $display("clock_switch PASS: narrowest clk_core phase %0.3f ns over %0d switches", narrowest, switches);
      $display("clock_switch PASS: pma_selected at least %0.3f ns from any clk_core rising edge", select_gap);
    end else begin
      $display("clock_switch FAIL: errors %0d, narrowest clk_core phase %0.3f ns over %0d switches", errors,
               narrowest, switches);
      $display("clock_switch FAIL: pma_selected at least %0.3f ns from any clk_core rising edge", select_gap);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("clock_switch FAIL: watchdog");
    $finish;
  end

endmodule
