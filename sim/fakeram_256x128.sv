// ---------------------------------------------------------------------
// fakeram_256x128.sv   single-port 256x128 SRAM model
// ---------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the word and leaves rd_out unchanged.  An unknown
  // control or address corrupts what it could have touched.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule
