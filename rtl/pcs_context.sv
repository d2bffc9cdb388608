module pcs_context (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     ch_reconfig,
  input  logic [14:0]     marker_period,
  output logic [15:0]     generation,
  input  logic [6:1]      stage_served,
  input  logic [6:1][3:0] stage_channel,
  input  logic [6:1]      stage_generation,
  input  logic [1:0]      c2_type,
  input  logic            c2_delete,
  output logic            c2_marker,
  output logic            c2_data_slot,
  output logic            c2_deletable,
  output logic [4:0]      c2_lane_pointer,
  output logic            c2_initial,
  output logic            c4_in_packet,
  input  logic            c4_in_packet_next,
  output logic [57:0]     c5_state,
  input  logic [57:0]     c5_state_next
);

  // context word: state 57:0, marker count 71:58, lane pointer 76:72,
  // debt 80:77, in-packet 81, count nonzero 82, debt owed 83, 91:84 unused
  // and written as zero
  // The C2 fields travel together as lane fields {debt owed, count nonzero,
  // debt, lane pointer, marker count}. The two flags repeat what the count
  // and the debt say, so that the marker and deletion decisions need no
  // compare after the macro output. Both are zero in the initial context.
  localparam int LANE_FIELDS = 25;

  logic        write_enable;
  logic [91:0] write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [91:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  // per-slot results, indexed by the stage that holds them
  logic [6:3][LANE_FIELDS-1:0] lane_result;
  logic [8:5]                  in_packet_result;
  logic [9:6][57:0]            state_result;

  // generation and context-valid bits
  // Each channel keeps a valid bit for either generation value. A commit
  // clears only the new generation's bit, because the slot that issued in
  // the wrap cycle still reads the macro at C1 for the old generation.
  logic [15:0][1:0] context_valid;

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic written;

    assign written = write_enable && stage_channel[6] == c;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        generation[c] <= 1'b0;
      end else if (ch_reconfig[c]) begin
        generation[c] <= ~generation[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_valid[c] <= '0;
      end else begin
        if (written) begin
          context_valid[c][generation[c]] <= 1'b1;
          context_valid[c][!generation[c]] <= 1'b0;
        end
        if (ch_reconfig[c]) begin
          context_valid[c][!generation[c]] <= 1'b0;
        end
      end
    end
  end

  // context macros
  pcs_context_ram u_ram (
    .clk   (clk),
    .we    (write_enable),
    .waddr (stage_channel[6]),
    .wdata (write_data),
    .re    (stage_served[1]),
    .raddr (stage_channel[1]),
    .rdata (read_data)
  );

  // C1 newest older slot of the same channel and generation
  // Slot distance d is the slot in stage 1+d. Only distances 1 to 5 can be
  // missing from the macro read, since distance 6 wrote back in the cycle
  // before this read.
  logic [5:1] match;
  logic [5:1] newest;
  logic [LANE_FIELDS-1:0] lane_candidate;

  for (genvar d = 1; d <= 5; d++) begin : g_match
    assign match[d] = stage_served[1]
                   && stage_served[1+d]
                   && stage_channel[1+d] == stage_channel[1]
                   && stage_generation[1+d] == stage_generation[1];
  end

  assign newest = match & (~match + 5'd1);

  always_comb begin
    lane_candidate = '0;
    for (int d = 2; d <= 5; d++) begin
      lane_candidate |= lane_result[1+d] & {LANE_FIELDS{newest[d]}};
    end
  end

  logic [1:0]             read_valid;
  logic [5:1]             c2_distance;
  logic                   c2_context_valid;
  logic                   c2_from_macro;
  logic [LANE_FIELDS-1:0] c2_lane_candidate;

  assign read_valid = context_valid[stage_channel[1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_distance <= '0;
      c2_context_valid <= 1'b0;
      c2_from_macro <= 1'b0;
    end else begin
      c2_distance <= newest;
      c2_context_valid <= read_valid[stage_generation[1]];
      c2_from_macro <= match == 5'd0 && read_valid[stage_generation[1]];
    end
  end

  always_ff @(posedge clk) begin
    c2_lane_candidate <= lane_candidate;
  end

  // marker period minus one, delayed to line up with the slot that took
  // the period at C0
  logic [13:0] marker_last_c1;
  logic [13:0] marker_last_c2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_last_c1 <= '1;
      marker_last_c2 <= '1;
    end else begin
      marker_last_c1 <= 14'(marker_period - 15'd1);
      marker_last_c2 <= marker_last_c1;
    end
  end

  // C2 lane fields loop
  // The macro output arrives last, so it passes a single select. The
  // forwarded candidate is zero when no older slot is in flight, which also
  // gives the initial context.
  logic [LANE_FIELDS-1:0] lane_read;
  logic [LANE_FIELDS-1:0] lane_forwarded;
  logic [LANE_FIELDS-1:0] lane_current;
  logic [13:0]            marker_count;
  logic [4:0]             lane_pointer;
  logic [3:0]             debt;
  logic                   count_nonzero;
  logic                   debt_owed;
  logic                   multi_lane;
  logic                   round_end;
  logic                   count_at_last;
  logic [13:0]            marker_count_next;
  logic [4:0]             lane_pointer_next;
  logic [3:0]             debt_next;
  logic                   count_nonzero_next;
  logic                   debt_owed_next;

  assign lane_read = {read_data[83:82], read_data[80:58]};
  assign lane_forwarded = c2_distance[1] ? lane_result[3] : c2_lane_candidate;
  assign lane_current = c2_from_macro ? lane_read : lane_forwarded;
  assign marker_count = lane_current[13:0];
  assign lane_pointer = lane_current[18:14];
  assign debt = lane_current[22:19];
  assign count_nonzero = lane_current[23];
  assign debt_owed = lane_current[24];

  assign multi_lane = c2_type[1];
  assign round_end = multi_lane && (!c2_type[0] || lane_pointer == 5'd16);

  assign c2_marker = stage_served[2] && multi_lane && !count_nonzero;
  assign c2_data_slot = stage_served[2] && !c2_marker;
  assign c2_deletable = c2_data_slot && multi_lane && debt_owed;
  assign c2_lane_pointer = lane_pointer;
  assign c2_initial = c2_distance == 5'd0 && !c2_context_valid;

  assign count_at_last = marker_count >= marker_last_c2;

  always_comb begin
    marker_count_next = marker_count;
    count_nonzero_next = count_nonzero;
    if (round_end) begin
      marker_count_next = count_at_last ? 14'd0 : marker_count + 14'd1;
      count_nonzero_next = !count_at_last;
    end
  end

  assign lane_pointer_next = multi_lane && !round_end ? lane_pointer + 5'd4 : 5'd0;

  always_comb begin
    debt_next = debt;
    debt_owed_next = debt_owed;
    if (c2_marker) begin
      debt_next = debt == 4'hF ? debt : debt + 4'd1;
      debt_owed_next = 1'b1;
    end else if (c2_delete) begin
      debt_next = debt - 4'd1;
      debt_owed_next = debt[3:1] != 3'd0;
    end
  end

  // base of the later loops when no slot is forwarded
  logic        c3_base_in_packet;
  logic [57:0] c3_base_state;
  logic [57:0] c4_base_state;
  logic [5:1]  c3_distance;
  logic [5:1]  c4_distance;
  logic        c5_follows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_distance <= '0;
      c4_distance <= '0;
      c5_follows <= 1'b0;
    end else begin
      c3_distance <= c2_distance;
      c4_distance <= c3_distance;
      c5_follows <= c4_distance[1];
    end
  end

  always_ff @(posedge clk) begin
    lane_result[3] <= {debt_owed_next, count_nonzero_next, debt_next, lane_pointer_next, marker_count_next};
    for (int s = 4; s <= 6; s++) begin
      lane_result[s] <= lane_result[s-1];
    end
    c3_base_in_packet <= c2_context_valid && read_data[81];
    c3_base_state <= c2_context_valid ? read_data[57:0] : 58'd0;
    c4_base_state <= c3_base_state;
  end

  // C3 in-packet candidate, distance d in stage 3+d
  logic c4_in_packet_candidate;

  always_ff @(posedge clk) begin
    if (|c3_distance[5:2]) begin
      c4_in_packet_candidate <= |(c3_distance[5:2] & in_packet_result[8:5]);
    end else begin
      c4_in_packet_candidate <= c3_base_in_packet;
    end
  end

  // C4 in-packet loop
  assign c4_in_packet = c4_distance[1] ? in_packet_result[5] : c4_in_packet_candidate;

  always_ff @(posedge clk) begin
    in_packet_result[5] <= c4_in_packet_next;
    for (int s = 6; s <= 8; s++) begin
      in_packet_result[s] <= in_packet_result[s-1];
    end
  end

  // C4 scrambler state candidate, distance d in stage 4+d
  logic [57:0] state_candidate;
  logic [57:0] c5_state_candidate;

  always_comb begin
    state_candidate = '0;
    for (int d = 2; d <= 5; d++) begin
      state_candidate |= state_result[4+d] & {58{c4_distance[d]}};
    end
  end

  always_ff @(posedge clk) begin
    c5_state_candidate <= |c4_distance[5:2] ? state_candidate : c4_base_state;
  end

  // C5 scrambler state loop
  assign c5_state = c5_follows ? state_result[6] : c5_state_candidate;

  always_ff @(posedge clk) begin
    state_result[6] <= c5_state_next;
    for (int s = 7; s <= 9; s++) begin
      state_result[s] <= state_result[s-1];
    end
  end

  // C6 write-back within the slot's own generation
  assign write_enable = stage_served[6] && stage_generation[6] == generation[stage_channel[6]];
  assign write_data = {8'd0, lane_result[6][24:23], in_packet_result[6], lane_result[6][22:0], state_result[6]};

  // The checks sample the asynchronous reset only to disable themselves.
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

  debt_never_negative: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !c2_delete || c2_deletable);

  lane_pointer_in_round: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(stage_served[2] && multi_lane)
    || lane_pointer[1:0] == 2'd0 && lane_pointer <= (c2_type[0] ? 5'd16 : 5'd0));

  lane_flags_match: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !stage_served[2]
    || count_nonzero == (marker_count != 14'd0) && debt_owed == (debt != 4'd0));
  // verilator lint_on SYNCASYNCNET

endmodule
