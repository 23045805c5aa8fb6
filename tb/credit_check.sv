// ============================================================================
// credit_check.sv    Credit path latency against the package
// ============================================================================

`timescale 1ns/1ps

// The output buffer's depth is the sum of the credit path's latencies in
// hnr_pkg. A credit taken by a release must become a merge write exactly
// RELEASE_LATENCY cycles later, unless a reset falls in between.
module hnr_credit_check (
  input logic clk,
  input logic core_reset,
  input logic credit_take,
  input logic pix_write
);

  localparam int LATENCY = hnr_pkg::RELEASE_LATENCY;

  int releases = 0;
  int failures = 0;

  release_latency : assert property (@(posedge clk)
      (core_reset === 1'b0) [*LATENCY + 1] |-> ($past(credit_take, LATENCY) === pix_write))
    else begin
      failures++;
      $error("credit check: merge write %b, %0d cycles after credit take %b in %m",
             pix_write, LATENCY, $past(credit_take, LATENCY));
    end

  always @(posedge clk)
    if (core_reset === 1'b0 && credit_take === 1'b1)
      releases++;

  final
    $display("credit check: latency %0d, depth %0d, %0d releases, %0d failures in %m",
             LATENCY, hnr_pkg::OUTPUT_DEPTH, releases, failures);

endmodule

bind hazelton_nr hnr_credit_check u_credit_check (
  .clk         (clk),
  .core_reset  (core_reset),
  .credit_take (credit_take),
  .pix_write   (pix_write)
);
