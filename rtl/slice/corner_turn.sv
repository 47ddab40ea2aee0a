// ---------------------------------------------------------------------
// corner_turn.sv   epoch ring written by epoch, read by cell
// ---------------------------------------------------------------------

module corner_turn #(
  parameter int NUM_PHASES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        search_start,
  input  logic        dump_valid,
  input  logic [4:0]  dump_word,
  input  logic [63:0] dump_data,
  input  logic        dump_last,
  output logic        epoch_written,
  input  logic        pass_start,
  output logic        pt_valid,
  output logic [6:0]  pt_cell,
  output logic [4:0]  pt_index,
  output logic [7:0]  pt_i,
  output logic [7:0]  pt_q,
  output logic        pt_last
);

  localparam int         NUM_CELLS  = 4 * NUM_PHASES;
  localparam int         NUM_RAMS   = 3;
  localparam logic [6:0] LAST_CELL  = 7'(NUM_CELLS - 1);
  localparam logic [4:0] LAST_READ  = 5'd19;
  localparam logic [4:0] LAST_POINT = 5'd31;

  // A slot is kept as its RAM (slot div 8) and row (slot mod 8)
  function automatic logic [1:0] next_ram(input logic [1:0] ram);
    next_ram = (ram == 2'd2) ? 2'd0 : ram + 2'd1;
  endfunction

  // ---------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------

  logic [1:0] write_ram;
  logic [2:0] write_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ram     <= 2'd0;
      write_row     <= 3'd0;
      epoch_written <= 1'b0;
    end else begin
      epoch_written <= dump_valid && dump_last;
      if (search_start) begin
        write_ram <= 2'd0;
        write_row <= 3'd0;
      end else if (dump_valid && dump_last) begin
        write_row <= write_row + 3'd1;
        if (write_row == 3'd7) begin
          write_ram <= next_ram(write_ram);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Reader counters
  // ---------------------------------------------------------------------

  // The window's first epoch lies 20 slots behind the writer, which is
  // four slots ahead of it in a ring of 24.
  logic       reading;
  logic [6:0] read_cell;
  logic [4:0] read_point;
  logic [1:0] read_ram;
  logic [2:0] read_row;
  logic [1:0] first_ram;
  logic [2:0] first_row;
  logic [1:0] base_ram;
  logic [2:0] base_row;
  logic       fetch;
  logic       blocked;
  logic       advance;

  assign first_ram = write_row[2] ? next_ram(write_ram) : write_ram;
  assign first_row = write_row + 3'd4;

  assign fetch   = reading && (read_point <= LAST_READ);
  assign blocked = fetch && dump_valid && (write_ram == read_ram);
  assign advance = reading && !blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (pass_start) begin
      reading <= 1'b1;
    end else if (advance && (read_point == LAST_POINT) && (read_cell == LAST_CELL)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      base_ram   <= first_ram;
      base_row   <= first_row;
      read_ram   <= first_ram;
      read_row   <= first_row;
      read_cell  <= 7'd0;
      read_point <= 5'd0;
    end else if (advance) begin
      if (read_point == LAST_POINT) begin
        read_ram   <= base_ram;
        read_row   <= base_row;
        read_cell  <= read_cell + 7'd1;
        read_point <= 5'd0;
      end else begin
        read_point <= read_point + 5'd1;
        if (fetch) begin
          read_row <= read_row + 3'd1;
          if (read_row == 3'd7) begin
            read_ram <= next_ram(read_ram);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // RAMs
  // ---------------------------------------------------------------------

  // A write and a read meet only when they address the same RAM, and
  // then the write goes first and the reader waits a cycle.
  logic [NUM_RAMS-1:0][63:0] read_data;

  for (genvar ram = 0; ram < NUM_RAMS; ram++) begin : g_ram
    logic       ram_write;
    logic       ram_read;
    logic [7:0] ram_addr;

    assign ram_write = dump_valid && (write_ram == 2'(ram));
    assign ram_read  = fetch && !blocked && (read_ram == 2'(ram));
    assign ram_addr  = ram_write ? {write_row, dump_word} : {read_row, read_cell[6:2]};

    ram_sp_256x64 u_ram (
      .clk         (clk),
      .test_enable (test_mode),
      .enable      (ram_write || ram_read),
      .write       (ram_write),
      .addr        (ram_addr),
      .write_data  (dump_data),
      .read_data   (read_data[ram])
    );
  end

  // ---------------------------------------------------------------------
  // Point stream
  // ---------------------------------------------------------------------

  logic        point_valid;
  logic        point_zero;
  logic [1:0]  point_ram;
  logic [6:0]  point_cell;
  logic [4:0]  point_index;
  logic        point_last;
  logic [63:0] point_word;
  logic [15:0] point_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    point_zero  <= !fetch;
    point_ram   <= read_ram;
    point_cell  <= read_cell;
    point_index <= read_point;
    point_last  <= (read_point == LAST_POINT) && (read_cell == LAST_CELL);
  end

  always_comb begin
    case (point_ram)
      2'd0:    point_word = read_data[0];
      2'd1:    point_word = read_data[1];
      default: point_word = read_data[2];
    endcase
  end

  // Cell 4w+k of word w sits at bits 16k+15:16k, I in the low byte
  assign point_value = point_word[16*point_cell[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
    end else begin
      pt_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    pt_cell  <= point_cell;
    pt_index <= point_index;
    pt_last  <= point_last;
    pt_i     <= point_zero ? 8'd0 : point_value[7:0];
    pt_q     <= point_zero ? 8'd0 : point_value[15:8];
  end

endmodule
