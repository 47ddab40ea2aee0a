// ---------------------------------------------------------------------
// search_ctrl.sv   start handshake, search sequence and dwell flags
// ---------------------------------------------------------------------

module search_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic [5:0]  ring_prn,
  input  logic [9:0]  ring_code_start,
  input  logic        ring_code_half,
  input  logic [31:0] ring_code_rate,
  input  logic [31:0] ring_carrier,
  input  logic [3:0]  ring_dump_shift,
  input  logic [3:0]  ring_power_shift,
  input  logic [7:0]  ring_windows,
  input  logic [7:0]  ring_dwells,
  output logic        start_ack,
  output logic        core_ready,
  output logic        busy,
  output logic [5:0]  cfg_prn,
  output logic [9:0]  cfg_code_start,
  output logic        cfg_code_half,
  output logic [31:0] cfg_code_rate,
  output logic [31:0] cfg_carrier,
  output logic [3:0]  cfg_dump_shift,
  output logic [3:0]  cfg_power_shift,
  output logic        arm,
  output logic        stop,
  input  logic        started,
  input  logic        s_valid,
  input  logic        s_epoch,
  input  logic        s_window,
  input  logic        dump_valid,
  input  logic        dump_clamped,
  input  logic        epoch_written,
  output logic        pass_start,
  output logic        pass_first,
  output logic        pass_last,
  input  logic        result_valid,
  output logic        dwell_clamped
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUNNING,
    FINISHING
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] windows;
  logic       request_seen;
  logic [2:0] refill_count;
  logic       take;
  logic       final_window;

  // ---------------------------------------------------------------------
  // Start handshake
  // ---------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (request_seen)
  );

  assign take = core_ready && (state == IDLE) && request_seen && !start_ack;

  // For four cycles after a core reset the request is not looked at.  A
  // request still high then may already have started a search before
  // the reset, so it is acknowledged without starting one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_count <= 3'd0;
      core_ready   <= 1'b0;
      start_ack    <= 1'b0;
    end else begin
      if (!refill_count[2]) begin
        refill_count <= refill_count + 3'd1;
      end
      if (!core_ready) begin
        if (refill_count[2]) begin
          start_ack  <= request_seen;
          core_ready <= !request_seen;
        end
      end else if (take) begin
        start_ack <= 1'b1;
      end else if (!request_seen) begin
        start_ack <= 1'b0;
      end
    end
  end

  // Settings copy, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (take) begin
      cfg_prn         <= ring_prn;
      cfg_code_start  <= ring_code_start;
      cfg_code_half   <= ring_code_half;
      cfg_code_rate   <= ring_code_rate;
      cfg_carrier     <= ring_carrier;
      cfg_dump_shift  <= ring_dump_shift;
      cfg_power_shift <= ring_power_shift;
      windows         <= ring_windows;
    end
  end

  // ---------------------------------------------------------------------
  // Search sequence
  // ---------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE:      if (take)          state_next = ARMED;
      ARMED:     if (started)       state_next = RUNNING;
      RUNNING:   if (final_window)  state_next = FINISHING;
      FINISHING: if (result_valid)  state_next = IDLE;
    endcase
  end

  // Busy is a register of its own because it crosses to the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy  <= 1'b0;
      arm   <= 1'b0;
    end else begin
      state <= state_next;
      busy  <= (state_next != IDLE);
      arm   <= take;
    end
  end

  // ---------------------------------------------------------------------
  // Window events
  // ---------------------------------------------------------------------

  // A natural window start ends the window whose last dump it starts.
  // The pass waits until that dump is in the corner turn.  A restart
  // can arrive while the previous epoch is still being dumped.
  logic running;
  logic epoch_start;
  logic window_start;
  logic restart;
  logic written;
  logic clamp;
  logic window_done;

  assign running      = (state == RUNNING);
  assign epoch_start  = running && s_valid && s_epoch;
  assign window_start = epoch_start && s_window;
  assign restart      = running && s_valid && s_window && !s_epoch;
  assign written      = running && epoch_written;
  assign clamp        = running && dump_valid && dump_clamped;

  logic window_end;

  assign window_done = written && window_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= 1'b0;
    end else if (!running) begin
      window_end <= 1'b0;
    end else if (window_start) begin
      window_end <= 1'b1;
    end else if (written) begin
      window_end <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Window and dwell counts
  // ---------------------------------------------------------------------

  // Both count down to one, and a setting of zero acts as one
  logic [7:0] windows_left;
  logic [7:0] dwells_left;
  logic       first_window;
  logic       last_window;
  logic       last_dwell;

  assign last_window  = (windows_left[7:1] == 7'd0);
  assign last_dwell   = (dwells_left[7:1] == 7'd0);
  assign final_window = window_done && last_window && last_dwell;

  always_ff @(posedge clk) begin
    if (take) begin
      windows_left <= ring_windows;
      dwells_left  <= ring_dwells;
      first_window <= 1'b1;
    end else if (window_done) begin
      first_window <= last_window;
      if (last_window) begin
        windows_left <= windows;
        dwells_left  <= dwells_left - 8'd1;
      end else begin
        windows_left <= windows_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      stop       <= 1'b0;
    end else begin
      pass_start <= window_done;
      stop       <= final_window;
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      pass_first <= first_window;
      pass_last  <= last_window;
    end
  end

  // ---------------------------------------------------------------------
  // Dump saturation of the dwell
  // ---------------------------------------------------------------------

  // Clamps count only for epochs of windows that are processed.  An
  // epoch still being dumped when a restart discards its window is
  // marked and left out when its dump ends.
  logic epoch_clamp;
  logic epoch_discard;
  logic window_clamp;
  logic dwell_clamp;
  logic window_total;

  assign window_total = window_clamp || (epoch_clamp && !epoch_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_clamp   <= 1'b0;
      epoch_discard <= 1'b0;
    end else begin
      if (written) begin
        epoch_clamp <= 1'b0;
      end else if (clamp) begin
        epoch_clamp <= 1'b1;
      end
      if (restart && !window_end) begin
        epoch_discard <= 1'b1;
      end else if (written || epoch_start) begin
        epoch_discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_clamp <= 1'b0;
    end else if (window_done || (restart && !window_end)) begin
      window_clamp <= 1'b0;
    end else if (written) begin
      window_clamp <= window_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_clamp <= 1'b0;
    end else if (window_done) begin
      dwell_clamp <= !last_window && (dwell_clamp || window_total);
    end
  end

  always_ff @(posedge clk) begin
    if (window_done && last_window) begin
      dwell_clamped <= dwell_clamp || window_total;
    end
  end

endmodule
