// ---------------------------------------------------------------------
// fe_capture.sv   sample capture and gain drive at the macro
// ---------------------------------------------------------------------

module fe_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [1:0] pin_sample_i,
  input  logic [1:0] pin_sample_q,
  input  logic       pin_sample_strobe,
  input  logic [5:0] gain_word,
  output logic [5:0] pin_gain,
  output logic       sample_valid,
  output logic [1:0] sample_i,
  output logic [1:0] sample_q
);

  localparam logic [5:0] GAIN_RESET = 6'd32;

  // Sample capture
  always_ff @(posedge clk) begin
    sample_i <= pin_sample_i;
    sample_q <= pin_sample_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= pin_sample_strobe;
  end

  // Gain drive
  logic [5:0] gain_register;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gain_register <= GAIN_RESET;
    else
      gain_register <= gain_word;
  end

  // The gain register is in a scan chain, so in test mode the pins take
  // the reset value instead and the macro's analog controls stay still.
  test_hold #(
    .WIDTH      (6),
    .HOLD_VALUE (GAIN_RESET)
  ) u_gain_hold (
    .test_mode  (test_mode),
    .functional (gain_register),
    .held       (pin_gain)
  );

endmodule
