// ---------------------------------------------------------------------
// epoch_dump.sv   rounds accumulator words into the dump stream
// ---------------------------------------------------------------------

module epoch_dump #(
  parameter int NUM_PHASES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  shift,
  input  logic        word_valid,
  input  logic [5:0]  word_index,
  input  logic        word_window,
  input  logic [63:0] word_data,
  output logic        dump_valid,
  output logic [4:0]  dump_word,
  output logic [63:0] dump_data,
  output logic        dump_last,
  output logic        dump_window,
  output logic        dump_clamped
);

  // =====================================================================
  // Rounding, two stages
  // =====================================================================

  logic [3:0][7:0] rounded;
  logic [3:0]      clamped;

  for (genvar part = 0; part < 4; part++) begin : g_part
    dump_round u_round (
      .clk     (clk),
      .shift   (shift),
      .value   (word_data[16*part +: 16]),
      .rounded (rounded[part]),
      .clamped (clamped[part])
    );
  end

  // Word index and flags beside the rounding
  logic [1:0]      stage_valid;
  logic [1:0][5:0] stage_index;
  logic [1:0]      stage_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_index  <= {stage_index[0], word_index};
    stage_window <= {stage_window[0], word_window};
  end

  // =====================================================================
  // Word pairing
  // =====================================================================

  // Even word held for its odd partner
  logic        even_ready;
  logic        odd_ready;
  logic [31:0] even_bytes;
  logic        even_clamped;

  assign even_ready = stage_valid[1] && !stage_index[1][0];
  assign odd_ready  = stage_valid[1] && stage_index[1][0];

  always_ff @(posedge clk) begin
    if (even_ready) begin
      even_bytes   <= rounded;
      even_clamped <= |clamped;
    end
  end

  // Dump word out
  always_ff @(posedge clk) begin
    if (odd_ready) begin
      dump_data <= {rounded, even_bytes};
      dump_word <= stage_index[1][5:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid   <= 1'b0;
      dump_last    <= 1'b0;
      dump_window  <= 1'b0;
      dump_clamped <= 1'b0;
    end else begin
      dump_valid   <= odd_ready;
      dump_last    <= odd_ready && (stage_index[1][5:1] == 5'(NUM_PHASES - 1));
      dump_window  <= odd_ready && stage_window[1];
      dump_clamped <= odd_ready && (even_clamped || (|clamped));
    end
  end

endmodule
