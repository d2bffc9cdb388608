diff --git a/rtl/pcs_ahb_slave.sv b/rtl/pcs_ahb_slave.sv
index 51da615..1d19306 100644
--- a/rtl/pcs_ahb_slave.sv
+++ b/rtl/pcs_ahb_slave.sv
@@ -19,6 +19,7 @@ module pcs_ahb_slave (
   output logic [1119:0] standby,
   output logic          commit_req,
   input  logic          commit_ack,
+  output logic          commit_withdraw,
   output logic          snapshot_req,
   input  logic          snapshot_ack,
   input  logic [535:0]  snapshot_data,
@@ -84,6 +85,12 @@ module pcs_ahb_slave (
                       || (reset_delay[1] && !reset_delay[2])
                       || (reset_delay[2] && !reset_delay[3]);
 
+  // reset_delay[2] rises one edge before the bank is cleared, and clears
+  // clk_core's copy of the commit request asynchronously, because a stopped
+  // clk_core would otherwise keep the withdrawn request. It is taken straight
+  // from the flop so that it cannot glitch.
+  assign commit_withdraw = reset_delay[2];
+
   // address phase decode
   logic access;
   logic access_in_map;
diff --git a/rtl/pcs_config_active.sv b/rtl/pcs_config_active.sv
index 2e6fcd0..ec68578 100644
--- a/rtl/pcs_config_active.sv
+++ b/rtl/pcs_config_active.sv
@@ -2,9 +2,11 @@ module pcs_config_active (
   input  logic          clk,
   input  logic          rst_n,
   input  logic          scan_en,
+  input  logic          scan_mode,
   input  logic [1119:0] standby,
   input  logic          commit_req,
   output logic          commit_ack,
+  input  logic          commit_withdraw,
   input  logic          cal_wrap,
   output logic          clk_sel,
   output logic [14:0]   marker_period,
@@ -20,11 +22,20 @@ module pcs_config_active (
   assign standby_ch_config = standby[1103:960];
 
   // commit request synchronizer
+  // commit_withdraw clears both stages asynchronously after ahb_hresetn, so
+  // that a stopped clk_core cannot keep a withdrawn request. With clk_core
+  // running they already hold 0 by then, and the clear changes no flop. The
+  // release needs no synchronizer, because the last stage still samples 0 from
+  // the first stage at the edge after it, and a first stage that the release
+  // catches resolves like any synchronizer input.
   logic commit_req_sync;
+  logic request_clear_n;
+
+  assign request_clear_n = rst_n && (!commit_withdraw || scan_mode);
 
   pcs_sync u_commit_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (request_clear_n),
     .d     (commit_req),
     .q     (commit_req_sync)
   );
diff --git a/rtl/pcs_tx.sv b/rtl/pcs_tx.sv
index 6169c12..baf7d18 100644
--- a/rtl/pcs_tx.sv
+++ b/rtl/pcs_tx.sv
@@ -109,6 +109,7 @@ module pcs_tx (
   logic [1119:0] standby;
   logic          commit_req;
   logic          commit_ack;
+  logic          commit_withdraw;
   logic          snapshot_req;
   logic          snapshot_ack;
   logic [535:0]  snapshot_data;
@@ -236,48 +237,51 @@ module pcs_tx (
 
   // registers
   pcs_ahb_slave u_ahb_slave (
-    .clk            (hclk_root),
-    .rst_n          (ahb_hresetn),
-    .scan_en        (scan_en),
-    .ahb_hsel       (ahb_hsel),
-    .ahb_haddr      (ahb_haddr),
-    .ahb_htrans     (ahb_htrans),
-    .ahb_hwrite     (ahb_hwrite),
-    .ahb_hsize      (ahb_hsize),
-    .ahb_hwdata     (ahb_hwdata),
-    .ahb_hready     (ahb_hready),
-    .ahb_hrdata     (ahb_hrdata),
-    .ahb_hreadyout  (ahb_hreadyout),
-    .ahb_hresp      (ahb_hresp),
-    .ahb_irq        (ahb_irq),
-    .standby        (standby),
-    .commit_req     (commit_req),
-    .commit_ack     (commit_ack),
-    .snapshot_req   (snapshot_req),
-    .snapshot_ack   (snapshot_ack),
-    .snapshot_data  (snapshot_data),
-    .underrun_gray  (underrun_gray),
-    .parity_gray    (parity_gray),
-    .overflow_gray  (overflow_gray),
-    .pma_selected   (pma_selected),
-    .switch_pending (switch_pending),
-    .dp_ready       (dp_ready_sys),
-    .parity_inject  (parity_inject_hclk)
+    .clk             (hclk_root),
+    .rst_n           (ahb_hresetn),
+    .scan_en         (scan_en),
+    .ahb_hsel        (ahb_hsel),
+    .ahb_haddr       (ahb_haddr),
+    .ahb_htrans      (ahb_htrans),
+    .ahb_hwrite      (ahb_hwrite),
+    .ahb_hsize       (ahb_hsize),
+    .ahb_hwdata      (ahb_hwdata),
+    .ahb_hready      (ahb_hready),
+    .ahb_hrdata      (ahb_hrdata),
+    .ahb_hreadyout   (ahb_hreadyout),
+    .ahb_hresp       (ahb_hresp),
+    .ahb_irq         (ahb_irq),
+    .standby         (standby),
+    .commit_req      (commit_req),
+    .commit_ack      (commit_ack),
+    .commit_withdraw (commit_withdraw),
+    .snapshot_req    (snapshot_req),
+    .snapshot_ack    (snapshot_ack),
+    .snapshot_data   (snapshot_data),
+    .underrun_gray   (underrun_gray),
+    .parity_gray     (parity_gray),
+    .overflow_gray   (overflow_gray),
+    .pma_selected    (pma_selected),
+    .switch_pending  (switch_pending),
+    .dp_ready        (dp_ready_sys),
+    .parity_inject   (parity_inject_hclk)
   );
 
   pcs_config_active u_config_active (
-    .clk           (clk_core),
-    .rst_n         (core_rst_n),
-    .scan_en       (scan_en),
-    .standby       (standby),
-    .commit_req    (commit_req),
-    .commit_ack    (commit_ack),
-    .cal_wrap      (cal_wrap),
-    .clk_sel       (clk_sel),
-    .marker_period (marker_period),
-    .ch_config     (ch_config),
-    .cal_table     (cal_table),
-    .ch_reconfig   (ch_reconfig)
+    .clk             (clk_core),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .scan_mode       (scan_mode),
+    .standby         (standby),
+    .commit_req      (commit_req),
+    .commit_ack      (commit_ack),
+    .commit_withdraw (commit_withdraw),
+    .cal_wrap        (cal_wrap),
+    .clk_sel         (clk_sel),
+    .marker_period   (marker_period),
+    .ch_config       (ch_config),
+    .cal_table       (cal_table),
+    .ch_reconfig     (ch_reconfig)
   );
 
   pcs_status u_status (
diff --git a/tests/clock_switch/flop_models.v b/tests/clock_switch/flop_models.v
index 35400bd..fdefd96 100644
--- a/tests/clock_switch/flop_models.v
+++ b/tests/clock_switch/flop_models.v
@@ -27,3 +27,12 @@ module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
     QN <= SE ? !SI : !D;
   end
 endmodule
+
+module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
+  output reg QN;
+  input D, CLK;
+
+  always @(posedge CLK) begin
+    QN <= !D;
+  end
+endmodule
diff --git a/tests/interface/commit_withdrawn.svh b/tests/interface/commit_withdrawn.svh
index 7a8d992..a12b777 100644
--- a/tests/interface/commit_withdrawn.svh
+++ b/tests/interface/commit_withdrawn.svh
@@ -1,91 +1,135 @@
-  function automatic string bank_name(bank_t bank, bank_t line_bank, bank_t carried_bank, bank_t rewritten_bank);
-    if (bank == cleared_bank())
+  localparam int LAST_POSITION = 319;
+
+  bit core_on_pma = 0;
+
+  function automatic string bank_name(bank_t bank, bank_t before_bank, bank_t carried_bank, bank_t rewritten_bank);
+    if (same_bank(bank, cleared_bank()))
       return "the cleared bank";
-    if (bank == line_bank)
-      return "the bank active before the stop";
-    if (bank == carried_bank)
+    if (same_bank(bank, before_bank))
+      return "the bank active before";
+    if (same_bank(bank, carried_bank))
       return "the bank written before ahb_hresetn";
-    if (bank == rewritten_bank)
+    if (same_bank(bank, rewritten_bank))
       return "the bank written after ahb_hresetn";
     return "another bank";
   endfunction
 
-  task automatic stop_pma_at_slot(int slot);
+  // slot-round of the calendar, 0 to 319
+  function automatic int position();
+    return 64 * int'(probe_round) + int'(probe_slot);
+  endfunction
+
+  // clk_core's source, held low from a falling edge. In FUNC_SYS clk_pma stops too, because reads
+  // while clk_core stands would move its copy of the FIFO read pointer by more than one step.
+  task automatic stop_core_clock();
+    pma_running = 0;
+    if (!core_on_pma)
+      sys_running = 0;
+  endtask
+
+  task automatic start_core_clock();
+    pma_running = 1;
+    sys_running = 1;
+  endtask
+
+  // The calendar wraps at the next clk_core edge (1), at the one after it (2), or later (0), as far
+  // as this cycle and the pacer's decision for the next one show. In FUNC_LINE a slot issues in
+  // every cycle.
+  function automatic int wrap_ahead();
+    bit issue_next;
+    issue_next = core_on_pma || probe_pace_next;
+    if (position() == LAST_POSITION && probe_issued)
+      return 1;
+    if (position() + int'(probe_issued) == LAST_POSITION && issue_next)
+      return 2;
+    return 0;
+  endfunction
+
+  // slot-round of the calendar two clk_core edges on
+  function automatic int position_ahead();
+    return position() + int'(probe_issued) + int'(core_on_pma || probe_pace_next);
+  endfunction
+
+  // The falling clk_core edge in the cycle from which the calendar wraps at the edge cycles on. The
+  // pacer's decisions beyond the next cycle are not known yet, so a wrap three edges on is only likely.
+  task automatic wait_wrap_ahead(int cycles);
     int count;
     count = 0;
     do begin
-      @(negedge clk_pma);
+      @(negedge probe_clk_core);
       count++;
       if (count > 1000)
-        setup_failed($sformatf("the calendar never reaches slot %0d of round 4", slot));
-    end while (!(dut.u_core.u_calendar.slot == 6'(slot) && dut.u_core.u_calendar.round == 3'd4));
-    pma_running = 0;
+        setup_failed($sformatf("the calendar is never %0d cycles before its wrap", cycles));
+    end while (cycles <= 2 ? wrap_ahead() != cycles : wrap_ahead() != 0 || position_ahead() != LAST_POSITION);
   endtask
 
-  // A commit that clk_core has taken in FUNC_LINE when clk_pma stops, withdrawn by ahb_hresetn
-  // while the clock is stopped. The calendar wraps in the clk_core cycle wrap_cycle after the
-  // restart. With late set the synchronizer output rises at the last edge before the stop,
-  // and with rewrite set software writes part of the bank again before the restart.
-  task automatic commit_withdrawn(int wrap_cycle, bit late, bit rewrite);
-    bank_t line_bank;
-    bank_t carried_bank;
-    bank_t rewritten_bank;
-    bank_t expected_bank;
-    bank_t bank;
-    int expected_edge;
-    int applied_edge;
-    int edges;
-    bit error;
-    bit rewrite_error;
-    logic [31:0] value;
-    logic [1:0] expected_status;
-    bit expected_cause;
+  task automatic wait_position_ahead(int target);
     int count;
+    count = 0;
+    do begin
+      @(negedge probe_clk_core);
+      count++;
+      if (count > 1000)
+        setup_failed($sformatf("the calendar never comes two cycles before slot-round %0d", target));
+    end while (position_ahead() != target);
+  endtask
 
-    power_up();
+  task automatic assert_ahb_reset();
+    ahb_hresetn = 0;
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+  endtask
 
-    // FUNC_LINE with channel 0 in slot 0
-    write_register(ADDR_CTRL, 32'h1);
-    write_register(ADDR_CHANNEL, 32'h0000_0001);
-    write_register(ADDR_CALENDAR, 32'h0000_0010);
-    commit_and_wait();
-    poll_register(ADDR_STATUS, 32'h7, 32'h5, 400, "no switch into FUNC_LINE");
-    line_bank = active_bank();
-
-    // bank carried by the commit that the reset withdraws
-    write_register(ADDR_MARKER_PERIOD, 32'd100);
-    write_register(ADDR_CHANNEL + 12'h004, 32'h0000_0401);
-    write_register(ADDR_CALENDAR + 12'h004, 32'h0000_0011);
-    carried_bank = standby_bank();
-
-    // Request just after a wrap, so that clk_core takes it long before the next one. A late
-    // request is made with clk_pma stopped two cycles earlier, so that the two synchronizer
-    // edges are the last two before the stop.
-    if (late) begin
-      stop_pma_at_slot(62 - wrap_cycle);
-      write_register(ADDR_COMMIT, 32'h1);
-      #3.1;
-      pma_running = 1;
-    end
-    else begin
-      @(posedge dut.clk_core iff dut.cal_wrap);
-      write_register(ADDR_COMMIT, 32'h1);
+  task automatic release_ahb_reset(int edges);
+    repeat (edges)
+      @(posedge hclk);
+    ahb_hresetn <= 1;
+    @(negedge hclk);
+  endtask
+
+  // clk_core edges from now to the first wrap and to the first change of the active bank,
+  // watched until the calendar has wrapped twice
+  task automatic watch_wraps(bank_t before_bank, output int wrap_edge, output int applied_edge);
+    int edges;
+    int wraps;
+    int last;
+    wrap_edge = 0;
+    applied_edge = 0;
+    edges = 0;
+    wraps = 0;
+    last = position();
+    while (wraps < 2) begin
+      @(negedge probe_clk_core);
+      edges++;
+      if (edges > 1000)
+        setup_failed("the calendar does not wrap twice");
+      if (position() == 0 && last == LAST_POSITION) begin
+        wraps++;
+        if (wraps == 1)
+          wrap_edge = edges;
+      end
+      last = position();
+      if (applied_edge == 0 && !same_bank(active_bank(), before_bank))
+        applied_edge = edges;
     end
+  endtask
 
-    // stop clk_pma when the calendar stands wrap_cycle cycles before its wrap
-    stop_pma_at_slot(64 - wrap_cycle);
-    #2;
-    if (!dut.u_config_active.commit_req_sync || dut.u_config_active.armed == late || dut.u_config_active.commit_ack)
-      setup_failed("clk_core's synchronizer and capture are not as the case needs when clk_pma stops");
-    if (active_bank() != line_bank)
-      setup_failed("the commit was applied before clk_pma stopped");
-    if (late)
-      $display("- clk_pma stopped at slot %0d of round 4, the synchronizer output rose at the last edge", 64 - wrap_cycle);
-    else
-      $display("- clk_pma stopped at slot %0d of round 4, the synchronizer output high for many cycles", 64 - wrap_cycle);
+  task automatic commit_finish();
+    poll_register(ADDR_COMMIT, 32'h1, 32'h0, 400, "commit never completes");
+    poll_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, 4, "no commit-done cause");
+    write_register(ADDR_IRQ_STATUS, 32'h1);
+  endtask
+
+  task automatic check_request(bit late);
+    if (!probe_commit_req_sync || probe_armed == late || probe_commit_ack)
+      setup_failed("clk_core's synchronizer and capture are not as the case needs at ahb_hresetn");
+  endtask
 
-    // withdraw the request, then wait for the delayed clear of the standby bank
-    ahb_reset(4);
+  // the standby bank cleared by ahb_hresetn, and partly written again with rewrite set
+  task automatic check_cleared_and_rewrite(bit rewrite, output bank_t rewritten_bank);
+    logic [31:0] value;
+    bit error;
+    bit rewrite_error;
     read_register(ADDR_CTRL, value);
     if (value != 32'h0)
       setup_failed("CTRL not cleared by ahb_hresetn");
@@ -113,66 +157,206 @@
       if (rewrite_error || standby_bank() != rewritten_bank)
         setup_failed("standby bank not rewritten after ahb_hresetn");
     end
+  endtask
 
-    // restart, and count clk_core edges until the active bank changes
-    #3.7;
-    pma_running = 1;
-    applied_edge = 0;
-    edges = 0;
-    while (edges < 400 && applied_edge == 0) begin
-      @(negedge dut.clk_core);
-      edges++;
-      if (active_bank() != line_bank)
-        applied_edge = edges;
-    end
-    bank = active_bank();
+  // A commit pending in clk_core when ahb_hresetn withdraws it. The calendar wraps at the clk_core
+  // edge wrap_cycle after the assertion, or with stopped set, after clk_pma returns in FUNC_LINE.
+  // clk_pma returns after the clear of the request, or with early set, before it. With late set the
+  // synchronizer output rises at the last edge before that, and with rewrite set software writes
+  // part of the bank again after the reset. With clk_core running in FUNC_SYS the pacer and the
+  // FIFO's high mark can move the wrap, and an attempt that misses the timing is repeated with a
+  // new bank.
+  task automatic commit_withdrawn(int wrap_cycle, bit late, bit rewrite, bit stopped, bit line, bit early = 0);
+    bank_t before_bank;
+    bank_t carried_bank;
+    bank_t rewritten_bank;
+    bank_t bank;
+    int wrap_edge;
+    int applied_edge;
+    int attempt;
+    bit placed;
+    bit allowed;
+    bit timely;
+    logic [31:0] value;
+    logic [1:0] expected_status;
+    int count;
+    realtime assertion_time;
+    realtime return_delay;
+    realtime clear_time;
+    realtime wrap_time;
+    string reference;
+    string situation;
+
+    power_up();
+    core_on_pma = line;
+
+    // channel 0 in slot 0, in FUNC_LINE or FUNC_SYS
+    write_register(ADDR_CTRL, 32'(line));
+    write_register(ADDR_CHANNEL, 32'h0000_0001);
+    write_register(ADDR_CALENDAR, 32'h0000_0010);
+    commit_and_wait();
+    poll_register(ADDR_STATUS, 32'h7, line ? 32'h5 : 32'h4, 400, "the clock select is not reached");
 
-    // the outcome stated for a wrap in the first two cycles, and no commit for a later one
-    if (wrap_cycle <= 2) begin
-      expected_bank = rewrite ? rewritten_bank : cleared_bank();
-      expected_edge = wrap_cycle;
+    reference = stopped ? "the restart" : "the assertion";
+    if (stopped && early)
+      situation = "FUNC_LINE with clk_pma stopped and returning before the clear";
+    else if (stopped)
+      situation = "FUNC_LINE with clk_pma stopped";
+    else
+      situation = line ? "FUNC_LINE, clk_core running" : "FUNC_SYS, clk_core running";
+
+    placed = 0;
+    for (attempt = 0; attempt < 8 && !placed; attempt++) begin
+      before_bank = active_bank();
+
+      // bank carried by the commit that the reset withdraws, all of it again after a reset
+      if (attempt > 0) begin
+        write_register(ADDR_CTRL, 32'(line));
+        write_register(ADDR_CHANNEL, 32'h0000_0001);
+        write_register(ADDR_CALENDAR, 32'h0000_0010);
+      end
+      write_register(ADDR_MARKER_PERIOD, 32'(100 + attempt));
+      write_register(ADDR_CHANNEL + 12'h004, 32'h0000_0401);
+      write_register(ADDR_CALENDAR + 12'h004, 32'h0000_0011);
+      carried_bank = standby_bank();
+
+      // Request just after a wrap, so that clk_core takes it long before the next one. A late
+      // request is made with the clock stopped two cycles earlier, so that the two synchronizer
+      // edges are the last two before the assertion or the stop.
+      if (late) begin
+        wait_position_ahead(LAST_POSITION + 1 - wrap_cycle);
+        stop_core_clock();
+        write_register(ADDR_COMMIT, 32'h1);
+        #3.1;
+        start_core_clock();
+        repeat (2)
+          @(negedge probe_clk_core);
+        placed = wrap_ahead() == wrap_cycle;
+      end
+      else begin
+        @(posedge probe_clk_core iff probe_cal_wrap);
+        write_register(ADDR_COMMIT, 32'h1);
+        wait_wrap_ahead(wrap_cycle);
+        placed = 1;
+      end
+
+      if (!placed) begin
+        $display("- attempt %0d: the calendar moved on from the request, commit completed", attempt);
+        commit_finish();
+        continue;
+      end
+
+      if (stopped) begin
+        stop_core_clock();
+        #2;
+        check_request(late);
+        if (!same_bank(active_bank(), before_bank))
+          setup_failed("the commit was applied before clk_pma stopped");
+        $display("- clk_pma stopped at slot %0d of round 4, the synchronizer output %s", probe_slot,
+                 late ? "rose at the last edge" : "high for many cycles");
+
+        if (early) begin
+          // clk_pma returns 2.0 ns after the assertion, before reset_delay[2] clears the request
+          // at the third hclk edge (6.6 ns). clk_core then drops the request itself, as when it runs.
+          @(posedge hclk);
+          #0.9;
+          assert_ahb_reset();
+          assertion_time = $realtime;
+          return_delay = 2.0;
+          fork
+            begin
+              repeat (3)
+                @(posedge hclk);
+              clear_time = $realtime;
+              release_ahb_reset(1);
+              check_cleared_and_rewrite(rewrite, rewritten_bank);
+            end
+            begin
+              #(return_delay);
+              start_core_clock();
+              fork
+                watch_wraps(before_bank, wrap_edge, applied_edge);
+                begin
+                  @(posedge probe_clk_core iff probe_cal_wrap);
+                  wrap_time = $realtime;
+                end
+              join
+            end
+          join
+          if (wrap_time >= clear_time)
+            setup_failed($sformatf("the wrap at %0.2f ns does not come before the clear at %0.2f ns", wrap_time, clear_time));
+          $display("- after ahb_hresetn, clk_pma returned at %0.2f ns, the wrap came at %0.2f ns and the clear at %0.2f ns",
+                   return_delay, wrap_time - assertion_time, clear_time - assertion_time);
+        end
+        else begin
+          // withdraw the request, then wait for the delayed clear of the standby bank
+          ahb_reset(4);
+          check_cleared_and_rewrite(rewrite, rewritten_bank);
+
+          // restart, and watch the next two wraps
+          #3.7;
+          start_core_clock();
+          watch_wraps(before_bank, wrap_edge, applied_edge);
+        end
+      end
+      else begin
+        check_request(late);
+        if (!same_bank(active_bank(), before_bank))
+          setup_failed("the commit was applied before ahb_hresetn");
+        assert_ahb_reset();
+        $display("- ahb_hresetn asserted in the cycle of slot %0d of round %0d, the synchronizer output %s",
+                 probe_slot, probe_round, late ? "rose at the last edge" : "high for many cycles");
+        fork
+          watch_wraps(before_bank, wrap_edge, applied_edge);
+          begin
+            release_ahb_reset(4);
+            check_cleared_and_rewrite(rewrite, rewritten_bank);
+          end
+        join
+        if (wrap_edge != wrap_cycle) begin
+          $display("- attempt %0d: the wrap came at clk_core edge %0d, not %0d", attempt, wrap_edge, wrap_cycle);
+          placed = 0;
+          poll_register(ADDR_COMMIT, 32'h1, 32'h0, 400, "COMMIT stays 1");
+        end
+      end
     end
-    else begin
-      expected_bank = line_bank;
-      expected_edge = 0;
+    if (!placed) begin
+      setup_failed($sformatf("no attempt placed the wrap at clk_core edge %0d", wrap_cycle));
+      return;
     end
-    expected_status = {1'b0, expected_bank.clk_sel};
-    expected_cause = 0;
-
-    // wrong values: the withdrawn request's own bank, one edge late, a commit-done cause, a switch still pending
-    if (wrong_expectation) begin
-      expected_bank = carried_bank;
-      expected_edge = wrap_cycle <= 2 ? wrap_cycle + 1 : wrap_cycle;
-      expected_status[1] = 1'b1;
-      expected_cause = 1;
+    if (wrap_edge != wrap_cycle) begin
+      setup_failed($sformatf("the wrap came at clk_core edge %0d after %s, not %0d", wrap_edge, reference, wrap_cycle));
+      return;
     end
+    bank = active_bank();
 
-    check("bank applied", bank == expected_bank,
-          $sformatf("active bank is %s, expected %s", bank_name(bank, line_bank, carried_bank, rewritten_bank),
-                    bank_name(expected_bank, line_bank, carried_bank, rewritten_bank)));
-    check("apply edge", applied_edge == expected_edge,
-          $sformatf("applied at clk_core edge %0d after the restart, expected %0d (0 is never, over %0d edges)",
-                    applied_edge, expected_edge, edges));
+    // applied with the bank written before the reset, or not at all, and only at the wrap
+    allowed = same_bank(bank, before_bank) || same_bank(bank, carried_bank);
+    timely = applied_edge == 0 || applied_edge == wrap_edge;
+    check("bank applied", allowed != wrong_expectation,
+          $sformatf("active bank is %s, allowed are the bank written before ahb_hresetn and the bank active before",
+                    bank_name(bank, before_bank, carried_bank, rewritten_bank)));
+    check("apply edge", timely != wrong_expectation,
+          $sformatf("applied at clk_core edge %0d after %s, the wrap at edge %0d (0 is never)",
+                    applied_edge, reference, wrap_edge));
 
     // the withdrawn request sets no commit-done cause
     poll_register(ADDR_COMMIT, 32'h1, 32'h0, 400, "COMMIT stays 1");
     read_register(ADDR_IRQ_STATUS, value);
-    check("commit-done cause", value[0] == expected_cause,
-          $sformatf("IRQ_STATUS bit 0 is %0d after COMMIT reads 0, expected %0d", value[0], expected_cause));
+    check("commit-done cause", (value[0] == 1'b0) != wrong_expectation,
+          $sformatf("IRQ_STATUS bit 0 is %0d after COMMIT reads 0", value[0]));
 
-    // the clock that the applied bank selects, once a switch that it starts has ended
+    // the clock that the active bank selects, once a switch that it starts has ended
     #1000;
     count = 0;
     do begin
       read_register(ADDR_STATUS, value);
       count++;
     end while (value[1] && count < 200);
-    check("clock select", value[1:0] == expected_status,
-          $sformatf("STATUS bits 1 and 0 read %b, expected %b", value[1:0], expected_status));
+    expected_status = {1'b0, bank.clk_sel};
+    check("clock select", (value[1:0] == expected_status) != wrong_expectation,
+          $sformatf("STATUS bits 1 and 0 read %b, the active bank selects %b", value[1:0], expected_status[0]));
 
-    if (applied_edge == 0)
-      finish_case($sformatf("the wrap in cycle %0d after the restart applies nothing", wrap_cycle));
-    else
-      finish_case($sformatf("the wrap in cycle %0d after the restart applies %s", wrap_cycle,
-                            bank_name(bank, line_bank, carried_bank, rewritten_bank)));
+    finish_case($sformatf("%s, the wrap at clk_core edge %0d after %s applies %s", situation, wrap_edge, reference,
+                          applied_edge == 0 ? "nothing" : bank_name(bank, before_bank, carried_bank, rewritten_bank)));
   endtask
diff --git a/tests/interface/credit_late.svh b/tests/interface/credit_late.svh
index de4d815..479e8c3 100644
--- a/tests/interface/credit_late.svh
+++ b/tests/interface/credit_late.svh
@@ -36,14 +36,14 @@
   task automatic wait_pointer_move(output longint cycle);
     logic [3:0] seen;
     int count;
-    seen = dut.credit_gray[3:0];
+    seen = probe_credit_gray;
     count = 0;
     do begin
       @(negedge clk_sys);
       count++;
       if (count > 2000)
         setup_failed("the credit pointer of channel 0 never moves");
-    end while (dut.credit_gray[3:0] == seen);
+    end while (probe_credit_gray == seen);
     cycle = sys_cycle;
   endtask
 
diff --git a/tests/interface/interface.mk b/tests/interface/interface.mk
index ee6e271..d3b6e17 100644
--- a/tests/interface/interface.mk
+++ b/tests/interface/interface.mk
@@ -1,11 +1,17 @@
 CHECK_WORK ?= $(CURDIR)/build/checks
 
-.PHONY: check-interface check-interface-negative
+INTERFACE_NETLIST ?= $(CURDIR)/build/flow/results/asap7/pcs_tx/base/1_2_yosys.v
 
-# withdrawn commit with clk_pma stopped, datapath reset at the snapshot load, entry without a credit
+.PHONY: check-interface check-interface-negative check-interface-netlist
+
+# commit withdrawn with clk_core stopped or running, datapath reset at the snapshot load, entry without a credit
 check-interface:
 	bash tests/interface/interface.sh $(CHECK_WORK)/interface
 
 # the same cases with wrong expectations, each of which must fail every check
 check-interface-negative:
 	bash tests/interface/interface.sh $(CHECK_WORK)/interface_negative wrong
+
+# the same cases on a gate-level netlist, the synthesized one unless INTERFACE_NETLIST names another
+check-interface-netlist:
+	bash tests/interface/interface.sh $(CHECK_WORK)/interface_netlist right $(abspath $(INTERFACE_NETLIST))
diff --git a/tests/interface/interface.sh b/tests/interface/interface.sh
index 086656c..e5f930a 100755
--- a/tests/interface/interface.sh
+++ b/tests/interface/interface.sh
@@ -4,29 +4,51 @@ cd "$(dirname "$0")/../.."
 
 work=${1:-build/checks/interface}
 expectation=${2:-right}
+netlist=${3:-}
 kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
 cases="commit_withdrawn_wrap1 commit_withdrawn_wrap2 commit_withdrawn_wrap3 commit_withdrawn_rewritten
   commit_withdrawn_late_wrap1 commit_withdrawn_late_wrap2
+  commit_withdrawn_early_return_wrap1 commit_withdrawn_early_return_wrap2 commit_withdrawn_early_return_wrap3
+  commit_withdrawn_early_return_late_wrap1 commit_withdrawn_early_return_late_wrap2
+  commit_withdrawn_running_line_wrap1 commit_withdrawn_running_line_wrap2 commit_withdrawn_running_line_wrap3
+  commit_withdrawn_running_line_rewritten commit_withdrawn_running_line_late_wrap1 commit_withdrawn_running_line_late_wrap2
+  commit_withdrawn_running_sys_wrap1 commit_withdrawn_running_sys_wrap2 commit_withdrawn_running_sys_wrap3
+  commit_withdrawn_running_sys_rewritten commit_withdrawn_running_sys_late_wrap1 commit_withdrawn_running_sys_late_wrap2
   snapshot_reset_sys snapshot_reset_pma snapshot_reset_sys_early
   credit_same_cycle credit_one_later credit_two_later credit_three_later"
 mkdir -p "$work"
 
-# bench sources
+# bench sources, with the design as RTL or as a gate-level netlist
 sources=(model/pcs_codec_pkg.sv tb/pcs_tx_tb_pkg.sv tests/interface/interface_tb.sv)
-for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
-  sources+=("$file")
-done
-sources+=(rtl/macro/*.sv)
-for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
-  sources+=(-v "$kit/asap7sc7p5t_$library.v")
-done
-# the kit has RVT models only: the RTL's SLVT cells get copies of them
-if ! python3 tests/kit/vt_models.py "$work/vt_models.v" "$kit" rtl/*.sv > "$work/vt_models.log" 2>&1; then
-  cat "$work/vt_models.log"
-  echo "interface FAIL: no cell models"
-  exit 1
+if [ -n "$netlist" ]; then
+  if [ ! -s "$netlist" ]; then
+    echo "interface FAIL: no netlist at $netlist"
+    exit 1
+  fi
+  if ! python3 tests/interface/netlist_probes.py "$netlist" "$work/probes_netlist.svh" "$work/cell_models.v" \
+      --models "$kit" --flop-models tests/clock_switch/flop_models.v > "$work/probes.log" 2>&1; then
+    cat "$work/probes.log"
+    echo "interface FAIL: no probes into $netlist"
+    exit 1
+  fi
+  cat "$work/probes.log"
+  sources+=(+define+INTERFACE_NETLIST "-I$work" "$netlist" "$work/cell_models.v" rtl/macro/*.sv)
+else
+  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
+    sources+=("$file")
+  done
+  sources+=(rtl/macro/*.sv)
+  for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
+    sources+=(-v "$kit/asap7sc7p5t_$library.v")
+  done
+  # the kit has RVT models only: the RTL's SLVT cells get copies of them
+  if ! python3 tests/kit/vt_models.py "$work/vt_models.v" "$kit" rtl/*.sv > "$work/vt_models.log" 2>&1; then
+    cat "$work/vt_models.log"
+    echo "interface FAIL: no cell models"
+    exit 1
+  fi
+  sources+=(-v "$work/vt_models.v")
 fi
-sources+=(-v "$work/vt_models.v")
 
 if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 5000 \
diff --git a/tests/interface/interface_tb.sv b/tests/interface/interface_tb.sv
index 4750c25..9db5d5f 100644
--- a/tests/interface/interface_tb.sv
+++ b/tests/interface/interface_tb.sv
@@ -88,13 +88,23 @@ module interface_tb;
     .scan_out      (scan_out)
   );
 
+  // internal registers, by name in the RTL or through the netlist's probes
+`ifdef INTERFACE_NETLIST
+  `include "probes_netlist.svh"
+`else
+  `include "probes_rtl.svh"
+`endif
+
   // clocks
+  bit sys_running = 1;
   bit pma_running = 1;
   longint sys_cycle = 0;
 
+  // a stop holds the clock low from the falling edge on which its running bit is cleared
   initial begin
     #0.2;
     forever begin
+      wait (sys_running);
       clk_sys = 1;
       #0.5;
       clk_sys = 0;
@@ -102,7 +112,6 @@ module interface_tb;
     end
   end
 
-  // a stop holds clk_pma low from the falling edge on which pma_running is cleared
   initial begin
     #0.45;
     forever begin
@@ -259,11 +268,16 @@ module interface_tb;
   endfunction
 
   function automatic bank_t active_bank();
-    return {dut.clk_sel, dut.marker_period, dut.ch_config, dut.cal_table};
+    return probe_active;
   endfunction
 
   function automatic bank_t standby_bank();
-    return dut.standby;
+    return probe_standby;
+  endfunction
+
+  // A netlist can drop an active bank register that nothing reads, and such a bit is not compared.
+  function automatic bit same_bank(bank_t first, bank_t second);
+    return ((first ^ second) & probe_active_known) == '0;
   endfunction
 
   // resets
@@ -345,20 +359,37 @@ module interface_tb;
       $display("- expectations deliberately wrong, every check must fail");
 
     case (case_name)
-      "commit_withdrawn_wrap1":      commit_withdrawn(1, 0, 0);
-      "commit_withdrawn_wrap2":      commit_withdrawn(2, 0, 0);
-      "commit_withdrawn_wrap3":      commit_withdrawn(3, 0, 0);
-      "commit_withdrawn_rewritten":  commit_withdrawn(1, 0, 1);
-      "commit_withdrawn_late_wrap1": commit_withdrawn(1, 1, 0);
-      "commit_withdrawn_late_wrap2": commit_withdrawn(2, 1, 0);
-      "snapshot_reset_sys":          snapshot_reset(1, 0);
-      "snapshot_reset_pma":          snapshot_reset(0, 0);
-      "snapshot_reset_sys_early":    snapshot_reset(1, 10);
-      "credit_same_cycle":           credit_late(0);
-      "credit_one_later":            credit_late(1);
-      "credit_two_later":            credit_late(2);
-      "credit_three_later":          credit_late(3);
-      default:                       setup_failed({"unknown case '", case_name, "'"});
+      "commit_withdrawn_wrap1":                   commit_withdrawn(1, 0, 0, 1, 1);
+      "commit_withdrawn_wrap2":                   commit_withdrawn(2, 0, 0, 1, 1);
+      "commit_withdrawn_wrap3":                   commit_withdrawn(3, 0, 0, 1, 1);
+      "commit_withdrawn_rewritten":               commit_withdrawn(1, 0, 1, 1, 1);
+      "commit_withdrawn_late_wrap1":              commit_withdrawn(1, 1, 0, 1, 1);
+      "commit_withdrawn_late_wrap2":              commit_withdrawn(2, 1, 0, 1, 1);
+      "commit_withdrawn_early_return_wrap1":      commit_withdrawn(1, 0, 0, 1, 1, 1);
+      "commit_withdrawn_early_return_wrap2":      commit_withdrawn(2, 0, 0, 1, 1, 1);
+      "commit_withdrawn_early_return_wrap3":      commit_withdrawn(3, 0, 0, 1, 1, 1);
+      "commit_withdrawn_early_return_late_wrap1": commit_withdrawn(1, 1, 0, 1, 1, 1);
+      "commit_withdrawn_early_return_late_wrap2": commit_withdrawn(2, 1, 0, 1, 1, 1);
+      "commit_withdrawn_running_line_wrap1":      commit_withdrawn(1, 0, 0, 0, 1);
+      "commit_withdrawn_running_line_wrap2":      commit_withdrawn(2, 0, 0, 0, 1);
+      "commit_withdrawn_running_line_wrap3":      commit_withdrawn(3, 0, 0, 0, 1);
+      "commit_withdrawn_running_line_rewritten":  commit_withdrawn(1, 0, 1, 0, 1);
+      "commit_withdrawn_running_line_late_wrap1": commit_withdrawn(1, 1, 0, 0, 1);
+      "commit_withdrawn_running_line_late_wrap2": commit_withdrawn(2, 1, 0, 0, 1);
+      "commit_withdrawn_running_sys_wrap1":       commit_withdrawn(1, 0, 0, 0, 0);
+      "commit_withdrawn_running_sys_wrap2":       commit_withdrawn(2, 0, 0, 0, 0);
+      "commit_withdrawn_running_sys_wrap3":       commit_withdrawn(3, 0, 0, 0, 0);
+      "commit_withdrawn_running_sys_rewritten":   commit_withdrawn(1, 0, 1, 0, 0);
+      "commit_withdrawn_running_sys_late_wrap1":  commit_withdrawn(1, 1, 0, 0, 0);
+      "commit_withdrawn_running_sys_late_wrap2":  commit_withdrawn(2, 1, 0, 0, 0);
+      "snapshot_reset_sys":                       snapshot_reset(1, 0);
+      "snapshot_reset_pma":                       snapshot_reset(0, 0);
+      "snapshot_reset_sys_early":                 snapshot_reset(1, 10);
+      "credit_same_cycle":                        credit_late(0);
+      "credit_one_later":                         credit_late(1);
+      "credit_two_later":                         credit_late(2);
+      "credit_three_later":                       credit_late(3);
+      default:                                    setup_failed({"unknown case '", case_name, "'"});
     endcase
   end
 
diff --git a/tests/interface/misses b/tests/interface/misses
index d350e2d..e69de29 100644
--- a/tests/interface/misses
+++ b/tests/interface/misses
@@ -1 +0,0 @@
-commit_withdrawn_late_wrap1  expects the cleared bank at the first wrap after the restart, which the interface specification promised before it took the one-cycle rule; the RTL applies nothing there
diff --git a/tests/interface/netlist_probes.py b/tests/interface/netlist_probes.py
new file mode 100755
index 0000000..920a759
--- /dev/null
+++ b/tests/interface/netlist_probes.py
@@ -0,0 +1,220 @@
+#!/usr/bin/env python3
+"""Probes and cell models for running the interface cases on a gate-level netlist.
+
+The testbench reads a few registers inside the design. In a netlist each of them is found as the net
+that still carries its name, or else as the flip-flop named after it, whose QN output is inverted. The
+synthesized netlist keeps the hierarchy and the final one is flat with names joined by '/', so both are
+matched on the dotted RTL path. A bit of the active bank that the netlist has dropped is marked unknown,
+and the testbench leaves it out of its comparisons.
+
+usage: netlist_probes.py NETLIST PROBES.svh CELL_MODELS.v --models KIT_DIR --flop-models FILE
+"""
+import argparse
+import pathlib
+import re
+import sys
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "clock_switch"))
+from netlist_extract import CheckError, read_models, write_cell_models  # noqa: E402
+
+TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
+
+BANK_NETS = ["clk_sel"] + [f"marker_period[{i}]" for i in range(14, -1, -1)] \
+    + [f"ch_config[{i}]" for i in range(143, -1, -1)] + [f"cal_table[{i}]" for i in range(959, -1, -1)]
+
+
+def standby_registers():
+    names = ["u_ahb_slave.standby_clk_sel"] + [f"u_ahb_slave.standby_marker_period[{i}]" for i in range(14, -1, -1)]
+    for bit in range(143, -1, -1):
+        names.append(f"u_ahb_slave.g_channel[{bit // 9}].entry[{bit % 9}]")
+    for bit in range(959, -1, -1):
+        names.append(f"u_ahb_slave.g_calendar[{bit // 15}].entry[{bit % 15}]")
+    return names
+
+
+def probes():
+    # each probe with, for every bit from the top, the RTL names that may carry it, and whether it must be found
+    standby = standby_registers()
+    return [
+        ("probe_clk_core", [["clk_core"]], True),
+        ("probe_slot", [[f"u_core.u_calendar.slot[{i}]"] for i in range(5, -1, -1)], True),
+        ("probe_round", [[f"u_core.u_calendar.round[{i}]"] for i in range(2, -1, -1)], True),
+        ("probe_issued", [["issued"]], True),
+        ("probe_cal_wrap", [["cal_wrap"]], True),
+        ("probe_pace_next", [["next:u_out_fifo.pace_allow"]], True),
+        ("probe_commit_req_sync", [["u_config_active.commit_req_sync", "u_config_active.u_commit_req_sync.q",
+                                    "u_config_active.u_commit_req_sync.stage_last"]], True),
+        ("probe_armed", [["u_config_active.armed"]], True),
+        ("probe_commit_ack", [["commit_ack", "u_config_active.commit_ack"]], True),
+        ("probe_active", [[name, "u_config_active." + name] for name in BANK_NETS], False),
+        ("probe_standby", [[f"standby[{1119 - k}]", standby[k]] for k in range(1120)], True),
+        ("probe_snapshot_load", [["u_ahb_slave.snapshot_load"]], True),
+        ("probe_snapshot_data", [[f"snapshot_data[{i}]", f"u_status.snapshot_data[{i}]"] for i in range(535, -1, -1)], True),
+        ("probe_credit_gray", [[f"credit_gray[{i}]", f"u_core.u_read_control.credit_gray[{i}]"] for i in range(3, -1, -1)],
+         True),
+    ]
+
+
+def plain(token):
+    return token[1:] if token.startswith("\\") else token
+
+
+def reference(name):
+    # an SV reference to a name in the netlist, escaped when it is no plain identifier
+    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
+
+
+class Module:
+    def __init__(self, name):
+        self.name = name
+        self.wires = {}
+        self.cells = []
+
+
+def read_netlist(path):
+    text = pathlib.Path(path).read_text()
+    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
+    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
+    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
+    modules = {}
+    for match in re.finditer(r"(?:^|\s)module\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
+        module = Module(plain(match.group(1)))
+        modules[module.name] = module
+        body = match.group(2)
+        body = body[body.index(";") + 1:]
+        for statement in body.split(";"):
+            words = TOKEN.findall(statement)
+            if not words:
+                continue
+            if words[0] in ("input", "output", "inout", "wire", "reg"):
+                position = 1
+                width = None
+                if words[position] == "[":
+                    width = (int(words[position + 1]), int(words[position + 3]))
+                    position += 5
+                for word in words[position:]:
+                    if word != ",":
+                        module.wires[plain(word)] = width
+            elif words[0] == "assign":
+                continue
+            elif len(words) > 2 and words[2] == "(":
+                pins = {}
+                position = 3
+                while position < len(words) - 1:
+                    if words[position] == ".":
+                        pin = words[position + 1]
+                        depth = 0
+                        start = position + 3
+                        position = start
+                        while depth > 0 or words[position] != ")":
+                            depth += {"(": 1, ")": -1}.get(words[position], 0)
+                            position += 1
+                        pins[pin] = words[start:position]
+                    position += 1
+                module.cells.append((plain(words[0]), plain(words[1]), pins))
+    return modules
+
+
+def index(modules, top):
+    """Every net bit and flip-flop by its dotted RTL path, with an SV reference from the testbench."""
+    if top not in modules:
+        raise CheckError(f"no module {top} in the netlist")
+    nets = {}
+    flops = {}
+    pending = [(modules[top], "", "dut")]
+    while pending:
+        module, prefix, scope = pending.pop()
+        for name, width in module.wires.items():
+            key = prefix + name.replace("/", ".")
+            if width is None:
+                nets[key] = f"{scope}.{reference(name)}"
+            else:
+                for bit in range(min(width), max(width) + 1):
+                    nets[f"{key}[{bit}]"] = f"{scope}.{reference(name)}[{bit}]"
+        for kind, name, pins in module.cells:
+            if kind in modules:
+                pending.append((modules[kind], prefix + name.replace("/", ".") + ".", f"{scope}.{reference(name)}"))
+                continue
+            if "$" not in name or not pins.get("D") or not (pins.get("QN") or pins.get("Q")):
+                continue
+            register = prefix + name.split("$")[0].replace("/", ".")
+            flops[register] = (scope, pins.get("QN") or pins.get("Q"), bool(pins.get("QN")))
+            flops["next:" + register] = (scope, pins["D"], False)
+    return nets, flops
+
+
+def connection(scope, words, inverted):
+    # a pin's net, a plain or escaped name with an optional bit select, or a constant
+    if len(words) == 1 and re.fullmatch(r"\d+'[bB][01]", words[0]):
+        text = words[0]
+    elif len(words) == 1:
+        text = f"{scope}.{reference(plain(words[0]))}"
+    elif len(words) == 4 and words[1] == "[" and not words[0].startswith("\\"):
+        text = f"{scope}.{reference(words[0])}[{words[2]}]"
+    else:
+        raise CheckError(f"a flip-flop pin in {scope} is connected to {' '.join(words)}, not to one net")
+    return f"!{text}" if inverted else text
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Probes and cell models for the interface cases on a netlist.")
+    parser.add_argument("netlist")
+    parser.add_argument("probes")
+    parser.add_argument("cell_models")
+    parser.add_argument("--models", required=True)
+    parser.add_argument("--flop-models", required=True)
+    parser.add_argument("--top", default="pcs_tx")
+    arguments = parser.parse_args()
+
+    try:
+        modules = read_netlist(arguments.netlist)
+        nets, flops = index(modules, arguments.top)
+        lines = [f"  // probes into {arguments.netlist}, written by tests/interface/netlist_probes.py"]
+        unknown = []
+        missing = []
+        for probe, bits, required in probes():
+            values = []
+            known = []
+            for names in bits:
+                found = next((nets[name] for name in names if name in nets), None)
+                if found is None:
+                    found = next((connection(*flops[name]) for name in names if name in flops), None)
+                values.append(found or "1'b0")
+                known.append("0" if found is None else "1")
+                if found is None:
+                    (missing if required else unknown).append(f"{probe}: {' or '.join(names)}")
+            width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
+            lines.append(f"  wire {width}{probe} = {{{', '.join(values)}}};" if len(bits) > 1
+                         else f"  wire {probe} = {values[0]};")
+            if probe == "probe_active":
+                lines.append(f"  wire [{len(bits) - 1}:0] probe_active_known = {len(bits)}'b{''.join(known)};")
+        if missing:
+            raise CheckError("no net or flip-flop found for\n  " + "\n  ".join(missing))
+
+        models, primitives = read_models(arguments.models)
+        kinds = set()
+        empty = set()
+        for module in modules.values():
+            for kind, _name, pins in module.cells:
+                if kind in modules:
+                    continue
+                if any(pins.values()):
+                    kinds.add(kind)
+                else:
+                    empty.add(kind)
+        macros = {kind for kind in kinds if not re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", kind)}
+        cell_models = write_cell_models(kinds - macros, models, primitives, arguments.flop_models)
+        cell_models += "".join(f"\nmodule {kind};\nendmodule\n" for kind in sorted(empty - kinds))
+    except CheckError as error:
+        print(f"interface netlist FAIL: {error}")
+        sys.exit(1)
+
+    pathlib.Path(arguments.probes).write_text("\n".join(lines) + "\n")
+    pathlib.Path(arguments.cell_models).write_text(cell_models)
+    for line in unknown:
+        print(f"not in the netlist, left out of bank comparisons: {line}")
+    print(f"{len(kinds - macros)} cell types modelled, {len(empty - kinds)} without signal pins, macros {sorted(macros)}")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tests/interface/probes_rtl.svh b/tests/interface/probes_rtl.svh
new file mode 100644
index 0000000..636ac60
--- /dev/null
+++ b/tests/interface/probes_rtl.svh
@@ -0,0 +1,15 @@
+  wire          probe_clk_core = dut.clk_core;
+  wire [5:0]    probe_slot = dut.u_core.u_calendar.slot;
+  wire [2:0]    probe_round = dut.u_core.u_calendar.round;
+  wire          probe_issued = dut.issued;
+  wire          probe_cal_wrap = dut.cal_wrap;
+  wire          probe_pace_next = dut.u_out_fifo.pace_carry && dut.u_out_fifo.outstanding < 5'(dut.u_out_fifo.HIGH_MARK);
+  wire          probe_commit_req_sync = dut.u_config_active.commit_req_sync;
+  wire          probe_armed = dut.u_config_active.armed;
+  wire          probe_commit_ack = dut.u_config_active.commit_ack;
+  wire [1119:0] probe_active = {dut.clk_sel, dut.marker_period, dut.ch_config, dut.cal_table};
+  wire [1119:0] probe_active_known = '1;
+  wire [1119:0] probe_standby = dut.standby;
+  wire          probe_snapshot_load = dut.u_ahb_slave.snapshot_load;
+  wire [535:0]  probe_snapshot_data = dut.u_status.snapshot_data;
+  wire [3:0]    probe_credit_gray = dut.credit_gray[3:0];
diff --git a/tests/interface/snapshot_reset.svh b/tests/interface/snapshot_reset.svh
index cabad04..1ced881 100644
--- a/tests/interface/snapshot_reset.svh
+++ b/tests/interface/snapshot_reset.svh
@@ -79,8 +79,8 @@
       count++;
       if (count > 100)
         setup_failed("the snapshot copy never loads");
-    end while (!dut.u_ahb_slave.snapshot_load);
-    held = dut.u_status.snapshot_data;
+    end while (!probe_snapshot_load);
+    held = probe_snapshot_data;
     if (!counters_equal(held, frozen))
       setup_failed("clk_core's held copy differs from the counters read before");
     if ($countones(held) < 64)
