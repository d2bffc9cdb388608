`timescale 1ns/1ps

module interface_tb;

  import pcs_codec_pkg::*;
  import pcs_tx_tb_pkg::*;

  localparam real WATCHDOG_NS = 30000.0;

  // configuration bank, packed as in pcs_tx
  typedef struct packed {
    logic              clk_sel;
    logic [14:0]       marker_period;
    logic [15:0][8:0]  channel;
    logic [63:0][14:0] slot;
  } bank_t;

  // snapshot registers, packed as the held copy
  typedef struct packed {
    logic [3:0]        fill_highest;
    logic [3:0]        fill_lowest;
    logic [15:0]       overflow;
    logic [15:0][15:0] parity;
    logic [15:0][15:0] underrun;
  } snapshot_t;

  // ports
  logic clk_sys = 0;
  logic clk_pma = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_sys_n = 1;
  logic rst_pma_n = 1;
  logic ahb_hresetn = 1;
  logic mac_valid = 0;
  logic [3:0] mac_channel = '0;
  logic [255:0] mac_data = '0;
  logic [31:0] mac_ctrl = '0;
  logic [15:0] mac_credit;
  logic mac_ready;
  logic fec_valid;
  logic [263:0] fec_block;
  logic [23:0] fec_lane;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  // scan_mode starts high so that the internal resets fall together with the ports
  logic scan_mode = 1;
  logic [15:0] scan_out;

  pcs_tx dut (
    .clk_sys       (clk_sys),
    .clk_pma       (clk_pma),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_sys_n     (rst_sys_n),
    .rst_pma_n     (rst_pma_n),
    .ahb_hresetn   (ahb_hresetn),
    .mac_valid     (mac_valid),
    .mac_channel   (mac_channel),
    .mac_data      (mac_data),
    .mac_ctrl      (mac_ctrl),
    .mac_credit    (mac_credit),
    .mac_ready     (mac_ready),
    .fec_valid     (fec_valid),
    .fec_block     (fec_block),
    .fec_lane      (fec_lane),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // clocks
  bit pma_running = 1;
  longint sys_cycle = 0;

  initial begin
    #0.2;
    forever begin
      clk_sys = 1;
      #0.5;
      clk_sys = 0;
      #0.5;
    end
  end

  // a stop holds clk_pma low from the falling edge on which pma_running is cleared
  initial begin
    #0.45;
    forever begin
      wait (pma_running);
      clk_pma = 1;
      #0.64;
      clk_pma = 0;
      #0.64;
    end
  end

  initial begin
    #0.1;
    forever begin
      hclk = 1;
      #1.25;
      hclk = 0;
      #1.25;
    end
  end

  always @(posedge clk_sys)
    sys_cycle++;

  // outcome bookkeeping
  string case_name = "";
  bit wrong_expectation = 0;
  int checks_run = 0;
  int checks_failed = 0;

  function automatic void check(string what, bit passed, string detail);
    checks_run++;
    if (passed)
      $display("- %s: as expected, %s", what, detail);
    else begin
      checks_failed++;
      $display("- %s: MISMATCH, %s", what, detail);
    end
  endfunction

  // A case that cannot reach its situation fails, and is never counted as caught.
  function automatic void setup_failed(string text);
    $display("interface %s FAIL: setup, %s", case_name, text);
    $finish;
  endfunction

  task automatic finish_case(string summary);
    if (checks_run == 0)
      setup_failed("no check ran");
    else if (checks_failed == 0)
      $display("interface %s PASS: %s (%0d checks)", case_name, summary, checks_run);
    else
      $display("interface %s FAIL: %0d of %0d checks failed", case_name, checks_failed, checks_run);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    setup_failed("watchdog, the case did not finish");
  end

  // ahb master
  // One transfer at a time, driven and sampled at the falling hclk edge. A write acts at the
  // rising edge that ends its data phase, so the task returns just after that edge.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 8)
        setup_failed($sformatf("address phase to 0x%03h never taken", address));
    end
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 8)
        setup_failed($sformatf("data phase to 0x%03h never ends", address));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(posedge hclk);
    #0.1;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_transfer(1, address, data, unused, error);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error)
      setup_failed($sformatf("ERROR response to a write of 0x%03h", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, '0, data, error);
    if (error)
      setup_failed($sformatf("ERROR response to a read of 0x%03h", address));
  endtask

  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      read_register(address, data);
      count++;
      if (count > limit)
        setup_failed($sformatf("%s, register 0x%03h stays %h", what, address, data));
    end while ((data & mask) != value);
  endtask

  task automatic commit_and_wait();
    write_register(ADDR_COMMIT, 32'h1);
    poll_register(ADDR_COMMIT, 32'h1, 32'h0, 400, "commit never completes");
    poll_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, 4, "no commit-done cause");
    write_register(ADDR_IRQ_STATUS, 32'h1);
  endtask

  task automatic snapshot_and_wait();
    write_register(ADDR_SNAPSHOT, 32'h1);
    poll_register(ADDR_SNAPSHOT, 32'h1, 32'h0, 400, "snapshot never completes");
  endtask

  // register fields as the banks hold them
  function automatic logic [8:0] channel_field(logic [31:0] value);
    return {value[13:8], value[2:0]};
  endfunction

  function automatic logic [14:0] slot_field(logic [31:0] value);
    return {value[20:16], value[12:8], value[4:0]};
  endfunction

  function automatic bank_t cleared_bank();
    bank_t bank;
    bank = '0;
    bank.marker_period = 15'd16384;
    return bank;
  endfunction

  function automatic bank_t active_bank();
    return {dut.clk_sel, dut.marker_period, dut.ch_config, dut.cal_table};
  endfunction

  function automatic bank_t standby_bank();
    return dut.standby;
  endfunction

  // resets
  task automatic power_up();
    #0.05;
    rst_sys_n = 0;
    rst_pma_n = 0;
    ahb_hresetn = 0;
    scan_mode = 0;
    #20;
    rst_pma_n = 1;
    #3.3;
    rst_sys_n = 1;
    @(posedge hclk);
    ahb_hresetn <= 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!mac_ready) begin
      @(negedge clk_sys);
      count++;
      if (count > 2000)
        setup_failed("mac_ready does not rise");
    end
  endtask

  // asserted within an hclk cycle, released at a rising edge
  task automatic ahb_reset(int edges);
    @(posedge hclk);
    #0.9;
    ahb_hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    repeat (edges)
      @(posedge hclk);
    ahb_hresetn <= 1;
    @(negedge hclk);
  endtask

  // mac side
  // Entries are driven at the falling clk_sys edge, so an entry driven there is sent in the
  // cycle that sys_cycle numbers.
  task automatic drive_entry(int channel, logic [63:0] seed);
    logic [71:0] word;
    mac_valid = 1;
    mac_channel = 4'(channel);
    for (int k = 0; k < 4; k++) begin
      word = data_word(seed + 64'(k));
      mac_data[64*k +: 64] = word[63:0];
      mac_ctrl[8*k +: 8] = word[71:64];
    end
  endtask

  task automatic send_entries(int channel, int count);
    repeat (count) begin
      @(negedge clk_sys);
      if (!mac_ready)
        setup_failed("mac_ready low while entries are sent");
      drive_entry(channel, {32'(channel), 32'(sys_cycle)});
    end
    @(negedge clk_sys);
    mac_valid = 0;
  endtask

  `include "commit_withdrawn.svh"
  `include "snapshot_reset.svh"
  `include "credit_late.svh"

  initial begin
    string expectation;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if ($value$plusargs("expect=%s", expectation))
      wrong_expectation = expectation == "wrong";
    if (wrong_expectation)
      $display("- expectations deliberately wrong, every check must fail");

    case (case_name)
      "commit_withdrawn_wrap1":      commit_withdrawn(1, 0, 0);
      "commit_withdrawn_wrap2":      commit_withdrawn(2, 0, 0);
      "commit_withdrawn_wrap3":      commit_withdrawn(3, 0, 0);
      "commit_withdrawn_rewritten":  commit_withdrawn(1, 0, 1);
      "commit_withdrawn_late_wrap1": commit_withdrawn(1, 1, 0);
      "commit_withdrawn_late_wrap2": commit_withdrawn(2, 1, 0);
      "snapshot_reset_sys":          snapshot_reset(1, 0);
      "snapshot_reset_pma":          snapshot_reset(0, 0);
      "snapshot_reset_sys_early":    snapshot_reset(1, 10);
      "credit_same_cycle":           credit_late(0);
      "credit_one_later":            credit_late(1);
      "credit_two_later":            credit_late(2);
      "credit_three_later":          credit_late(3);
      default:                       setup_failed({"unknown case '", case_name, "'"});
    endcase
  end

endmodule
