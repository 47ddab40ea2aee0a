// ---------------------------------------------------------------------
// ram_sp_256x64.sv   single-port 256x64 SRAM, clocked only when accessed
// ---------------------------------------------------------------------

module ram_sp_256x64 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  // The RAM's clock passes only in cycles of an access, and in every cycle
  // in test mode.  The gate's latch holds the enable through the high phase.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Each rising edge at the RAM's own clock pin falls in a cycle whose
  // chip enable, or test enable, was high before the edge.  An unknown
  // enable before reset gives unknown edges, which are not judged.
  clock_only_when_accessed : assert property (
    @(posedge u_macro.clk) disable iff ($isunknown({enable, test_enable, u_macro.clk}))
    enable || test_enable
  ) else $error("ram_sp_256x64: clock edge at the RAM without an access");

endmodule
