// ---------------------------------------------------------------------
// epoch_timer.sv   epoch and window count with time mark restart
// ---------------------------------------------------------------------

module epoch_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_loaded,
  input  logic        tmark,
  input  logic        sample_valid,
  input  logic [15:0] epoch_length,
  output logic        epoch_start,
  output logic        window_start
);

  localparam logic [15:0] LENGTH_MIN    = 16'd64;
  localparam logic [15:0] LENGTH_RESET  = 16'd16368;
  localparam logic [4:0]  EPOCH_LAST    = 5'd19;

  logic        tmark_sample;
  logic        restart_pending;
  logic        marked;
  logic        restart;
  logic        boundary;
  logic        counting;
  logic [15:0] length_next;
  logic [15:0] active_length;
  logic [15:0] position;
  logic        epoch_complete;
  logic [4:0]  epoch_index;
  logic        window_complete;

  // ---------------------------------------------------------------------
  // Time mark
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    tmark_sample <= tmark;
  end

  // A mark seen at the same edge as a captured sample restarts at that
  // sample. The reset value makes the first sample after a load a restart.
  always_ff @(posedge clk) begin
    if (!rst_n)
      restart_pending <= 1'b1;
    else if (restart)
      restart_pending <= 1'b0;
    else if (tmark_sample)
      restart_pending <= 1'b1;
  end

  // ---------------------------------------------------------------------
  // Sample classification
  // ---------------------------------------------------------------------

  // A restart on the sample that ends a window's last full epoch is also
  // that window's natural start, so the sample carries both flags.
  assign counting     = settings_loaded & sample_valid;
  assign marked       = restart_pending | tmark_sample;
  assign restart      = counting & marked;
  assign boundary     = counting & epoch_complete & (~marked | window_complete);
  assign epoch_start  = boundary;
  assign window_start = restart | (boundary & window_complete);
  assign length_next  = (epoch_length < LENGTH_MIN) ? LENGTH_MIN : epoch_length;

  // ---------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position      <= 16'd0;
      active_length <= LENGTH_RESET;
      epoch_index   <= 5'd0;
    end else if (restart | boundary) begin
      position      <= 16'd1;
      active_length <= length_next;
      if (restart | window_complete)
        epoch_index <= 5'd0;
      else
        epoch_index <= epoch_index + 5'd1;
    end else if (counting) begin
      position <= position + 16'd1;
    end
  end

  // The compares are registered. Samples are 64 cycles apart, so both
  // have settled long before the next sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_complete  <= 1'b0;
      window_complete <= 1'b0;
    end else begin
      epoch_complete  <= (position == active_length);
      window_complete <= (epoch_index == EPOCH_LAST);
    end
  end

endmodule
