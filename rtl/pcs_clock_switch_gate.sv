// Clock gate of the glitch-free clock switch. It sits on the path of every clk_core tree, ahead of the
// root, so it is the stronger SLVT gate; the register clock gates use pcs_clock_gate.
module pcs_clock_switch_gate (
  input  logic enable,
  input  logic test_enable,
  input  logic clk,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_SL u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
