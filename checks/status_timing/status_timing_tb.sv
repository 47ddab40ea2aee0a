// ---------------------------------------------------------------------
// status_timing_tb.sv   STATUS flags after a core reset and between searches
// ---------------------------------------------------------------------

`timescale 1ns / 1ps

module status_timing_tb;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 0.9546;
  localparam realtime LONG_RESET  = 1000.0;
  localparam int      SLICES      = 6;
  localparam int      WATCH_EDGES = 60;
  localparam int      QUEUE_LIMIT = 300;

  // Bounds in ring edges after core_rst_n rises, and busy reads of 0
  parameter int BOUND_TOP_LONG    = 4;
  parameter int BOUND_TOP_SHORT   = 7;
  parameter int BOUND_TOP_LOAD    = 7;
  parameter int BOUND_SLICE_IDLE  = 4;
  parameter int BOUND_SLICE_START = 8;
  parameter int BOUND_BUSY_GAP    = 3;

  // ---------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------

  logic        trk_valid;
  logic [63:0] trk_data;
  logic        link_clk;
  logic        mark_clk;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        core_rst_n = 1'b0;
  logic [7:0]  scan_out;

  lindyhop_acq dut (
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .trk_ready      (1'b1),
    .link_clk       (link_clk),
    .tmark          (1'b0),
    .mark_clk       (mark_clk),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_clk       (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // Slice ring node and search control on their own
  // ---------------------------------------------------------------------

  logic        unit_clk;
  logic        unit_ring_rst_n = 1'b0;
  logic        unit_rst_n = 1'b0;
  logic [7:0]  unit_in_data = 8'h00;
  logic        unit_in_valid = 1'b0;
  logic [7:0]  unit_out_data;
  logic        unit_out_valid;
  logic        unit_out_rst_n;
  logic        unit_request;
  logic        unit_ack;
  logic        unit_busy;
  logic        unit_ready;
  logic [5:0]  unit_prn;
  logic [9:0]  unit_code_start;
  logic        unit_code_half;
  logic [31:0] unit_code_rate;
  logic [31:0] unit_carrier;
  logic [3:0]  unit_dump_shift;
  logic [3:0]  unit_power_shift;
  logic [7:0]  unit_windows;
  logic [7:0]  unit_dwells;
  logic        unit_arm;
  logic        unit_started = 1'b0;
  logic        unit_window = 1'b0;
  logic        unit_written = 1'b0;
  logic        unit_result = 1'b0;

  assign unit_clk = dut.core_clk;

  slice_regs u_unit_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (unit_ring_rst_n),
    .ring_in_data   (unit_in_data),
    .ring_in_valid  (unit_in_valid),
    .ring_out_data  (unit_out_data),
    .ring_out_valid (unit_out_valid),
    .ring_out_rst_n (unit_out_rst_n),
    .start_request  (unit_request),
    .start_ack      (unit_ack),
    .core_busy      (unit_busy),
    .core_ready     (unit_ready),
    .core_overflow  (1'b0),
    .prn            (unit_prn),
    .code_start     (unit_code_start),
    .code_half      (unit_code_half),
    .code_rate      (unit_code_rate),
    .carrier        (unit_carrier),
    .dump_shift     (unit_dump_shift),
    .power_shift    (unit_power_shift),
    .windows        (unit_windows),
    .dwells         (unit_dwells)
  );

  search_ctrl u_unit_search (
    .clk              (unit_clk),
    .rst_n            (unit_rst_n),
    .start_request    (unit_request),
    .ring_prn         (unit_prn),
    .ring_code_start  (unit_code_start),
    .ring_code_half   (unit_code_half),
    .ring_code_rate   (unit_code_rate),
    .ring_carrier     (unit_carrier),
    .ring_dump_shift  (unit_dump_shift),
    .ring_power_shift (unit_power_shift),
    .ring_windows     (unit_windows),
    .ring_dwells      (unit_dwells),
    .start_ack        (unit_ack),
    .core_ready       (unit_ready),
    .busy             (unit_busy),
    .cfg_prn          (),
    .cfg_code_start   (),
    .cfg_code_half    (),
    .cfg_code_rate    (),
    .cfg_carrier      (),
    .cfg_dump_shift   (),
    .cfg_power_shift  (),
    .arm              (unit_arm),
    .stop             (),
    .started          (unit_started),
    .s_valid          (unit_window),
    .s_epoch          (unit_window),
    .s_window         (unit_window),
    .dump_valid       (1'b0),
    .dump_clamped     (1'b0),
    .epoch_written    (unit_written),
    .pass_start       (),
    .pass_first       (),
    .pass_last        (),
    .result_valid     (unit_result),
    .dwell_clamped    ()
  );

  // ---------------------------------------------------------------------
  // Ring clock
  // ---------------------------------------------------------------------

  // A stretch of one low phase moves the ring clock against the core clock
  realtime ring_stretch = 0.0;

  initial begin
    #(3.7);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  int      ring_edges = 0;
  realtime write_time;

  // ---------------------------------------------------------------------
  // Values a read would return
  // ---------------------------------------------------------------------

  // A read's data byte is formed from the flags as they stand before the
  // ring edge at which it passes the node, so each flag is taken at the
  // edge, ahead of the nonblocking updates.
  logic              top_ready;
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0] slice_request;

  assign top_ready = ~dut.u_top_regs.need_seen;

  assign slice_ready[0] = dut.u_slice0.u_slice_regs.ready_seen;
  assign slice_ready[1] = dut.u_slice1.u_slice_regs.ready_seen;
  assign slice_ready[2] = dut.u_slice2.u_slice_regs.ready_seen;
  assign slice_ready[3] = dut.u_slice3.u_slice_regs.ready_seen;
  assign slice_ready[4] = dut.u_slice4.u_slice_regs.ready_seen;
  assign slice_ready[5] = dut.u_slice5.u_slice_regs.ready_seen;

  assign slice_request[0] = dut.u_slice0.u_slice_regs.start_request | dut.u_slice0.u_slice_regs.start_pending;
  assign slice_request[1] = dut.u_slice1.u_slice_regs.start_request | dut.u_slice1.u_slice_regs.start_pending;
  assign slice_request[2] = dut.u_slice2.u_slice_regs.start_request | dut.u_slice2.u_slice_regs.start_pending;
  assign slice_request[3] = dut.u_slice3.u_slice_regs.start_request | dut.u_slice3.u_slice_regs.start_pending;
  assign slice_request[4] = dut.u_slice4.u_slice_regs.start_request | dut.u_slice4.u_slice_regs.start_pending;
  assign slice_request[5] = dut.u_slice5.u_slice_regs.start_request | dut.u_slice5.u_slice_regs.start_pending;

  // ---------------------------------------------------------------------
  // Reads around a core reset
  // ---------------------------------------------------------------------

  realtime           fall_time = -1.0;
  realtime           rise_time = -1.0;
  int                edges_after_fall;
  int                edges_after_rise;
  bit                top_fell;
  bit [SLICES-1:0]   slice_fell;
  int                top_stale;
  int                slice_stale [SLICES];
  int                top_last_zero;
  int                slice_last_zero [SLICES];
  realtime           edge_time [WATCH_EDGES + 1];
  bit                top_first_read;
  int                ready_in_reset;
  bit [SLICES-1:0]   request_at_release;

  always @(negedge core_rst_n) begin
    fall_time        = $realtime;
    edges_after_fall = 0;
    top_fell         = 1'b0;
    slice_fell       = '0;
    top_stale        = 0;
    foreach (slice_stale[slice])
      slice_stale[slice] = 0;
  end

  always @(posedge core_rst_n) begin
    rise_time          = $realtime;
    edges_after_rise   = 0;
    top_last_zero      = 0;
    request_at_release = slice_request;
    foreach (slice_last_zero[slice])
      slice_last_zero[slice] = 0;
  end

  // Edges at the very instant of a reset edge count as before it
  always @(posedge dut.ring_tree_clk) begin
    if (!core_rst_n && $realtime > fall_time && fall_time >= 0.0) begin
      edges_after_fall++;
      if (!top_ready)
        top_fell = 1'b1;
      else if (top_fell)
        ready_in_reset++;
      else
        top_stale = edges_after_fall;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!slice_ready[slice])
          slice_fell[slice] = 1'b1;
        else if (slice_fell[slice])
          ready_in_reset++;
        else
          slice_stale[slice] = edges_after_fall;
      end
    end else if (core_rst_n && $realtime > rise_time && rise_time >= 0.0) begin
      edges_after_rise++;
      if (edges_after_rise <= WATCH_EDGES)
        edge_time[edges_after_rise] = $realtime;
      if (edges_after_rise == 1)
        top_first_read = top_ready;
      if (!top_ready)
        top_last_zero = edges_after_rise;
      for (int slice = 0; slice < SLICES; slice++)
        if (!slice_ready[slice])
          slice_last_zero[slice] = edges_after_rise;
    end
  end

  // ---------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------

  typedef enum int {
    TOP_LONG,
    TOP_SHORT,
    TOP_LOAD,
    SLICE_IDLE,
    SLICE_START,
    CASES
  } case_t;

  string   case_name [CASES] = '{
    "1a top core_ready, long reset",
    "1b top core_ready, short reset",
    "1c top core_ready, settings load in flight",
    "2a slice core_ready, no start pending",
    "2b slice core_ready, start pending"
  };

  int      case_bound [CASES];
  int      busy_gap_bound;
  int      case_trials [CASES];
  int      case_edges [CASES];
  realtime case_time [CASES];
  int      failures = 0;
  int      settle_failures = 0;
  int      top_stale_max = 0;
  int      slice_stale_max = 0;
  int      top_early_ones = 0;
  int      slice_pulse_unseen = 0;
  int      slice_pulse_trials = 0;

  task automatic record(case_t which, int last_zero);
    int      edges;
    realtime delay;
    edges = last_zero + 1;
    if (last_zero > WATCH_EDGES - 10) begin
      settle_failures++;
      return;
    end
    delay = edge_time[edges] - rise_time;
    case_trials[which]++;
    if (edges > case_edges[which])
      case_edges[which] = edges;
    if (delay > case_time[which])
      case_time[which] = delay;
  endtask

  // ---------------------------------------------------------------------
  // Ring packets
  // ---------------------------------------------------------------------

  // Returns the number of the ring edge that takes the data byte
  task automatic ring_write(input bit unit, input int hop, input logic [7:0] address,
                            input logic [7:0] data, output int data_edge);
    logic [7:0] packet [3];
    packet = '{{1'b1, 1'b0, 3'b000, 3'(hop)}, address, data};
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      if (unit) begin
        unit_in_data  = packet[index];
        unit_in_valid = 1'b1;
      end else begin
        ring_in_data  = packet[index];
        ring_in_valid = 1'b1;
      end
    end
    @(posedge ring_clk);
    write_time = $realtime;
    @(negedge ring_clk);
    data_edge     = ring_edges;
    unit_in_valid = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Reset trials
  // ---------------------------------------------------------------------

  typedef enum int {
    RESET_LONG,
    RESET_GLITCH,
    RESET_CYCLES,
    RESET_SHORT,
    KINDS
  } reset_t;

  typedef enum int {
    WRITE_NONE,
    WRITE_TOP,
    WRITE_SLICE,
    TARGETS
  } target_t;

  function automatic realtime random_time(realtime low, realtime high);
    return low + (high - low) * $urandom_range(0, 100000) / 100000.0;
  endfunction

  task automatic core_reset(reset_t kind, realtime delay, realtime length);
    #(delay);

    // No core edge falls inside the glitch
    if (kind == RESET_GLITCH) begin
      @(posedge dut.core_clk);
      #(random_time(0.05, CORE_PERIOD - 0.35));
    end
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // A write's data byte lands shortly before the fall or during the reset
  task automatic reset_trial(reset_t kind, target_t target);
    realtime length;
    realtime delay;
    realtime offset;
    realtime write_start;
    int      data_edge;
    int      slice;

    case (kind)
      RESET_LONG:   length = LONG_RESET;
      RESET_CYCLES: length = $urandom_range(1, 6) * CORE_PERIOD + random_time(0.0, CORE_PERIOD);
      RESET_SHORT:  length = random_time(0.3, 30.0);
      default:      length = 0.3;
    endcase
    if (kind == RESET_LONG && $urandom_range(0, 1) != 0)
      offset = random_time(length - 60.0, length + 5.0);
    else if (kind == RESET_LONG)
      offset = random_time(-60.0, 40.0);
    else
      offset = random_time(-60.0, length + 5.0);
    slice = $urandom_range(0, SLICES - 1);

    ring_stretch = random_time(0.0, CORE_PERIOD);
    repeat (3) @(posedge ring_clk);
    delay       = 100.0 + random_time(0.0, 2.0 * RING_PERIOD);
    write_start = delay + offset - 2.5 * RING_PERIOD;

    fork
      core_reset(kind, delay, length);
      if (target == WRITE_TOP) begin
        #(write_start);
        ring_write(1'b0, 0, 8'h03, 8'($urandom), data_edge);
      end
      if (target == WRITE_SLICE) begin
        #(write_start);
        ring_write(1'b0, slice + 1, 8'h00, 8'h01, data_edge);
      end
    join

    wait (edges_after_rise >= WATCH_EDGES);

    if (kind == RESET_LONG) begin
      if (top_stale > top_stale_max)
        top_stale_max = top_stale;
      foreach (slice_stale[index])
        if (slice_stale[index] > slice_stale_max)
          slice_stale_max = slice_stale[index];
    end else begin
      if (top_first_read && top_last_zero > 0)
        top_early_ones++;
      slice_pulse_trials++;
      if (slice_last_zero[0] == 0 && !slice_fell[0])
        slice_pulse_unseen++;
    end

    if (target == WRITE_TOP)
      record(TOP_LOAD, top_last_zero);
    else if (kind == RESET_LONG)
      record(TOP_LONG, top_last_zero);
    else
      record(TOP_SHORT, top_last_zero);

    for (int index = 0; index < SLICES; index++) begin
      if (request_at_release[index])
        record(SLICE_START, slice_last_zero[index]);
      else
        record(SLICE_IDLE, slice_last_zero[index]);
    end
  endtask

  // ---------------------------------------------------------------------
  // Core side of the unit searches
  // ---------------------------------------------------------------------

  int      searches_started = 0;
  realtime search_end_time;

  task automatic core_pulse(ref logic signal, input int wait_cycles);
    repeat (wait_cycles) @(posedge unit_clk);
    #(0.1);
    signal = 1'b1;
    @(posedge unit_clk);
    #(0.1);
    signal = 1'b0;
  endtask

  // A search of one window and one dwell, between 300 and 700 cycles long
  initial begin
    int length;
    forever begin
      @(posedge unit_clk);
      if (unit_arm) begin
        searches_started++;
        length          = $urandom_range(300, 700);
        search_end_time = $realtime + length * CORE_PERIOD;
        core_pulse(unit_started, 3);
        core_pulse(unit_window, length - 12);
        core_pulse(unit_written, 1);
        core_pulse(unit_result, 3);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Unit reads
  // ---------------------------------------------------------------------

  logic unit_busy_seen;
  logic unit_pending;

  assign unit_busy_seen = u_unit_regs.busy_seen;
  assign unit_pending   = u_unit_regs.start_pending;

  localparam int HISTORY = 64;

  logic busy_history [HISTORY];
  int   first_busy_edge;
  bit   busy_watch = 1'b0;

  always @(posedge ring_clk) begin
    ring_edges++;
    busy_history[ring_edges % HISTORY] = unit_busy_seen;
    if (busy_watch && unit_busy_seen && first_busy_edge < 0)
      first_busy_edge = ring_edges;
  end

  // ---------------------------------------------------------------------
  // Queued start trials
  // ---------------------------------------------------------------------

  localparam realtime EARLY_MARGIN = 2.0 * RING_PERIOD;

  int      busy_falls = 0;
  int      end_fall;
  realtime end_time;

  always @(negedge unit_busy) begin
    busy_falls++;
    if (busy_falls == end_fall)
      end_time = $realtime;
  end

  int queued_trials = 0;
  int gap_max = 0;
  int gap_max_early = 0;
  int early_trials = 0;
  int gap_histogram [4] = '{0, 0, 0, 0};
  int pending_low = 0;
  int unqueued_writes = 0;
  int merged_starts = 0;
  int merged_first = 99;
  int merged_last = -99;
  int timeouts = 0;

  task automatic queue_trial(bit near_start);
    realtime target;
    realtime margin;
    int      started_before;
    int      write_edge;
    int      offset;
    int      gap;
    int      pending_low_here;
    bit      busy_at_write;
    bit      taken;

    ring_stretch = random_time(0.0, CORE_PERIOD);
    repeat (3) @(posedge ring_clk);
    started_before  = searches_started;
    end_fall        = busy_falls + 1;
    first_busy_edge = -1;
    busy_watch      = 1'b1;
    ring_write(1'b1, 0, 8'h00, 8'h01, write_edge);

    // second start near the first take, or near the end of the search
    if (near_start) begin
      repeat ($urandom_range(0, 8)) @(posedge ring_clk);
    end else begin
      wait (searches_started > started_before);
      target = search_end_time + random_time(-80.0, 30.0) - 2.5 * RING_PERIOD;
      if (target > $realtime)
        #(target - $realtime);
    end
    ring_write(1'b1, 0, 8'h00, 8'h01, write_edge);
    busy_at_write = busy_history[write_edge % HISTORY];
    busy_watch    = 1'b0;
    offset        = (first_busy_edge < 0) ? -99 : write_edge - first_busy_edge;

    // reads of busy 0 until the second search shows busy
    gap              = 0;
    pending_low_here = 0;
    taken            = 1'b0;
    for (int edges = 0; edges < QUEUE_LIMIT; edges++) begin
      @(posedge ring_clk);
      if (searches_started >= started_before + 2)
        taken = 1'b1;
      if (taken && unit_busy_seen && !unit_pending)
        break;
      if (!unit_busy_seen) begin
        gap++;
        if (!unit_pending)
          pending_low_here++;
      end
    end

    if (!busy_at_write) begin
      unqueued_writes++;
    end else if (!taken) begin
      merged_starts++;
      if (offset < merged_first)
        merged_first = offset;
      if (offset > merged_last)
        merged_last = offset;
    end else begin
      queued_trials++;
      pending_low += pending_low_here;
      if (gap > gap_max)
        gap_max = gap;
      gap_histogram[(gap > 3) ? 3 : gap]++;
      margin = end_time - write_time;
      if (busy_falls >= end_fall && margin >= EARLY_MARGIN) begin
        early_trials++;
        if (gap > gap_max_early)
          gap_max_early = gap;
      end
    end

    // back to idle
    for (int edges = 0; edges < 2000; edges++) begin
      @(posedge ring_clk);
      if (!unit_busy_seen && !unit_pending && !unit_request && !unit_ack && edges > 120)
        break;
    end
    if (unit_busy_seen || unit_pending) begin
      timeouts++;
      unit_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      unit_rst_n = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  initial begin
    int trials;
    int seed;

    trials = 100;
    seed   = 1;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    case_bound[TOP_LONG]    = BOUND_TOP_LONG;
    case_bound[TOP_SHORT]   = BOUND_TOP_SHORT;
    case_bound[TOP_LOAD]    = BOUND_TOP_LOAD;
    case_bound[SLICE_IDLE]  = BOUND_SLICE_IDLE;
    case_bound[SLICE_START] = BOUND_SLICE_START;
    void'($value$plusargs("bound_top_long=%d", case_bound[TOP_LONG]));
    void'($value$plusargs("bound_top_short=%d", case_bound[TOP_SHORT]));
    void'($value$plusargs("bound_top_load=%d", case_bound[TOP_LOAD]));
    void'($value$plusargs("bound_slice_idle=%d", case_bound[SLICE_IDLE]));
    void'($value$plusargs("bound_slice_start=%d", case_bound[SLICE_START]));
    busy_gap_bound = BOUND_BUSY_GAP;
    void'($value$plusargs("bound_busy_gap=%d", busy_gap_bound));

    // start-up
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(200.0);
    core_rst_n = 1'b1;
    repeat (8) @(posedge unit_clk);
    #(0.1);
    unit_rst_n = 1'b1;
    @(negedge ring_clk);
    unit_ring_rst_n = 1'b1;
    repeat (100) @(posedge ring_clk);

    // reset trials
    for (int trial = 0; trial < trials; trial++)
      for (int kind = 0; kind < KINDS; kind++)
        for (int target = 0; target < TARGETS; target++)
          reset_trial(reset_t'(kind), target_t'(target));

    // queued starts
    for (int trial = 0; trial < 2 * trials; trial++)
      queue_trial(trial % 2 == 0);

    report();
    $finish;
  end

  task automatic report();
    for (int which = 0; which < CASES; which++) begin
      $display("status timing: %s, max %0d ring edges (%0.1f ns) after core_rst_n rises, %0d observations, bound %0d",
               case_name[which], case_edges[which], case_time[which], case_trials[which], case_bound[which]);
      if (case_trials[which] == 0 || case_edges[which] > case_bound[which])
        failures++;
    end
    $display("status timing: top core_ready still read 1 at up to %0d ring edges after core_rst_n fell",
             top_stale_max);
    $display("status timing: slice core_ready still read 1 at up to %0d ring edges after core_rst_n fell",
             slice_stale_max);
    $display("status timing: top core_ready read 1 at the first edge after a short reset, then 0, in %0d trials",
             top_early_ones);
    $display("status timing: slice 0 core_ready never read 0 in %0d of %0d short resets",
             slice_pulse_unseen, slice_pulse_trials);
    $display("status timing: core_ready read 1 again while core_rst_n was still low %0d times", ready_in_reset);
    $display("status timing: 3 slice busy between queued searches, read 0 at most %0d times, %0d trials, bound %0d",
             gap_max, queued_trials, busy_gap_bound);
    $display("status timing: busy read 0 between queued searches 0/1/2/3+ times in %0d/%0d/%0d/%0d trials",
             gap_histogram[0], gap_histogram[1], gap_histogram[2], gap_histogram[3]);
    $display("status timing: busy read 0 at most %0d times where the start came %0.0f ns or more before busy fell, %0d trials",
             gap_max_early, EARLY_MARGIN, early_trials);
    $display("status timing: pending read 0 while busy read 0 between queued searches %0d times", pending_low);
    $display("status timing: starts written while busy read 0: %0d", unqueued_writes);
    $display("status timing: starts written while busy read 1 that started no second search: %0d", merged_starts);
    if (merged_starts > 0)
      $display("status timing: those starts were written %0d to %0d ring edges after busy first read 1",
               merged_first, merged_last);
    $display("status timing: reads not settled %0d ring edges after core_rst_n rose: %0d", WATCH_EDGES - 10,
             settle_failures);
    $display("status timing: unit searches that did not end: %0d", timeouts);
    if (queued_trials == 0 || gap_max > busy_gap_bound)
      failures++;
    if (pending_low != 0 || ready_in_reset != 0 || settle_failures != 0 || timeouts != 0)
      failures++;
    if (failures == 0)
      $display("status timing: PASS");
    else
      $display("status timing: FAIL, %0d failures", failures);
  endtask

endmodule
