// ---------------------------------------------------------------------
// dump_round.sv   accumulator value to rounded 8-bit dump value
// ---------------------------------------------------------------------

module dump_round (
  input  logic        clk,
  input  logic [3:0]  shift,
  input  logic [15:0] value,
  output logic [7:0]  rounded,
  output logic        clamped
);

  // =====================================================================
  // Shift stage
  // =====================================================================

  // (x + 2^(s-1)) >>> s equals (x >>> s) plus bit s-1 of x, so the
  // rounding add shrinks to an increment in the next stage.
  logic signed [15:0] shifted;
  logic               round_bit;
  logic [15:0]        round_source;

  assign round_source = {value[14:0], 1'b0};

  always_ff @(posedge clk) begin
    shifted   <= signed'(value) >>> shift;
    round_bit <= round_source[shift];
  end

  // =====================================================================
  // Clamp stage
  // =====================================================================

  logic above;
  logic below;

  assign above = (shifted > 16'sd127) || ((shifted == 16'sd127) && round_bit);
  assign below = (shifted < -16'sd128) || ((shifted == -16'sd128) && !round_bit);

  always_ff @(posedge clk) begin
    if (above) begin
      rounded <= 8'sd127;
    end else if (below) begin
      rounded <= -8'sd127;
    end else begin
      rounded <= shifted[7:0] + {7'd0, round_bit};
    end
    clamped <= above || below;
  end

endmodule
