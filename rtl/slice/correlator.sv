// ---------------------------------------------------------------------
// correlator.sv   accumulator RAM read-modify-write loop
// ---------------------------------------------------------------------

module correlator #(
  parameter int NUM_PHASES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  cfg_prn,
  input  logic [9:0]  cfg_code_start,
  input  logic        cfg_code_half,
  input  logic [31:0] cfg_code_rate,
  input  logic [31:0] cfg_carrier,
  input  logic [3:0]  cfg_dump_shift,
  input  logic        arm,
  output logic        armed,
  input  logic        stop,
  output logic        running,
  output logic        started,
  input  logic        s_valid,
  input  logic [1:0]  s_i,
  input  logic [1:0]  s_q,
  input  logic        s_epoch,
  input  logic        s_window,
  output logic        dump_valid,
  output logic [4:0]  dump_word,
  output logic [63:0] dump_data,
  output logic        dump_last,
  output logic        dump_window,
  output logic        dump_clamped
);

  localparam int WORDS = 2 * NUM_PHASES;

  // =====================================================================
  // Search control
  // =====================================================================

  // Search state
  logic       waiting;
  logic       code_ready;
  logic       take;
  logic       take_start;
  logic [3:0] dump_shift;

  assign armed      = waiting && code_ready;
  assign take_start = s_valid && armed && s_window && !arm && !stop;
  assign take       = take_start || (s_valid && running && !arm && !stop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      running <= 1'b0;
      started <= 1'b0;
    end else begin
      started <= take_start;
      if (arm) begin
        waiting <= 1'b1;
        running <= 1'b0;
      end else if (stop) begin
        waiting <= 1'b0;
        running <= 1'b0;
      end else if (take_start) begin
        waiting <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  // Settings taken at arm
  always_ff @(posedge clk) begin
    if (arm) begin
      dump_shift <= cfg_dump_shift;
    end
  end

  // =====================================================================
  // Sweep schedule
  // =====================================================================

  // The sweep visits word t of the RAM in cycle t + 2 after the sample
  // strobe, so the mixer and the taps change between word 63 and word
  // 0 of the next sweep.  A strobe realigns the count and the word
  // pipeline, which only moves them after a reset.
  logic [5:0] read_slot;
  logic       boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (s_valid) begin
      read_slot <= 6'd63;
    end else begin
      read_slot <= read_slot + 6'd1;
    end
  end

  assign boundary = (read_slot == 6'd0);

  // Sample actions
  logic       pending_used;
  logic       pending_clear;
  logic       pending_dump;
  logic       pending_window;
  logic [3:0] pending_shift;
  logic       sweep_used;
  logic       sweep_clear;
  logic       sweep_dump;
  logic       sweep_window;
  logic [3:0] sweep_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_used   <= 1'b0;
      pending_clear  <= 1'b0;
      pending_dump   <= 1'b0;
      pending_window <= 1'b0;
    end else if (s_valid) begin
      pending_used   <= take;
      pending_clear  <= take && (take_start || s_epoch || s_window);
      pending_dump   <= take && !take_start && s_epoch;
      pending_window <= s_window;
    end else if (boundary) begin
      pending_used   <= 1'b0;
      pending_clear  <= 1'b0;
      pending_dump   <= 1'b0;
      pending_window <= 1'b0;
    end
  end

  // The dump shift travels with its sample, so an arm that follows a
  // dump sample leaves that dump unchanged.
  always_ff @(posedge clk) begin
    if (s_valid) begin
      pending_shift <= dump_shift;
    end
    if (boundary) begin
      sweep_shift <= pending_shift;
    end
  end

  // Actions of the running sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_used   <= 1'b0;
      sweep_clear  <= 1'b0;
      sweep_dump   <= 1'b0;
      sweep_window <= 1'b0;
    end else if (boundary) begin
      sweep_used   <= pending_used;
      sweep_clear  <= pending_clear;
      sweep_dump   <= pending_dump;
      sweep_window <= pending_window;
    end
  end

  // NCO update cycles
  logic       advance_low;
  logic       advance_high;

  assign advance_low  = running && sweep_used && (read_slot == 6'd1);
  assign advance_high = running && sweep_used && (read_slot == 6'd2);

  // =====================================================================
  // Code and carrier
  // =====================================================================

  logic [NUM_PHASES-1:0] taps;
  logic [3:0][4:0]       mix_i;
  logic [3:0][4:0]       mix_q;

  code_gen #(
    .NUM_PHASES (NUM_PHASES)
  ) u_code_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (arm),
    .cfg_prn        (cfg_prn),
    .cfg_code_start (cfg_code_start),
    .cfg_code_half  (cfg_code_half),
    .cfg_code_rate  (cfg_code_rate),
    .advance_low    (advance_low),
    .advance_high   (advance_high),
    .shift          (boundary),
    .ready          (code_ready),
    .taps           (taps)
  );

  carrier_nco u_carrier_nco (
    .clk          (clk),
    .load         (arm),
    .cfg_carrier  (cfg_carrier),
    .sample_take  (s_valid),
    .sample_i     (s_i),
    .sample_q     (s_q),
    .advance_low  (advance_low),
    .advance_high (advance_high),
    .mix_load     (boundary),
    .mix_enable   (pending_used),
    .mix_i        (mix_i),
    .mix_q        (mix_q)
  );

  // =====================================================================
  // Accumulator RAM
  // =====================================================================

  logic [63:0] read_data;
  logic [5:0]  write_slot;
  logic [63:0] write_data;

  ram_1r1w_64x64 u_ram (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_addr    (read_slot),
    .read_data    (read_data),
    .write_enable (1'b1),
    .write_addr   (write_slot),
    .write_data   (write_data)
  );

  // =====================================================================
  // Stage 1: RAM data and code-signed terms
  // =====================================================================

  logic [5:0]       slot_1;
  logic [31:0]      tap_table;
  logic             negate;
  logic [3:0][4:0]  terms;
  logic [63:0]      read_word_2;
  logic [5:0]       slot_2;
  logic [3:0][4:0]  terms_2;
  logic             negate_2;
  logic             clear_2;
  logic             dump_2;
  logic             window_2;
  logic [3:0]       shift_2;

  // Code tap and bin pair of the word
  assign tap_table = 32'(taps);
  assign negate    = tap_table[slot_1[5:1]] && sweep_used;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      terms[2*part]     = mix_i[2*slot_1[0] + part] ^ {5{negate}};
      terms[2*part + 1] = mix_q[2*slot_1[0] + part] ^ {5{negate}};
    end
  end

  // The word pipeline resets and realigns to the slots behind
  // read_slot, so a read and a write never meet on one word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_1 <= 6'd63;
      slot_2 <= 6'd62;
    end else if (s_valid) begin
      slot_1 <= 6'd62;
      slot_2 <= 6'd61;
    end else begin
      slot_1 <= read_slot;
      slot_2 <= slot_1;
    end
  end

  // Read data and terms
  always_ff @(posedge clk) begin
    read_word_2 <= read_data;
    terms_2     <= terms;
    negate_2    <= negate;
    clear_2     <= sweep_clear;
    window_2    <= sweep_window;
    shift_2     <= sweep_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_2 <= 1'b0;
    end else begin
      dump_2 <= sweep_dump && ({1'b0, slot_1} < 7'(WORDS));
    end
  end

  // =====================================================================
  // Stage 2: add
  // =====================================================================

  // The mixer passes half of each mixed value, whose low bit is 0.  A
  // negative product is the inverted value plus a carry in, so the
  // negate flag is both the restored low bit and the carry.
  logic [3:0][16:0] sums_3;
  logic [5:0]       slot_3;

  always_ff @(posedge clk) begin
    for (int value = 0; value < 4; value++) begin
      sums_3[value] <= 17'(clear_2 ? 16'sd0 : signed'(read_word_2[16*value +: 16]))
                     + 17'(signed'({terms_2[value], negate_2}))
                     + 17'(negate_2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_3 <= 6'd61;
    end else if (s_valid) begin
      slot_3 <= 6'd60;
    end else begin
      slot_3 <= slot_2;
    end
  end

  // =====================================================================
  // Stage 3: saturate to +-32767
  // =====================================================================

  always_ff @(posedge clk) begin
    for (int value = 0; value < 4; value++) begin
      if (signed'(sums_3[value]) > 17'sd32767) begin
        write_data[16*value +: 16] <= 16'sd32767;
      end else if (signed'(sums_3[value]) < -17'sd32767) begin
        write_data[16*value +: 16] <= -16'sd32767;
      end else begin
        write_data[16*value +: 16] <= sums_3[value][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 6'd60;
    end else if (s_valid) begin
      write_slot <= 6'd59;
    end else begin
      write_slot <= slot_3;
    end
  end

  // =====================================================================
  // Dump stream
  // =====================================================================

  epoch_dump #(
    .NUM_PHASES (NUM_PHASES)
  ) u_epoch_dump (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift        (shift_2),
    .word_valid   (dump_2),
    .word_index   (slot_2),
    .word_window  (window_2),
    .word_data    (read_word_2),
    .dump_valid   (dump_valid),
    .dump_word    (dump_word),
    .dump_data    (dump_data),
    .dump_last    (dump_last),
    .dump_window  (dump_window),
    .dump_clamped (dump_clamped)
  );

endmodule
