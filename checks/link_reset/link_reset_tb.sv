// ---------------------------------------------------------------------
// link_reset_tb.sv   link valid against an asynchronous core reset
// ---------------------------------------------------------------------

`timescale 1ns / 1ps

module link_reset_tb;

  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             rst_n;
  logic [5:0]       rpt_valid = '0;
  logic [5:0][63:0] rpt_data = '0;
  logic [5:0]       rpt_ready;
  logic             trk_valid;
  logic [63:0]      trk_data;
  logic             trk_ready = 1'b0;
  int               failures = 0;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  peak_merge u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .trk_ready (trk_ready)
  );

  always #(PERIOD / 2) clk = ~clk;

  task automatic expect_valid(input logic value, input string when);
    if (trk_valid !== value) begin
      $display("FAIL trk_valid is %b %s, test_mode %b", trk_valid, when, test_mode);
      failures++;
    end
  endtask

  // one report from slice 2, offered until taken
  task automatic offer_report(input logic [63:0] word);
    @(negedge clk);
    rpt_data[2]  = word;
    rpt_valid[2] = 1'b1;
    #1;
    while (!rpt_ready[2]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    rpt_valid[2] = 1'b0;
  endtask

  // until the report stands on the link, held by trk_ready low
  task automatic wait_for_link(input string when);
    for (int edges = 0; edges < 20 && trk_valid !== 1'b1; edges++)
      @(posedge clk);
    #1;
    expect_valid(1'b1, when);
  endtask

  task automatic take_word(input logic [60:0] expected);
    @(negedge clk) trk_ready = 1'b1;
    @(posedge clk);
    #1 expect_valid(1'b0, "after the word was taken");
    if (trk_data[60:0] !== expected) begin
      $display("FAIL trk_data %h is not the report offered, test_mode %b", trk_data, test_mode);
      failures++;
    end
    @(negedge clk) trk_ready = 1'b0;
  endtask

  // a word on the link, a reset between edges, and a word after it
  task automatic reset_under_word(input logic mode);
    test_mode = mode;
    core_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1 core_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    offer_report(64'h0123_4567_89ab_cdef);
    wait_for_link("with a report held on the link");

    @(negedge clk);
    #1 core_rst_n = 1'b0;
    #0.1 expect_valid(1'b0, "0.1 ns after core_rst_n fell, before the next clock edge");
    for (int edges = 1; edges <= 4; edges++) begin
      @(posedge clk);
      #1 expect_valid(1'b0, $sformatf("%0d edges into the reset", edges));
    end

    @(posedge clk);
    #1 core_rst_n = 1'b1;
    for (int edges = 1; edges <= 3; edges++) begin
      @(posedge clk);
      #1 expect_valid(1'b0, $sformatf("%0d edges after core_rst_n rose", edges));
    end
    offer_report(64'hfedc_ba98_7654_3210);
    wait_for_link("after the reset with a new report");
    take_word(61'h1edc_ba98_7654_3210);
  endtask

  initial begin
    reset_under_word(1'b0);
    reset_under_word(1'b1);

    if (failures == 0)
      $display("link reset: PASS");
    else
      $display("link reset: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
