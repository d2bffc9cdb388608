module pcs_lane_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         c5_marker,
  input  logic         c5_initial,
  input  logic [1:0]   c5_type,
  input  logic [5:0]   c5_first_lane,
  input  logic [4:0]   c5_lane_pointer,
  input  logic         c6_issued,
  input  logic         c6_served,
  input  logic [263:0] c6_block,
  output logic         fifo_we,
  output logic [288:0] fifo_wdata
);

  localparam int LANES = 40;

  // C5 lane numbers and lane selects
  // The lanes are decoded a stage early so that C6 holds only the BIP-8
  // read, XOR and write. A multi-lane slot starts at a multiple of 4 within
  // its channel, so the channel lane of block k needs no adder.
  logic                       multi_lane;
  logic [5:0]                 lane_base;
  logic [6:0]                 lane_end;
  logic [3:0][5:0]            lane;
  logic [3:0][LANES-1:0]      lane_select;
  logic [LANES-1:0]           channel_lanes;

  assign multi_lane = c5_type[1];
  assign lane_base = multi_lane ? c5_first_lane + {1'b0, c5_lane_pointer} : c5_first_lane;
  assign lane_end = {1'b0, c5_first_lane} + (c5_type[0] ? 7'd20 : 7'd4);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane[k] = multi_lane ? lane_base + 6'(k) : lane_base;

    for (genvar g = 0; g < LANES; g++) begin : g_select
      assign lane_select[k][g] = multi_lane && lane[k] == 6'(g);
    end
  end

  for (genvar g = 0; g < LANES; g++) begin : g_channel_lane
    assign channel_lanes[g] = multi_lane && 7'(g) >= {1'b0, c5_first_lane} && 7'(g) < lane_end;
  end

  logic                  c6_marker;
  logic                  c6_initial;
  logic                  c6_multi_lane;
  logic                  c6_lane_type;
  logic [2:0]            c6_lane_group;
  logic [3:0][5:0]       c6_lane;
  logic [3:0][LANES-1:0] c6_lane_select;
  logic [LANES-1:0]      c6_channel_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c6_marker <= 1'b0;
      c6_initial <= 1'b0;
      c6_multi_lane <= 1'b0;
      c6_lane_select <= '0;
      c6_channel_lanes <= '0;
    end else begin
      c6_marker <= c5_marker;
      c6_initial <= c5_initial;
      c6_multi_lane <= multi_lane;
      c6_lane_select <= lane_select;
      c6_channel_lanes <= channel_lanes;
    end
  end

  always_ff @(posedge clk) begin
    c6_lane_type <= c5_type[0];
    c6_lane_group <= c5_lane_pointer[4:2];
    c6_lane <= lane;
  end

  // C6 markers and BIP-8
  // The first slot of a generation counts every lane of its channel from zero.
  logic [LANES-1:0][7:0] bip;
  logic                  keeps_bip;
  logic [3:0][7:0]       bip_old;
  logic [3:0][65:0]      marker_block;
  logic [3:0][65:0]      block;
  logic [3:0][7:0]       data_bip;
  logic [3:0][65:0]      marker_restart_block;
  logic [3:0][7:0]       marker_restart;
  logic [3:0][7:0]       bip_new;

  assign keeps_bip = c6_served && c6_multi_lane;

  for (genvar k = 0; k < 4; k++) begin : g_block
    always_comb begin
      bip_old[k] = '0;
      for (int g = 0; g < LANES; g++) begin
        bip_old[k] |= bip[g] & {8{c6_lane_select[k][g] && !c6_initial}};
      end
    end

    pcs_marker u_marker (
      .lane_type  (c6_lane_type),
      .lane_index ({c6_lane_group, 2'(k)}),
      .bip        (bip_old[k]),
      .block      (marker_block[k])
    );

    assign block[k] = c6_marker ? marker_block[k] : c6_block[66*k +: 66];

    pcs_bip8 u_data_bip8 (
      .block (c6_block[66*k +: 66]),
      .bip   (data_bip[k])
    );

    // A marker restarts the lane's BIP-8 with its own block. BIP3 and BIP7
    // cancel in that sum, so the marker is taken with a zero BIP field and
    // the restart value stays off the path from the BIP-8 registers.
    pcs_marker u_marker_restart (
      .lane_type  (c6_lane_type),
      .lane_index ({c6_lane_group, 2'(k)}),
      .bip        (8'd0),
      .block      (marker_restart_block[k])
    );

    pcs_bip8 u_marker_bip8 (
      .block (marker_restart_block[k]),
      .bip   (marker_restart[k])
    );

    assign bip_new[k] = c6_marker ? marker_restart[k] : bip_old[k] ^ data_bip[k];
  end

  for (genvar g = 0; g < LANES; g++) begin : g_bip
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bip[g] <= '0;
      end else if (keeps_bip) begin
        if (c6_lane_select[0][g]) begin
          bip[g] <= bip_new[0];
        end else if (c6_lane_select[1][g]) begin
          bip[g] <= bip_new[1];
        end else if (c6_lane_select[2][g]) begin
          bip[g] <= bip_new[2];
        end else if (c6_lane_select[3][g]) begin
          bip[g] <= bip_new[3];
        end else if (c6_initial && c6_channel_lanes[g]) begin
          bip[g] <= '0;
        end
      end
    end
  end

  // C7 register toward the output FIFO
  // A slot-round that serves no channel is an entry with everything zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_we <= 1'b0;
    end else begin
      fifo_we <= c6_issued;
    end
  end

  always_ff @(posedge clk) begin
    fifo_wdata <= c6_served ? {1'b1, c6_lane, block} : 289'd0;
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

  for (genvar g = 0; g < LANES; g++) begin : g_check
    bip_lane_written_once: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !keeps_bip || $countones({c6_lane_select[3][g], c6_lane_select[2][g],
                                c6_lane_select[1][g], c6_lane_select[0][g]}) <= 1);
  end

  bip_lanes_within_channel: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !keeps_bip || c6_lane[3] >= c6_lane[0] && {1'b0, c6_lane[3]} < 7'(LANES)
    && (c6_lane_select[0] & ~c6_channel_lanes) == '0
    && (c6_lane_select[3] & ~c6_channel_lanes) == '0);
  // verilator lint_on SYNCASYNCNET

endmodule
