// ---------------------------------------------------------------------
// code_gen.sv   C/A code generator, code NCO and phase taps
// ---------------------------------------------------------------------

module code_gen #(
  parameter int NUM_PHASES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [5:0]            cfg_prn,
  input  logic [9:0]            cfg_code_start,
  input  logic                  cfg_code_half,
  input  logic [31:0]           cfg_code_rate,
  input  logic                  advance_low,
  input  logic                  advance_high,
  input  logic                  shift,
  output logic                  ready,
  output logic [NUM_PHASES-1:0] taps
);

  // =====================================================================
  // Phase selector table
  // =====================================================================

  // One hex digit per G2 stage number, stage 10 written as a.  PRNs
  // outside 1..32 take the taps of PRN 1.
  function automatic logic [7:0] selector_taps(input logic [5:0] prn);
    case (prn)
      6'd2    : selector_taps = 8'h37;
      6'd3    : selector_taps = 8'h48;
      6'd4    : selector_taps = 8'h59;
      6'd5    : selector_taps = 8'h19;
      6'd6    : selector_taps = 8'h2a;
      6'd7    : selector_taps = 8'h18;
      6'd8    : selector_taps = 8'h29;
      6'd9    : selector_taps = 8'h3a;
      6'd10   : selector_taps = 8'h23;
      6'd11   : selector_taps = 8'h34;
      6'd12   : selector_taps = 8'h56;
      6'd13   : selector_taps = 8'h67;
      6'd14   : selector_taps = 8'h78;
      6'd15   : selector_taps = 8'h89;
      6'd16   : selector_taps = 8'h9a;
      6'd17   : selector_taps = 8'h14;
      6'd18   : selector_taps = 8'h25;
      6'd19   : selector_taps = 8'h36;
      6'd20   : selector_taps = 8'h47;
      6'd21   : selector_taps = 8'h58;
      6'd22   : selector_taps = 8'h69;
      6'd23   : selector_taps = 8'h13;
      6'd24   : selector_taps = 8'h46;
      6'd25   : selector_taps = 8'h57;
      6'd26   : selector_taps = 8'h68;
      6'd27   : selector_taps = 8'h79;
      6'd28   : selector_taps = 8'h8a;
      6'd29   : selector_taps = 8'h16;
      6'd30   : selector_taps = 8'h27;
      6'd31   : selector_taps = 8'h38;
      6'd32   : selector_taps = 8'h49;
      default : selector_taps = 8'h26;
    endcase
  endfunction

  logic [7:0]  prn_taps;
  logic [10:1] prn_selector;

  // Tap pair to stage mask
  assign prn_taps = selector_taps(cfg_prn);

  always_comb begin
    for (int stage = 1; stage <= 10; stage++) begin
      prn_selector[stage] = (prn_taps[7:4] == 4'(stage)) || (prn_taps[3:0] == 4'(stage));
    end
  end

  // =====================================================================
  // Settings taken at load
  // =====================================================================

  logic [10:1] selector;
  logic [31:0] rate;
  logic [10:0] start_index;
  logic [9:0]  start_chip;

  assign start_chip = (cfg_code_start == 10'd1023) ? 10'd0 : cfg_code_start;

  always_ff @(posedge clk) begin
    if (load) begin
      selector    <= prn_selector;
      rate        <= cfg_code_rate;
      start_index <= {start_chip, cfg_code_half};
    end
  end

  // =====================================================================
  // Load sequence
  // =====================================================================

  // The generator starts at half-chip 2045, the state before all ones,
  // and runs one half-chip ahead of tap 0.  2048 + K0 steps then leave
  // tap p holding half-chip K0 - p.  Every load takes 4096 cycles
  // whatever K0 is, so ready rises a fixed time after load.
  logic        loading;
  logic [11:0] load_count;
  logic        load_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      ready   <= 1'b0;
    end else if (load) begin
      loading <= 1'b1;
      ready   <= 1'b0;
    end else if (loading && (&load_count)) begin
      loading <= 1'b0;
      ready   <= 1'b1;
    end
  end

  // Cycle count of the load
  always_ff @(posedge clk) begin
    if (load) begin
      load_count <= '0;
    end else if (loading) begin
      load_count <= load_count + 12'd1;
    end
  end

  assign load_step = loading && (!load_count[11] || (load_count[10:0] < start_index));

  // =====================================================================
  // Code NCO
  // =====================================================================

  logic [31:0] phase;
  logic        phase_carry;
  logic        tick_pending;
  logic [16:0] low_sum;
  logic [16:0] high_sum;

  assign low_sum  = {1'b0, phase[15:0]} + {1'b0, rate[15:0]};
  assign high_sum = {1'b0, phase[31:16]} + {1'b0, rate[31:16]} + {16'd0, phase_carry};

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= '0;
    end else if (advance_low) begin
      phase[15:0] <= low_sum[15:0];
      phase_carry <= low_sum[16];
    end else if (advance_high) begin
      phase[31:16] <= high_sum[15:0];
    end
  end

  // Carry out held for the next sweep boundary
  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      tick_pending <= 1'b0;
    end else if (advance_high) begin
      tick_pending <= high_sum[16];
    end else if (shift) begin
      tick_pending <= 1'b0;
    end
  end

  // =====================================================================
  // Gold code generator and taps
  // =====================================================================

  logic [10:1] g1;
  logic [10:1] g2;
  logic        half;
  logic        chip;
  logic        step;

  // Half-chip step
  assign chip = g1[10] ^ (^(g2 & selector));
  assign step = loading ? load_step : (shift && tick_pending);

  always_ff @(posedge clk) begin
    if (load) begin
      g1   <= 10'b01_1111_1111;
      g2   <= 10'b01_1111_1111;
      half <= 1'b1;
    end else if (step) begin
      half <= !half;
      if (half) begin
        g1 <= {g1[9:1], g1[3] ^ g1[10]};
        g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
      end
    end
  end

  // Phase taps, tap 0 the newest
  always_ff @(posedge clk) begin
    if (step) begin
      taps <= {taps[NUM_PHASES-2:0], chip};
    end
  end

endmodule
