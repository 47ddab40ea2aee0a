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
  logic functional_mode;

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
  // patterns control reset without a clock edge through the stages.  The
  // mux is kit cells instantiated by name, which synthesis keeps, so that
  // no gate of the reset logic takes the pin where test_mode is 0.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (async_rst_n),
    .A2 (test_mode),
    .B1 (sync_stage2),
    .B2 (functional_mode),
    .Y  (rst_n)
  );

endmodule
