// ---------------------------------------------------------------------
// slice_regs.sv   slice ring node and ring side of the crossing
// ---------------------------------------------------------------------

module slice_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_rst_n,
  output logic        start_request,
  input  logic        start_ack,
  input  logic        core_busy,
  input  logic        core_ready,
  input  logic        core_overflow,
  output logic [5:0]  prn,
  output logic [9:0]  code_start,
  output logic        code_half,
  output logic [31:0] code_rate,
  output logic [31:0] carrier,
  output logic [3:0]  dump_shift,
  output logic [3:0]  power_shift,
  output logic [7:0]  windows,
  output logic [7:0]  dwells
);

  // ---------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_CONTROL       = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS        = 8'h01;
  localparam logic [7:0]  ADDRESS_PRN           = 8'h02;
  localparam logic [7:0]  ADDRESS_CODE_START_LO = 8'h03;
  localparam logic [7:0]  ADDRESS_CODE_START_HI = 8'h04;
  localparam logic [7:0]  ADDRESS_CODE_RATE_0   = 8'h08;
  localparam logic [7:0]  ADDRESS_CODE_RATE_1   = 8'h09;
  localparam logic [7:0]  ADDRESS_CODE_RATE_2   = 8'h0A;
  localparam logic [7:0]  ADDRESS_CODE_RATE_3   = 8'h0B;
  localparam logic [7:0]  ADDRESS_CARRIER_0     = 8'h0C;
  localparam logic [7:0]  ADDRESS_CARRIER_1     = 8'h0D;
  localparam logic [7:0]  ADDRESS_CARRIER_2     = 8'h0E;
  localparam logic [7:0]  ADDRESS_CARRIER_3     = 8'h0F;
  localparam logic [7:0]  ADDRESS_DUMP_SHIFT    = 8'h10;
  localparam logic [7:0]  ADDRESS_POWER_SHIFT   = 8'h11;
  localparam logic [7:0]  ADDRESS_WINDOWS       = 8'h12;
  localparam logic [7:0]  ADDRESS_DWELLS        = 8'h13;

  localparam logic [5:0]  PRN_RESET             = 6'd1;
  localparam logic [31:0] CODE_RATE_RESET       = 32'h2000_0000;
  localparam logic [7:0]  WINDOWS_RESET         = 8'd1;
  localparam logic [7:0]  DWELLS_RESET          = 8'd1;

  // ring frame
  localparam logic [1:0]  BYTE_COMMAND          = 2'd0;
  localparam logic [1:0]  BYTE_ADDRESS          = 2'd1;
  localparam logic [1:0]  BYTE_DATA             = 2'd2;

  logic [1:0] byte_phase;
  logic       command_here;
  logic       selected;
  logic       selected_write;
  logic [7:0] selected_address;
  logic       register_write;
  logic       setting_write;
  logic       start_write;
  logic [7:0] read_data;
  logic [7:0] forward_data;

  logic       start_pending;
  logic       ack_synced;
  logic       ack_seen;
  logic       busy_seen;
  logic       ready_seen;
  logic       overflow_seen;

  // ---------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------

  assign command_here   = !ring_in_data[6] && (ring_in_data[2:0] == 3'd0);
  assign register_write = ring_in_valid && (byte_phase == BYTE_DATA) && selected && selected_write;
  assign setting_write  = register_write && !start_pending;
  assign start_write    = register_write && (selected_address == ADDRESS_CONTROL) && ring_in_data[0];

  always_comb begin
    case (selected_address)
      ADDRESS_CONTROL:       read_data = {7'd0, start_pending};
      ADDRESS_STATUS:        read_data = {4'd0, overflow_seen, ready_seen, start_pending, busy_seen};
      ADDRESS_PRN:           read_data = {2'd0, prn};
      ADDRESS_CODE_START_LO: read_data = code_start[7:0];
      ADDRESS_CODE_START_HI: read_data = {3'd0, code_half, 2'd0, code_start[9:8]};
      ADDRESS_CODE_RATE_0:   read_data = code_rate[7:0];
      ADDRESS_CODE_RATE_1:   read_data = code_rate[15:8];
      ADDRESS_CODE_RATE_2:   read_data = code_rate[23:16];
      ADDRESS_CODE_RATE_3:   read_data = code_rate[31:24];
      ADDRESS_CARRIER_0:     read_data = carrier[7:0];
      ADDRESS_CARRIER_1:     read_data = carrier[15:8];
      ADDRESS_CARRIER_2:     read_data = carrier[23:16];
      ADDRESS_CARRIER_3:     read_data = carrier[31:24];
      ADDRESS_DUMP_SHIFT:    read_data = {4'd0, dump_shift};
      ADDRESS_POWER_SHIFT:   read_data = {4'd0, power_shift};
      ADDRESS_WINDOWS:       read_data = windows;
      ADDRESS_DWELLS:        read_data = dwells;
      default:               read_data = 8'h00;
    endcase
  end

  // Command hop count and done flag, read data in place of an addressed read
  always_comb begin
    forward_data = ring_in_data;
    if ((byte_phase == BYTE_COMMAND) && !ring_in_data[6]) begin
      if (command_here) begin
        forward_data[6] = 1'b1;
      end else begin
        forward_data[2:0] = ring_in_data[2:0] - 3'd1;
      end
    end else if ((byte_phase == BYTE_DATA) && selected && !selected_write) begin
      forward_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_phase       <= BYTE_COMMAND;
      selected         <= 1'b0;
      selected_write   <= 1'b0;
      selected_address <= 8'd0;
      ring_out_valid   <= 1'b0;
      ring_out_data    <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= forward_data;
        if (byte_phase == BYTE_DATA) begin
          byte_phase <= BYTE_COMMAND;
        end else begin
          byte_phase <= byte_phase + 2'd1;
        end
        if (byte_phase == BYTE_COMMAND) begin
          selected       <= command_here;
          selected_write <= ring_in_data[7];
        end
        if ((byte_phase == BYTE_ADDRESS) && selected) begin
          selected_address <= ring_in_data;
        end
      end
    end
  end

  // The ring reset travels beside the data, one register per node
  always_ff @(posedge ring_clk) begin
    ring_out_rst_n <= ring_rst_n;
  end

  // ---------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------

  // The settings take the node's delayed reset.  A ring reset drops the
  // start request one ring cycle before it changes the settings, so a
  // core that takes the request in its last synchronizer cycles still
  // copies stable values.
  always_ff @(posedge ring_clk) begin
    if (!ring_out_rst_n) begin
      prn         <= PRN_RESET;
      code_start  <= 10'd0;
      code_half   <= 1'b0;
      code_rate   <= CODE_RATE_RESET;
      carrier     <= 32'd0;
      dump_shift  <= 4'd0;
      power_shift <= 4'd0;
      windows     <= WINDOWS_RESET;
      dwells      <= DWELLS_RESET;
    end else if (setting_write) begin
      case (selected_address)
        ADDRESS_PRN:           prn              <= ring_in_data[5:0];
        ADDRESS_CODE_START_LO: code_start[7:0]  <= ring_in_data;
        ADDRESS_CODE_START_HI: begin
          code_start[9:8] <= ring_in_data[1:0];
          code_half       <= ring_in_data[4];
        end
        ADDRESS_CODE_RATE_0:   code_rate[7:0]   <= ring_in_data;
        ADDRESS_CODE_RATE_1:   code_rate[15:8]  <= ring_in_data;
        ADDRESS_CODE_RATE_2:   code_rate[23:16] <= ring_in_data;
        ADDRESS_CODE_RATE_3:   code_rate[31:24] <= ring_in_data;
        ADDRESS_CARRIER_0:     carrier[7:0]     <= ring_in_data;
        ADDRESS_CARRIER_1:     carrier[15:8]    <= ring_in_data;
        ADDRESS_CARRIER_2:     carrier[23:16]   <= ring_in_data;
        ADDRESS_CARRIER_3:     carrier[31:24]   <= ring_in_data;
        ADDRESS_DUMP_SHIFT:    dump_shift       <= ring_in_data[3:0];
        ADDRESS_POWER_SHIFT:   power_shift      <= ring_in_data[3:0];
        ADDRESS_WINDOWS:       windows          <= ring_in_data;
        ADDRESS_DWELLS:        dwells           <= ring_in_data;
        default:               ;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Start request
  // ---------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk      (ring_clk),
    .data_in  (start_ack),
    .data_out (ack_synced)
  );

  // One more stage on the acknowledge lets the busy flag, raised with
  // it in the core, reach STATUS before the pending flag falls.
  always_ff @(posedge ring_clk) begin
    ack_seen <= ack_synced;
  end

  // The request waits for the previous acknowledge to fall, and the
  // settings stay frozen while it is pending.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_pending <= start_write || (start_pending && !(start_request && ack_seen));
      if (start_request) begin
        start_request <= !ack_seen;
      end else begin
        start_request <= start_pending && !ack_seen;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Core status
  // ---------------------------------------------------------------------

  sync_2ff u_busy_sync (
    .clk      (ring_clk),
    .data_in  (core_busy),
    .data_out (busy_seen)
  );

  sync_2ff u_ready_sync (
    .clk      (ring_clk),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  sync_2ff u_overflow_sync (
    .clk      (ring_clk),
    .data_in  (core_overflow),
    .data_out (overflow_seen)
  );

endmodule
