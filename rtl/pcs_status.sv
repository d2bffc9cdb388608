module pcs_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         underrun_valid,
  input  logic [3:0]   underrun_channel,
  input  logic         parity_valid,
  input  logic [3:0]   parity_channel,
  input  logic         overflow_event,
  input  logic [3:0]   fifo_level,
  input  logic         snapshot_req,
  output logic         snapshot_ack,
  output logic [535:0] snapshot_data,
  output logic [3:0]   underrun_gray,
  output logic [3:0]   parity_gray,
  output logic [3:0]   overflow_gray
);

  function automatic logic [15:0] saturating_increment(logic [15:0] value);
    return value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  function automatic logic [3:0] binary_to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // event registers
  logic       underrun_event;
  logic [3:0] underrun_index;
  logic       parity_event;
  logic [3:0] parity_index;
  logic       overflow_seen;
  logic       level_valid;
  logic [3:0] level_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_event <= 1'b0;
      underrun_index <= '0;
      parity_event <= 1'b0;
      parity_index <= '0;
      overflow_seen <= 1'b0;
      level_valid <= 1'b0;
      level_sample <= '0;
    end else begin
      underrun_event <= underrun_valid;
      underrun_index <= underrun_channel;
      parity_event <= parity_valid;
      parity_index <= parity_channel;
      overflow_seen <= overflow_event;
      level_valid <= 1'b1;
      level_sample <= fifo_level;
    end
  end

  // per-channel counters
  // At most one event of each kind arrives a cycle, so each kind shares one
  // incrementer behind a channel mux.
  logic [15:0][15:0] underrun_count;
  logic [15:0][15:0] parity_count;
  logic [15:0]       overflow_count;
  logic [15:0]       underrun_next;
  logic [15:0]       parity_next;

  assign underrun_next = saturating_increment(underrun_count[underrun_index]);
  assign parity_next = saturating_increment(parity_count[parity_index]);

  for (genvar c = 0; c < 16; c++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        underrun_count[c] <= '0;
        parity_count[c] <= '0;
      end else begin
        if (underrun_event && underrun_index == c) begin
          underrun_count[c] <= underrun_next;
        end
        if (parity_event && parity_index == c) begin
          parity_count[c] <= parity_next;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (overflow_seen) begin
      overflow_count <= saturating_increment(overflow_count);
    end
  end

  // snapshot handshake
  logic snapshot_req_sync;
  logic snapshot_load;

  pcs_sync u_snapshot_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_sync)
  );

  assign snapshot_load = snapshot_req_sync && !snapshot_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_sync;
    end
  end

  // fill range since the last snapshot
  logic [3:0] fill_lowest;
  logic [3:0] fill_highest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_lowest <= 4'hF;
      fill_highest <= 4'h0;
    end else if (snapshot_load) begin
      fill_lowest <= level_sample;
      fill_highest <= level_sample;
    end else if (level_valid) begin
      if (level_sample < fill_lowest) begin
        fill_lowest <= level_sample;
      end
      if (level_sample > fill_highest) begin
        fill_highest <= level_sample;
      end
    end
  end

  // held copy
  logic snapshot_clk;

  pcs_clock_gate u_snapshot_gate (
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .clk         (clk),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_data <= '0;
    end else begin
      snapshot_data <= {fill_highest, fill_lowest, overflow_count, parity_count, underrun_count};
    end
  end

  // event counters for the interrupt causes
  logic [3:0] underrun_steps;
  logic [3:0] parity_steps;
  logic [3:0] overflow_steps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_steps <= '0;
      parity_steps <= '0;
      overflow_steps <= '0;
      underrun_gray <= '0;
      parity_gray <= '0;
      overflow_gray <= '0;
    end else begin
      if (underrun_event) begin
        underrun_steps <= underrun_steps + 4'd1;
        underrun_gray <= binary_to_gray(underrun_steps + 4'd1);
      end
      if (parity_event) begin
        parity_steps <= parity_steps + 4'd1;
        parity_gray <= binary_to_gray(parity_steps + 4'd1);
      end
      if (overflow_seen) begin
        overflow_steps <= overflow_steps + 4'd1;
        overflow_gray <= binary_to_gray(overflow_steps + 4'd1);
      end
    end
  end

  // handshake and crossing checks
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
    !(snapshot_ack && !$past(snapshot_ack) && !$past(snapshot_req_sync)));

  ack_fall_on_release: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(!snapshot_ack && $past(snapshot_ack) && $past(snapshot_req_sync)));

  held_copy_stable: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(snapshot_data != $past(snapshot_data) && !(snapshot_ack && !$past(snapshot_ack))));

  underrun_gray_step: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $countones(underrun_gray ^ $past(underrun_gray)) <= 1);

  parity_gray_step: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $countones(parity_gray ^ $past(parity_gray)) <= 1);

  overflow_gray_step: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $countones(overflow_gray ^ $past(overflow_gray)) <= 1);
  // verilator lint_on SYNCASYNCNET

endmodule
