module pcs_ahb_slave (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  // htrans[0] and the write data above the widest register field are not needed
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq,
  output logic [1119:0] standby,
  output logic          commit_req,
  input  logic          commit_ack,
  output logic          snapshot_req,
  input  logic          snapshot_ack,
  input  logic [535:0]  snapshot_data,
  input  logic [3:0]    underrun_gray,
  input  logic [3:0]    parity_gray,
  input  logic [3:0]    overflow_gray,
  input  logic          pma_selected,
  input  logic          switch_pending,
  input  logic          dp_ready,
  output logic          parity_inject
);

  localparam logic [9:0] WORD_CTRL          = 10'h000;
  localparam logic [9:0] WORD_MARKER_PERIOD = 10'h001;
  localparam logic [9:0] WORD_COMMIT        = 10'h002;
  localparam logic [9:0] WORD_SNAPSHOT      = 10'h003;
  localparam logic [9:0] WORD_STATUS        = 10'h004;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h005;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h006;
  localparam logic [9:0] WORD_INJECT        = 10'h007;
  localparam logic [9:0] WORD_OVERFLOW      = 10'h0A0;
  localparam logic [9:0] WORD_FIFO_FILL     = 10'h0A1;

  localparam logic [14:0] PERIOD_MIN = 15'd8;
  localparam logic [14:0] PERIOD_MAX = 15'd16384;

  function automatic logic [14:0] clamp_period(logic [14:0] value);
    if (value < PERIOD_MIN) begin
      return PERIOD_MIN;
    end else if (value > PERIOD_MAX) begin
      return PERIOD_MAX;
    end
    return value;
  endfunction

  // delayed standby clear
  // reset_active is set by ahb_hresetn and falls on the first edge after its
  // release. reset_delay counts edges from the first one that saw it, and the
  // bank is cleared on the third, once the datapath can no longer see the
  // withdrawn commit request. reset_delay has no reset because it must count
  // during ahb_hresetn. An assertion close to an edge only moves the clear one
  // edge later.
  logic       reset_active;
  logic [3:0] reset_delay;
  logic       clear_standby;
  logic       clear_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_active <= 1'b1;
    end else begin
      reset_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[2:0], reset_active};
  end

  assign clear_standby = reset_delay[2] && (!reset_delay[3] || reset_active);
  assign clear_pending = (reset_active && !reset_delay[0])
                      || (reset_delay[0] && !reset_delay[1])
                      || (reset_delay[1] && !reset_delay[2])
                      || (reset_delay[2] && !reset_delay[3]);

  // address phase decode
  logic access;
  logic access_in_map;
  logic access_legal;
  logic access_standby;

  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign access_in_map = ahb_haddr[11:5] == 7'h00
                      || ahb_haddr[11:6] == 6'h01
                      || ahb_haddr[11:8] == 4'h1
                      || ahb_haddr[11:7] == 5'h04
                      || ahb_haddr[11:3] == 9'h050;
  assign access_legal = access_in_map && ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign access_standby = ahb_haddr[11:3] == 9'h000
                       || ahb_haddr[11:6] == 6'h01
                       || ahb_haddr[11:8] == 4'h1;

  // address phase registers
  logic       data_valid;
  logic       data_write;
  logic       data_read;
  logic       data_illegal;
  logic       data_standby;
  logic [9:0] data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_illegal <= 1'b0;
      data_standby <= 1'b0;
      data_word <= '0;
    end else if (ahb_hready) begin
      data_valid <= access;
      data_write <= access && ahb_hwrite;
      data_read <= access && !ahb_hwrite && access_legal;
      data_illegal <= !access_legal;
      data_standby <= access_standby;
      data_word <= ahb_haddr[11:2];
    end
  end

  // data phase response
  logic commit_busy;
  logic hold;
  logic error_first;
  logic error_second;
  logic write_enable;

  assign hold = data_valid && clear_pending;
  assign error_first = data_valid && !hold && !error_second
                    && (data_illegal || data_write && data_standby && commit_busy);
  assign write_enable = data_write && !hold && !error_first && !error_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !hold && !error_first;
  assign ahb_hresp = error_first || error_second;

  // write strobes
  logic write_ctrl;
  logic write_marker_period;
  logic write_commit;
  logic write_snapshot;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_inject;
  logic write_channel;
  logic write_calendar;

  assign write_ctrl = write_enable && data_word == WORD_CTRL;
  assign write_marker_period = write_enable && data_word == WORD_MARKER_PERIOD;
  assign write_commit = write_enable && data_word == WORD_COMMIT;
  assign write_snapshot = write_enable && data_word == WORD_SNAPSHOT;
  assign write_irq_status = write_enable && data_word == WORD_IRQ_STATUS;
  assign write_irq_enable = write_enable && data_word == WORD_IRQ_ENABLE;
  assign write_inject = write_enable && data_word == WORD_INJECT;
  assign write_channel = write_enable && data_word[9:4] == 6'h01;
  assign write_calendar = write_enable && data_word[9:6] == 4'h1;

  // standby control and marker period
  logic        standby_clk_sel;
  logic [14:0] standby_marker_period;

  always_ff @(posedge clk) begin
    if (clear_standby) begin
      standby_clk_sel <= 1'b0;
      standby_marker_period <= PERIOD_MAX;
    end else begin
      if (write_ctrl) begin
        standby_clk_sel <= ahb_hwdata[0];
      end
      if (write_marker_period) begin
        standby_marker_period <= clamp_period(ahb_hwdata[14:0]);
      end
    end
  end

  // standby channel registers
  logic [143:0] standby_ch_config;

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic       load;
    logic       gated_clk;
    logic [8:0] entry;

    assign load = clear_standby || write_channel && data_word[3:0] == c;

    pcs_clock_gate u_gate (
      .enable      (load),
      .test_enable (scan_en),
      .clk         (clk),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (clear_standby) begin
        entry <= '0;
      end else begin
        entry <= {ahb_hwdata[13:8], ahb_hwdata[2:0]};
      end
    end

    assign standby_ch_config[9*c +: 9] = entry;
  end

  // standby calendar registers
  logic [959:0] standby_cal_table;

  for (genvar s = 0; s < 64; s++) begin : g_calendar
    logic        load;
    logic        gated_clk;
    logic [14:0] entry;

    assign load = clear_standby || write_calendar && data_word[5:0] == s;

    pcs_clock_gate u_gate (
      .enable      (load),
      .test_enable (scan_en),
      .clk         (clk),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (clear_standby) begin
        entry <= '0;
      end else begin
        entry <= {ahb_hwdata[20:16], ahb_hwdata[12:8], ahb_hwdata[4:0]};
      end
    end

    assign standby_cal_table[15*s +: 15] = entry;
  end

  assign standby = {standby_clk_sel, standby_marker_period, standby_ch_config, standby_cal_table};

  // acknowledge synchronizers
  // These keep their state through ahb_hresetn, so that a request withdrawn
  // by the reset is not raised again while the datapath still acknowledges it.
  logic commit_ack_sync;
  logic snapshot_ack_sync;

  pcs_sync u_commit_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  pcs_sync u_snapshot_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // commit request
  // A standby write gets ERROR from the request until its handshake ends.
  // After ahb_hresetn the tail of a withdrawn request still blocks a new
  // request, but not standby writes, because the datapath cannot copy the
  // bank while it acknowledges.
  logic commit_pending;
  logic commit_active;
  logic commit_done;

  assign commit_pending = commit_req || commit_ack_sync;
  assign commit_busy = commit_req || commit_active;
  assign commit_done = commit_active && !commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      commit_active <= 1'b0;
    end else begin
      if (commit_req && commit_ack_sync) begin
        commit_req <= 1'b0;
      end else if (write_commit && ahb_hwdata[0] && !commit_pending) begin
        commit_req <= 1'b1;
      end
      if (commit_req) begin
        commit_active <= 1'b1;
      end else if (!commit_ack_sync) begin
        commit_active <= 1'b0;
      end
    end
  end

  // snapshot request
  logic snapshot_pending;
  logic snapshot_active;
  logic snapshot_done;
  logic snapshot_load;

  assign snapshot_pending = snapshot_req || snapshot_ack_sync;
  assign snapshot_done = snapshot_active && !snapshot_pending;
  assign snapshot_load = snapshot_req && snapshot_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_req <= 1'b0;
      snapshot_active <= 1'b0;
    end else begin
      if (snapshot_load) begin
        snapshot_req <= 1'b0;
      end else if (write_snapshot && ahb_hwdata[0] && !snapshot_pending) begin
        snapshot_req <= 1'b1;
      end
      if (snapshot_req) begin
        snapshot_active <= 1'b1;
      end else if (!snapshot_ack_sync) begin
        snapshot_active <= 1'b0;
      end
    end
  end

  // snapshot copy
  // The held copy in clk_core is stable from before its acknowledge rises
  // until the next request, so it is loaded here without synchronizers.
  logic         snapshot_clk;
  logic [535:0] snapshot_copy;

  pcs_clock_gate u_snapshot_gate (
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .clk         (clk),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_copy <= '0;
    end else begin
      snapshot_copy <= snapshot_data;
    end
  end

  // event counter synchronizers
  // Like the acknowledges, these and their previous values are not reset, so
  // that ahb_hresetn does not show up as a counter step.
  logic [11:0] event_gray;
  logic [11:0] event_sync;
  logic [11:0] event_seen;

  assign event_gray = {overflow_gray, parity_gray, underrun_gray};

  for (genvar i = 0; i < 12; i++) begin : g_event_sync
    pcs_sync u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (event_gray[i]),
      .q     (event_sync[i])
    );
  end

  always_ff @(posedge clk) begin
    event_seen <= event_sync;
  end

  // status synchronizers
  logic [2:0] status_raw;
  logic [2:0] status_sync;
  logic       switch_seen;

  assign status_raw = {dp_ready, switch_pending, pma_selected};

  for (genvar i = 0; i < 3; i++) begin : g_status_sync
    pcs_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (status_raw[i]),
      .q     (status_sync[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_seen <= 1'b0;
    end else begin
      switch_seen <= status_sync[1];
    end
  end

  // interrupt causes
  // A cause that arrives with a write-one-to-clear of the same bit stays set.
  logic [5:0] irq_cause;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_clear;

  assign irq_cause[0] = commit_done;
  assign irq_cause[1] = snapshot_done;
  assign irq_cause[2] = event_sync[3:0] != event_seen[3:0];
  assign irq_cause[3] = event_sync[7:4] != event_seen[7:4];
  assign irq_cause[4] = event_sync[11:8] != event_seen[11:8];
  assign irq_cause[5] = switch_seen && !status_sync[1];
  assign irq_clear = write_irq_status ? ahb_hwdata[5:0] : 6'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      ahb_irq <= 1'b0;
      parity_inject <= 1'b0;
    end else begin
      irq_status <= irq_status & ~irq_clear | irq_cause;
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[5:0];
      end
      ahb_irq <= |(irq_status & irq_enable);
      if (write_inject) begin
        parity_inject <= ahb_hwdata[0];
      end
    end
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (data_word[9:4] == 6'h01) begin
      read_value[13:8] = standby_ch_config[9*data_word[3:0] + 3 +: 6];
      read_value[2:0] = standby_ch_config[9*data_word[3:0] +: 3];
    end else if (data_word[9:6] == 4'h1) begin
      read_value[20:16] = standby_cal_table[15*data_word[5:0] + 10 +: 5];
      read_value[12:8] = standby_cal_table[15*data_word[5:0] + 5 +: 5];
      read_value[4:0] = standby_cal_table[15*data_word[5:0] +: 5];
    end else if (data_word[9:5] == 5'h04) begin
      read_value[15:0] = snapshot_copy[16*data_word[4:0] +: 16];
    end else begin
      case (data_word)
        WORD_CTRL:          read_value[0] = standby_clk_sel;
        WORD_MARKER_PERIOD: read_value[14:0] = standby_marker_period;
        WORD_COMMIT:        read_value[0] = commit_pending;
        WORD_SNAPSHOT:      read_value[0] = snapshot_pending;
        WORD_STATUS:        read_value[2:0] = status_sync;
        WORD_IRQ_STATUS:    read_value[5:0] = irq_status;
        WORD_IRQ_ENABLE:    read_value[5:0] = irq_enable;
        WORD_INJECT:        read_value[0] = parity_inject;
        WORD_OVERFLOW:      read_value[15:0] = snapshot_copy[527:512];
        WORD_FIFO_FILL:     read_value[11:0] = {snapshot_copy[535:532], 4'b0, snapshot_copy[531:528]};
        default:            read_value = '0;
      endcase
    end
  end

  assign ahb_hrdata = data_read ? read_value : '0;

  // handshake and response checks
  // verilator lint_off SYNCASYNCNET
  // The registers hold any value before reset has acted, so the checks start at
  // the first clock edge that sees rst_n low.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  commit_rise_without_ack: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(commit_req && !$past(commit_req) && $past(commit_ack_sync)));

  commit_fall_on_ack: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(!commit_req && $past(commit_req) && !$past(commit_ack_sync)));

  snapshot_rise_without_ack: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(snapshot_req && !$past(snapshot_req) && $past(snapshot_ack_sync)));

  snapshot_fall_on_ack: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(!snapshot_req && $past(snapshot_req) && !$past(snapshot_ack_sync)));

  standby_stable_in_commit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(standby != $past(standby) && $past(commit_busy) && !$past(clear_standby)));

  error_two_cycles: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(ahb_hresp && ahb_hreadyout && !$past(ahb_hresp)));
  // verilator lint_on SYNCASYNCNET

endmodule
