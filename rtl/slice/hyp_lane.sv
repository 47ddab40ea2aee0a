// ---------------------------------------------------------------------
// hyp_lane.sv   one bit-edge hypothesis: FFT and power sums
// ---------------------------------------------------------------------

module hyp_lane #(
  parameter int HYPOTHESIS = 0,
  parameter int NUM_PHASES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         pass_start,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic         pt_valid,
  input  logic [6:0]   pt_cell,
  input  logic [4:0]   pt_index,
  input  logic [7:0]   pt_i,
  input  logic [7:0]   pt_q,
  input  logic         pt_last,
  input  logic [3:0]   cfg_power_shift,
  output logic         pw_valid,
  output logic [6:0]   pw_cell,
  output logic         pw_half,
  output logic [127:0] pw_data,
  output logic         pw_sat,
  output logic         pw_last,
  output logic         busy
);

  // ---------------------------------------------------------------------
  // Pipeline offsets, in advances
  // ---------------------------------------------------------------------

  // Each stage's input holds point 0 of a cell when the advance count,
  // taken modulo 32, equals the stage's offset.  A twiddled stage delays
  // by its span plus the multiplier's two registers, the -j stage by its
  // span plus one.
  localparam int MULTIPLY_LATENCY = 2;
  localparam int OFFSET_1         = 16 + MULTIPLY_LATENCY;
  localparam int OFFSET_2         = OFFSET_1 + 8 + MULTIPLY_LATENCY;
  localparam int OFFSET_3         = OFFSET_2 + 4 + MULTIPLY_LATENCY;
  localparam int OFFSET_4         = OFFSET_3 + 2 + 1;

  // Kept outputs reach the power pipeline one every two advances, so a
  // word (eight slots) takes sixteen.  Word w's slot 0 is in the final
  // register at FIRST_WORD + 16 w, and the last word is written one
  // advance after the next word would start.
  localparam int FIRST_WORD       = OFFSET_4 + 2;
  localparam int WORDS            = 8 * NUM_PHASES;
  localparam int FINAL_COUNT      = FIRST_WORD + 16 * WORDS + 1;
  localparam int COUNT_BITS       = 13;

  // ---------------------------------------------------------------------
  // Lane clock
  // ---------------------------------------------------------------------

  logic lane_enable;
  logic lane_clk;

  assign lane_enable = !rst_n || pass_start || busy || pw_valid;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------------
  // Input register and sign flip
  // ---------------------------------------------------------------------

  logic              in_valid;
  logic              in_last;
  logic signed [7:0] in_re;
  logic signed [7:0] in_im;
  logic              flip;

  assign flip = (pt_index >= 5'(4 * HYPOTHESIS));

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pt_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    in_last <= pt_last;
    in_re   <= flip ? -pt_i : pt_i;
    in_im   <= flip ? -pt_q : pt_q;
  end

  // ---------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------

  // After the last point the pipeline keeps advancing on its own until
  // the last word is written.
  logic                  flushing;
  logic                  advance;
  logic                  final_advance;
  logic [COUNT_BITS-1:0] advance_count;
  logic                  window_first;

  assign advance       = in_valid || flushing;
  assign final_advance = advance && (advance_count == COUNT_BITS'(FINAL_COUNT));

  always_ff @(posedge lane_clk) begin
    if (pass_start) begin
      window_first <= pass_first;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      flushing <= 1'b0;
    end else if (pass_start) begin
      busy     <= 1'b1;
      flushing <= 1'b0;
    end else if (final_advance) begin
      busy     <= 1'b0;
      flushing <= 1'b0;
    end else if (in_valid && in_last) begin
      flushing <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pass_start) begin
      advance_count <= '0;
    end else if (advance) begin
      advance_count <= advance_count + COUNT_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------
  // Word schedule
  // ---------------------------------------------------------------------

  // Phases count from slot 0 of word w in the final register.  Phase 0
  // reads the word's old sums, phase 1 writes word w-1, and phase 2m+2
  // adds slot m into the word register, slot 7 falling on phase 0 of the
  // next word.  The single-port RAM thus sees one read and one write in
  // sixteen advances, never together.  Counts before word 0 wrap to
  // word numbers beyond the pass.
  logic [COUNT_BITS-1:0] word_count;
  logic [3:0]            word_phase;
  logic [8:0]            word_number;
  logic [8:0]            slot_word;
  logic [2:0]            slot;
  logic                  read_slot;
  logic                  write_slot;
  logic                  add_slot;

  assign word_count  = advance_count - COUNT_BITS'(FIRST_WORD);
  assign word_phase  = word_count[3:0];
  assign word_number = word_count[12:4];
  assign slot_word   = (word_phase == 4'd0) ? word_number - 9'd1 : word_number;
  assign slot        = 3'((word_phase - 4'd2) >> 1);
  assign read_slot   = (word_phase == 4'd0) && (word_number < 9'(WORDS));
  assign write_slot  = (word_phase == 4'd1) && (word_number != 9'd0) && (word_number <= 9'(WORDS));
  assign add_slot    = !word_phase[0] && (slot_word < 9'(WORDS));

  // ---------------------------------------------------------------------
  // Slot loads
  // ---------------------------------------------------------------------

  // Each slot of the word register loads on its own turn, so a stored
  // word is replaced slot by slot: slot m stays on pw_data for 2m + 1
  // cycles from pw_valid at least, while the tracker reads it in slot
  // order.
  logic [7:0] slot_load;

  for (genvar index = 0; index < 8; index++) begin : g_slot_load
    assign slot_load[index] = advance && add_slot && (slot == 3'(index));
  end

  // ---------------------------------------------------------------------
  // FFT stages 0 to 3
  // ---------------------------------------------------------------------

  logic signed [9:0]  stage0_re;
  logic signed [9:0]  stage0_im;
  logic signed [10:0] stage1_re;
  logic signed [10:0] stage1_im;
  logic signed [10:0] stage2_re;
  logic signed [10:0] stage2_im;
  logic signed [11:0] stage3_re;
  logic signed [11:0] stage3_im;

  fft_stage #(
    .STAGE     (0),
    .OFFSET    (0),
    .IN_WIDTH  (8),
    .OUT_WIDTH (10)
  ) u_stage0 (
    .clk      (lane_clk),
    .enable   (advance),
    .position (advance_count[4:0]),
    .in_re    (in_re),
    .in_im    (in_im),
    .out_re   (stage0_re),
    .out_im   (stage0_im)
  );

  fft_stage #(
    .STAGE     (1),
    .OFFSET    (OFFSET_1),
    .IN_WIDTH  (10),
    .OUT_WIDTH (11)
  ) u_stage1 (
    .clk      (lane_clk),
    .enable   (advance),
    .position (advance_count[4:0]),
    .in_re    (stage0_re),
    .in_im    (stage0_im),
    .out_re   (stage1_re),
    .out_im   (stage1_im)
  );

  // Stage 2's sums and differences stay below 900 in magnitude
  fft_stage #(
    .STAGE        (2),
    .OFFSET       (OFFSET_2),
    .IN_WIDTH     (11),
    .BRANCH_WIDTH (11),
    .OUT_WIDTH    (11)
  ) u_stage2 (
    .clk      (lane_clk),
    .enable   (advance),
    .position (advance_count[4:0]),
    .in_re    (stage1_re),
    .in_im    (stage1_im),
    .out_re   (stage2_re),
    .out_im   (stage2_im)
  );

  fft_stage #(
    .STAGE     (3),
    .OFFSET    (OFFSET_3),
    .IN_WIDTH  (11),
    .OUT_WIDTH (12)
  ) u_stage3 (
    .clk      (lane_clk),
    .enable   (advance),
    .position (advance_count[4:0]),
    .in_re    (stage2_re),
    .in_im    (stage2_im),
    .out_re   (stage3_re),
    .out_im   (stage3_im)
  );

  // ---------------------------------------------------------------------
  // Stage 4, kept outputs only
  // ---------------------------------------------------------------------

  // Of each group of four outputs only the sum of the first pair and
  // the difference of the second are central bins.
  logic [1:0]         pair_index;
  logic signed [11:0] pair_re;
  logic signed [11:0] pair_im;
  logic signed [12:0] final_re;
  logic signed [12:0] final_im;

  assign pair_index = advance_count[1:0] - 2'(OFFSET_4);

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      pair_re <= stage3_re;
      pair_im <= stage3_im;
      if (pair_index == 2'd1) begin
        final_re <= 13'(pair_re) + 13'(stage3_re);
        final_im <= 13'(pair_im) + 13'(stage3_im);
      end else begin
        final_re <= 13'(pair_re) - 13'(stage3_re);
        final_im <= 13'(pair_im) - 13'(stage3_im);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Power
  // ---------------------------------------------------------------------

  // Kept bins stay below 3,700 in magnitude, so the power fits 24 bits
  logic signed [25:0] magnitude;
  logic [23:0]        power_sum;
  logic [23:0]        power_shifted;
  logic [15:0]        power;

  assign magnitude     = final_re * final_re + final_im * final_im;
  assign power_shifted = power_sum >> cfg_power_shift;

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      power_sum <= 24'(magnitude);
      power     <= (power_shifted[23:16] != 8'd0) ? 16'hFFFF : power_shifted[15:0];
    end
  end

  // ---------------------------------------------------------------------
  // Power RAM
  // ---------------------------------------------------------------------

  logic         ram_read;
  logic [7:0]   ram_addr;
  logic [127:0] read_data;

  assign ram_read = read_slot && !window_first;
  assign ram_addr = write_slot ? {pw_cell, pw_half} : word_number[7:0];

  ram_sp_256x128 u_power_ram (
    .clk         (clk),
    .test_enable (test_mode),
    .enable      (advance && (ram_read || write_slot)),
    .write       (write_slot),
    .addr        (ram_addr),
    .write_data  (pw_data),
    .read_data   (read_data)
  );

  // ---------------------------------------------------------------------
  // Saturating sums
  // ---------------------------------------------------------------------

  // The first window of a dwell stores its powers without adding
  logic [15:0] old_sum;
  logic [16:0] slot_total;
  logic [15:0] slot_sum;

  assign old_sum    = window_first ? 16'd0 : read_data[16*slot +: 16];
  assign slot_total = 17'(power) + 17'(old_sum);
  assign slot_sum   = slot_total[16] ? 16'hFFFF : slot_total[15:0];

  for (genvar index = 0; index < 8; index++) begin : g_slot
    logic [15:0] value;

    always_ff @(posedge lane_clk) begin
      if (slot_load[index]) begin
        value <= slot_sum;
      end
    end

    assign pw_data[16*index +: 16] = value;
  end

  // ---------------------------------------------------------------------
  // Stored word
  // ---------------------------------------------------------------------

  // Slots 0 to 6 of the word are in place when slot 7 is added
  logic saturated;

  always_comb begin
    saturated = (slot_sum == 16'hFFFF);
    for (int index = 0; index < 7; index++) begin
      saturated = saturated || (pw_data[16*index +: 16] == 16'hFFFF);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (slot_load[7]) begin
      pw_cell <= slot_word[7:1];
      pw_half <= slot_word[0];
      pw_last <= (slot_word == 9'(WORDS - 1));
      pw_sat  <= saturated;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= advance && write_slot;
    end
  end

  // ---------------------------------------------------------------------
  // Stream checks
  // ---------------------------------------------------------------------

  // The checks start a cycle after the lane's reset has acted, because a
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

  // Only a_point_in_pass samples every edge.  The lane clock runs on
  // every edge with pass_start or busy high, and therefore, while
  // a_point_in_pass holds, on every edge with pt_valid high, so the
  // checks on the lane clock miss nothing.
  a_point_in_pass : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pt_valid |-> (busy || pass_start) && !flushing);

  a_start_idle : assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pass_start |-> !busy);

  a_point_order : assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pt_valid && busy |-> {pt_cell, pt_index} == 12'(advance_count + COUNT_BITS'(in_valid)));

  a_zero_padding : assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pt_valid && (pt_index >= 5'd20) |-> (pt_i == 8'd0) && (pt_q == 8'd0));

  a_last_point : assert property (@(posedge lane_clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pt_valid && pt_last |-> {pt_cell, pt_index} == 12'(32 * 4 * NUM_PHASES - 1));

endmodule
