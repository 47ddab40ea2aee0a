// ---------------------------------------------------------------------
// lindyhop_acq.sv   acquisition engine top level
// ---------------------------------------------------------------------

module lindyhop_acq (
  // tracking-manager link
  output logic        trk_valid,
  output logic [63:0] trk_data,
  input  logic        trk_ready,
  output logic        link_clk,

  // time mark
  input  logic        tmark,
  output logic        mark_clk,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // reset
  input  logic        core_rst_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SLICES = 6;

  // clocks and resets
  logic                    frontend_clk;
  logic                    core_clk;
  logic                    interface_clk;
  logic                    ring_tree_clk;
  logic                    core_sync_rst_n;
  logic                    ring_sync_rst_n;

  // front-end macro pins
  logic [1:0]              pin_sample_i;
  logic [1:0]              pin_sample_q;
  logic                    pin_sample_strobe;
  logic [5:0]              pin_gain;

  // captured samples
  logic                    sample_valid;
  logic [1:0]              sample_i;
  logic [1:0]              sample_q;
  logic                    epoch_start;
  logic                    window_start;
  logic [5:0]              gain_word;

  // core settings
  logic                    settings_loaded;
  logic                    agc_enable;
  logic [5:0]              manual_gain;
  logic [7:0]              agc_target;
  logic [3:0]              agc_period;
  logic [15:0]             epoch_length;
  logic [5:0]              slice_enable;

  // slice connections
  logic [SLICES-1:0]       slice_rst_n;
  logic [SLICES-1:0]       bc_valid;
  logic [SLICES-1:0][1:0]  bc_i;
  logic [SLICES-1:0][1:0]  bc_q;
  logic [SLICES-1:0]       bc_epoch;
  logic [SLICES-1:0]       bc_window;
  logic [SLICES-1:0]       rpt_valid;
  logic [SLICES-1:0][63:0] rpt_data;
  logic [SLICES-1:0]       rpt_ready;

  // ring and scan chains
  logic [SLICES:0][7:0]    ring_data;
  logic [SLICES:0]         ring_valid;
  logic [SLICES:0]         ring_reset_n;
  logic [SLICES:0][7:0]    scan_chain;

  // ---------------------------------------------------------------------
  // Front-end macro
  // ---------------------------------------------------------------------

  rf_frontend u_frontend (
    .clk_out       (frontend_clk),
    .sample_i      (pin_sample_i),
    .sample_q      (pin_sample_q),
    .sample_strobe (pin_sample_strobe),
    .gain          (pin_gain)
  );

  // ---------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------

  clock_reset u_clock_reset (
    .frontend_clk    (frontend_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .interface_clk   (interface_clk),
    .ring_tree_clk   (ring_tree_clk),
    .link_clk        (link_clk),
    .mark_clk        (mark_clk),
    .core_sync_rst_n (core_sync_rst_n),
    .ring_sync_rst_n (ring_sync_rst_n)
  );

  // ---------------------------------------------------------------------
  // Sample path
  // ---------------------------------------------------------------------

  fe_capture u_fe_capture (
    .clk               (interface_clk),
    .rst_n             (core_sync_rst_n),
    .test_mode         (test_mode),
    .pin_sample_i      (pin_sample_i),
    .pin_sample_q      (pin_sample_q),
    .pin_sample_strobe (pin_sample_strobe),
    .gain_word         (gain_word),
    .pin_gain          (pin_gain),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q)
  );

  agc u_agc (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .settings_loaded (settings_loaded),
    .sample_valid    (sample_valid),
    .magnitude_i     (sample_i[0]),
    .magnitude_q     (sample_q[0]),
    .agc_enable      (agc_enable),
    .manual_gain     (manual_gain),
    .agc_target      (agc_target),
    .agc_period      (agc_period),
    .gain_word       (gain_word)
  );

  epoch_timer u_epoch_timer (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .settings_loaded (settings_loaded),
    .tmark           (tmark),
    .sample_valid    (sample_valid),
    .epoch_length    (epoch_length),
    .epoch_start     (epoch_start),
    .window_start    (window_start)
  );

  broadcast u_broadcast (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .epoch_start  (epoch_start),
    .window_start (window_start),
    .slice_enable (slice_enable),
    .slice_rst_n  (slice_rst_n),
    .slice_valid  (bc_valid),
    .slice_i      (bc_i),
    .slice_q      (bc_q),
    .slice_epoch  (bc_epoch),
    .slice_window (bc_window)
  );

  // ---------------------------------------------------------------------
  // Report path
  // ---------------------------------------------------------------------

  peak_merge u_peak_merge (
    .clk       (core_clk),
    .rst_n     (core_sync_rst_n),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .trk_ready (trk_ready)
  );

  // ---------------------------------------------------------------------
  // Register ring, hop 0
  // ---------------------------------------------------------------------

  top_regs u_top_regs (
    .ring_clk          (ring_tree_clk),
    .ring_rst_n        (ring_sync_rst_n),
    .ring_port_rst_n   (ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_data[0]),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_rst_n    (ring_reset_n[0]),
    .ring_return_valid (ring_valid[SLICES]),
    .ring_return_rst_n (ring_reset_n[SLICES]),
    .ring_exit_valid   (ring_out_valid),
    .clk               (core_clk),
    .rst_n             (core_sync_rst_n),
    .settings_loaded   (settings_loaded),
    .agc_enable        (agc_enable),
    .manual_gain       (manual_gain),
    .agc_target        (agc_target),
    .agc_period        (agc_period),
    .epoch_length      (epoch_length),
    .slice_enable      (slice_enable)
  );

  assign ring_out_data = ring_data[SLICES];

  // ---------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[SLICES];

  acq_slice u_slice0 (
    .clk            (core_clk),
    .ring_clk       (ring_tree_clk),
    .rst_n          (slice_rst_n[0]),
    .ring_rst_n     (ring_reset_n[0]),
    .ring_out_rst_n (ring_reset_n[1]),
    .bc_valid       (bc_valid[0]),
    .bc_i           (bc_i[0]),
    .bc_q           (bc_q[0]),
    .bc_epoch       (bc_epoch[0]),
    .bc_window      (bc_window[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .rpt_valid      (rpt_valid[0]),
    .rpt_data       (rpt_data[0]),
    .rpt_ready      (rpt_ready[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  acq_slice u_slice1 (
    .clk            (core_clk),
    .ring_clk       (ring_tree_clk),
    .rst_n          (slice_rst_n[1]),
    .ring_rst_n     (ring_reset_n[1]),
    .ring_out_rst_n (ring_reset_n[2]),
    .bc_valid       (bc_valid[1]),
    .bc_i           (bc_i[1]),
    .bc_q           (bc_q[1]),
    .bc_epoch       (bc_epoch[1]),
    .bc_window      (bc_window[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .rpt_valid      (rpt_valid[1]),
    .rpt_data       (rpt_data[1]),
    .rpt_ready      (rpt_ready[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  acq_slice u_slice2 (
    .clk            (core_clk),
    .ring_clk       (ring_tree_clk),
    .rst_n          (slice_rst_n[2]),
    .ring_rst_n     (ring_reset_n[2]),
    .ring_out_rst_n (ring_reset_n[3]),
    .bc_valid       (bc_valid[2]),
    .bc_i           (bc_i[2]),
    .bc_q           (bc_q[2]),
    .bc_epoch       (bc_epoch[2]),
    .bc_window      (bc_window[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .rpt_valid      (rpt_valid[2]),
    .rpt_data       (rpt_data[2]),
    .rpt_ready      (rpt_ready[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  acq_slice u_slice3 (
    .clk            (core_clk),
    .ring_clk       (ring_tree_clk),
    .rst_n          (slice_rst_n[3]),
    .ring_rst_n     (ring_reset_n[3]),
    .ring_out_rst_n (ring_reset_n[4]),
    .bc_valid       (bc_valid[3]),
    .bc_i           (bc_i[3]),
    .bc_q           (bc_q[3]),
    .bc_epoch       (bc_epoch[3]),
    .bc_window      (bc_window[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .rpt_valid      (rpt_valid[3]),
    .rpt_data       (rpt_data[3]),
    .rpt_ready      (rpt_ready[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  acq_slice u_slice4 (
    .clk            (core_clk),
    .ring_clk       (ring_tree_clk),
    .rst_n          (slice_rst_n[4]),
    .ring_rst_n     (ring_reset_n[4]),
    .ring_out_rst_n (ring_reset_n[5]),
    .bc_valid       (bc_valid[4]),
    .bc_i           (bc_i[4]),
    .bc_q           (bc_q[4]),
    .bc_epoch       (bc_epoch[4]),
    .bc_window      (bc_window[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .rpt_valid      (rpt_valid[4]),
    .rpt_data       (rpt_data[4]),
    .rpt_ready      (rpt_ready[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  acq_slice u_slice5 (
    .clk            (core_clk),
    .ring_clk       (ring_tree_clk),
    .rst_n          (slice_rst_n[5]),
    .ring_rst_n     (ring_reset_n[5]),
    .ring_out_rst_n (ring_reset_n[6]),
    .bc_valid       (bc_valid[5]),
    .bc_i           (bc_i[5]),
    .bc_q           (bc_q[5]),
    .bc_epoch       (bc_epoch[5]),
    .bc_window      (bc_window[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_valid (ring_valid[6]),
    .rpt_valid      (rpt_valid[5]),
    .rpt_data       (rpt_data[5]),
    .rpt_ready      (rpt_ready[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

endmodule
