// -----------------------------------------------------------------------------
// control_watch.sv   counts unknown values of one control signal
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module control_watch #(
  parameter string NAME = "signal"
) (
  input logic clock,
  input logic armed,
  input logic value
);

  int      samples  = 0;
  int      unknowns = 0;
  realtime first    = 0.0;

  // Falling edges, half a cycle clear of the edge that changes the value
  always @(negedge clock) begin
    if (armed) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknowns == 0) begin
          first = $realtime;
        end
        unknowns++;
      end
    end
  end

  final begin
    $display("WATCH %m %s samples %0d unknown %0d first_ns %0.3f", NAME, samples, unknowns, first);
  end

endmodule
