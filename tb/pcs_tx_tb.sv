`timescale 1ns/1ps

module pcs_tx_tb;

  import pcs_codec_pkg::*;
  import pcs_model_pkg::*;
  import pcs_tx_tb_pkg::*;

  localparam longint PMA_PERIOD_PS = 1280;
  localparam longint HCLK_PERIOD_PS = 2500;
  localparam real WATCHDOG_NS = 40000.0;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    bit selected;
    int response;
    int tag;
  } ahb_request_t;

  // ports
  logic clk_sys = 0;
  logic clk_pma = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  // The resets start high so that power_up asserts them with a falling edge. A register with an
  // asynchronous reset and a stopped clock is otherwise never reset in a two-state simulation that
  // starts from random values. scan_mode also starts high, because it holds every internal reset
  // inactive, so that the synchronized resets fall with the ports whatever their flops start from.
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
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic scan_en = 0;
  logic scan_mode = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pcs_tx dut (
    .clk_sys(clk_sys),
    .clk_pma(clk_pma),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rst_sys_n(rst_sys_n),
    .rst_pma_n(rst_pma_n),
    .ahb_hresetn(ahb_hresetn),
    .mac_valid(mac_valid),
    .mac_channel(mac_channel),
    .mac_data(mac_data),
    .mac_ctrl(mac_ctrl),
    .mac_credit(mac_credit),
    .mac_ready(mac_ready),
    .fec_valid(fec_valid),
    .fec_block(fec_block),
    .fec_lane(fec_lane),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  longint sys_period_ps = 1000;
  longint sys_rise_ps = 0;
  longint pma_rise_ps = 0;
  longint hclk_rise_ps = 0;
  bit pma_running = 1;
  longint sys_reset_ps = 0;
  longint pma_reset_ps = 0;
  longint ahb_reset_ps = 0;

  pcs_tx_model model;
  pcs_model_config standby;

  // $realtime goes through a real variable, since Verilator truncates it to the time unit
  // when it stands inside the conversion
  function automatic longint now_ps();
    real time_ps;
    time_ps = $realtime;
    time_ps = time_ps * 1000.0;
    return longint'(time_ps);
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL at %0d ps (%s): %s", now_ps(), test_name, text);
    $finish;
  endfunction

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      sys_period_ps = longint'(period_ns * 1000.0);
    #0.2;
    forever begin
      sys_rise_ps = now_ps();
      clk_sys = 1;
      #(real'(sys_period_ps / 2) / 1000.0);
      clk_sys = 0;
      #(real'(sys_period_ps - sys_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #0.45;
    forever begin
      wait (pma_running);
      pma_rise_ps = now_ps();
      clk_pma = 1;
      #(real'(PMA_PERIOD_PS / 2) / 1000.0);
      clk_pma = 0;
      #(real'(PMA_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    #0.1;
    forever begin
      hclk_rise_ps = now_ps();
      hclk = 1;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 0;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog, the run did not finish");
  end

  // Outputs of each side change only at their own clock's rising edge, or at once when
  // that side's own reset port is asserted.
  function automatic void check_edge(string side, longint rise_ps, longint reset_ps);
    longint time_ps;
    time_ps = now_ps();
    if (time_ps > 0 && time_ps != rise_ps && time_ps != reset_ps)
      fail($sformatf("%s outputs changed at %0d ps, between clock edges (last edge %0d ps)", side, time_ps, rise_ps));
  endfunction

  always @(mac_credit or mac_ready)
    check_edge("mac_", sys_rise_ps, sys_reset_ps);

  always @(fec_valid or fec_block or fec_lane)
    check_edge("fec_", pma_rise_ps, pma_reset_ps);

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp or ahb_irq)
    check_edge("ahb_", hclk_rise_ps, ahb_reset_ps);

  // clock edges since the last datapath reset assertion, for the release chain
  longint sys_edges[$];
  longint pma_edges[$];
  longint reset_assert_ps = 0;
  longint sys_release_ps = 0;
  longint pma_release_ps = 0;

  always @(negedge rst_sys_n or negedge rst_pma_n) begin
    reset_assert_ps = now_ps();
    sys_edges.delete();
    pma_edges.delete();
  end

  always @(posedge rst_sys_n)
    sys_release_ps = now_ps();

  always @(posedge rst_pma_n)
    pma_release_ps = now_ps();

  always @(posedge clk_sys)
    if (sys_edges.size() < 4096)
      sys_edges.push_back(now_ps());

  always @(posedge clk_pma)
    if (pma_edges.size() < 4096)
      pma_edges.push_back(now_ps());

  // time of the given edge after a release, 0 for a release before the last assertion and
  // -1 for an edge still to come
  function automatic longint edge_after(longint edges[$], longint release_ps, int count);
    int seen;
    if (release_ps < reset_assert_ps)
      return 0;
    seen = 0;
    foreach (edges[i])
      if (edges[i] > release_ps) begin
        seen++;
        if (seen == count)
          return edges[i];
      end
    return -1;
  endfunction

  function automatic int edges_between(longint edges[$], longint after_ps, longint until_ps);
    int count;
    count = 0;
    foreach (edges[i])
      if (edges[i] > after_ps && edges[i] <= until_ps)
        count++;
    return count;
  endfunction

  function automatic longint later_edge(longint first_ps, longint second_ps);
    if (first_ps < 0 || second_ps < 0)
      return -1;
    return first_ps > second_ps ? first_ps : second_ps;
  endfunction

  // After a datapath reset clk_core runs on clk_sys. Each domain's done flag rises at its
  // first edge after the domain's release and passes two stages into clk_core, then the
  // two-stage clk_core reset synchronizer, the two-stage clk_sys copy and the mac_ready
  // port register follow, so mac_ready rises 8 clk_sys edges after the clk_sys release
  // at the earliest and 7 after the clk_pma done flag.
  function automatic void check_release_chain();
    longint sys_out_ps;
    longint pma_out_ps;
    longint pma_done_ps;
    int after_sys;
    int after_pma;

    sys_out_ps = later_edge(edge_after(sys_edges, sys_release_ps, 2), edge_after(sys_edges, pma_release_ps, 4));
    pma_out_ps = later_edge(edge_after(pma_edges, pma_release_ps, 2), edge_after(pma_edges, sys_release_ps, 4));
    pma_done_ps = pma_out_ps < 0 ? -1 : edge_after(pma_edges, pma_out_ps, 1);
    if (sys_out_ps < 0 || pma_done_ps < 0) begin
      fail("mac_ready rose before both datapath domains left reset");
      return;
    end
    after_sys = edges_between(sys_edges, sys_out_ps, sys_rise_ps);
    after_pma = edges_between(sys_edges, pma_done_ps, sys_rise_ps);
    if (after_sys < 8 || after_pma < 7)
      fail($sformatf("mac_ready rose %0d clk_sys edges after the clk_sys release and %0d after the clk_pma done flag",
                     after_sys, after_pma));
  endfunction

  // mac side
  pcs_traffic source[CHANNELS];
  int credits[CHANNELS];
  bit mac_enable[CHANNELS];
  bit mac_pause = 0;
  bit mac_noise = 0;
  int mac_turn = 0;
  bit mac_ready_seen = 0;
  bit inject_state = 0;
  int extra_entry = -1;
  longint ready_rise_ps = 0;
  longint first_entry_ps = 0;
  bit first_entry_pending = 0;
  longint entries_sent = 0;

  // A credit returned in a cycle is used from the next cycle on. The entry beyond the
  // credits goes out only in a cycle with no credit pulse of its channel, so that the
  // channel has exactly eight entries outstanding when it is taken.
  always @(negedge clk_sys) begin
    int chosen;
    logic [255:0] data;
    logic [31:0] ctrl;

    if (!mac_ready && mac_ready_seen && rst_sys_n && rst_pma_n && now_ps() > pma_reset_ps + 20000 && now_ps() > sys_reset_ps + 20000)
      fail("mac_ready fell with no datapath reset");
    if (mac_ready && !mac_ready_seen) begin
      check_release_chain();
      for (int c = 0; c < CHANNELS; c++)
        credits[c] = ENTRIES;
      ready_rise_ps = sys_rise_ps;
      first_entry_pending = 1;
      model.datapath_ready(sys_rise_ps);
    end
    mac_ready_seen = mac_ready;
    if (!mac_ready && mac_credit != '0)
      fail($sformatf("mac_credit %h while mac_ready is low", mac_credit));

    chosen = -1;
    if (mac_ready && !mac_pause)
      for (int i = 0; i < CHANNELS; i++) begin
        int c;
        c = (mac_turn + i) % CHANNELS;
        if (chosen < 0 && mac_enable[c] && source[c].ready()
            && (credits[c] > 0 || (extra_entry == c && !mac_credit[c])))
          chosen = c;
      end

    mac_valid = chosen >= 0;
    if (!mac_ready && mac_noise) begin
      mac_valid = 1;
      mac_channel = 4'($urandom_range(0, 15));
      mac_data = {8{$urandom}};
      mac_ctrl = $urandom;
    end
    else if (chosen >= 0) begin
      source[chosen].next_entry(data, ctrl);
      mac_channel = 4'(chosen);
      mac_data = data;
      mac_ctrl = ctrl;
      mac_turn = chosen + 1;
      if (credits[chosen] == 0)
        extra_entry = -1;
      else begin
        credits[chosen]--;
        model.mac_entry(chosen, data, ctrl, inject_state, sys_rise_ps + sys_period_ps);
        entries_sent++;
      end
      if (first_entry_pending) begin
        first_entry_ps = sys_rise_ps + sys_period_ps;
        first_entry_pending = 0;
      end
    end
    else begin
      mac_data = '0;
      mac_ctrl = '0;
    end

    for (int c = 0; c < CHANNELS; c++)
      if (mac_credit[c]) begin
        credits[c]++;
        model.credit(c, sys_rise_ps);
        if (credits[c] > ENTRIES)
          fail($sformatf("channel %0d holds %0d credits", c, credits[c]));
      end
  end

  // fec side
  longint fec_entries = 0;

  always @(negedge clk_pma) begin
    if (!fec_valid && (fec_block != '0 || fec_lane != '0))
      fail("fec_block or fec_lane not zero while fec_valid is low");
    if (fec_valid)
      fec_entries++;
    model.fec_cycle(fec_valid, fec_block, fec_lane, pma_rise_ps);
    if (model.failure != "")
      fail(model.failure);
  end

  // pipelined ahb master
  ahb_request_t ahb_queue[$];
  ahb_request_t ahb_address;
  ahb_request_t ahb_data;
  bit ahb_address_busy = 0;
  bit ahb_data_busy = 0;
  bit ahb_error_first = 0;
  bit ahb_release = 0;
  int ahb_waits_allowed = 0;
  int ahb_tag = 0;
  logic [31:0] ahb_result[int];
  bit ahb_result_error[int];
  bit ahb_finished[int];
  longint ahb_finish_ps[int];
  logic [31:0] irq_enable_mirror = '0;
  bit inject_mirror = 0;
  bit commit_pending_mirror = 0;

  function automatic int expected_response(bit write, logic [11:0] address, logic [2:0] size);
    if (size != 3'b010 || !in_map(address))
      return 1;
    if (write && standby.is_standby(address) && commit_pending_mirror)
      return 2;
    return 0;
  endfunction

  function automatic bit mirrored(logic [11:0] address);
    return standby.is_standby(address) || address == ADDR_IRQ_ENABLE || address == ADDR_INJECT;
  endfunction

  function automatic logic [31:0] mirror_value(logic [11:0] address);
    if (address == ADDR_IRQ_ENABLE)
      return irq_enable_mirror;
    if (address == ADDR_INJECT)
      return {31'h0, inject_mirror};
    return standby.read_register(address);
  endfunction

  function automatic void ahb_complete(ahb_request_t request, bit error, logic [31:0] rdata);
    bit transfer;
    transfer = request.selected && request.trans[1];
    if (!transfer && error)
      fail($sformatf("ERROR response to a cycle that is no transfer (htrans %b, hsel %b)", request.trans, request.selected));
    if (transfer && request.response == 0 && error)
      fail($sformatf("ERROR response to %s of 0x%03h", request.write ? "a write" : "a read", request.address));
    if (transfer && request.response == 1 && !error)
      fail($sformatf("OKAY response to %s of 0x%03h, expected ERROR", request.write ? "a write" : "a read", request.address));

    if (transfer && !error) begin
      if (request.write) begin
        if (standby.is_standby(request.address))
          standby.write_register(request.address, request.data);
        else if (request.address == ADDR_IRQ_ENABLE)
          irq_enable_mirror = request.data & 32'h3F;
        else if (request.address == ADDR_INJECT) begin
          inject_mirror = request.data[0];
          inject_state = request.data[0];
        end
      end
      else begin
        if ((rdata & ~read_mask(request.address)) != '0)
          fail($sformatf("read of 0x%03h gives %h, with unused bits set", request.address, rdata));
        if (mirrored(request.address) && rdata != mirror_value(request.address))
          fail($sformatf("read of 0x%03h gives %h, expected %h", request.address, rdata, mirror_value(request.address)));
      end
    end

    ahb_result[request.tag] = rdata;
    ahb_result_error[request.tag] = error;
    ahb_finish_ps[request.tag] = now_ps();
    ahb_finished[request.tag] = 1;
  endfunction

  function automatic void ahb_issue();
    if (ahb_queue.size() > 0) begin
      ahb_address = ahb_queue.pop_front();
      ahb_address_busy = 1;
      ahb_hsel <= ahb_address.selected;
      ahb_htrans <= ahb_address.trans;
      ahb_haddr <= ahb_address.address;
      ahb_hwrite <= ahb_address.write;
      ahb_hsize <= ahb_address.size;
    end
    else begin
      ahb_hsel <= 1;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 0;
    end
  endfunction

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      if (ahb_release) begin
        ahb_release = 0;
        ahb_hresetn <= 1;
        ahb_issue();
      end
    end
    else begin
      if (ahb_data_busy) begin
        if (!ahb_hreadyout && ahb_hresp) begin
          if (ahb_error_first)
            fail("first cycle of an ERROR response lasts two cycles");
          ahb_error_first = 1;
          if (ahb_address_busy) begin
            ahb_queue.push_front(ahb_address);
            ahb_address_busy = 0;
            ahb_htrans <= 2'b00;
          end
        end
        else if (!ahb_hreadyout) begin
          if (ahb_error_first)
            fail("ERROR response without its second cycle");
          if (ahb_waits_allowed == 0)
            fail($sformatf("wait state on a transfer to 0x%03h", ahb_data.address));
          ahb_waits_allowed--;
        end
        else begin
          if (ahb_hresp && !ahb_error_first)
            fail("ERROR response of one cycle");
          if (!ahb_hresp && ahb_error_first)
            fail("ERROR response whose second cycle is OKAY");
          ahb_complete(ahb_data, ahb_hresp, ahb_hrdata);
          ahb_error_first = 0;
          ahb_data_busy = 0;
          if (ahb_waits_allowed > 0 && !ahb_address_busy)
            ahb_waits_allowed = 0;
        end
      end
      else if (!ahb_hreadyout || ahb_hresp)
        fail("ahb_hreadyout low or ahb_hresp high outside a data phase");

      if (ahb_hreadyout) begin
        if (ahb_address_busy) begin
          ahb_data = ahb_address;
          ahb_data_busy = 1;
          ahb_address_busy = 0;
          ahb_hwdata <= ahb_data.data;
        end
        ahb_issue();
      end
    end
  end

  function automatic int ahb_post(bit write, logic [11:0] address, logic [31:0] data, int response = -1,
                                  logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, bit selected = 1);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.trans = trans;
    request.selected = selected;
    request.response = response < 0 ? expected_response(write, address, size) : response;
    request.tag = ahb_tag;
    ahb_tag++;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(int tag);
    int cycles;
    cycles = 0;
    while (!ahb_finished.exists(tag)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 4000)
        fail("AHB transfer never completes");
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int response = -1);
    int tag;
    tag = ahb_post(1, address, data, response);
    ahb_wait(tag);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input int response = -1);
    int tag;
    tag = ahb_post(0, address, '0, response);
    ahb_wait(tag);
    data = ahb_result[tag];
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit = 1200, string what = "");
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      ahb_read(address, data);
      count++;
      if (count > limit)
        fail($sformatf("register 0x%03h stays %h, waiting for %h under mask %h %s", address, data, value, mask, what));
    end while ((data & mask) != value);
  endtask

  // configuration and handshakes
  task automatic load_standby(pcs_model_config config_next);
    int last;
    last = -1;
    for (int i = 0; i < 2 + CHANNELS + SLOTS; i++) begin
      logic [11:0] address;
      address = i == 0 ? ADDR_CTRL : i == 1 ? ADDR_MARKER_PERIOD : i < 2 + CHANNELS ? 12'(ADDR_CHANNEL + 4 * (i - 2))
              : 12'(ADDR_CALENDAR + 4 * (i - 2 - CHANNELS));
      if (config_next.read_register(address) != standby.read_register(address))
        last = ahb_post(1, address, config_next.read_register(address));
    end
    if (last >= 0)
      ahb_wait(last);
    if (!standby.same_as(config_next))
      fail($sformatf("standby bank differs from %s after programming", config_next.name));
  endtask

  task automatic wait_settled(int limit_ns = 6000);
    int count;
    count = 0;
    while (!model.settled()) begin
      #10;
      count += 10;
      if (count > limit_ns)
        fail({"the fec_ stream stays open to several readings: ", model.describe()});
    end
  endtask

  task automatic commit(string name, bit wait_done = 1);
    int tag;
    wait_settled();
    tag = ahb_post(1, ADDR_COMMIT, 32'h1, 0);
    ahb_wait(tag);
    commit_pending_mirror = 1;
    model.request_commit(standby.copy(name), ahb_finish_ps[tag]);
    if (wait_done)
      commit_wait();
  endtask

  task automatic commit_wait();
    poll(ADDR_COMMIT, 32'h1, 32'h0, 1500, "(commit pending)");
    commit_pending_mirror = 0;
    wait_settled();
  endtask

  task automatic snapshot();
    ahb_write(ADDR_SNAPSHOT, 32'h1);
    poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 400, "(snapshot pending)");
  endtask

  bit switch_seen = 0;

  task automatic wait_switched(bit pma);
    logic [31:0] value;
    int count;
    count = 0;
    do begin
      ahb_read(ADDR_STATUS, value);
      if (value[1])
        switch_seen = 1;
      count++;
      if (count > 1200)
        fail($sformatf("STATUS stays %h during the clock switch", value));
    end while (value[1:0] != {1'b0, pma});
  endtask

  // traffic
  task automatic start_traffic(int channel, profile_t profile = PROFILE_PACKETS, int gap_max = 16, int length_max = 24);
    source[channel] = new(profile, gap_max, length_max);
    mac_enable[channel] = 1;
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < CHANNELS; c++)
      source[c].wind_down();
  endtask

  task automatic stop_channel(int channel);
    source[channel].wind_down();
    while (!model.drained(channel) || source[channel].words.size() > 0)
      #5;
  endtask

  task automatic wait_drained(int limit_ns = 6000);
    int count;
    bit done;
    count = 0;
    do begin
      done = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (!model.drained(c) || (mac_enable[c] && source[c].ready()))
          done = 0;
      if (!done) begin
        #10;
        count += 10;
        if (count > limit_ns) begin
          model.require_drained();
          fail({"entries stay in the buffers: ", model.failure});
        end
      end
    end while (!done);
  endtask

  task automatic idle_group();
    stop_traffic();
    wait_drained();
    #100;
  endtask

  // resets
  task automatic power_up();
    // after time 0, so that the nets behind scan_mode have settled high
    #0.05;
    rst_sys_n = 0;
    rst_pma_n = 0;
    ahb_hresetn = 0;
    scan_mode = 0;
    sys_reset_ps = now_ps();
    pma_reset_ps = now_ps();
    ahb_reset_ps = now_ps();
    model.datapath_reset(0);
    #20;
    rst_pma_n = 1;
    #3.3;
    rst_sys_n = 1;
    @(posedge hclk);
    ahb_release = 1;
    wait_ready(2000);
    wait (ahb_hresetn);
  endtask

  task automatic wait_ready(int limit_ns);
    int count;
    count = 0;
    while (!mac_ready_seen) begin
      #1;
      count++;
      if (count > limit_ns)
        fail("mac_ready does not rise after the reset");
    end
  endtask

  // the reset's own side clears its port outputs at once
  task automatic assert_datapath_reset(bit system_side, string cause);
    model.datapath_reset(now_ps());
    if (system_side) begin
      sys_reset_ps = now_ps();
      rst_sys_n = 0;
    end
    else begin
      pma_reset_ps = now_ps();
      rst_pma_n = 0;
    end
    #0.001;
    if (system_side && (mac_ready !== 1'b0 || mac_credit !== '0))
      fail({"mac_ready or mac_credit not cleared at once by ", cause});
    if (!system_side && (fec_valid !== 1'b0 || fec_block !== '0 || fec_lane !== '0))
      fail({"fec_ outputs not cleared at once by ", cause});
  endtask

  task automatic datapath_reset(bit system_side, real length_ns);
    #(0.37);
    assert_datapath_reset(system_side, system_side ? "rst_sys_n" : "rst_pma_n");
    #(length_ns);
    if (mac_ready !== 1'b0 || mac_credit !== '0)
      fail("mac_ready or mac_credit not cleared during the datapath reset");
    if (pma_running && (fec_valid !== 1'b0 || fec_block !== '0 || fec_lane !== '0))
      fail("fec_ outputs not cleared during the datapath reset");
    expect_read(ADDR_STATUS, 32'h0, 32'h4);
  endtask

  // A pulse of 0.5 ns between two clk_sys edges, so that no clk_core edge falls inside it
  task automatic short_datapath_reset(bit system_side);
    @(posedge clk_sys);
    #0.25;
    assert_datapath_reset(system_side, system_side ? "a short rst_sys_n pulse" : "a short rst_pma_n pulse");
    #0.499;
    if (system_side)
      rst_sys_n = 1;
    else
      rst_pma_n = 1;
    #3;
    if (mac_ready !== 1'b0)
      fail("mac_ready high just after a short datapath reset");
  endtask

  task automatic datapath_release(bit system_side);
    #(0.61);
    if (system_side)
      rst_sys_n = 1;
    else
      rst_pma_n = 1;
  endtask

  // An asynchronous assertion part way through an hclk cycle; the release comes from
  // the master at a rising edge, together with the first address phase.
  task automatic ahb_reset(int cycles, longint offset_ps = 900);
    @(posedge hclk);
    #(real'(offset_ps) / 1000.0);
    ahb_reset_ps = now_ps();
    ahb_hresetn = 0;
    if (ahb_address_busy) begin
      ahb_finished[ahb_address.tag] = 1;
      ahb_result_error[ahb_address.tag] = 1;
    end
    if (ahb_data_busy) begin
      ahb_finished[ahb_data.tag] = 1;
      ahb_result_error[ahb_data.tag] = 1;
    end
    ahb_address_busy = 0;
    ahb_data_busy = 0;
    ahb_error_first = 0;
    ahb_htrans = 2'b00;
    standby = new("cleared");
    irq_enable_mirror = '0;
    inject_mirror = 0;
    inject_state = 0;
    commit_pending_mirror = 0;
    model.withdraw_commit(now_ps());
    #0.001;
    if (ahb_hrdata !== '0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0)
      fail("ahb_ outputs not at their reset values at once after ahb_hresetn");
    repeat (cycles)
      @(posedge hclk);
    ahb_waits_allowed = cycles < 4 ? 4 : 0;
    ahb_release = 1;
    wait (ahb_hresetn);
  endtask

  // configurations
  function automatic pcs_model_config workload_config();
    pcs_model_config config_next;
    config_next = new("workload");
    config_next.marker_period = 32;
    config_next.set_channel(0, 1, TYPE_100G, 0);
    config_next.set_channel(1, 1, TYPE_40G, 20);
    config_next.set_channel(2, 1, TYPE_40G, 24);
    config_next.set_channel(3, 1, TYPE_10G, 28);
    config_next.set_channel(4, 1, TYPE_10G, 29);
    for (int s = 0; s < SLOTS; s++) begin
      int j;
      j = s / 2;
      if (s % 2 == 0)
        config_next.set_slot(s, 0);
      else if (j % 2 == 0)
        config_next.set_slot(s, 1, 3, 5'(1 << ((j / 2) % ROUNDS)));
      else
        config_next.set_slot(s, 2, 4, 5'(1 << ((j / 2) % ROUNDS)));
    end
    return config_next;
  endfunction

  function automatic pcs_model_config pair_config(string name, bit line, bit swapped = 0);
    pcs_model_config config_next;
    config_next = new(name);
    config_next.clk_sel = line;
    config_next.marker_period = 32;
    config_next.set_channel(0, 1, TYPE_100G, 0);
    config_next.set_channel(1, 1, TYPE_100G, 20);
    for (int s = 0; s < SLOTS; s++)
      config_next.set_slot(s, (s % 2) ^ int'(swapped));
    return config_next;
  endfunction

  function automatic pcs_model_config breakout_config();
    pcs_model_config config_next;
    config_next = new("breakout16");
    for (int c = 0; c < CHANNELS; c++)
      config_next.set_channel(c, 1, TYPE_10G, 2 * c);
    for (int s = 0; s < 48; s++)
      config_next.set_slot(s, s % CHANNELS);
    for (int s = 48; s < SLOTS; s++)
      config_next.set_slot(s, -1, s - 48, 5'(1 << (s % ROUNDS)));
    return config_next;
  endfunction

  task automatic check_shares(pcs_model_config config_next, int expected[CHANNELS]);
    for (int c = 0; c < CHANNELS; c++)
      if (config_next.share(c) != expected[c])
        fail($sformatf("%s gives channel %0d %0d slot-rounds, not %0d", config_next.name, c, config_next.share(c), expected[c]));
  endtask

  // End of every run: let every entry leave, stop all slots by disabling the channels, and
  // compare the counters with what the stream showed.
  task automatic finish_checks(int overflow_low = 0, int overflow_high = 0);
    pcs_model_config quiet;
    logic [31:0] value;

    idle_group();
    model.require_drained();
    if (model.failure != "")
      fail(model.failure);
    for (int c = 0; c < CHANNELS; c++)
      if (credits[c] != ENTRIES)
        fail($sformatf("channel %0d holds %0d credits once every entry has left", c, credits[c]));

    quiet = standby.copy("quiet");
    for (int c = 0; c < CHANNELS; c++)
      quiet.enable[c] = 0;
    load_standby(quiet);
    commit("quiet");
    #100;
    snapshot();

    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] underruns;
      logic [31:0] parity_errors;
      ahb_read(12'(ADDR_UNDERRUN + 4 * c), underruns);
      ahb_read(12'(ADDR_PARITY + 4 * c), parity_errors);
      model.require_counts(c, underruns, parity_errors);
      if (model.failure != "")
        fail(model.failure);
    end
    ahb_read(ADDR_OVERFLOW, value);
    if (value < overflow_low || value > overflow_high)
      fail($sformatf("OVERFLOW reads %0d, expected %0d to %0d", value, overflow_low, overflow_high));
    model.print_summary();
    $display("%0d entries sent, %0d valid fec_ cycles", entries_sent, fec_entries);
  endtask

  task automatic read_fill(output int low, output int high);
    logic [31:0] value;
    ahb_read(ADDR_FIFO_FILL, value);
    low = int'(value[3:0]);
    high = int'(value[11:8]);
    if (low > high)
      fail($sformatf("FIFO_FILL gives lowest %0d above highest %0d", low, high));
  endtask

  // runs
  task automatic read_underruns(output longint total);
    logic [31:0] value;
    total = 0;
    for (int c = 0; c < 5; c++) begin
      ahb_read(12'(ADDR_UNDERRUN + 4 * c), value);
      total += longint'(value);
    end
  endtask

  // The line rate counts the valid entries of a window of whole clk_pma cycles, less the
  // underrun slots that the UNDERRUN counters give for it; the counters themselves are held
  // to the stream at the end of the run.
  task automatic test_workload();
    pcs_model_config config_next;
    int shares[CHANNELS];
    longint start_ps;
    longint end_ps;
    longint start_entries;
    longint end_entries;
    longint start_underruns;
    longint end_underruns;
    longint milli_gbps;
    int low;
    int high;

    config_next = workload_config();
    shares = '{160, 64, 64, 16, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    check_shares(config_next, shares);
    load_standby(config_next);
    commit("workload");
    for (int c = 0; c < 5; c++)
      start_traffic(c, PROFILE_PACKETS, 20, 24);

    #1200;
    snapshot();
    read_underruns(start_underruns);
    @(negedge clk_pma);
    #0.1;
    start_ps = pma_rise_ps + PMA_PERIOD_PS;
    start_entries = fec_entries;
    #2500;
    @(negedge clk_pma);
    #0.1;
    end_ps = pma_rise_ps + PMA_PERIOD_PS;
    end_entries = fec_entries;
    snapshot();
    read_underruns(end_underruns);
    read_fill(low, high);

    milli_gbps = 4 * 64 * (end_entries - start_entries - (end_underruns - start_underruns)) * 1000000 / (end_ps - start_ps);
    $display("FIGURE line_gbps %0d.%03d", milli_gbps / 1000, milli_gbps % 1000);
    $display("FIGURE fifo_fill_low %0d", low);
    $display("FIGURE fifo_fill_high %0d", high);
    $display("FIGURE window_start_ns %0d", start_ps / 1000);
    $display("FIGURE window_end_ns %0d", end_ps / 1000);
    $display("workload window %0d to %0d ps: %0d valid entries, %0d underrun slots, FIFO fill %0d to %0d", start_ps, end_ps,
             end_entries - start_entries, end_underruns - start_underruns, low, high);
    if (milli_gbps < 200000)
      fail($sformatf("line rate %0d.%03d Gb/s is below 200 Gb/s", milli_gbps / 1000, milli_gbps % 1000));
    if (high > 7)
      fail($sformatf("FIFO fill reaches %0d", high));

    finish_checks();
  endtask

  // The ports cannot show the cycle of the buffer read. What fixes the latency is checked
  // instead, every clk_pma cycle carrying exactly its slot-round and the write side seeing
  // the same fill N over a window and after every switch.
  task automatic check_line_fill(output int fill);
    int low;
    int high;
    snapshot();
    #800;
    snapshot();
    read_fill(low, high);
    $display("FUNC_LINE FIFO fill %0d to %0d", low, high);
    if (low != high)
      fail($sformatf("FUNC_LINE FIFO fill varies from %0d to %0d, so the latency is not fixed", low, high));
    if (low != 2)
      fail($sformatf("FUNC_LINE FIFO fill is %0d, not N = 2", low));
    fill = low;
  endtask

  task automatic test_line();
    int fill;
    pcs_model_config config_next;
    int words_left;

    config_next = pair_config("line", 1);
    load_standby(config_next);
    commit("line");
    wait_switched(1);
    expect_read(ADDR_IRQ_STATUS, 32'h21, 32'h21);
    start_traffic(0);
    start_traffic(1);
    #600;
    check_line_fill(fill);
    $display("FIGURE line_latency_cycles %0d", 7 + (fill - 1));

    // channel 0 disabled once drained
    stop_channel(0);
    config_next = config_next.copy("line channel 0 off");
    config_next.set_channel(0, 0, TYPE_100G, 0);
    load_standby(config_next);
    commit("line channel 0 off");

    // Seven all-idle entries and the start of a long packet wait in the disabled channel's
    // buffer. Re-enabled as 100GBASE-R, it starts from the initial context with a marker
    // round, owes five entries and finds all eight present on alternate slot-rounds. Only
    // the hold-off keeps its deletions 17 cycles apart. Back-to-back deletions would use up
    // the eight entries in four slots, long before the credit loop brings the packet's next
    // entry, and the packet would carry error blocks.
    mac_enable[1] = 0;
    source[0] = new(PROFILE_SCRIPT);
    source[0].add_idle_entries(7);
    source[0].add_packet(80);
    source[0].add_idle_entries(2);
    words_left = source[0].words.size() - 4 * ENTRIES;
    mac_enable[0] = 1;
    while (source[0].words.size() > words_left)
      #1;
    #20;
    config_next = config_next.copy("line channel 0 again");
    config_next.set_channel(0, 1, TYPE_100G, 0);
    load_standby(config_next);
    model.holes_allowed[0] = 0;
    commit("line channel 0 again");
    while (source[0].words.size() >= 4)
      #5;
    #300;
    model.holes_allowed[0] = 1;
    mac_enable[1] = 1;
    start_traffic(0);
    #300;
    finish_checks();
  endtask

  // A snapshot requested once the switch shows pending is taken while the FIFO drains,
  // or with it empty once clk_core runs on clk_pma. The range that it starts then ends well
  // after the fill has reached N = 2, so its highest fill is at least 2.
  task automatic switch_to_line_fill(real delay_ns);
    logic [31:0] value;
    longint switched_ps;
    int count;
    int low;
    int high;

    count = 0;
    do begin
      ahb_read(ADDR_STATUS, value);
      count++;
      if (count > 1200)
        fail($sformatf("STATUS stays %h, waiting for the clock switch", value));
    end while (!value[1] && value[1:0] != 2'b01);
    if (value[1])
      switch_seen = 1;
    #(delay_ns);
    snapshot();
    wait_switched(1);
    switched_ps = now_ps();
    while (now_ps() < switched_ps + 30000)
      #1;
    snapshot();
    read_fill(low, high);
    $display("FIFO fill %0d to %0d from a snapshot %0.1f ns after the switch showed pending", low, high, delay_ns);
    if (high < 2)
      fail($sformatf("FIFO fill %0d to %0d over the start of FUNC_LINE, which reaches N = 2", low, high));
  endtask

  task automatic test_modeswitch();
    int fill_first;
    int fill_again;
    int low;
    int high;

    load_standby(pair_config("sys", 0));
    commit("sys");
    start_traffic(0);
    start_traffic(1);
    #700;

    idle_group();
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    load_standby(pair_config("line", 1));
    commit("line", 0);
    switch_to_line_fill(0.0);
    commit_wait();
    expect_read(ADDR_IRQ_STATUS, 32'h20, 32'h20);
    start_traffic(0);
    start_traffic(1);
    #500;
    check_line_fill(fill_first);

    idle_group();
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    snapshot();
    load_standby(pair_config("sys again", 0));
    commit("sys again", 0);
    wait_switched(0);
    commit_wait();
    expect_read(ADDR_IRQ_STATUS, 32'h20, 32'h20);
    start_traffic(0);
    start_traffic(1);
    #700;

    // the range from the FUNC_LINE fill covers the drain and the FUNC_SYS fill above it
    snapshot();
    read_fill(low, high);
    $display("FIFO fill %0d to %0d across the switch to FUNC_SYS", low, high);
    if (low != 0 || high <= fill_first)
      fail($sformatf("FIFO fill %0d to %0d across the switch, expected from 0 to above %0d", low, high, fill_first));

    idle_group();
    load_standby(pair_config("line again", 1));
    commit("line again", 0);
    switch_to_line_fill(4.0);
    commit_wait();
    start_traffic(0);
    start_traffic(1);
    #500;
    check_line_fill(fill_again);
    if (fill_again != fill_first)
      fail($sformatf("FUNC_LINE fill %0d after the second switch, %0d after the first", fill_again, fill_first));
    if (!switch_seen)
      fail("STATUS never showed a clock switch pending");

    finish_checks();
  endtask

  task automatic traffic_after_reset(string name);
    int last;
    if (first_entry_ps != ready_rise_ps + sys_period_ps)
      fail($sformatf("first entry after the reset at %0d ps, mac_ready rose at %0d ps", first_entry_ps, ready_rise_ps));
    poll(ADDR_STATUS, 32'h4, 32'h4, 400, "(datapath ready)");
    expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h1);
    void'(ahb_post(0, ADDR_CTRL, '0));
    void'(ahb_post(0, ADDR_MARKER_PERIOD, '0));
    void'(ahb_post(0, ADDR_CHANNEL, '0));
    last = ahb_post(0, 12'(ADDR_CALENDAR + 4 * 63), '0);
    ahb_wait(last);
    commit(name);
  endtask

  task automatic test_reset(bit system_side);
    pcs_model_config sys_pair;
    pcs_model_config line_pair;
    int tag;
    logic [31:0] value;

    sys_pair = pair_config("pair", 0);
    line_pair = pair_config("pair line", 1);
    load_standby(sys_pair);
    commit("pair");
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    start_traffic(0);
    start_traffic(1);
    #700;

    // snapshot and commit pending at the reset
    void'(ahb_post(1, ADDR_SNAPSHOT, 32'h1, 0));
    tag = ahb_post(1, ADDR_COMMIT, 32'h1, 0);
    ahb_wait(tag);
    mac_noise = 1;
    datapath_reset(system_side, 15.0);
    datapath_release(system_side);
    wait_ready(500);
    mac_noise = 0;
    poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 400, "(snapshot across the reset)");
    for (int c = 0; c < 2; c++)
      expect_read(12'(ADDR_UNDERRUN + 4 * c), 32'h0);
    ahb_read(ADDR_COMMIT, value);
    if (value[0]) begin
      model.request_commit(standby.copy("pair after reset"), now_ps());
      commit_wait();
      if (first_entry_ps != ready_rise_ps + sys_period_ps)
        fail($sformatf("first entry after the reset at %0d ps, mac_ready rose at %0d ps", first_entry_ps, ready_rise_ps));
    end
    else begin
      #30;
      traffic_after_reset("pair after reset");
    end
    if (value[0])
      $display("the commit pending across the reset was applied after it");
    else
      $display("the commit pending across the reset had completed before it");
    #600;

    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    idle_group();
    load_standby(line_pair);
    commit("pair line");
    wait_switched(1);
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    start_traffic(0);
    start_traffic(1);
    #500;

    if (system_side) begin
      mac_noise = 1;
      datapath_reset(1, 15.0);
      poll(ADDR_STATUS, 32'h1, 32'h0, 200, "(clk_sys selected in reset)");
      datapath_release(1);
      wait_ready(1000);
      mac_noise = 0;
      #30;
      traffic_after_reset("pair line after reset");
      wait_switched(1);
      #400;
    end

    // clk_pma stops under FUNC_LINE traffic, so clk_core stops with it, and the clk_pma
    // domain cannot leave reset until its clock returns
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    mac_noise = 1;
    pma_running = 0;
    #30;
    datapath_reset(system_side, 10.0);
    poll(ADDR_STATUS, 32'h1, 32'h0, 200, "(clk_sys selected while clk_pma is stopped)");
    datapath_release(system_side);
    #200;
    if (mac_ready !== 1'b0)
      fail("mac_ready rose while clk_pma is stopped");
    expect_read(ADDR_STATUS, 32'h0, 32'h4);
    pma_running = 1;
    model.reset_ps = now_ps();
    model.relax(now_ps() + 100000);
    wait_ready(1000);
    mac_noise = 0;
    #30;
    traffic_after_reset("pair line after reset with clk_pma stopped");
    wait_switched(1);
    #600;

    // a pulse too short for any clock still resets every domain
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    mac_noise = 1;
    short_datapath_reset(system_side);
    wait_ready(1000);
    mac_noise = 0;
    #30;
    traffic_after_reset("pair line after a short reset");
    wait_switched(1);
    #600;

    finish_checks();
  endtask

  task automatic test_reset_ahb();
    pcs_model_config config_a;
    pcs_model_config config_b;
    pcs_model_config config_next;
    int tag;
    int applied;

    config_a = pair_config("A", 0);
    config_b = pair_config("B", 0, 1);
    load_standby(config_a);
    commit("A");
    start_traffic(0);
    start_traffic(1);
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    ahb_write(ADDR_INJECT, 32'h0);
    #500;

    // access in the first cycle after release
    tag = ahb_post(0, ADDR_CTRL, '0);
    ahb_reset(5);
    ahb_wait(tag);
    tag = ahb_post(0, ADDR_IRQ_ENABLE, '0);
    ahb_wait(tag);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_INJECT, 32'h0);
    expect_read(ADDR_MARKER_PERIOD, PERIOD_RESET);
    for (int a = 0; a < 2; a++)
      expect_read(a == 0 ? ADDR_UNDERRUN : ADDR_FIFO_FILL, 32'h0);
    #200;

    // snapshot withdrawn by the reset
    snapshot();
    void'(ahb_post(1, ADDR_SNAPSHOT, 32'h1, 0));
    #3;
    ahb_reset(4);
    expect_read(ADDR_SNAPSHOT, 32'h0);
    for (int c = 0; c < 2; c++)
      expect_read(12'(ADDR_UNDERRUN + 4 * c), 32'h0);
    expect_read(ADDR_FIFO_FILL, 32'h0);

    // short reset, access held until the clear
    load_standby(config_a);
    tag = ahb_post(0, ADDR_CHANNEL, '0);
    ahb_reset(1, 300);
    ahb_wait(tag);
    expect_read(12'(ADDR_CALENDAR + 4), 32'h0);
    #200;

    // Each reset withdraws a commit waiting for its wrap, once early in the pass and then
    // ever closer before the wrap, where the datapath may or may not have taken it.
    applied = 0;
    for (int trial = 0; trial < 7; trial++) begin
      longint target_ps;
      longint boundary_ps;
      longint reset_ps;
      config_next = model.active_config().name == "A" ? config_b : config_a;
      load_standby(config_next);
      wait_settled();
      boundary_ps = model.pass_start();
      while (boundary_ps + 320 * PMA_PERIOD_PS - 60000 < now_ps())
        boundary_ps += 320 * PMA_PERIOD_PS;
      target_ps = trial == 0 ? now_ps() + 40000 : boundary_ps + 320 * PMA_PERIOD_PS - 8000 - 1500 * trial;
      while (now_ps() < target_ps - 35000)
        #0.5;
      tag = ahb_post(1, ADDR_COMMIT, 32'h1, 0);
      ahb_wait(tag);
      model.request_commit(standby.copy(config_next.name), ahb_finish_ps[tag]);
      while (now_ps() < target_ps - 2000)
        #0.5;
      ahb_reset(3, 400);
      reset_ps = ahb_reset_ps;
      expect_read(ADDR_COMMIT, 32'h0);
      #1000;
      wait_settled();
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h1);
      if (model.active_config().name == config_next.name)
        applied++;
      $display("commit withdrawn %0d ps before the expected wrap at the port: active configuration %s",
               boundary_ps + 320 * PMA_PERIOD_PS - reset_ps, model.active_config().name);
    end
    $display("%0d of 7 withdrawn commits were applied", applied);

    load_standby(model.active_config());
    finish_checks();
  endtask

  task automatic test_markers();
    pcs_model_config config_next;
    config_next = new("markers");
    config_next.marker_period = 8;
    config_next.set_channel(0, 1, TYPE_100G, 0);
    config_next.set_channel(1, 1, TYPE_40G, 20);
    config_next.set_channel(2, 1, TYPE_40G, 24);
    config_next.set_channel(3, 1, TYPE_10G, 28);

    // back-to-back slots at the marker rounds
    for (int s = 0; s < 32; s++)
      config_next.set_slot(s, 0);
    for (int s = 32; s < 45; s++)
      config_next.set_slot(s, 1);
    for (int s = 45; s < 58; s++)
      config_next.set_slot(s, 2);
    for (int s = 58; s < 62; s++)
      config_next.set_slot(s, 3);
    load_standby(config_next);
    commit("markers");
    for (int c = 0; c < 4; c++)
      start_traffic(c, PROFILE_PACKETS, 24, 20);
    #1500;

    // same channels spread over the pass
    config_next = config_next.copy("markers spread");
    for (int s = 0; s < SLOTS; s++) begin
      int j;
      j = s / 2;
      if (s % 2 == 0)
        config_next.set_slot(s, 0);
      else if (j % 2 == 0)
        config_next.set_slot(s, 1, 3, 5'(1 << ((j / 2) % ROUNDS)));
      else
        config_next.set_slot(s, 2, 3, 5'(1 << ((j / 2) % ROUNDS)));
    end
    load_standby(config_next);
    commit("markers spread");
    #500;

    // After a marker round the channel owes five entries. The MAC then spends all eight
    // credits at once, seven all-idle entries and a packet start, and refills the channel
    // ahead of the others, so the packet must never find its buffer empty.
    for (int burst = 0; burst < 3; burst++) begin
      stop_channel(0);
      #400;
      for (int c = 1; c < 4; c++)
        mac_enable[c] = 0;
      model.holes_allowed[0] = 0;
      source[0] = new(PROFILE_SCRIPT);
      source[0].add_idle_entries(7);
      source[0].add_packet(60);
      source[0].add_idle(3);
      source[0].add_packet(30);
      source[0].add_idle(7);
      $display("burst %0d with debt up to %0d on channel 0", burst, model.debt(0));
      mac_enable[0] = 1;
      while (source[0].words.size() >= 4)
        #5;
      #300;
      model.holes_allowed[0] = 1;
      for (int c = 1; c < 4; c++)
        mac_enable[c] = 1;
    end
    start_traffic(0, PROFILE_PACKETS, 24, 20);

    // Channel 1 first runs up its debt with traffic that has no all-idle entry, then gets
    // long idle runs while its entries wait in the buffer, so every deletion is decided
    // with its entries present and only the debt and the hold-off pace it.
    stop_channel(1);
    start_traffic(1, PROFILE_DENSE);
    #700;
    stop_channel(1);
    $display("idle runs with debt up to %0d on channel 1", model.debt(1));
    source[1] = new(PROFILE_SCRIPT);
    for (int run = 0; run < 6; run++) begin
      source[1].add_packet(40);
      source[1].add_idle_entries(12 + run);
    end
    source[1].add_packet(40);
    mac_enable[1] = 1;
    while (source[1].words.size() >= 4)
      #5;
    start_traffic(1, PROFILE_PACKETS, 24, 20);
    #800;

    // Eight 40GBASE-R channels, each at every tenth or eleventh slot-round, first send no
    // all-idle entry and so run up their debt, while four one-lane channels send nothing
    // but all-idle entries. A data entry of a channel with debt is then often read just
    // after an all-idle entry of another channel was written, and must never be deleted.
    // Runs of all-idle entries follow, which the hold-off lets a channel delete at every
    // other slot at most. Each channel is multi-lane in one of the two groups.
    for (int group = 0; group < 2; group++) begin
      idle_group();
      config_next = new($sformatf("debt group %0d", group));
      config_next.marker_period = 8;
      for (int i = 0; i < 8; i++)
        config_next.set_channel(8 * group + i, 1, TYPE_40G, 4 * i);
      for (int j = 0; j < 4; j++)
        config_next.set_channel(8 * (1 - group) + j, 1, TYPE_10G, 32 + j);
      for (int s = 0; s < SLOTS; s++)
        if (s % 4 == 3)
          config_next.set_slot(s, 8 * (1 - group) + (s / 4) % 4);
        else
          config_next.set_slot(s, 8 * group + (s - (s + 1) / 4) % 8);
      load_standby(config_next);
      commit(config_next.name);
      for (int i = 0; i < 8; i++)
        start_traffic(8 * group + i, PROFILE_DENSE);
      for (int j = 0; j < 4; j++)
        start_traffic(8 * (1 - group) + j, PROFILE_IDLE);
      #800;

      for (int i = 0; i < 8; i++)
        stop_channel(8 * group + i);
      $display("idle runs with debt up to %0d on channel %0d", model.debt(8 * group), 8 * group);
      for (int i = 0; i < 8; i++) begin
        source[8 * group + i] = new(PROFILE_SCRIPT);
        for (int run = 0; run < 3; run++) begin
          source[8 * group + i].add_packet(24);
          source[8 * group + i].add_idle_entries(8);
        end
        source[8 * group + i].add_packet(24);
        source[8 * group + i].add_idle_entries(1);
      end
      for (int i = 0; i < 8; i++)
        while (source[8 * group + i].words.size() >= 4)
          #5;
      #300;
    end
    finish_checks();
  endtask

  task automatic test_back_to_back();
    pcs_model_config config_next;
    int position;
    config_next = new("back to back");
    config_next.marker_period = 8;
    config_next.set_channel(0, 1, TYPE_40G, 8);
    config_next.set_channel(1, 1, TYPE_10G, 3);
    position = 0;
    for (int distance = 1; distance <= 9; distance++) begin
      config_next.set_slot(position, 0);
      position += distance;
    end
    for (int s = 46; s < 64; s += 3)
      config_next.set_slot(s, 1);
    load_standby(config_next);
    commit("back to back");
    start_traffic(0, PROFILE_PACKETS, 24, 12);
    start_traffic(1);
    #1500;

    idle_group();
    config_next = config_next.copy("back to back line");
    config_next.clk_sel = 1;
    load_standby(config_next);
    commit("back to back line");
    wait_switched(1);
    start_traffic(0, PROFILE_PACKETS, 24, 12);
    start_traffic(1);
    #1000;

    // In FUNC_LINE a slot-round is one clk_core cycle. Slots 17 cycles apart, with the debt
    // run up and every entry present, put each deletion exactly where the hold-off ends.
    stop_channel(0);
    config_next = config_next.copy("hold-off");
    for (int s = 0; s < 46; s++)
      config_next.set_slot(s, s % 17 == 0 ? 0 : -1);
    load_standby(config_next);
    commit("hold-off");
    start_traffic(0, PROFILE_DENSE);
    #800;
    stop_channel(0);
    source[0] = new(PROFILE_SCRIPT);
    for (int run = 0; run < 3; run++) begin
      source[0].add_packet(24);
      source[0].add_idle_entries(8);
    end
    source[0].add_packet(24);
    while (source[0].words.size() >= 4)
      #5;
    start_traffic(0, PROFILE_PACKETS, 24, 12);
    #300;

    // The same on every channel, ten 40GBASE-R channels at a time, each at three slots
    // 17 apart, so that every channel's own hold-off counter decides a deletion that must
    // happen exactly when it ends.
    for (int group = 0; group < 2; group++) begin
      int base;
      base = 6 * group;
      idle_group();
      config_next = config_next.copy($sformatf("hold-off group %0d", group));
      for (int c = 0; c < CHANNELS; c++)
        if (c >= base && c < base + 10)
          config_next.set_channel(c, 1, TYPE_40G, 4 * (c - base));
        else
          config_next.set_channel(c, 0, TYPE_10G, 0);
      for (int s = 0; s < SLOTS; s++)
        config_next.set_slot(s, -1);
      for (int i = 0; i < 10; i++)
        for (int j = 0; j < 3; j++)
          config_next.set_slot(i + 17 * j, base + i);
      load_standby(config_next);
      commit(config_next.name);
      for (int i = 0; i < 10; i++)
        start_traffic(base + i, PROFILE_DENSE);
      #1500;

      for (int i = 0; i < 10; i++)
        stop_channel(base + i);
      $display("idle runs with debt up to %0d on channel %0d", model.debt(base), base);
      for (int i = 0; i < 10; i++) begin
        source[base + i] = new(PROFILE_SCRIPT);
        for (int run = 0; run < 3; run++) begin
          source[base + i].add_packet(24);
          source[base + i].add_idle_entries(8);
        end
        source[base + i].add_packet(24);
      end
      for (int i = 0; i < 10; i++)
        while (source[base + i].words.size() >= 4)
          #5;
      #300;
    end
    finish_checks();
  endtask

  // words of every class and near misses of each, sent in a packet and out of one, with
  // the alignment shifted by a word in each repeat so that every word position sees them
  task automatic scripted_errors(pcs_traffic traffic, int first_shift, int shifts);
    logic [71:0] special[$];
    logic [63:0] random_data;

    special.push_back(data_word(64'h1111));
    special.push_back(sequence_word(24'h123456));
    special.push_back({8'h01, 64'h0000_0001_0000_009C});
    special.push_back({8'h01, 64'h0000_0000_0000_00FA});
    special.push_back({8'h02, 64'h0000_0000_0000_FB00});
    special.push_back({8'hFF, 64'hFE07_FE07_07FE_07FE});
    special.push_back(start_word(56'hABCDEF));
    for (int j = 0; j < 8; j++) begin
      logic [63:0] bytes;
      bytes = {8{CHAR_IDLE}};
      bytes[8*j +: 8] = 8'h1C;
      special.push_back({8'hFF, bytes});
    end
    for (int k = 0; k < 8; k++) begin
      logic [71:0] word;
      special.push_back(terminate_word(k, {$urandom, $urandom}));
      word = terminate_word(k, {$urandom, $urandom});
      word[8*k +: 8] = 8'hFC;
      special.push_back(word);
      if (k < 7) begin
        word = terminate_word(k, {$urandom, $urandom});
        word[8*7 +: 8] = 8'h55;
        special.push_back(word);
        word = terminate_word(k, {$urandom, $urandom});
        word[8*7 +: 8] = CHAR_ERROR;
        special.push_back(word);
      end
    end

    for (int shift = first_shift; shift < first_shift + shifts; shift++) begin
      traffic.add_idle(shift);
      foreach (special[i]) begin
        traffic.words.push_back(start_word({$urandom, 24'h0}));
        traffic.words.push_back(special[i]);
        traffic.words.push_back(idle_word());
        traffic.words.push_back(special[i]);
      end
    end

    // A terminate one bit away from its pattern shows only inside a packet, and a start,
    // ordered set or control word only outside one.
    for (int shift = first_shift; shift < first_shift + shifts; shift++) begin
      traffic.add_idle(shift);
      for (int k = 0; k < 8; k++)
        for (int b = 0; b < 8; b++) begin
          logic [71:0] word;
          word = terminate_word(k, {$urandom, $urandom});
          word[8*k + b] = ~word[8*k + b];
          traffic.words.push_back(start_word({$urandom, 24'h0}));
          traffic.words.push_back(word);
          word = terminate_word(k, {$urandom, $urandom});
          word[64 + (k + b + 1) % 8] = ~word[64 + (k + b + 1) % 8];
          traffic.words.push_back(start_word({$urandom, 24'h0}));
          traffic.words.push_back(word);
        end
      traffic.words.push_back(terminate_word(2, 64'h0));
      traffic.words.push_back(idle_word());
      for (int b = 0; b < 8; b++) begin
        logic [71:0] word;
        word = start_word({$urandom, 24'h0});
        word[b] = ~word[b];
        traffic.words.push_back(idle_word());
        traffic.words.push_back(word);
        word = sequence_word({$urandom}[23:0]);
        word[b] = ~word[b];
        traffic.words.push_back(idle_word());
        traffic.words.push_back(word);
        word = sequence_word({$urandom}[23:0]);
        word[32 + 4 * (b % 8)] = 1'b1;
        traffic.words.push_back(idle_word());
        traffic.words.push_back(word);
        word = idle_word();
        word[8 * b + (b + 3) % 8] = ~word[8 * b + (b + 3) % 8];
        traffic.words.push_back(idle_word());
        traffic.words.push_back(word);
        word = {8'hFF, {8{CHAR_ERROR}}};
        word[8 * ((b + 5) % 8) + b] = ~word[8 * ((b + 5) % 8) + b];
        traffic.words.push_back(idle_word());
        traffic.words.push_back(word);
        word = idle_word();
        word[64 + b] = 1'b0;
        traffic.words.push_back(idle_word());
        traffic.words.push_back(word);
      end
    end

    for (int i = 0; i < 60; i++) begin
      random_data = {$urandom, $urandom};
      case ($urandom_range(0, 7))
        0: traffic.words.push_back({8'($urandom), random_data});
        1: traffic.words.push_back(start_word(random_data[55:0]));
        2: traffic.words.push_back(terminate_word($urandom_range(0, 7), random_data));
        3: traffic.words.push_back(idle_word());
        4: traffic.words.push_back(sequence_word(random_data[23:0]));
        5: traffic.words.push_back({8'hFF, random_data & 64'h0101_0101_0101_0101 | 64'h0606_0606_0606_0606});
        default: traffic.words.push_back(data_word(random_data));
      endcase
    end
    while (traffic.words.size() % 4 != 0)
      traffic.words.push_back(idle_word());
  endtask

  task automatic test_errors();
    pcs_model_config config_next;
    pcs_model_config empty;

    config_next = new("errors");
    config_next.marker_period = 16;
    config_next.set_channel(0, 1, TYPE_10G, 0);
    config_next.set_channel(1, 1, TYPE_40G, 4);
    config_next.set_channel(2, 1, TYPE_25G, 8);
    for (int s = 0; s < 8; s++)
      config_next.set_slot(s, 0);
    for (int s = 8; s < 21; s++)
      config_next.set_slot(s, 1);
    for (int s = 32; s < 40; s++)
      config_next.set_slot(s, 2);
    load_standby(config_next);
    commit("errors");
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);

    // invalid codes and words out of sequence
    source[0] = new(PROFILE_SCRIPT);
    scripted_errors(source[0], 0, 2);
    source[1] = new(PROFILE_SCRIPT);
    scripted_errors(source[1], 2, 2);
    source[2] = new(PROFILE_SCRIPT);
    scripted_errors(source[2], 1, 2);
    mac_enable[2] = 1;
    mac_enable[0] = 1;
    mac_enable[1] = 1;
    while (source[0].words.size() >= 4 || source[1].words.size() >= 4 || source[2].words.size() >= 4)
      #10;
    while (!model.drained(2))
      #10;
    start_traffic(0, PROFILE_DENSE);
    start_traffic(1);

    // underrun inside a packet
    source[2] = new(PROFILE_SCRIPT);
    source[2].add_idle_entries(1);
    source[2].words.push_back(start_word(56'h5A5A));
    repeat (11)
      source[2].words.push_back(data_word({$urandom, $urandom}));
    mac_enable[2] = 1;
    while (source[2].words.size() >= 4)
      #5;
    #200;
    repeat (9)
      source[2].words.push_back(data_word({$urandom, $urandom}));
    source[2].words.push_back(terminate_word(2, 64'h77));
    source[2].add_idle(6);
    #300;
    expect_read(ADDR_IRQ_STATUS, 32'h4, 32'h4);

    // parity errors, MAC quiet while INJECT crosses
    mac_pause = 1;
    #20;
    ahb_write(ADDR_INJECT, 32'h1);
    #20;
    mac_pause = 0;
    #150;
    mac_pause = 1;
    #20;
    ahb_write(ADDR_INJECT, 32'h0);
    #20;
    mac_pause = 0;
    #300;
    expect_read(ADDR_IRQ_STATUS, 32'h8, 32'h8);

    // single parity events, each setting the cause
    mac_pause = 1;
    #20;
    ahb_write(ADDR_INJECT, 32'h1);
    #20;
    for (int step = 0; step < 17; step++) begin
      ahb_write(ADDR_IRQ_STATUS, 32'h8);
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h8);
      source[0] = new(PROFILE_SCRIPT);
      source[0].words.push_back(start_word({$urandom, 24'h0}));
      source[0].words.push_back(data_word({$urandom, $urandom}));
      source[0].words.push_back(terminate_word(5, {$urandom, $urandom}));
      source[0].words.push_back(idle_word());
      for (int c = 1; c < CHANNELS; c++)
        mac_enable[c] = 0;
      mac_enable[0] = 1;
      mac_pause = 0;
      while (source[0].words.size() > 0)
        #1;
      mac_pause = 1;
      #200;
      expect_read(ADDR_IRQ_STATUS, 32'h8, 32'h8);
    end
    ahb_write(ADDR_INJECT, 32'h0);
    #20;
    mac_pause = 0;
    start_traffic(0, PROFILE_DENSE);
    start_traffic(1);

    // entry beyond the credits
    start_traffic(2, PROFILE_DENSE);
    #300;
    while (credits[2] != 0)
      #1;
    extra_entry = 2;
    while (extra_entry == 2)
      #1;
    #300;

    // full FIFO with an empty calendar
    idle_group();
    empty = standby.copy("empty calendar");
    for (int s = 0; s < SLOTS; s++)
      empty.set_slot(s, -1);
    load_standby(empty);
    commit("empty calendar");
    // stops at different phases
    for (int stop = 0; stop < 4; stop++) begin
      #(100.0 + 0.37 * stop);
      $display("clk_pma stops at %0d ps", now_ps());
      pma_running = 0;
      #(150.0 - 20.0 * stop);
      pma_running = 1;
      $display("clk_pma runs again at %0d ps", now_ps());
      model.relax(now_ps() + 100000);
    end
    #100;
    expect_read(ADDR_IRQ_STATUS, 32'h10, 32'h10);
    // single underrun events, one slot-round a pass
    empty = empty.copy("one slot-round");
    empty.set_slot(40, -1, 2, 5'b00001);
    load_standby(empty);
    commit("one slot-round");
    for (int step = 0; step < 17; step++) begin
      ahb_write(ADDR_IRQ_STATUS, 32'h4);
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h4);
      #450;
      expect_read(ADDR_IRQ_STATUS, 32'h4, 32'h4);
    end

    load_standby(config_next);
    commit("errors again");
    start_traffic(0, PROFILE_DENSE);
    start_traffic(1);
    start_traffic(2);
    #500;

    finish_checks(1, COUNTER_MAX);
  endtask

  task automatic test_registers();
    pcs_model_config config_a;
    pcs_model_config config_b;
    int tag;
    int last;
    int low;
    int high;

    // reset values
    expect_read(ADDR_STATUS, 32'h4);
    for (int a = 0; a < 12'h288; a += 4)
      if (in_map(12'(a)))
        if (mirrored(12'(a)))
          last = ahb_post(0, 12'(a), '0);
        else if (12'(a) != ADDR_STATUS)
          expect_read(12'(a), 32'h0);
    ahb_wait(last);

    // every field, read right behind each write
    for (int a = 0; a < 12'h200; a += 4)
      if (mirrored(12'(a))) begin
        void'(ahb_post(1, 12'(a), 32'hFFFF_FFFF));
        last = ahb_post(0, 12'(a), '0);
        void'(ahb_post(1, 12'(a), 32'h5555_5555 ^ 32'(a)));
        last = ahb_post(0, 12'(a), '0);
      end
    ahb_wait(last);
    for (int i = 0; i < 6; i++) begin
      logic [31:0] period;
      period = i == 0 ? 32'd0 : i == 1 ? 32'd7 : i == 2 ? 32'd8 : i == 3 ? 32'd16385 : i == 4 ? 32'h7FFF : 32'd100;
      ahb_write(ADDR_MARKER_PERIOD, period);
      expect_read(ADDR_MARKER_PERIOD, period < 8 ? 32'd8 : period > 16384 ? 32'd16384 : period);
    end
    ahb_write(ADDR_INJECT, 32'h0);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    config_a = new("zero");
    load_standby(config_a);

    // refused transfers and read-only registers
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h020 : i == 1 ? 12'h03C : i == 2 ? 12'h080 : i == 3 ? 12'h0FC : i == 4 ? 12'h288 : i == 5 ? 12'h2FC
              : i == 6 ? 12'hFFC : 12'h202;
      void'(ahb_post(1, address, 32'hFFFF_FFFF));
      last = ahb_post(0, address, '0);
    end
    void'(ahb_post(1, ADDR_CTRL, 32'h1, -1, 3'b000));
    void'(ahb_post(1, ADDR_CHANNEL, 32'hFFFF, -1, 3'b001));
    void'(ahb_post(0, ADDR_CHANNEL, '0, -1, 3'b011));
    void'(ahb_post(1, 12'(ADDR_CHANNEL + 2), 32'hFFFF, -1));
    void'(ahb_post(1, ADDR_CTRL, 32'h1, 0, 3'b010, 2'b01));
    void'(ahb_post(1, ADDR_CTRL, 32'h1, 0, 3'b010, 2'b10, 0));
    void'(ahb_post(1, ADDR_STATUS, 32'hFFFF_FFFF));
    void'(ahb_post(1, ADDR_UNDERRUN, 32'hFFFF_FFFF));
    void'(ahb_post(1, ADDR_FIFO_FILL, 32'hFFFF_FFFF));
    last = ahb_post(0, ADDR_CTRL, '0);
    ahb_wait(last);
    expect_read(ADDR_STATUS, 32'h4);
    expect_read(ADDR_UNDERRUN, 32'h0);
    expect_read(ADDR_FIFO_FILL, 32'h0);
    expect_read(ADDR_CHANNEL, 32'h0);

    // requests that meet a commit
    config_a = pair_config("A", 0);
    config_a.set_channel(1, 1, TYPE_40G, 20);
    for (int s = 1; s < 27; s += 2)
      config_a.set_slot(s, 1);
    for (int s = 27; s < 64; s += 2)
      config_a.set_slot(s, -1);
    load_standby(config_a);
    ahb_write(ADDR_IRQ_STATUS, 32'h3F);
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with no cause set");
    wait_settled();
    tag = ahb_post(1, ADDR_COMMIT, 32'h1, 0);
    void'(ahb_post(1, ADDR_CTRL, 32'h1, 1));
    void'(ahb_post(1, ADDR_COMMIT, 32'h1, 0));
    void'(ahb_post(1, 12'(ADDR_CALENDAR + 4 * 63), 32'h1F, 1));
    last = ahb_post(0, ADDR_COMMIT, '0, 0);
    ahb_wait(tag);
    commit_pending_mirror = 1;
    model.request_commit(standby.copy("A"), ahb_finish_ps[tag]);
    ahb_wait(last);
    if (ahb_result[last] != 32'h1)
      fail("COMMIT does not read pending right after the request");
    commit_wait();
    @(posedge hclk);
    @(posedge hclk);
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'h1);
    @(posedge hclk);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with commit done enabled");
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    @(posedge hclk);
    @(posedge hclk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq stays high after the cause is cleared");
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);

    start_traffic(0);
    start_traffic(1);
    #600;

    // second snapshot while the first is pending
    tag = ahb_post(1, ADDR_SNAPSHOT, 32'h1, 0);
    last = ahb_post(1, ADDR_SNAPSHOT, 32'h1, 0);
    ahb_wait(last);
    poll(ADDR_SNAPSHOT, 32'h1, 32'h0, 400);
    expect_read(ADDR_IRQ_STATUS, 32'h2, 32'h2);
    read_fill(low, high);
    $display("FIFO fill %0d to %0d", low, high);

    // a running 100GBASE-R channel on lanes 0 to 19 becomes 40GBASE-R on lanes 0 to 3, and
    // lanes 16 to 19 go to channel 1
    config_b = config_a.copy("B");
    config_b.set_channel(0, 1, TYPE_40G, 0);
    config_b.set_channel(1, 1, TYPE_40G, 16);
    load_standby(config_b);
    commit("B");
    #900;

    // Further moves put each channel on lanes that another one used before, so each first
    // marker shows that the new lanes' BIP-8 was cleared.
    config_b = config_b.copy("C");
    config_b.set_channel(0, 1, TYPE_100G, 20);
    config_b.set_channel(1, 1, TYPE_40G, 0);
    load_standby(config_b);
    commit("C");
    #900;
    config_b = config_b.copy("D");
    config_b.set_channel(0, 1, TYPE_100G, 0);
    config_b.set_channel(1, 1, TYPE_40G, 36);
    load_standby(config_b);
    commit("D");
    #900;

    // First lanes off a multiple of 4 put other lanes in each block position and move the
    // channel's last lane. In F channel 0 ends next to channel 1, which keeps running, so
    // its restart must clear no lane of channel 1.
    config_b = config_b.copy("E");
    config_b.set_channel(0, 1, TYPE_100G, 7);
    config_b.set_channel(1, 1, TYPE_40G, 28);
    load_standby(config_b);
    commit("E");
    #900;
    config_b = config_b.copy("F");
    config_b.set_channel(0, 1, TYPE_100G, 8);
    load_standby(config_b);
    commit("F");
    #900;

    finish_checks();
  endtask

  task automatic test_breakout16();
    pcs_model_config config_next;
    int shares[CHANNELS];
    config_next = breakout_config();
    foreach (shares[c])
      shares[c] = 16;
    check_shares(config_next, shares);
    load_standby(config_next);
    commit("breakout16");
    for (int c = 0; c < CHANNELS; c++)
      start_traffic(c, PROFILE_PACKETS, 12, 12);
    #1500;

    // every channel moves lane and back under traffic
    for (int c = 0; c < CHANNELS; c++)
      config_next.set_channel(c, 1, TYPE_10G, 2 * c + 1);
    config_next.name = "breakout16 odd lanes";
    load_standby(config_next);
    commit("breakout16 odd lanes");
    #900;
    for (int c = 0; c < CHANNELS; c++)
      config_next.set_channel(c, 1, TYPE_10G, 2 * c);
    config_next.name = "breakout16 even lanes";
    load_standby(config_next);
    commit("breakout16 even lanes");
    #900;

    // calendars that drive every field of every slot to both values, and every channel
    // field through other values
    for (int phase = 0; phase < 2; phase++) begin
      config_next = config_next.copy(phase == 0 ? "every field" : "every field inverted");
      for (int c = 0; c < CHANNELS; c++)
        config_next.set_channel(c, 1, c % 2, 39 - c);
      for (int s = 0; s < SLOTS; s++)
        if (phase == 0)
          config_next.set_slot(s, s % CHANNELS, 15 - s % CHANNELS, 5'(s));
        else
          config_next.set_slot(s, 15 - s % CHANNELS, s % CHANNELS, ~5'(s));
      load_standby(config_next);
      commit(config_next.name);
      #600;
    end

    // One commit disables every channel and the next enables it again as it was, with no
    // slot in between, so each channel must start again from the initial context.
    idle_group();
    config_next = config_next.copy("every field disabled");
    for (int c = 0; c < CHANNELS; c++)
      config_next.set_channel(c, 0, c % 2, 39 - c);
    load_standby(config_next);
    commit(config_next.name);
    config_next = config_next.copy("every field again");
    for (int c = 0; c < CHANNELS; c++)
      config_next.set_channel(c, 1, c % 2, 39 - c);
    load_standby(config_next);
    commit(config_next.name);
    for (int c = 0; c < CHANNELS; c++)
      start_traffic(c, PROFILE_PACKETS, 12, 12);
    #500;

    // ten 40GBASE-R channels on all 40 lanes
    for (int c = 0; c < 6; c++)
      stop_channel(c);
    config_next = config_next.copy("ten 40GBASE-R");
    config_next.marker_period = 16;
    for (int c = 0; c < CHANNELS; c++)
      config_next.set_channel(c, c >= 6, c >= 6 ? TYPE_40G : TYPE_10G, c >= 6 ? 4 * (c - 6) : 0);
    for (int s = 0; s < SLOTS; s++)
      config_next.set_slot(s, 6 + s % 10);
    load_standby(config_next);
    commit("ten 40GBASE-R");
    #700;

    // every channel moves one place up, then three pairs swap while the others run on
    config_next = config_next.copy("ten 40GBASE-R rotated");
    for (int c = 6; c < CHANNELS; c++)
      config_next.set_channel(c, 1, TYPE_40G, 4 * ((c - 5) % 10));
    load_standby(config_next);
    commit("ten 40GBASE-R rotated");
    #500;
    config_next = config_next.copy("ten 40GBASE-R swapped");
    for (int c = 6; c < CHANNELS; c += 4) begin
      int lane;
      lane = config_next.first_lane[c];
      config_next.set_channel(c, 1, TYPE_40G, config_next.first_lane[c + 1]);
      config_next.set_channel(c + 1, 1, TYPE_40G, lane);
    end
    load_standby(config_next);
    commit("ten 40GBASE-R swapped");
    #500;
    finish_checks();
  endtask

  initial begin
    int trace_channel;
    if (!$value$plusargs("trace=%d", trace_channel))
      trace_channel = -1;
    model = new(trace_channel);
    standby = new("standby");
    for (int c = 0; c < CHANNELS; c++) begin
      source[c] = new();
      credits[c] = 0;
      mac_enable[c] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_sys period %0d ps", test_name, sys_period_ps);

    power_up();
    case (test_name)
      "workload": test_workload();
      "line": test_line();
      "modeswitch": test_modeswitch();
      "reset_sys": test_reset(1);
      "reset_pma": test_reset(0);
      "reset_ahb": test_reset_ahb();
      "markers": test_markers();
      "back_to_back": test_back_to_back();
      "errors": test_errors();
      "registers": test_registers();
      "breakout16": test_breakout16();
      default: fail("unknown test");
    endcase

    if (model.failure != "")
      fail(model.failure);
    $display("BENCH PASS");
    $finish;
  end

endmodule
