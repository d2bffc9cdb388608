module pcs_calendar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [959:0] cal_table,
  input  logic [143:0] ch_config,
  input  logic [15:0]  generation,
  input  logic         issue_allow,
  input  logic         stop_at_wrap,
  output logic         issued,
  output logic         cal_wrap,
  output logic         c1_issued,
  output logic         c1_served,
  output logic [3:0]   c1_channel,
  output logic [1:0]   c1_type,
  output logic [5:0]   c1_first_lane,
  output logic         c1_generation
);

  localparam int LAST_SLOT = 63;
  localparam int LAST_ROUND = 4;

  logic [5:0] slot;
  logic [5:0] slot_next;
  logic [2:0] round;
  logic       pass_start;
  logic       pass_end;

  assign pass_start = slot == 6'd0 && round == 3'd0;
  assign pass_end = slot == 6'(LAST_SLOT) && round == 3'(LAST_ROUND);

  // issue rule
  assign issued = issue_allow && !(stop_at_wrap && pass_start);
  assign cal_wrap = issued && pass_end;

  // slot and round walk
  assign slot_next = slot + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      round <= '0;
    end else if (issued) begin
      slot <= slot_next;
      if (slot == 6'(LAST_SLOT)) begin
        round <= pass_end ? 3'd0 : round + 3'd1;
      end
    end
  end

  // slot lookup
  // The entry of the next slot is taken a cycle ahead, which keeps the 64:1
  // table select out of C0. Slot 0 reads the table directly, because a
  // commit replaces the table on the edge that starts a pass. Both channels
  // of the entry look up their configuration before the round picks one.
  logic        first_slot;
  logic [14:0] entry_ahead;
  logic [14:0] entry;
  logic [3:0]  entry_channel;
  logic        entry_channel_valid;
  logic [3:0]  entry_alternate;
  logic        entry_alternate_valid;
  logic [4:0]  entry_round_mask;
  logic        use_alternate;
  logic [3:0]  channel;
  logic        named;
  logic [8:0]  config_channel;
  logic [8:0]  config_alternate;
  logic [8:0]  config_word;
  logic        generation_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot <= 1'b1;
      entry_ahead <= '0;
    end else if (issued) begin
      first_slot <= slot_next == 6'd0;
      entry_ahead <= cal_table[15*slot_next +: 15];
    end
  end

  assign entry = first_slot ? cal_table[14:0] : entry_ahead;
  assign entry_channel = entry[3:0];
  assign entry_channel_valid = entry[4];
  assign entry_alternate = entry[8:5];
  assign entry_alternate_valid = entry[9];
  assign entry_round_mask = entry[14:10];

  assign use_alternate = entry_alternate_valid && entry_round_mask[round];
  assign channel = use_alternate ? entry_alternate : entry_channel;
  assign named = use_alternate || entry_channel_valid;
  assign config_channel = ch_config[9*entry_channel +: 9];
  assign config_alternate = ch_config[9*entry_alternate +: 9];
  assign config_word = use_alternate ? config_alternate : config_channel;
  assign generation_word = use_alternate ? generation[entry_alternate] : generation[entry_channel];

  // C1 slot register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_issued <= 1'b0;
      c1_served <= 1'b0;
      c1_channel <= '0;
      c1_type <= '0;
      c1_first_lane <= '0;
      c1_generation <= 1'b0;
    end else begin
      c1_issued <= issued;
      c1_served <= issued && named && config_word[0];
      c1_channel <= channel;
      c1_type <= config_word[2:1];
      c1_first_lane <= config_word[8:3];
      c1_generation <= generation_word;
    end
  end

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

  round_in_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    round <= 3'(LAST_ROUND));

  first_slot_matches: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    first_slot == (slot == 6'd0));

  table_changes_at_wrap: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    cal_table == $past(cal_table) || $past(cal_wrap));
  // verilator lint_on SYNCASYNCNET

endmodule
