module pcs_out_fifo #(
  parameter int DEPTH = 6,
  // HIGH_MARK counts slots from issue to read. A cycle model of the issue, write, read and
  // synchronizer loop holds line rate in FUNC_SYS with 12 for 6 entries and 13 for 7 entries.
  parameter int HIGH_MARK = 12,
  parameter int LINE_FILL = 2
) (
  input  logic         wclk,
  input  logic         wrst_n,
  input  logic         we,
  input  logic [288:0] wdata,
  input  logic         issued,
  input  logic         pma_selected,
  output logic         issue_allow,
  output logic         fifo_empty,
  output logic [3:0]   fifo_level,
  output logic         overflow_event,
  input  logic         rclk,
  input  logic         rrst_n,
  output logic         fec_valid,
  output logic [263:0] fec_block,
  output logic [23:0]  fec_lane
);

  localparam int COUNT = 2 * DEPTH;
  localparam int WIDTH = $clog2(COUNT);
  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int OFFSET = (1 << (WIDTH - 1)) - DEPTH;
  localparam int PACE_ISSUES = 51;
  localparam int PACE_CYCLES = 64;

  typedef logic [WIDTH-1:0] count_t;

  // The pointers count modulo twice the depth. The code is the reflected Gray code of count plus
  // OFFSET, whose first and last words differ in the top bit only, taken relative to its first word
  // so that a reset pointer reads zero on both sides of the crossing.
  localparam count_t GRAY_BASE = count_t'(OFFSET ^ (OFFSET >> 1));

  function automatic count_t to_gray(count_t count);
    count_t shifted;
    shifted = count + count_t'(OFFSET);
    return (shifted ^ (shifted >> 1)) ^ GRAY_BASE;
  endfunction

  function automatic count_t from_gray(count_t code);
    count_t plain;
    count_t shifted;
    plain = code ^ GRAY_BASE;
    shifted[WIDTH-1] = plain[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      shifted[i] = shifted[i+1] ^ plain[i];
    end
    return shifted - count_t'(OFFSET);
  endfunction

  function automatic count_t count_step(count_t count);
    return (count == count_t'(COUNT - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic count_t count_distance(count_t ahead, count_t behind);
    return (ahead >= behind) ? ahead - behind : ahead + count_t'(COUNT) - behind;
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] address_step(logic [ADDR_WIDTH-1:0] address);
    return (address == ADDR_WIDTH'(DEPTH - 1)) ? '0 : address + 1'b1;
  endfunction

  logic [288:0] storage [DEPTH];

  logic [ADDR_WIDTH-1:0] write_address;
  count_t write_count;
  count_t write_gray;
  count_t read_gray_sync;
  count_t read_gray_seen;
  count_t read_count_seen;
  count_t write_level;
  logic full;
  logic store;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;
  count_t write_count_next;
  logic [5:0] pace;
  logic [6:0] pace_sum;
  logic pace_carry;
  logic [4:0] outstanding;
  logic pace_allow;

  logic [ADDR_WIDTH-1:0] read_address;
  count_t read_count;
  count_t read_gray;
  count_t write_gray_sync;
  count_t write_gray_seen;
  count_t write_count_seen;
  count_t available;
  logic reading;
  logic read;
  logic [288:0] read_entry;

  // read pointer into clk_core
  for (genvar i = 0; i < WIDTH; i++) begin : read_pointer_sync
    pcs_sync u_sync (
      .clk   (wclk),
      .rst_n (wrst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // In FUNC_LINE both sides run on clk_pma, and the clock switch changes pma_selected only while
  // clk_core is stopped, so the synchronizers are bypassed without a separate mode bit.
  assign read_gray_seen = pma_selected ? read_gray : read_gray_sync;
  assign read_count_seen = from_gray(read_gray_seen);
  assign write_level = count_distance(write_count, read_count_seen);

  assign full = write_level == count_t'(DEPTH);
  assign store = we && !full;
  assign fifo_empty = write_level == '0;
  assign fifo_level = 4'(write_level);

  // write side
  always_ff @(posedge wclk) begin
    if (store) begin
      storage[write_address] <= wdata;
    end
  end

  assign write_count_next = store ? count_step(write_count) : write_count;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_address <= '0;
      write_count <= '0;
      write_gray <= '0;
      overflow_event <= 1'b0;
    end else begin
      if (store) begin
        write_address <= address_step(write_address);
      end
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      overflow_event <= we && full;
    end
  end

  // pacer and hold-back
  assign in_flight_next = in_flight + 4'(issued) - 4'(we);
  assign pace_sum = 7'(pace) + 7'(PACE_ISSUES);
  assign pace_carry = pace_sum >= 7'(PACE_CYCLES);
  assign outstanding = 5'(in_flight_next) + 5'(count_distance(write_count_next, read_count_seen));

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      in_flight <= '0;
      pace <= '0;
      pace_allow <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      pace <= pace_carry ? 6'(pace_sum - 7'(PACE_CYCLES)) : 6'(pace_sum);
      pace_allow <= pace_carry && outstanding < 5'(HIGH_MARK);
    end
  end

  assign issue_allow = pma_selected || pace_allow;

  // write pointer into clk_pma
  for (genvar i = 0; i < WIDTH; i++) begin : write_pointer_sync
    pcs_sync u_sync (
      .clk   (rclk),
      .rst_n (rrst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign write_gray_seen = pma_selected ? write_gray : write_gray_sync;
  assign write_count_seen = from_gray(write_gray_seen);
  assign available = count_distance(write_count_seen, read_count);

  // FUNC_LINE starts reading at a fixed fill and then reads every cycle, so that latency is constant
  always_comb begin
    if (!pma_selected) begin
      read = available != '0;
    end else if (reading) begin
      read = available != '0;
    end else begin
      read = available >= count_t'(LINE_FILL);
    end
  end

  assign read_entry = storage[read_address];

  // read side and fec_ registers
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_address <= '0;
      read_count <= '0;
      read_gray <= '0;
      reading <= 1'b0;
      fec_valid <= 1'b0;
      fec_lane <= '0;
      fec_block <= '0;
    end else begin
      reading <= read;
      if (read) begin
        read_address <= address_step(read_address);
        read_count <= count_step(read_count);
        read_gray <= to_gray(count_step(read_count));
        fec_valid <= read_entry[288];
        fec_lane <= read_entry[287:264];
        fec_block <= read_entry[263:0];
      end else begin
        fec_valid <= 1'b0;
        fec_lane <= '0;
        fec_block <= '0;
      end
    end
  end

  // disable iff reads the reset as a level, not as a synchronous input
  // verilator lint_off SYNCASYNCNET
  // The registers hold any value before reset has acted, so the checks start at
  // the first edge of their clock that sees its reset low.
  logic write_checks_armed;

  initial begin
    write_checks_armed = 1'b0;
  end

  always @(posedge wclk) begin
    if (!wrst_n) begin
      write_checks_armed <= 1'b1;
    end
  end

  logic read_checks_armed;

  initial begin
    read_checks_armed = 1'b0;
  end

  always @(posedge rclk) begin
    if (!rrst_n) begin
      read_checks_armed <= 1'b1;
    end
  end

  // each Gray pointer moves one bit a cycle at its source
  assert property (@(posedge wclk) disable iff (!wrst_n || !write_checks_armed) $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge rclk) disable iff (!rrst_n || !read_checks_armed) $countones(read_gray ^ $past(read_gray)) <= 1);

  // The read pointer copy moves one bit a cycle. The write pointer copy does too in FUNC_LINE, while
  // in FUNC_SYS the faster clk_core can move it more than one entry between clk_pma edges, and any
  // distance after clk_pma has stopped.
  assert property (@(posedge wclk) disable iff (!wrst_n || !write_checks_armed) $countones(read_gray_sync ^ $past(read_gray_sync)) <= 1);
  assert property (@(posedge rclk) disable iff (!rrst_n || !read_checks_armed)
    !pma_selected || $countones(write_gray_sync ^ $past(write_gray_sync)) <= 1);

  // FUNC_LINE fill stays at LINE_FILL while entries keep arriving
  assert property (@(posedge rclk) disable iff (!rrst_n || !read_checks_armed) !(pma_selected && read) || available <= count_t'(LINE_FILL));
  assert property (@(posedge rclk) disable iff (!rrst_n || !read_checks_armed)
    !(pma_selected && read && write_gray_seen != $past(write_gray_seen)) || available == count_t'(LINE_FILL));

endmodule
