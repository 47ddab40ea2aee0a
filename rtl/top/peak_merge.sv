// ---------------------------------------------------------------------
// peak_merge.sv   slice reports merged onto the tracking link
// ---------------------------------------------------------------------

module peak_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       rpt_valid,
  input  logic [5:0][63:0] rpt_data,
  output logic [5:0]       rpt_ready,
  output logic             trk_valid,
  output logic [63:0]      trk_data,
  input  logic             trk_ready
);

  localparam int COLUMNS = 3;

  logic [2:0]               reset_delay;
  logic                     merge_rst_n;
  logic [COLUMNS-1:0]       head_valid;
  logic [COLUMNS-1:0][63:0] head_data;
  logic [COLUMNS-1:0]       head_take;
  logic                     middle_valid;
  logic [63:0]              middle_data;
  logic                     middle_take;
  logic                     link_valid;
  logic                     link_rst_n;

  // ---------------------------------------------------------------------
  // Reset hold
  // ---------------------------------------------------------------------

  // The slices see the core reset three cycles late and can still offer a
  // report from before it. The merge stays in reset until they have left
  // theirs, so no such report reaches the link.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_delay <= 3'd0;
    else
      reset_delay <= {reset_delay[1:0], 1'b1};
  end

  assign merge_rst_n = rst_n & reset_delay[2];

  // ---------------------------------------------------------------------
  // Column queues
  // ---------------------------------------------------------------------

  merge_queue #(
    .NORTH_SLICE (3'd0),
    .SOUTH_SLICE (3'd5)
  ) u_queue_west (
    .clk         (clk),
    .rst_n       (merge_rst_n),
    .north_valid (rpt_valid[0]),
    .north_data  (rpt_data[0]),
    .north_ready (rpt_ready[0]),
    .south_valid (rpt_valid[5]),
    .south_data  (rpt_data[5]),
    .south_ready (rpt_ready[5]),
    .head_valid  (head_valid[0]),
    .head_data   (head_data[0]),
    .head_take   (head_take[0])
  );

  merge_queue #(
    .NORTH_SLICE (3'd1),
    .SOUTH_SLICE (3'd4)
  ) u_queue_middle (
    .clk         (clk),
    .rst_n       (merge_rst_n),
    .north_valid (rpt_valid[1]),
    .north_data  (rpt_data[1]),
    .north_ready (rpt_ready[1]),
    .south_valid (rpt_valid[4]),
    .south_data  (rpt_data[4]),
    .south_ready (rpt_ready[4]),
    .head_valid  (head_valid[1]),
    .head_data   (head_data[1]),
    .head_take   (head_take[1])
  );

  merge_queue #(
    .NORTH_SLICE (3'd2),
    .SOUTH_SLICE (3'd3)
  ) u_queue_east (
    .clk         (clk),
    .rst_n       (merge_rst_n),
    .north_valid (rpt_valid[2]),
    .north_data  (rpt_data[2]),
    .north_ready (rpt_ready[2]),
    .south_valid (rpt_valid[3]),
    .south_data  (rpt_data[3]),
    .south_ready (rpt_ready[3]),
    .head_valid  (head_valid[2]),
    .head_data   (head_data[2]),
    .head_take   (head_take[2])
  );

  // ---------------------------------------------------------------------
  // Spine chain
  // ---------------------------------------------------------------------

  merge_stage u_stage_middle (
    .clk         (clk),
    .rst_n       (merge_rst_n),
    .west_valid  (head_valid[0]),
    .west_data   (head_data[0]),
    .west_take   (head_take[0]),
    .local_valid (head_valid[1]),
    .local_data  (head_data[1]),
    .local_take  (head_take[1]),
    .out_valid   (middle_valid),
    .out_data    (middle_data),
    .out_ready   (middle_take)
  );

  // link register at the east edge
  merge_stage u_stage_link (
    .clk         (clk),
    .rst_n       (merge_rst_n),
    .west_valid  (middle_valid),
    .west_data   (middle_data),
    .west_take   (middle_take),
    .local_valid (head_valid[2]),
    .local_data  (head_data[2]),
    .local_take  (head_take[2]),
    .out_valid   (link_valid),
    .out_data    (trk_data),
    .out_ready   (trk_ready)
  );

  // ---------------------------------------------------------------------
  // Link reset
  // ---------------------------------------------------------------------

  // The link drops valid as soon as the core reset asserts, rather than
  // offering a word at the first edge of the reset.  A stage beside the
  // link gates the port, so no output is timed from the reset synchronizer
  // in the west column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_rst_n <= 1'b0;
    else
      link_rst_n <= 1'b1;
  end

  assign trk_valid = link_valid & link_rst_n;

endmodule
