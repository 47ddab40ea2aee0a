// ---------------------------------------------------------------------
// clock_mux.sv   scan clock mux at a clock tree root
// ---------------------------------------------------------------------

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // The kit has no mux cell, so the mux is one AO22 cell instantiated by
  // name, which synthesis keeps. Only the AO22 lies on the clock path, and
  // the inverter drives its static select leg.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (test_clk),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
