// ---------------------------------------------------------------------
// agc.sv   gain control from sample magnitude counts
// ---------------------------------------------------------------------

module agc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       settings_loaded,
  input  logic       sample_valid,
  input  logic       magnitude_i,
  input  logic       magnitude_q,
  input  logic       agc_enable,
  input  logic [5:0] manual_gain,
  input  logic [7:0] agc_target,
  input  logic [3:0] agc_period,
  output logic [5:0] gain_word
);

  localparam logic [5:0]  GAIN_RESET   = 6'd32;
  localparam logic [5:0]  GAIN_MAX     = 6'd63;
  localparam logic [3:0]  PERIOD_MIN   = 4'd8;
  localparam logic [3:0]  PERIOD_RESET = 4'd10;
  localparam logic [3:0]  SHIFT_BASE   = 4'd7;

  logic        running;
  logic        counting;
  logic        period_first;
  logic        period_last;
  logic [3:0]  period_next;
  logic [3:0]  active_period;
  logic [14:0] period_mask;
  logic [14:0] sample_count;
  logic [1:0]  magnitude_bits;
  logic [16:0] magnitude_count;
  logic [16:0] period_total;
  logic [3:0]  total_shift;
  logic        total_ready;
  logic [8:0]  level;
  logic        level_ready;

  assign running        = settings_loaded & agc_enable;
  assign counting       = running & sample_valid;
  assign magnitude_bits = {1'b0, magnitude_i} + {1'b0, magnitude_q};
  assign period_next    = (agc_period < PERIOD_MIN) ? PERIOD_MIN : agc_period;
  assign period_mask    = ~(15'h7fff << active_period);
  assign period_first   = (sample_count == 15'd0);
  assign period_last    = &(sample_count | ~period_mask);

  // ---------------------------------------------------------------------
  // Magnitude count
  // ---------------------------------------------------------------------

  // The period is taken at the first sample of each period. A period is
  // at least 256 samples long, so that sample never ends one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_period <= PERIOD_RESET;
    end else if (counting & period_first) begin
      active_period <= period_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count    <= 15'd0;
      magnitude_count <= 17'd0;
    end else if (!running) begin
      sample_count    <= 15'd0;
      magnitude_count <= 17'd0;
    end else if (counting & period_last) begin
      sample_count    <= 15'd0;
      magnitude_count <= 17'd0;
    end else if (counting) begin
      sample_count    <= sample_count + 15'd1;
      magnitude_count <= magnitude_count + {15'd0, magnitude_bits};
    end
  end

  // ---------------------------------------------------------------------
  // Period result
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (counting & period_last) begin
      period_total <= magnitude_count + {15'd0, magnitude_bits};
      total_shift  <= active_period - SHIFT_BASE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      total_ready <= 1'b0;
    else
      total_ready <= counting & period_last;
  end

  always_ff @(posedge clk) begin
    if (total_ready)
      level <= 9'(period_total >> total_shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      level_ready <= 1'b0;
    else
      level_ready <= total_ready & running;
  end

  // ---------------------------------------------------------------------
  // Gain step
  // ---------------------------------------------------------------------

  // While the AGC is off the gain follows the manual word, so turning it
  // on steps from the gain already at the macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_word <= GAIN_RESET;
    end else if (settings_loaded & ~agc_enable) begin
      gain_word <= manual_gain;
    end else if (level_ready & running) begin
      if ((level > {1'b0, agc_target}) && (gain_word != 6'd0))
        gain_word <= gain_word - 6'd1;
      else if ((level < {1'b0, agc_target}) && (gain_word != GAIN_MAX))
        gain_word <= gain_word + 6'd1;
    end
  end

endmodule
