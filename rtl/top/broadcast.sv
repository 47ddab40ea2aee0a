// ---------------------------------------------------------------------
// broadcast.sv   sample and reset distribution to the six slices
// ---------------------------------------------------------------------

module broadcast (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sample_valid,
  input  logic [1:0]      sample_i,
  input  logic [1:0]      sample_q,
  input  logic            epoch_start,
  input  logic            window_start,
  input  logic [5:0]      slice_enable,
  output logic [5:0]      slice_rst_n,
  output logic [5:0]      slice_valid,
  output logic [5:0][1:0] slice_i,
  output logic [5:0][1:0] slice_q,
  output logic [5:0]      slice_epoch,
  output logic [5:0]      slice_window
);

  // Column k holds slice k (north row) and slice 5 - k (south row).
  localparam int COLUMNS = 3;

  logic                    reset_capture_n;
  logic                    reset_spine_n;
  logic [COLUMNS-1:0]      reset_column_n;
  logic                    spine_valid;
  logic [1:0]              spine_i;
  logic [1:0]              spine_q;
  logic                    spine_epoch;
  logic                    spine_window;
  logic [COLUMNS-1:0]      column_north_valid;
  logic [COLUMNS-1:0]      column_south_valid;
  logic [COLUMNS-1:0][1:0] column_i;
  logic [COLUMNS-1:0][1:0] column_q;
  logic [COLUMNS-1:0]      column_epoch;
  logic [COLUMNS-1:0]      column_window;

  // ---------------------------------------------------------------------
  // Reset stages
  // ---------------------------------------------------------------------

  // The reset takes one register per broadcast stage, so a slice leaves
  // reset in the same cycle as the first sample reaches its input.
  always_ff @(posedge clk) begin
    reset_capture_n <= rst_n;
    reset_spine_n   <= reset_capture_n;
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      reset_column_n[column] <= reset_spine_n;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 2, spine west end
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_capture_n)
      spine_valid <= 1'b0;
    else
      spine_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    spine_i      <= sample_i;
    spine_q      <= sample_q;
    spine_epoch  <= epoch_start;
    spine_window <= window_start;
  end

  // ---------------------------------------------------------------------
  // Stage 3, one per column
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (!reset_spine_n) begin
        column_north_valid[column] <= 1'b0;
        column_south_valid[column] <= 1'b0;
      end else begin
        column_north_valid[column] <= spine_valid & slice_enable[column];
        column_south_valid[column] <= spine_valid & slice_enable[5 - column];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_i[column]      <= spine_i;
      column_q[column]      <= spine_q;
      column_epoch[column]  <= spine_epoch;
      column_window[column] <= spine_window;
    end
  end

  // ---------------------------------------------------------------------
  // Slice connections
  // ---------------------------------------------------------------------

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      slice_rst_n[column]      = reset_column_n[column];
      slice_rst_n[5 - column]  = reset_column_n[column];
      slice_valid[column]      = column_north_valid[column];
      slice_valid[5 - column]  = column_south_valid[column];
      slice_i[column]          = column_i[column];
      slice_i[5 - column]      = column_i[column];
      slice_q[column]          = column_q[column];
      slice_q[5 - column]      = column_q[column];
      slice_epoch[column]      = column_epoch[column];
      slice_epoch[5 - column]  = column_epoch[column];
      slice_window[column]     = column_window[column];
      slice_window[5 - column] = column_window[column];
    end
  end

endmodule
