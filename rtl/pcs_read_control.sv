module pcs_read_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  wr_ptr_gray,
  input  logic [127:0] idle_flags,
  output logic [63:0]  credit_gray,
  input  logic         c1_served,
  input  logic [3:0]   c1_channel,
  input  logic         c2_served,
  input  logic [3:0]   c2_channel,
  input  logic         c2_data_slot,
  input  logic         c2_deletable,
  output logic         c2_read,
  output logic         c2_delete,
  output logic         c2_underrun,
  output logic         buf_re,
  output logic [6:0]   buf_raddr
);

  localparam logic [4:0] HOLDOFF_CYCLES = 5'd16;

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

  // write pointer synchronizers
  logic [63:0] write_gray;

  for (genvar i = 0; i < 64; i++) begin : g_write_sync
    pcs_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_ptr_gray[i]),
      .q     (write_gray[i])
    );
  end

  logic [15:0][3:0] read_pointer;
  logic [15:0][3:0] credit_pointer;
  logic [15:0][4:0] holdoff;

  // C1 lookups for the slot's channel
  // The write pointer and the idle flags are taken in the same cycle, so a
  // flag is used only for an entry that the pointer already shows. The write
  // pointer is also kept less one, so that C2 finds two entries present with
  // equality compares alone.
  logic [3:0] c2_write_pointer;
  logic [3:0] c2_write_pointer_less_one;
  logic [7:0] c2_idle;
  logic [3:0] c2_read_pointer;
  logic       c2_holdoff_ending;
  logic       c2_follows;
  logic [3:0] c3_read_pointer;
  logic       c3_delete;
  logic [3:0] write_pointer;

  assign write_pointer = gray_to_binary(write_gray[4*c1_channel +: 4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_write_pointer <= '0;
      c2_write_pointer_less_one <= '0;
      c2_idle <= '0;
      c2_read_pointer <= '0;
      c2_holdoff_ending <= 1'b0;
      c2_follows <= 1'b0;
    end else begin
      c2_write_pointer <= write_pointer;
      c2_write_pointer_less_one <= write_pointer - 4'd1;
      c2_idle <= idle_flags[8*c1_channel +: 8];
      c2_read_pointer <= read_pointer[c1_channel];
      c2_holdoff_ending <= holdoff[c1_channel] <= 5'd1;
      c2_follows <= c1_served && c2_served && c1_channel == c2_channel;
    end
  end

  // C2 read pointer loop
  // A slot of the same channel one cycle ahead has just moved the pointer
  // and perhaps loaded the hold-off, so its C3 copy replaces the lookup.
  // The deletion decision comes last, so it only selects among pointer
  // values that are already added.
  logic [3:0] pointer;
  logic [3:0] pointer_plus_one;
  logic [3:0] pointer_plus_two;
  logic       holdoff_clear;
  logic       any_present;
  logic       two_present;
  logic       idle_here;
  logic [2:0] read_index;
  logic [3:0] pointer_next;

  assign pointer = c2_follows ? c3_read_pointer : c2_read_pointer;
  assign pointer_plus_one = pointer + 4'd1;
  assign pointer_plus_two = pointer + 4'd2;
  assign holdoff_clear = c2_holdoff_ending && !(c2_follows && c3_delete);
  assign any_present = c2_write_pointer != pointer;
  assign two_present = any_present && c2_write_pointer_less_one != pointer;
  assign idle_here = c2_idle[pointer[2:0]];

  assign c2_read = c2_data_slot && any_present;
  assign c2_underrun = c2_data_slot && !any_present;
  assign c2_delete = c2_deletable && holdoff_clear && idle_here && two_present;

  assign read_index = c2_delete ? pointer_plus_one[2:0] : pointer[2:0];

  always_comb begin
    pointer_next = pointer;
    if (c2_delete) begin
      pointer_next = pointer_plus_two;
    end else if (c2_read) begin
      pointer_next = pointer_plus_one;
    end
  end

  assign buf_re = c2_read;
  assign buf_raddr = {c2_channel, read_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_read_pointer <= '0;
      c3_delete <= 1'b0;
    end else begin
      c3_read_pointer <= pointer_next;
      c3_delete <= c2_delete;
    end
  end

  // per-channel pointers, hold-off and credit
  // The credit pointer follows the read pointer one step a cycle, so its
  // Gray copy changes one bit at a time although a deletion moves the read
  // pointer by two.
  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic [3:0] credit_next;

    assign credit_next = credit_pointer[c] + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[c] <= '0;
        holdoff[c] <= '0;
        credit_pointer[c] <= '0;
        credit_gray[4*c +: 4] <= '0;
      end else begin
        if (c2_served && c2_channel == c) begin
          read_pointer[c] <= pointer_next;
        end

        if (c2_delete && c2_channel == c) begin
          holdoff[c] <= HOLDOFF_CYCLES;
        end else if (holdoff[c] != 5'd0) begin
          holdoff[c] <= holdoff[c] - 5'd1;
        end

        if (credit_pointer[c] != read_pointer[c]) begin
          credit_pointer[c] <= credit_next;
          credit_gray[4*c +: 4] <= binary_to_gray(credit_next);
        end
      end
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

  for (genvar c = 0; c < 16; c++) begin : g_check
    credit_gray_one_bit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      $countones(credit_gray[4*c +: 4] ^ $past(credit_gray[4*c +: 4])) <= 1);

    credit_one_step: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      4'(credit_pointer[c] - $past(credit_pointer[c])) <= 4'd1);

    credit_behind_read: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      4'(read_pointer[c] - credit_pointer[c]) <= 4'd8);

    credit_gray_matches: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      credit_gray[4*c +: 4] == binary_to_gray(credit_pointer[c]));
  end

  read_behind_write: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !c2_served || 4'(c2_write_pointer - pointer) <= 4'd8);
  // verilator lint_on SYNCASYNCNET

endmodule
