// ---------------------------------------------------------------------
// reset_sync.sv   asynchronous assert, synchronous release reset
// ---------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Test mode hands the reset pin straight to the logic, so scan
  // patterns control reset without a clock edge through the stages.
  assign rst_n = test_mode ? async_rst_n : sync_stage2;

endmodule
