// ---------------------------------------------------------------------
// peak_tracker.sv   largest power sum and noise estimate of a dwell
// ---------------------------------------------------------------------

module peak_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pass_start,
  input  logic              pass_first,
  input  logic              pass_last,
  input  logic [4:0]        pw_valid,
  input  logic [4:0][6:0]   pw_cell,
  input  logic [4:0]        pw_half,
  input  logic [4:0][127:0] pw_data,
  input  logic [4:0]        pw_sat,
  input  logic [4:0]        pw_last,
  output logic              pass_done,
  output logic              result_valid,
  output logic [15:0]       result_peak,
  output logic [2:0]        result_hyp,
  output logic [6:0]        result_cell,
  output logic [3:0]        result_fine,
  output logic [27:0]       result_noise,
  output logic              result_sat
);

  // ---------------------------------------------------------------------
  // Window of the pass
  // ---------------------------------------------------------------------

  logic window_first;
  logic window_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_first <= 1'b0;
      window_last  <= 1'b0;
    end else if (pass_start) begin
      window_first <= pass_first;
      window_last  <= pass_last;
    end
  end

  // ---------------------------------------------------------------------
  // Stored words
  // ---------------------------------------------------------------------

  // The lanes store together, so lane 0 stands for all five.  Slot m of
  // a stored word stays on pw_data for 2m + 1 cycles from pw_valid at
  // least, so slot m of every lane is read m cycles after pw_valid.
  logic       store;
  logic       store_first;
  logic [6:0] store_cell;
  logic       store_half;
  logic       store_last;
  logic       scanning;
  logic [2:0] step;
  logic [2:0] slot;
  logic       dwell_sat;

  assign store       = pw_valid[0];
  assign store_first = (pw_cell[0] == 7'd0) && !pw_half[0];
  assign slot        = store ? 3'd0 : step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      scanning  <= 1'b0;
    end else begin
      pass_done <= store && pw_last[0];
      if (store) begin
        scanning <= window_last;
      end else if (step == 3'd7) begin
        scanning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      store_cell <= pw_cell[0];
      store_half <= pw_half[0];
      store_last <= pw_last[0];
      step       <= 3'd1;
    end else if (scanning) begin
      step       <= step + 3'd1;
    end
  end

  // The flag restarts with the first word of a dwell
  always_ff @(posedge clk) begin
    if (store) begin
      if (window_first && store_first) begin
        dwell_sat <= |pw_sat;
      end else begin
        dwell_sat <= dwell_sat || (|pw_sat);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Scan, one slot of all five lanes per step
  // ---------------------------------------------------------------------

  logic             gather_valid;
  logic             gather_first;
  logic             gather_end;
  logic [2:0]       gather_slot;
  logic [4:0][15:0] gather_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= (store && window_last) || scanning;
    end
  end

  always_ff @(posedge clk) begin
    gather_first <= store && store_first;
    gather_end   <= scanning && (step == 3'd7) && store_last;
    gather_slot  <= slot;
    for (int lane = 0; lane < 5; lane++) begin
      gather_value[lane] <= pw_data[lane][16*slot +: 16];
    end
  end

  // Lanes 0 and 1, lanes 2 and 3, lane 4 alone; ties keep the lower lane
  logic             pair_valid;
  logic             pair_first;
  logic             pair_end;
  logic [2:0]       pair_slot;
  logic [1:0][15:0] pair_value;
  logic [1:0]       pair_upper;
  logic [15:0]      single_value;
  logic [18:0]      pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first   <= gather_first;
    pair_end     <= gather_end;
    pair_slot    <= gather_slot;
    single_value <= gather_value[4];
    pair_sum     <= 19'(gather_value[0]) + 19'(gather_value[1]) + 19'(gather_value[2])
                  + 19'(gather_value[3]) + 19'(gather_value[4]);
    for (int pair = 0; pair < 2; pair++) begin
      pair_upper[pair] <= gather_value[2*pair+1] > gather_value[2*pair];
      pair_value[pair] <= (gather_value[2*pair+1] > gather_value[2*pair]) ?
                          gather_value[2*pair+1] : gather_value[2*pair];
    end
  end

  // Best of five
  logic        lanes_valid;
  logic        lanes_first;
  logic        lanes_end;
  logic [2:0]  lanes_slot;
  logic [15:0] lanes_value;
  logic [2:0]  lanes_lane;
  logic [18:0] lanes_sum;
  logic [15:0] quad_value;
  logic [2:0]  quad_lane;

  always_comb begin
    if (pair_value[1] > pair_value[0]) begin
      quad_value = pair_value[1];
      quad_lane  = {2'b01, pair_upper[1]};
    end else begin
      quad_value = pair_value[0];
      quad_lane  = {2'b00, pair_upper[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
    end else begin
      lanes_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    lanes_first <= pair_first;
    lanes_end   <= pair_end;
    lanes_slot  <= pair_slot;
    lanes_sum   <= pair_sum;
    if (single_value > quad_value) begin
      lanes_value <= single_value;
      lanes_lane  <= 3'd4;
    end else begin
      lanes_value <= quad_value;
      lanes_lane  <= quad_lane;
    end
  end

  // ---------------------------------------------------------------------
  // Best entry and noise sum
  // ---------------------------------------------------------------------

  // Words arrive in (cell, half) order and slots in order within a word,
  // so a tie replaces the best only within the same word and from a
  // lower lane.  The first slot of a pass's first word starts afresh.
  logic [15:0] best_value;
  logic [2:0]  best_lane;
  logic [6:0]  best_cell;
  logic        best_half;
  logic [2:0]  best_slot;
  logic [29:0] noise_sum;
  logic        same_word;
  logic        replace;

  assign same_word = (best_cell == store_cell) && (best_half == store_half);
  assign replace   = lanes_first || (lanes_value > best_value)
                  || ((lanes_value == best_value) && same_word && (lanes_lane < best_lane));

  always_ff @(posedge clk) begin
    if (lanes_valid) begin
      if (replace) begin
        best_value <= lanes_value;
        best_lane  <= lanes_lane;
        best_cell  <= store_cell;
        best_half  <= store_half;
        best_slot  <= lanes_slot;
      end
      if (lanes_first) begin
        noise_sum <= 30'(lanes_sum);
      end else begin
        noise_sum <= noise_sum + 30'(lanes_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lanes_valid && lanes_end;
    end
  end

  // ---------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------

  // Slot m of half h holds fine bin {~m[0], m[1], m[2], h}
  assign result_peak  = best_value;
  assign result_hyp   = best_lane;
  assign result_cell  = best_cell;
  assign result_fine  = {!best_slot[0], best_slot[1], best_slot[2], best_half};
  assign result_noise = noise_sum[29:2];
  assign result_sat   = dwell_sat;

  // ---------------------------------------------------------------------
  // Lane agreement
  // ---------------------------------------------------------------------

  // The checks start a cycle after the reset has acted, because a
  // random start state can show a released rst_n for a few cycles first.
  // The flags' initial values serve only the checks.
  logic reset_seen = 1'b0;
  logic checks_on  = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  a_store_together : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (pw_valid == 5'b00000) || (pw_valid == 5'b11111));

  a_same_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pw_valid[0] |-> (pw_cell == {5{pw_cell[0]}}) && (pw_half == {5{pw_half[0]}})
                    && (pw_last == {5{pw_last[0]}}));

endmodule
