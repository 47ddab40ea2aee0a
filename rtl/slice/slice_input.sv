// ---------------------------------------------------------------------
// slice_input.sv   slice input register of the sample broadcast
// ---------------------------------------------------------------------

module slice_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bc_valid,
  input  logic [1:0] bc_i,
  input  logic [1:0] bc_q,
  input  logic       bc_epoch,
  input  logic       bc_window,
  output logic       s_valid,
  output logic [1:0] s_i,
  output logic [1:0] s_q,
  output logic       s_epoch,
  output logic       s_window
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    s_i      <= bc_i;
    s_q      <= bc_q;
    s_epoch  <= bc_epoch;
    s_window <= bc_window;
  end

endmodule
