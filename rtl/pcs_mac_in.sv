module pcs_mac_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mac_valid,
  input  logic [3:0]   mac_channel,
  input  logic [255:0] mac_data,
  input  logic [31:0]  mac_ctrl,
  input  logic         parity_inject,
  input  logic         dp_ready,
  output logic [15:0]  mac_credit,
  output logic         mac_ready,
  output logic         buf_we,
  output logic [6:0]   buf_waddr,
  output logic [319:0] buf_wdata,
  output logic [127:0] idle_flags,
  output logic [63:0]  wr_ptr_gray,
  input  logic [63:0]  credit_gray
);

  function automatic logic [3:0] binary_to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // W0 port registers
  logic         valid_w0;
  logic         ready_w0;
  logic [3:0]   channel_w0;
  logic [255:0] data_w0;
  logic [31:0]  ctrl_w0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_w0 <= 1'b0;
      ready_w0 <= 1'b0;
      channel_w0 <= '0;
    end else begin
      valid_w0 <= mac_valid;
      ready_w0 <= mac_ready;
      channel_w0 <= mac_channel;
    end
  end

  always_ff @(posedge clk) begin
    data_w0 <= mac_data;
    ctrl_w0 <= mac_ctrl;
  end

  // word parity and idle check
  logic [3:0] word_parity;
  logic [3:0] word_idle;
  logic       entry_idle;

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign word_parity[k] = ^{ctrl_w0[8*k +: 8], data_w0[64*k +: 64]};
    assign word_idle[k] = ctrl_w0[8*k +: 8] == 8'hFF && data_w0[64*k +: 64] == {8{8'h07}};
    assign buf_wdata[72*k +: 72] = {ctrl_w0[8*k +: 8], data_w0[64*k +: 64]};
  end

  assign buf_wdata[291:288] = word_parity ^ {3'b000, parity_inject};
  assign buf_wdata[319:292] = '0;

  // An entry written with inverted parity is never flagged idle, so that it
  // is read and counted rather than removed by idle deletion.
  assign entry_idle = &word_idle && !parity_inject;

  // credit pointer synchronizers
  logic [63:0] credit_gray_sync;

  for (genvar i = 0; i < 64; i++) begin : g_credit_sync
    pcs_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (credit_gray[i]),
      .q     (credit_gray_sync[i])
    );
  end

  logic [15:0][3:0] credit_pointer;

  for (genvar c = 0; c < 16; c++) begin : g_credit_pointer
    assign credit_pointer[c] = gray_to_binary(credit_gray_sync[4*c +: 4]);
  end

  // entry acceptance
  logic [15:0][3:0] write_pointer;
  logic [3:0]       channel_write_pointer;
  logic [3:0]       channel_credit_pointer;
  logic [3:0]       channel_outstanding;
  logic             accept;

  assign channel_write_pointer = write_pointer[channel_w0];
  assign channel_credit_pointer = credit_pointer[channel_w0];
  assign channel_outstanding = channel_write_pointer - channel_credit_pointer;
  assign accept = valid_w0 && ready_w0 && channel_outstanding != 4'd8;

  assign buf_we = accept;
  assign buf_waddr = {channel_w0, channel_write_pointer[2:0]};

  // W1 write pointers
  for (genvar c = 0; c < 16; c++) begin : g_write_pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[c] <= '0;
        wr_ptr_gray[4*c +: 4] <= '0;
      end else if (accept && channel_w0 == c) begin
        write_pointer[c] <= write_pointer[c] + 4'd1;
        wr_ptr_gray[4*c +: 4] <= binary_to_gray(write_pointer[c] + 4'd1);
      end
    end
  end

  // W1 idle flags
  for (genvar e = 0; e < 128; e++) begin : g_idle_flag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        idle_flags[e] <= 1'b0;
      end else if (accept && buf_waddr == e) begin
        idle_flags[e] <= entry_idle;
      end
    end
  end

  // credit return
  // The returned pointer follows the synchronized credit pointer one step a
  // cycle, so a sample that has moved by two steps still gives two pulses.
  // It never passes the write pointer, so the MAC never holds more than eight
  // credits for a channel, even when a one-sided reset of clk_core clears the
  // credit pointer.
  logic [15:0][3:0] returned_pointer;
  logic [15:0]      credit_step;

  for (genvar c = 0; c < 16; c++) begin : g_credit_return
    logic [3:0] credit_ahead;
    logic [3:0] returned_outstanding;

    assign credit_ahead = credit_pointer[c] - returned_pointer[c];
    assign returned_outstanding = write_pointer[c] - returned_pointer[c];
    assign credit_step[c] = credit_ahead != 4'd0 && credit_ahead <= returned_outstanding;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        returned_pointer[c] <= '0;
      end else if (credit_step[c]) begin
        returned_pointer[c] <= returned_pointer[c] + 4'd1;
      end
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_credit <= '0;
      mac_ready <= 1'b0;
    end else begin
      mac_credit <= credit_step;
      mac_ready <= dp_ready;
    end
  end

  // crossing checks
  // clk_core is never faster than clk_sys, so the core's credit pointer moves
  // at most one step in a clk_sys cycle. Skew across the crossing, bounded by
  // its max_delay of one clk_sys period, can still put two of its steps into
  // one sample, so two steps are allowed. A one-sided rst_pma_n can clear the
  // core's pointer a cycle or two before this domain's reset arrives through
  // its synchronizer, so a sample is judged two cycles late and only when no
  // reset has come since. The check samples rst_n, which lint would report as
  // a synchronous use of the asynchronous reset.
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

  for (genvar c = 0; c < 16; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      $countones(wr_ptr_gray[4*c +: 4] ^ $past(wr_ptr_gray[4*c +: 4])) <= 1);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !($past(rst_n, 2) && $past(rst_n))
      || (4'($past(credit_pointer[c], 2) - $past(credit_pointer[c], 3)) <= 4'd2
          && 4'($past(write_pointer[c], 2) - $past(credit_pointer[c], 2)) <= 4'd8));
  end
  // verilator lint_on SYNCASYNCNET

endmodule
