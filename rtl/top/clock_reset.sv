// ---------------------------------------------------------------------
// clock_reset.sv   clock roots, branch buffers and reset synchronizers
// ---------------------------------------------------------------------

module clock_reset (
  input  logic frontend_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic core_clk,
  output logic interface_clk,
  output logic ring_tree_clk,
  output logic link_clk,
  output logic mark_clk,
  output logic core_sync_rst_n,
  output logic ring_sync_rst_n
);

  // ---------------------------------------------------------------------
  // Tree roots
  // ---------------------------------------------------------------------

  clock_mux u_core_clock_mux (
    .functional_clk (frontend_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (ring_tree_clk)
  );

  // ---------------------------------------------------------------------
  // Core branches
  // ---------------------------------------------------------------------

  // interface branch root
  clock_buffer u_interface_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (interface_clk)
  );

  // forwarded clocks
  clock_buffer u_link_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (link_clk)
  );

  clock_buffer u_mark_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (mark_clk)
  );

  // ---------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_sync_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_tree_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_sync_rst_n)
  );

endmodule
