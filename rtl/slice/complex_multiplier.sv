// ---------------------------------------------------------------------
// complex_multiplier.sv   multiply by any twiddle W32^k, rounded
// ---------------------------------------------------------------------

module complex_multiplier #(
  parameter int DATA_WIDTH = 12,
  parameter int OUT_WIDTH  = 12
) (
  input  logic                         clk,
  input  logic                         enable,
  input  logic signed [DATA_WIDTH-1:0] data_re,
  input  logic signed [DATA_WIDTH-1:0] data_im,
  input  logic [3:0]                   twiddle_index,
  output logic signed [OUT_WIDTH-1:0]  product_re,
  output logic signed [OUT_WIDTH-1:0]  product_im
);

  localparam int SUM_WIDTH = DATA_WIDTH + 13;

  // ---------------------------------------------------------------------
  // Twiddle table, W32^k for k = 0..15
  // ---------------------------------------------------------------------

  function automatic logic signed [11:0] twiddle_real(input logic [3:0] k);
    case (k)
      4'd0:    twiddle_real = 12'sd1024;
      4'd1:    twiddle_real = 12'sd1004;
      4'd2:    twiddle_real = 12'sd946;
      4'd3:    twiddle_real = 12'sd851;
      4'd4:    twiddle_real = 12'sd724;
      4'd5:    twiddle_real = 12'sd569;
      4'd6:    twiddle_real = 12'sd392;
      4'd7:    twiddle_real = 12'sd200;
      4'd8:    twiddle_real = 12'sd0;
      4'd9:    twiddle_real = -12'sd200;
      4'd10:   twiddle_real = -12'sd392;
      4'd11:   twiddle_real = -12'sd569;
      4'd12:   twiddle_real = -12'sd724;
      4'd13:   twiddle_real = -12'sd851;
      4'd14:   twiddle_real = -12'sd946;
      default: twiddle_real = -12'sd1004;
    endcase
  endfunction

  function automatic logic signed [11:0] twiddle_imag(input logic [3:0] k);
    case (k)
      4'd0:    twiddle_imag = 12'sd0;
      4'd1:    twiddle_imag = -12'sd200;
      4'd2:    twiddle_imag = -12'sd392;
      4'd3:    twiddle_imag = -12'sd569;
      4'd4:    twiddle_imag = -12'sd724;
      4'd5:    twiddle_imag = -12'sd851;
      4'd6:    twiddle_imag = -12'sd946;
      4'd7:    twiddle_imag = -12'sd1004;
      4'd8:    twiddle_imag = -12'sd1024;
      4'd9:    twiddle_imag = -12'sd1004;
      4'd10:   twiddle_imag = -12'sd946;
      4'd11:   twiddle_imag = -12'sd851;
      4'd12:   twiddle_imag = -12'sd724;
      4'd13:   twiddle_imag = -12'sd569;
      4'd14:   twiddle_imag = -12'sd392;
      default: twiddle_imag = -12'sd200;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------

  logic signed [DATA_WIDTH-1:0] operand_re;
  logic signed [DATA_WIDTH-1:0] operand_im;
  logic signed [11:0]           weight_re;
  logic signed [11:0]           weight_im;

  always_ff @(posedge clk) begin
    if (enable) begin
      operand_re <= data_re;
      operand_im <= data_im;
      weight_re  <= twiddle_real(twiddle_index);
      weight_im  <= twiddle_imag(twiddle_index);
    end
  end

  // ---------------------------------------------------------------------
  // Sums of products, rounded by (x + 512) >>> 10
  // ---------------------------------------------------------------------

  // Each sum is one tree of partial products with a single carry chain
  // at its end, which meets the period at the slow corner in one cycle.
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign sum_re = SUM_WIDTH'(operand_re) * SUM_WIDTH'(weight_re)
                - SUM_WIDTH'(operand_im) * SUM_WIDTH'(weight_im) + SUM_WIDTH'(512);
  assign sum_im = SUM_WIDTH'(operand_re) * SUM_WIDTH'(weight_im)
                + SUM_WIDTH'(operand_im) * SUM_WIDTH'(weight_re) + SUM_WIDTH'(512);

  // Every stage's result is bounded well inside OUT_WIDTH, so the upper
  // bits of the shifted sums are only sign copies.
  always_ff @(posedge clk) begin
    if (enable) begin
      product_re <= OUT_WIDTH'(sum_re >>> 10);
      product_im <= OUT_WIDTH'(sum_im >>> 10);
    end
  end

endmodule
