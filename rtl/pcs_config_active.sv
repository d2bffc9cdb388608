module pcs_config_active (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1119:0] standby,
  input  logic          commit_req,
  output logic          commit_ack,
  input  logic          cal_wrap,
  output logic          clk_sel,
  output logic [14:0]   marker_period,
  output logic [143:0]  ch_config,
  output logic [959:0]  cal_table,
  output logic [15:0]   ch_reconfig
);

  localparam logic [14:0] PERIOD_RESET = 15'd16384;

  logic [143:0] standby_ch_config;

  assign standby_ch_config = standby[1103:960];

  // commit request synchronizer
  logic commit_req_sync;

  pcs_sync u_commit_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  // reconfiguration mask
  // The channels that a commit changes are found one cycle after the request
  // is seen, while the standby bank is held, and are kept in clk_core flops
  // so that ch_reconfig can pulse in the cal_wrap cycle itself.
  logic        armed;
  logic        capture;
  logic        apply;
  logic        mask_clk;
  logic [15:0] changed;
  logic [15:0] changed_next;

  assign capture = commit_req_sync && !commit_ack && !armed;
  assign apply = cal_wrap && armed && commit_req_sync && !commit_ack;

  for (genvar c = 0; c < 16; c++) begin : g_changed
    assign changed_next[c] = standby_ch_config[9*c +: 9] != ch_config[9*c +: 9];
  end

  pcs_clock_gate u_mask_gate (
    .enable      (capture),
    .test_enable (scan_en),
    .clk         (clk),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= '0;
    end else begin
      changed <= changed_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (apply || !commit_req_sync) begin
        armed <= 1'b0;
      end else if (capture) begin
        armed <= 1'b1;
      end
      if (apply) begin
        commit_ack <= 1'b1;
      end else if (!commit_req_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  assign ch_reconfig = apply ? changed : 16'b0;

  // active bank
  logic bank_clk;

  pcs_clock_gate u_bank_gate (
    .enable      (apply),
    .test_enable (scan_en),
    .clk         (clk),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sel <= 1'b0;
      marker_period <= PERIOD_RESET;
      ch_config <= '0;
      cal_table <= '0;
    end else begin
      {clk_sel, marker_period, ch_config, cal_table} <= standby;
    end
  end

  // handshake checks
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

  ack_rise_on_request: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(commit_ack && !$past(commit_ack) && !($past(commit_req_sync) && $past(cal_wrap))));

  ack_fall_on_release: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(!commit_ack && $past(commit_ack) && $past(commit_req_sync)));

  bank_loads_on_apply: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !({clk_sel, marker_period, ch_config, cal_table} != $past({clk_sel, marker_period, ch_config, cal_table})
      && !$past(apply)));

  reconfig_on_wrap: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(ch_reconfig != 16'b0 && !cal_wrap));
  // verilator lint_on SYNCASYNCNET

endmodule
