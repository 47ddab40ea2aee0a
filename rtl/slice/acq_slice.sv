// ---------------------------------------------------------------------
// acq_slice.sv   slice partition, one satellite search
// ---------------------------------------------------------------------

module acq_slice #(
  parameter int NUM_PHASES = 32
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  output logic        ring_out_rst_n,
  input  logic        bc_valid,
  input  logic [1:0]  bc_i,
  input  logic [1:0]  bc_q,
  input  logic        bc_epoch,
  input  logic        bc_window,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_HYPOTHESES = 5;

  // Chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------
  // Ring node and settings
  // ---------------------------------------------------------------------

  logic        start_request;
  logic        start_ack;
  logic        core_busy;
  logic        core_ready;
  logic        core_overflow;
  logic [5:0]  ring_prn;
  logic [9:0]  ring_code_start;
  logic        ring_code_half;
  logic [31:0] ring_code_rate;
  logic [31:0] ring_carrier;
  logic [3:0]  ring_dump_shift;
  logic [3:0]  ring_power_shift;
  logic [7:0]  ring_windows;
  logic [7:0]  ring_dwells;

  slice_regs u_slice_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_rst_n (ring_out_rst_n),
    .start_request  (start_request),
    .start_ack      (start_ack),
    .core_busy      (core_busy),
    .core_ready     (core_ready),
    .core_overflow  (core_overflow),
    .prn            (ring_prn),
    .code_start     (ring_code_start),
    .code_half      (ring_code_half),
    .code_rate      (ring_code_rate),
    .carrier        (ring_carrier),
    .dump_shift     (ring_dump_shift),
    .power_shift    (ring_power_shift),
    .windows        (ring_windows),
    .dwells         (ring_dwells)
  );

  // ---------------------------------------------------------------------
  // Sample input
  // ---------------------------------------------------------------------

  logic       s_valid;
  logic [1:0] s_i;
  logic [1:0] s_q;
  logic       s_epoch;
  logic       s_window;

  slice_input u_slice_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_i      (bc_i),
    .bc_q      (bc_q),
    .bc_epoch  (bc_epoch),
    .bc_window (bc_window),
    .s_valid   (s_valid),
    .s_i       (s_i),
    .s_q       (s_q),
    .s_epoch   (s_epoch),
    .s_window  (s_window)
  );

  // ---------------------------------------------------------------------
  // Search control
  // ---------------------------------------------------------------------

  logic [5:0]  cfg_prn;
  logic [9:0]  cfg_code_start;
  logic        cfg_code_half;
  logic [31:0] cfg_code_rate;
  logic [31:0] cfg_carrier;
  logic [3:0]  cfg_dump_shift;
  logic [3:0]  cfg_power_shift;
  logic        arm;
  logic        stop;
  logic        started;
  logic        dump_valid;
  logic [4:0]  dump_word;
  logic [63:0] dump_data;
  logic        dump_last;
  logic        dump_clamped;
  logic        epoch_written;
  logic        pass_start;
  logic        pass_first;
  logic        pass_last;
  logic        result_valid;
  logic [15:0] result_peak;
  logic [2:0]  result_hyp;
  logic [6:0]  result_cell;
  logic [3:0]  result_fine;
  logic [27:0] result_noise;
  logic        result_sat;
  logic        dwell_clamped;

  search_ctrl u_search_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_request    (start_request),
    .ring_prn         (ring_prn),
    .ring_code_start  (ring_code_start),
    .ring_code_half   (ring_code_half),
    .ring_code_rate   (ring_code_rate),
    .ring_carrier     (ring_carrier),
    .ring_dump_shift  (ring_dump_shift),
    .ring_power_shift (ring_power_shift),
    .ring_windows     (ring_windows),
    .ring_dwells      (ring_dwells),
    .start_ack        (start_ack),
    .core_ready       (core_ready),
    .busy             (core_busy),
    .cfg_prn          (cfg_prn),
    .cfg_code_start   (cfg_code_start),
    .cfg_code_half    (cfg_code_half),
    .cfg_code_rate    (cfg_code_rate),
    .cfg_carrier      (cfg_carrier),
    .cfg_dump_shift   (cfg_dump_shift),
    .cfg_power_shift  (cfg_power_shift),
    .arm              (arm),
    .stop             (stop),
    .started          (started),
    .s_valid          (s_valid),
    .s_epoch          (s_epoch),
    .s_window         (s_window),
    .dump_valid       (dump_valid),
    .dump_clamped     (dump_clamped),
    .epoch_written    (epoch_written),
    .pass_start       (pass_start),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .result_valid     (result_valid),
    .dwell_clamped    (dwell_clamped)
  );

  // ---------------------------------------------------------------------
  // Correlator
  // ---------------------------------------------------------------------

  correlator #(
    .NUM_PHASES (NUM_PHASES)
  ) u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_prn        (cfg_prn),
    .cfg_code_start (cfg_code_start),
    .cfg_code_half  (cfg_code_half),
    .cfg_code_rate  (cfg_code_rate),
    .cfg_carrier    (cfg_carrier),
    .cfg_dump_shift (cfg_dump_shift),
    .arm            (arm),
    .armed          (),
    .stop           (stop),
    .running        (),
    .started        (started),
    .s_valid        (s_valid),
    .s_i            (s_i),
    .s_q            (s_q),
    .s_epoch        (s_epoch),
    .s_window       (s_window),
    .dump_valid     (dump_valid),
    .dump_word      (dump_word),
    .dump_data      (dump_data),
    .dump_last      (dump_last),
    .dump_window    (),
    .dump_clamped   (dump_clamped)
  );

  // ---------------------------------------------------------------------
  // Corner turn
  // ---------------------------------------------------------------------

  logic       pt_valid;
  logic [6:0] pt_cell;
  logic [4:0] pt_index;
  logic [7:0] pt_i;
  logic [7:0] pt_q;
  logic       pt_last;

  corner_turn #(
    .NUM_PHASES (NUM_PHASES)
  ) u_corner_turn (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .search_start  (arm),
    .dump_valid    (dump_valid),
    .dump_word     (dump_word),
    .dump_data     (dump_data),
    .dump_last     (dump_last),
    .epoch_written (epoch_written),
    .pass_start    (pass_start),
    .pt_valid      (pt_valid),
    .pt_cell       (pt_cell),
    .pt_index      (pt_index),
    .pt_i          (pt_i),
    .pt_q          (pt_q),
    .pt_last       (pt_last)
  );

  // ---------------------------------------------------------------------
  // Hypothesis lanes
  // ---------------------------------------------------------------------

  logic [NUM_HYPOTHESES-1:0]        pw_valid;
  logic [NUM_HYPOTHESES-1:0][6:0]   pw_cell;
  logic [NUM_HYPOTHESES-1:0]        pw_half;
  logic [NUM_HYPOTHESES-1:0][127:0] pw_data;
  logic [NUM_HYPOTHESES-1:0]        pw_sat;
  logic [NUM_HYPOTHESES-1:0]        pw_last;

  for (genvar hypothesis = 0; hypothesis < NUM_HYPOTHESES; hypothesis++) begin : g_lane
    hyp_lane #(
      .HYPOTHESIS (hypothesis),
      .NUM_PHASES (NUM_PHASES)
    ) u_hyp_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .pass_start      (pass_start),
      .pass_first      (pass_first),
      .pass_last       (pass_last),
      .pt_valid        (pt_valid),
      .pt_cell         (pt_cell),
      .pt_index        (pt_index),
      .pt_i            (pt_i),
      .pt_q            (pt_q),
      .pt_last         (pt_last),
      .cfg_power_shift (cfg_power_shift),
      .pw_valid        (pw_valid[hypothesis]),
      .pw_cell         (pw_cell[hypothesis]),
      .pw_half         (pw_half[hypothesis]),
      .pw_data         (pw_data[hypothesis]),
      .pw_sat          (pw_sat[hypothesis]),
      .pw_last         (pw_last[hypothesis]),
      .busy            ()
    );
  end

  // ---------------------------------------------------------------------
  // Peak tracker and report
  // ---------------------------------------------------------------------

  peak_tracker u_peak_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .pw_valid     (pw_valid),
    .pw_cell      (pw_cell),
    .pw_half      (pw_half),
    .pw_data      (pw_data),
    .pw_sat       (pw_sat),
    .pw_last      (pw_last),
    .pass_start   (pass_start),
    .pass_first   (pass_first),
    .pass_last    (pass_last),
    .pass_done    (),
    .result_valid (result_valid),
    .result_peak  (result_peak),
    .result_hyp   (result_hyp),
    .result_cell  (result_cell),
    .result_fine  (result_fine),
    .result_noise (result_noise),
    .result_sat   (result_sat)
  );

  report_hold u_report_hold (
    .clk           (clk),
    .rst_n         (rst_n),
    .search_start  (arm),
    .result_valid  (result_valid),
    .result_peak   (result_peak),
    .result_hyp    (result_hyp),
    .result_cell   (result_cell),
    .result_fine   (result_fine),
    .result_noise  (result_noise),
    .result_sat    (result_sat),
    .dwell_clamped (dwell_clamped),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .overflow      (core_overflow)
  );

endmodule
