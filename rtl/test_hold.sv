// ---------------------------------------------------------------------
// test_hold.sv   fixed value on analog controls in test mode
// ---------------------------------------------------------------------

module test_hold #(
  parameter int                 WIDTH      = 6,
  parameter logic [WIDTH-1:0]   HOLD_VALUE = '0
) (
  input  logic             test_mode,
  input  logic [WIDTH-1:0] functional,
  output logic [WIDTH-1:0] held
);

  logic functional_mode;

  // One kit cell a bit, instantiated by name so that synthesis keeps the
  // gate beside the pin and no scan data reaches the pin in test mode.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (HOLD_VALUE[bit_index]) begin : g_high
      OR2x2_ASAP7_75t_R u_gate (
        .A (functional[bit_index]),
        .B (test_mode),
        .Y (held[bit_index])
      );
    end else begin : g_low
      AND2x2_ASAP7_75t_R u_gate (
        .A (functional[bit_index]),
        .B (functional_mode),
        .Y (held[bit_index])
      );
    end
  end

endmodule
