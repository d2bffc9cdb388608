module pcs_mode_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_sel,
  input  logic cal_wrap,
  input  logic pipe_empty,
  input  logic fifo_empty,
  input  logic pma_selected,
  output logic stop_at_wrap,
  output logic mux_select,
  output logic switch_pending
);

  typedef enum logic [1:0] {
    RUN    = 2'd0,
    DRAIN  = 2'd1,
    SWITCH = 2'd2
  } state_t;

  state_t state;
  logic at_wrap;
  logic mismatch;
  logic drained;

  // stop_at_wrap is not registered, so that a commit which changes clk_sel at the wrap edge
  // already holds slot 0 of round 0 in the next cycle
  assign mismatch = clk_sel != pma_selected;
  assign stop_at_wrap = mismatch || state != RUN;

  // STATUS[1] leaves for hclk from one register, so that its synchronizer never samples two sources
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
    end else begin
      switch_pending <= stop_at_wrap;
    end
  end

  // core held at slot 0 of round 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_wrap <= 1'b1;
    end else begin
      at_wrap <= cal_wrap || (at_wrap && stop_at_wrap);
    end
  end

  assign drained = at_wrap && pipe_empty && fifo_empty;

  // switch sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      mux_select <= 1'b0;
    end else begin
      case (state)
        DRAIN: begin
          if (drained) begin
            mux_select <= clk_sel;
            state <= SWITCH;
          end
        end
        SWITCH: begin
          if (pma_selected == mux_select) begin
            state <= RUN;
          end
        end
        default: begin
          if (mismatch) begin
            state <= DRAIN;
          end
        end
      endcase
    end
  end

endmodule
