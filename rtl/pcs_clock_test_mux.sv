module pcs_clock_test_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // The kit has no MUX2 cell. Instantiated cells keep synthesis from restructuring the clock path,
  // and their fixed names let the constraints reach the mux pins. The AO22 on the clock path is an
  // SLVT cell, which takes about 25 ps off every tree's insertion delay at the slow corner.
  INVx2_ASAP7_75t_R u_select (
    .Y (func_select),
    .A (scan_mode)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .Y  (clk),
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode)
  );

endmodule
