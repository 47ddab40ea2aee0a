// ---------------------------------------------------------------------
// merge_queue.sv   two-entry report queue beside a slice column
// ---------------------------------------------------------------------

module merge_queue #(
  parameter logic [2:0] NORTH_SLICE = 3'd0,
  parameter logic [2:0] SOUTH_SLICE = 3'd5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        north_valid,
  input  logic [63:0] north_data,
  output logic        north_ready,
  input  logic        south_valid,
  input  logic [63:0] south_data,
  output logic        south_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_take
);

  logic        north_push;
  logic        south_push;
  logic        push;
  logic [63:0] push_data;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        space_next;
  logic        north_waiting;
  logic        south_waiting;
  logic        north_grant;
  logic        south_grant;
  logic        prefer_south;
  logic        write_slot;
  logic        read_slot;
  logic [63:0] entry [2];

  // ---------------------------------------------------------------------
  // Push and pop
  // ---------------------------------------------------------------------

  // The slice number replaces bits 63:61 of each report.
  assign north_push = north_valid & north_ready;
  assign south_push = south_valid & south_ready;
  assign push       = north_push | south_push;
  assign push_data  = south_push ? {SOUTH_SLICE, south_data[60:0]} : {NORTH_SLICE, north_data[60:0]};
  assign count_next = count + {1'b0, push} - {1'b0, head_take};
  assign head_valid = (count != 2'd0);
  assign head_data  = entry[read_slot];

  always_ff @(posedge clk) begin
    if (push)
      entry[write_slot] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_slot <= ~write_slot;
      if (head_take)
        read_slot <= ~read_slot;
    end
  end

  // ---------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------

  // Ready is registered and granted to one slice at a time, only when
  // the entry is free after this cycle, so a slice's ready input comes
  // straight from a register.
  assign space_next    = (count_next != 2'd2);
  assign north_waiting = north_valid & ~north_push;
  assign south_waiting = south_valid & ~south_push;
  assign south_grant   = space_next & south_waiting & (~north_waiting | prefer_south);
  assign north_grant   = space_next & north_waiting & ~south_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_ready  <= 1'b0;
      south_ready  <= 1'b0;
      prefer_south <= 1'b0;
    end else begin
      north_ready <= north_grant;
      south_ready <= south_grant;
      if (north_push)
        prefer_south <= 1'b1;
      else if (south_push)
        prefer_south <= 1'b0;
    end
  end

endmodule
