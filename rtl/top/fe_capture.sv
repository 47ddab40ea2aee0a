// ---------------------------------------------------------------------
// fe_capture.sv   sample capture and gain drive at the macro
// ---------------------------------------------------------------------

module fe_capture (
  input  logic       clk,
  input  logic       rst_n,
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
  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_gain <= GAIN_RESET;
    else
      pin_gain <= gain_word;
  end

endmodule
