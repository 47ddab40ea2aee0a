// ---------------------------------------------------------------------
// constant_rotator.sv   multiply by an even twiddle W32^k, rounded
// ---------------------------------------------------------------------

module constant_rotator #(
  parameter int STEP       = 2,
  parameter int DATA_WIDTH = 11,
  parameter int OUT_WIDTH  = 11
) (
  input  logic                         clk,
  input  logic                         enable,
  input  logic signed [DATA_WIDTH-1:0] data_re,
  input  logic signed [DATA_WIDTH-1:0] data_im,
  input  logic [3:0]                   twiddle_index,
  output logic signed [OUT_WIDTH-1:0]  product_re,
  output logic signed [OUT_WIDTH-1:0]  product_im
);

  localparam int TERM_WIDTH = DATA_WIDTH + 1;
  localparam int SUM_WIDTH  = TERM_WIDTH + 12;

  // ---------------------------------------------------------------------
  // Operand terms
  // ---------------------------------------------------------------------

  // An even twiddle takes one of three constant pairs, W32^2 = (946,
  // -392), W32^4 = (724, -724) and W32^6 = (392, -946), after the exact
  // quarter turn W32^(k+8) = -j W32^k.  W32^0 passes the data through.
  // The terms below pick and sign the operands of each constant, so the
  // next cycle holds only sums of constant multiples.
  logic signed [TERM_WIDTH-1:0] plain_re;
  logic signed [TERM_WIDTH-1:0] plain_im;
  logic signed [TERM_WIDTH-1:0] negated_re;
  logic signed [TERM_WIDTH-1:0] negated_im;
  logic signed [TERM_WIDTH-1:0] sum;
  logic signed [TERM_WIDTH-1:0] difference;
  logic signed [TERM_WIDTH-1:0] negated_sum;
  logic signed [TERM_WIDTH-1:0] turned_re;
  logic signed [TERM_WIDTH-1:0] turned_im;
  logic signed [TERM_WIDTH-1:0] turned_negated_re;
  logic signed [TERM_WIDTH-1:0] turned_sum;
  logic signed [TERM_WIDTH-1:0] turned_difference;
  logic                         quarter;
  logic [1:0]                   pair;

  assign plain_re    = TERM_WIDTH'(data_re);
  assign plain_im    = TERM_WIDTH'(data_im);
  assign negated_re  = -plain_re;
  assign negated_im  = -plain_im;
  assign sum         = plain_re + plain_im;
  assign difference  = plain_im - plain_re;
  assign negated_sum = negated_re - plain_im;
  assign quarter     = twiddle_index[3];
  assign pair        = twiddle_index[2:1];

  // (re, im) after the quarter turn, -re, re + im and im - re
  assign turned_re         = quarter ? plain_im    : plain_re;
  assign turned_im         = quarter ? negated_re  : plain_im;
  assign turned_negated_re = quarter ? negated_im  : negated_re;
  assign turned_sum        = quarter ? difference  : sum;
  assign turned_difference = quarter ? negated_sum : difference;

  // ---------------------------------------------------------------------
  // Terms and constant sums, rounded by (x + 512) >>> 10
  // ---------------------------------------------------------------------

  logic                         bypass;
  logic signed [TERM_WIDTH-1:0] pass_re;
  logic signed [TERM_WIDTH-1:0] pass_im;
  logic signed [SUM_WIDTH-1:0]  sum_re;
  logic signed [SUM_WIDTH-1:0]  sum_im;

  always_ff @(posedge clk) begin
    if (enable) begin
      bypass <= (pair == 2'd0);
    end
  end

  if (STEP == 2) begin : g_three_pairs
    logic signed [TERM_WIDTH-1:0] real_946;
    logic signed [TERM_WIDTH-1:0] real_392;
    logic signed [TERM_WIDTH-1:0] real_724;
    logic signed [TERM_WIDTH-1:0] imag_946;
    logic signed [TERM_WIDTH-1:0] imag_392;
    logic signed [TERM_WIDTH-1:0] imag_724;

    always_ff @(posedge clk) begin
      if (enable) begin
        real_946 <= '0;
        real_392 <= '0;
        real_724 <= '0;
        imag_946 <= '0;
        imag_392 <= '0;
        imag_724 <= '0;
        case (pair)
          2'd0: begin
            real_946 <= turned_re;
            imag_946 <= turned_im;
          end
          2'd1: begin
            real_946 <= turned_re;
            real_392 <= turned_im;
            imag_946 <= turned_im;
            imag_392 <= turned_negated_re;
          end
          2'd2: begin
            real_724 <= turned_sum;
            imag_724 <= turned_difference;
          end
          default: begin
            real_946 <= turned_im;
            real_392 <= turned_re;
            imag_946 <= turned_negated_re;
            imag_392 <= turned_im;
          end
        endcase
      end
    end

    assign pass_re = real_946;
    assign pass_im = imag_946;
    assign sum_re  = SUM_WIDTH'(real_946) * SUM_WIDTH'(946) + SUM_WIDTH'(real_392) * SUM_WIDTH'(392)
                   + SUM_WIDTH'(real_724) * SUM_WIDTH'(724) + SUM_WIDTH'(512);
    assign sum_im  = SUM_WIDTH'(imag_946) * SUM_WIDTH'(946) + SUM_WIDTH'(imag_392) * SUM_WIDTH'(392)
                   + SUM_WIDTH'(imag_724) * SUM_WIDTH'(724) + SUM_WIDTH'(512);
  end else begin : g_one_pair
    // Every fourth twiddle is W32^0, -j, or W32^4 after the quarter turn
    logic signed [TERM_WIDTH-1:0] real_724;
    logic signed [TERM_WIDTH-1:0] imag_724;

    always_ff @(posedge clk) begin
      if (enable) begin
        if (pair == 2'd0) begin
          real_724 <= turned_re;
          imag_724 <= turned_im;
        end else begin
          real_724 <= turned_sum;
          imag_724 <= turned_difference;
        end
      end
    end

    assign pass_re = real_724;
    assign pass_im = imag_724;
    assign sum_re  = SUM_WIDTH'(real_724) * SUM_WIDTH'(724) + SUM_WIDTH'(512);
    assign sum_im  = SUM_WIDTH'(imag_724) * SUM_WIDTH'(724) + SUM_WIDTH'(512);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (bypass) begin
        product_re <= OUT_WIDTH'(pass_re);
        product_im <= OUT_WIDTH'(pass_im);
      end else begin
        product_re <= OUT_WIDTH'(sum_re >>> 10);
        product_im <= OUT_WIDTH'(sum_im >>> 10);
      end
    end
  end

endmodule
