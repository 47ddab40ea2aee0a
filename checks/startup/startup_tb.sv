// -----------------------------------------------------------------------------
// startup_tb.sv   control outputs after reset in four states
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module startup_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime RESET_TIME    = 203.3;
  localparam realtime RUN_TIME      = 5000.0;
  localparam int      PACKET_EDGE   = 6;
  localparam int      PACKET_GAP    = 3;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        trk_valid;
  logic [63:0] trk_data;
  logic        trk_ready;
  logic        link_clk;
  logic        tmark;
  logic        mark_clk;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        core_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        scan_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        armed;

  lindyhop_acq dut (
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .trk_ready      (trk_ready),
    .link_clk       (link_clk),
    .tmark          (tmark),
    .mark_clk       (mark_clk),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_clk       (scan_clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------
  // The core clock is taken at the macro, not at the forwarded clock ports,
  // so that an unknown forwarded clock cannot hide an unknown output.
  control_watch #(.NAME("trk_valid")) u_watch_trk_valid (
    .clock (dut.u_frontend.clk_out),
    .armed (armed),
    .value (trk_valid)
  );

  control_watch #(.NAME("ring_out_valid")) u_watch_ring_out_valid (
    .clock (ring_clk),
    .armed (armed),
    .value (ring_out_valid)
  );

  bind acq_slice control_watch #(.NAME("rpt_valid")) u_watch_rpt_valid (
    .clock (clk),
    .armed (startup_tb.armed),
    .value (rpt_valid)
  );

  bind acq_slice control_watch #(.NAME("ring_out_valid")) u_watch_ring_out_valid (
    .clock (ring_clk),
    .armed (startup_tb.armed),
    .value (ring_out_valid)
  );

  bind acq_slice control_watch #(.NAME("ring_out_rst_n")) u_watch_ring_out_rst_n (
    .clock (ring_clk),
    .armed (startup_tb.armed),
    .value (ring_out_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The front-end model makes the core clock; the scan clock stays low in
  // functional mode.
  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int ring_edges = 0;
  int ring_bytes = 0;

  always @(posedge ring_clk) begin
    if (armed) begin
      ring_edges++;
    end
    if (ring_out_valid === 1'b1) begin
      ring_bytes++;
    end
  end

  // Both resets are asserted from the start and released between edges.
  // One read of the top node's identity register then travels the whole
  // ring, so that every ring valid output also carries a packet.
  initial begin
    armed         = 1'b0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_clk      = 1'b0;
    scan_in       = 8'h00;
    tmark         = 1'b0;
    trk_ready     = 1'b1;
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;

    #(RESET_TIME);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    armed      = 1'b1;

    repeat (PACKET_EDGE) @(negedge ring_clk);
    for (int index = 0; index < 3; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = 8'h00;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (PACKET_GAP) @(negedge ring_clk);
    end

    #(RUN_TIME);
    $display("STARTUP reset released at %0.3f ns, %0d ring edges, %0d ring bytes out, %0d core edges",
             RESET_TIME, ring_edges, ring_bytes, frontend_pkg::edge_count);
    $finish;
  end

endmodule
