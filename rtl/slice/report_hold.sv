// ---------------------------------------------------------------------
// report_hold.sv   slice report register and sticky overflow
// ---------------------------------------------------------------------

module report_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic        result_valid,
  input  logic [15:0] result_peak,
  input  logic [2:0]  result_hyp,
  input  logic [6:0]  result_cell,
  input  logic [3:0]  result_fine,
  input  logic [27:0] result_noise,
  input  logic        result_sat,
  input  logic        dwell_clamped,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        overflow
);

  // A report taken in the cycle a new one arrives leaves room for it
  logic room;
  logic load;

  assign room = !rpt_valid || rpt_ready;
  assign load = result_valid && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      if (load) begin
        rpt_valid <= 1'b1;
      end else if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end
      if (search_start) begin
        overflow <= 1'b0;
      end else if (result_valid && !room) begin
        overflow <= 1'b1;
      end
    end
  end

  // Report word, slice number left zero for the top to fill
  logic [59:0] report_word;

  always_ff @(posedge clk) begin
    if (load) begin
      report_word[15:0]  <= result_peak;
      report_word[18:16] <= result_hyp;
      report_word[23:19] <= result_cell[6:2];
      report_word[25:24] <= result_cell[1:0];
      report_word[29:26] <= result_fine;
      report_word[30]    <= result_sat || dwell_clamped;
      report_word[31]    <= overflow;
      report_word[59:32] <= result_noise;
    end
  end

  assign rpt_data = {4'd0, report_word};

endmodule
