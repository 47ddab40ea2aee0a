// ---------------------------------------------------------------------
// merge_stage.sv   registered round-robin merge point on the spine
// ---------------------------------------------------------------------

module merge_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_valid,
  input  logic [63:0] west_data,
  output logic        west_take,
  input  logic        local_valid,
  input  logic [63:0] local_data,
  output logic        local_take,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic load;
  logic choose_local;
  logic prefer_local;

  // The stage loads only while empty, so out_ready reaches no further than
  // out_valid and never ripples back along the spine. Reports are rare, so
  // one word every two cycles is enough.
  assign choose_local = local_valid & (~west_valid | prefer_local);
  assign load         = ~out_valid & (west_valid | local_valid);
  assign local_take   = ~out_valid & choose_local;
  assign west_take    = ~out_valid & west_valid & ~choose_local;

  always_ff @(posedge clk) begin
    if (load)
      out_data <= choose_local ? local_data : west_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      prefer_local <= 1'b0;
    end else begin
      if (out_valid & out_ready)
        out_valid <= 1'b0;
      else if (load)
        out_valid <= 1'b1;
      if (local_take)
        prefer_local <= 1'b0;
      else if (west_take)
        prefer_local <= 1'b1;
    end
  end

endmodule
