// ---------------------------------------------------------------------
// top_regs.sv   top ring node and settings crossing to the core
// ---------------------------------------------------------------------

module top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_port_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_rst_n,
  input  logic        ring_return_valid,
  input  logic        ring_return_rst_n,
  output logic        ring_exit_valid,
  input  logic        clk,
  input  logic        rst_n,
  output logic        settings_loaded,
  output logic        agc_enable,
  output logic [5:0]  manual_gain,
  output logic [7:0]  agc_target,
  output logic [3:0]  agc_period,
  output logic [15:0] epoch_length,
  output logic [5:0]  slice_enable
);

  // ---------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL      = 8'h01;
  localparam logic [7:0]  ADDRESS_MANUAL_GAIN  = 8'h02;
  localparam logic [7:0]  ADDRESS_AGC_TARGET   = 8'h03;
  localparam logic [7:0]  ADDRESS_AGC_PERIOD   = 8'h04;
  localparam logic [7:0]  ADDRESS_EPOCH_LEN_LO = 8'h05;
  localparam logic [7:0]  ADDRESS_EPOCH_LEN_HI = 8'h06;
  localparam logic [7:0]  ADDRESS_SLICE_ENABLE = 8'h07;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h08;

  localparam logic [7:0]  ID_VALUE             = 8'hA7;
  localparam logic        AGC_ENABLE_RESET     = 1'b1;
  localparam logic [5:0]  MANUAL_GAIN_RESET    = 6'h20;
  localparam logic [7:0]  AGC_TARGET_RESET     = 8'h55;
  localparam logic [3:0]  AGC_PERIOD_RESET     = 4'hA;
  localparam logic [15:0] EPOCH_LENGTH_RESET   = 16'h3FF0;
  localparam logic [5:0]  SLICE_ENABLE_RESET   = 6'h3F;

  localparam int          SETTINGS_WIDTH       = 41;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = {
    AGC_ENABLE_RESET,
    MANUAL_GAIN_RESET,
    AGC_TARGET_RESET,
    AGC_PERIOD_RESET,
    EPOCH_LENGTH_RESET,
    SLICE_ENABLE_RESET
  };

  // ring frame
  localparam logic [1:0]  BYTE_COMMAND         = 2'd0;
  localparam logic [1:0]  BYTE_ADDRESS         = 2'd1;
  localparam logic [1:0]  BYTE_DATA            = 2'd2;

  logic [1:0]                byte_phase;
  logic                      command_here;
  logic                      selected;
  logic                      selected_write;
  logic [7:0]                selected_address;
  logic                      data_byte;
  logic                      register_write;
  logic                      setting_write;
  logic [7:0]                read_data;
  logic [7:0]                forward_data;
  logic                      return_stale;
  logic                      exit_open;

  logic                      ring_agc_enable;
  logic [5:0]                ring_manual_gain;
  logic [7:0]                ring_agc_target;
  logic [3:0]                ring_agc_period;
  logic [15:0]               ring_epoch_length;
  logic [5:0]                ring_slice_enable;
  logic [SETTINGS_WIDTH-1:0] ring_settings;

  logic                      load_request;
  logic                      change_pending;
  logic                      snapshot;
  logic                      ack_seen;
  logic                      need_seen;
  logic [SETTINGS_WIDTH-1:0] held_settings;

  logic                      request_seen;
  logic                      load_ack;
  logic                      load_needed;
  logic                      take;
  logic [SETTINGS_WIDTH-1:0] shadow_settings;

  // ---------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------

  assign command_here   = ~ring_in_data[6] & (ring_in_data[2:0] == 3'd0);
  assign data_byte      = ring_in_valid & (byte_phase == BYTE_DATA);
  assign register_write = data_byte & selected & selected_write;
  assign setting_write  = register_write
                        & (selected_address >= ADDRESS_CONTROL)
                        & (selected_address <= ADDRESS_SLICE_ENABLE);

  always_comb begin
    case (selected_address)
      ADDRESS_ID:           read_data = ID_VALUE;
      ADDRESS_CONTROL:      read_data = {7'd0, ring_agc_enable};
      ADDRESS_MANUAL_GAIN:  read_data = {2'd0, ring_manual_gain};
      ADDRESS_AGC_TARGET:   read_data = ring_agc_target;
      ADDRESS_AGC_PERIOD:   read_data = {4'd0, ring_agc_period};
      ADDRESS_EPOCH_LEN_LO: read_data = ring_epoch_length[7:0];
      ADDRESS_EPOCH_LEN_HI: read_data = ring_epoch_length[15:8];
      ADDRESS_SLICE_ENABLE: read_data = {2'd0, ring_slice_enable};
      ADDRESS_STATUS:       read_data = {7'd0, ~need_seen};
      default:              read_data = 8'h00;
    endcase
  end

  // forwarded byte
  always_comb begin
    forward_data = ring_in_data;
    if ((byte_phase == BYTE_COMMAND) && !ring_in_data[6]) begin
      if (command_here)
        forward_data[6] = 1'b1;
      else
        forward_data[2:0] = ring_in_data[2:0] - 3'd1;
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
        if (byte_phase == BYTE_DATA)
          byte_phase <= BYTE_COMMAND;
        else
          byte_phase <= byte_phase + 2'd1;
        if (byte_phase == BYTE_COMMAND) begin
          selected       <= command_here;
          selected_write <= ring_in_data[7];
        end
        if ((byte_phase == BYTE_ADDRESS) && selected)
          selected_address <= ring_in_data;
      end
    end
  end

  // reset to the next node
  always_ff @(posedge ring_clk) begin
    ring_out_rst_n <= ring_rst_n;
  end

  // ---------------------------------------------------------------------
  // Ring exit
  // ---------------------------------------------------------------------

  // Bytes ahead of the reset on its way round are from before the reset,
  // so the exit stays shut until the reset has come back from slice 5.
  // The port reset shuts it at once, and the synchronized reset, which the
  // port clears at once, keeps it shut until the first ring edge has set
  // return_stale, however short the pulse at the port.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      return_stale <= 1'b1;
    else if (!ring_return_rst_n)
      return_stale <= 1'b0;
  end

  // One kit cell instantiated by name, which synthesis keeps, so that the
  // port reset is not merged into the ring registers' reset logic.
  AND2x2_ASAP7_75t_R u_exit_reset_gate (
    .A (ring_port_rst_n),
    .B (ring_rst_n),
    .Y (exit_open)
  );

  assign ring_exit_valid = ring_return_valid & ~return_stale & exit_open;

  // ---------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_agc_enable   <= AGC_ENABLE_RESET;
      ring_manual_gain  <= MANUAL_GAIN_RESET;
      ring_agc_target   <= AGC_TARGET_RESET;
      ring_agc_period   <= AGC_PERIOD_RESET;
      ring_epoch_length <= EPOCH_LENGTH_RESET;
      ring_slice_enable <= SLICE_ENABLE_RESET;
    end else if (register_write) begin
      case (selected_address)
        ADDRESS_CONTROL:      ring_agc_enable         <= ring_in_data[0];
        ADDRESS_MANUAL_GAIN:  ring_manual_gain        <= ring_in_data[5:0];
        ADDRESS_AGC_TARGET:   ring_agc_target         <= ring_in_data;
        ADDRESS_AGC_PERIOD:   ring_agc_period         <= ring_in_data[3:0];
        ADDRESS_EPOCH_LEN_LO: ring_epoch_length[7:0]  <= ring_in_data;
        ADDRESS_EPOCH_LEN_HI: ring_epoch_length[15:8] <= ring_in_data;
        ADDRESS_SLICE_ENABLE: ring_slice_enable       <= ring_in_data[5:0];
        default:              ;
      endcase
    end
  end

  assign ring_settings = {
    ring_agc_enable,
    ring_manual_gain,
    ring_agc_target,
    ring_agc_period,
    ring_epoch_length,
    ring_slice_enable
  };

  // ---------------------------------------------------------------------
  // Crossing, ring side
  // ---------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk      (ring_clk),
    .data_in  (load_ack),
    .data_out (ack_seen)
  );

  sync_2ff u_need_sync (
    .clk      (ring_clk),
    .data_in  (load_needed),
    .data_out (need_seen)
  );

  // The held copy changes only with no request outstanding and the last
  // acknowledge gone, so the core always copies a settled word.
  assign snapshot = ~load_request & ~ack_seen & (change_pending | need_seen);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      load_request   <= 1'b0;
      change_pending <= 1'b1;
    end else begin
      if (load_request & ack_seen)
        load_request <= 1'b0;
      else if (snapshot)
        load_request <= 1'b1;
      if (setting_write)
        change_pending <= 1'b1;
      else if (snapshot)
        change_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snapshot)
      held_settings <= ring_settings;
  end

  // ---------------------------------------------------------------------
  // Crossing, core side
  // ---------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (load_request),
    .data_out (request_seen)
  );

  assign take = request_seen & ~load_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ack        <= 1'b0;
      load_needed     <= 1'b1;
      shadow_settings <= SETTINGS_RESET;
    end else begin
      load_ack <= request_seen;
      if (take) begin
        load_needed     <= 1'b0;
        shadow_settings <= held_settings;
      end
    end
  end

  assign settings_loaded = ~load_needed;

  assign {
    agc_enable,
    manual_gain,
    agc_target,
    agc_period,
    epoch_length,
    slice_enable
  } = shadow_settings;

endmodule
