// ---------------------------------------------------------------------
// fft_stage.sv   radix-2 decimation-in-frequency delay-feedback stage
// ---------------------------------------------------------------------

module fft_stage #(
  parameter int STAGE        = 0,
  parameter int OFFSET       = 0,
  parameter int IN_WIDTH     = 8,
  parameter int BRANCH_WIDTH = IN_WIDTH + 1,
  parameter int OUT_WIDTH    = 10
) (
  input  logic                        clk,
  input  logic                        enable,
  input  logic [4:0]                  position,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int SPAN       = 16 >> STAGE;
  localparam int INDEX_BITS = 5 - STAGE;

  // ---------------------------------------------------------------------
  // Position in the block of 2 x SPAN points
  // ---------------------------------------------------------------------

  logic [INDEX_BITS-1:0] index;
  logic                  second_half;
  logic [3:0]            twiddle_index;

  assign index         = position[INDEX_BITS-1:0] - INDEX_BITS'(OFFSET);
  assign second_half   = index[INDEX_BITS-1];
  assign twiddle_index = second_half ? 4'd0 : (4'(index[INDEX_BITS-2:0]) << STAGE);

  // ---------------------------------------------------------------------
  // Butterfly and feedback delay line
  // ---------------------------------------------------------------------

  // The first half of a block waits in the delay line.  The second half
  // meets it: the sum leaves at once and the difference goes back into
  // the line, to leave while the next block's first half arrives.
  logic signed [BRANCH_WIDTH-1:0] delay_re [SPAN];
  logic signed [BRANCH_WIDTH-1:0] delay_im [SPAN];
  logic signed [BRANCH_WIDTH-1:0] head_re;
  logic signed [BRANCH_WIDTH-1:0] head_im;
  logic signed [BRANCH_WIDTH-1:0] sum_re;
  logic signed [BRANCH_WIDTH-1:0] sum_im;
  logic signed [BRANCH_WIDTH-1:0] difference_re;
  logic signed [BRANCH_WIDTH-1:0] difference_im;
  logic signed [BRANCH_WIDTH-1:0] branch_re;
  logic signed [BRANCH_WIDTH-1:0] branch_im;

  // Odd taps hold the complement of their word, so that each tap loads the
  // inverted output of the tap before it and the line needs no inverters.
  if (SPAN % 2 == 0) begin : g_inverted_head
    assign head_re = ~delay_re[SPAN-1];
    assign head_im = ~delay_im[SPAN-1];
  end else begin : g_true_head
    assign head_re = delay_re[SPAN-1];
    assign head_im = delay_im[SPAN-1];
  end
  assign sum_re        = head_re + BRANCH_WIDTH'(in_re);
  assign sum_im        = head_im + BRANCH_WIDTH'(in_im);
  assign difference_re = head_re - BRANCH_WIDTH'(in_re);
  assign difference_im = head_im - BRANCH_WIDTH'(in_im);
  assign branch_re     = second_half ? sum_re : head_re;
  assign branch_im     = second_half ? sum_im : head_im;

  always_ff @(posedge clk) begin
    if (enable) begin
      delay_re[0] <= second_half ? difference_re : BRANCH_WIDTH'(in_re);
      delay_im[0] <= second_half ? difference_im : BRANCH_WIDTH'(in_im);
      for (int tap = 1; tap < SPAN; tap++) begin
        delay_re[tap] <= ~delay_re[tap-1];
        delay_im[tap] <= ~delay_im[tap-1];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Twiddle
  // ---------------------------------------------------------------------

  if (STAGE == 0) begin : g_multiply
    // Sums pass through with W32^0, which the rounding leaves exact
    complex_multiplier #(
      .DATA_WIDTH (BRANCH_WIDTH),
      .OUT_WIDTH  (OUT_WIDTH)
    ) u_multiplier (
      .clk           (clk),
      .enable        (enable),
      .data_re       (branch_re),
      .data_im       (branch_im),
      .twiddle_index (twiddle_index),
      .product_re    (out_re),
      .product_im    (out_im)
    );
  end else if (STAGE < 3) begin : g_constant
    constant_rotator #(
      .STEP       (1 << STAGE),
      .DATA_WIDTH (BRANCH_WIDTH),
      .OUT_WIDTH  (OUT_WIDTH)
    ) u_rotator (
      .clk           (clk),
      .enable        (enable),
      .data_re       (branch_re),
      .data_im       (branch_im),
      .twiddle_index (twiddle_index),
      .product_re    (out_re),
      .product_im    (out_im)
    );
  end else begin : g_rotate
    // W32^8 = -j is exact, (re, im) becomes (im, -re)
    logic rotate;

    assign rotate = (twiddle_index == 4'd8);

    always_ff @(posedge clk) begin
      if (enable) begin
        out_re <= rotate ? OUT_WIDTH'(branch_im) : OUT_WIDTH'(branch_re);
        out_im <= rotate ? OUT_WIDTH'(-branch_re) : OUT_WIDTH'(branch_im);
      end
    end
  end

endmodule
