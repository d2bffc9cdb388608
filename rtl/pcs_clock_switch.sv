module pcs_clock_switch (
  input  logic clk_sys_root,
  input  logic clk_pma_root,
  input  logic select,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_core,
  output logic pma_selected
);

  logic sys_request;
  logic pma_request;
  logic sys_enable;
  logic pma_enable;
  logic run_mode;
  logic sys_clk_gated;
  logic pma_clk_gated;

  // interlock
  assign sys_request = !select && !pma_selected;
  assign pma_request = select && !sys_enable;

  // Both enables move on the falling edge of their own clock, while that gate's output is low.
  // Reset turns the clk_sys side on and the clk_pma side off at once, so that it never waits for clk_pma.
  pcs_sync #(
    .FALLING     (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sync_sys (
    .clk   (clk_sys_root),
    .rst_n (rst_n),
    .d     (sys_request),
    .q     (sys_enable)
  );

  pcs_sync #(
    .FALLING     (1'b1),
    .RESET_VALUE (1'b0)
  ) u_sync_pma (
    .clk   (clk_pma_root),
    .rst_n (rst_n),
    .d     (pma_request),
    .q     (pma_enable)
  );

  // clk_pma side held off in scan
  assign run_mode = !scan_mode;

  AND2x2_ASAP7_75t_R u_pma_enable (
    .Y (pma_selected),
    .A (pma_enable),
    .B (run_mode)
  );

  pcs_clock_switch_gate u_gate_sys (
    .enable      (sys_enable),
    .test_enable (scan_mode),
    .clk         (clk_sys_root),
    .gated_clk   (sys_clk_gated)
  );

  pcs_clock_switch_gate u_gate_pma (
    .enable      (pma_selected),
    .test_enable (1'b0),
    .clk         (clk_pma_root),
    .gated_clk   (pma_clk_gated)
  );

  // The clk_pma gate output passes through the AND half of the cell as well. A stopped clk_pma that
  // rests high keeps the gate's latch closed, and only this input can then drop it during reset.
  // An SLVT cell, as the root of clk_core, like the two gates ahead of it.
  AO21x2_ASAP7_75t_SL u_or (
    .Y  (clk_core),
    .A1 (pma_clk_gated),
    .A2 (pma_selected),
    .B  (sys_clk_gated)
  );

endmodule
