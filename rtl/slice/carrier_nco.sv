// ---------------------------------------------------------------------
// carrier_nco.sv   four-bin carrier NCO and sample mixer
// ---------------------------------------------------------------------

module carrier_nco (
  input  logic            clk,
  input  logic            load,
  input  logic [31:0]     cfg_carrier,
  input  logic            sample_take,
  input  logic [1:0]      sample_i,
  input  logic [1:0]      sample_q,
  input  logic            advance_low,
  input  logic            advance_high,
  input  logic            mix_load,
  input  logic            mix_enable,
  output logic [3:0][4:0] mix_i,
  output logic [3:0][4:0] mix_q
);

  // =====================================================================
  // Tables and bin offsets
  // =====================================================================

  // 65601 per sample is 250 Hz, so bins sit at -750, -250, +250 and
  // +750 Hz from the center word.
  localparam int BIN_STEP = 65601;

  function automatic logic signed [3:0] cosine(input logic [3:0] index);
    case (index)
      4'd0    : cosine = 4'sd7;
      4'd1    : cosine = 4'sd6;
      4'd2    : cosine = 4'sd4;
      4'd3    : cosine = 4'sd1;
      4'd4    : cosine = -4'sd1;
      4'd5    : cosine = -4'sd4;
      4'd6    : cosine = -4'sd6;
      4'd7    : cosine = -4'sd7;
      4'd8    : cosine = -4'sd7;
      4'd9    : cosine = -4'sd6;
      4'd10   : cosine = -4'sd4;
      4'd11   : cosine = -4'sd1;
      4'd12   : cosine = 4'sd1;
      4'd13   : cosine = 4'sd4;
      4'd14   : cosine = 4'sd6;
      default : cosine = 4'sd7;
    endcase
  endfunction

  function automatic logic signed [2:0] sample_value(input logic [1:0] code);
    case (code)
      2'b00   : sample_value = 3'sd1;
      2'b01   : sample_value = 3'sd3;
      2'b10   : sample_value = -3'sd1;
      default : sample_value = -3'sd3;
    endcase
  endfunction

  // =====================================================================
  // Sample register
  // =====================================================================

  logic [1:0]        code_i;
  logic [1:0]        code_q;
  logic signed [2:0] value_i;
  logic signed [2:0] value_q;

  always_ff @(posedge clk) begin
    if (sample_take) begin
      code_i <= sample_i;
      code_q <= sample_q;
    end
  end

  assign value_i = sample_value(code_i);
  assign value_q = sample_value(code_q);

  // =====================================================================
  // Phase accumulators and mixer, one per bin
  // =====================================================================

  // Carrier word
  logic [31:0] carrier;

  always_ff @(posedge clk) begin
    if (load) begin
      carrier <= cfg_carrier;
    end
  end

  for (genvar bin = 0; bin < 4; bin++) begin : g_bin
    localparam logic [31:0] OFFSET = 32'((2 * bin - 3) * BIN_STEP);

    logic [31:0]       theta;
    logic [1:0]        theta_carry;
    logic [17:0]       low_sum;
    logic [15:0]       high_sum;
    logic signed [3:0] cos_value;
    logic signed [3:0] sin_value;
    logic signed [5:0] mixed_i;
    logic signed [5:0] mixed_q;

    // Phase update in two 16-bit halves
    assign low_sum  = 18'(theta[15:0]) + 18'(carrier[15:0]) + 18'(OFFSET[15:0]);
    assign high_sum = theta[31:16] + carrier[31:16] + OFFSET[31:16] + 16'(theta_carry);

    always_ff @(posedge clk) begin
      if (load) begin
        theta <= '0;
      end else if (advance_low) begin
        theta[15:0] <= low_sum[15:0];
        theta_carry <= low_sum[17:16];
      end else if (advance_high) begin
        theta[31:16] <= high_sum;
      end
    end

    // Mixed sample, read in the boundary cycle while theta holds still
    assign cos_value = cosine(theta[31:28]);
    assign sin_value = cosine(theta[31:28] - 4'd4);
    assign mixed_i   = value_i * cos_value + value_q * sin_value;
    assign mixed_q   = value_q * cos_value - value_i * sin_value;

    // Every cosine and sine pair sums to an even number within 10, so a
    // mixed value is even and within +-30 and only its half is kept.
    always_ff @(posedge clk) begin
      if (mix_load) begin
        mix_i[bin] <= mix_enable ? mixed_i[5:1] : 5'd0;
        mix_q[bin] <= mix_enable ? mixed_q[5:1] : 5'd0;
        assert (!mix_enable || !(mixed_i[0] || mixed_q[0]));
      end
    end
  end

endmodule
