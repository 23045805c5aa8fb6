// ----------------------------------------------------------------------------
// hnr_reset_sync.sv    Reset synchronizer for port and core logic
// ----------------------------------------------------------------------------

module hnr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_reset,
  output logic core_reset
);

  logic sample_first;
  logic sample_second;

  // Synchronizer
  // Both edges of rst_n are sampled on clk, so assertion and release act
  // synchronously. No ASAP7 scan flop has an asynchronous clear.
  always_ff @(posedge clk) begin
    sample_first  <= rst_n;
    sample_second <= sample_first;
  end

  assign port_reset = ~sample_second;

  // Core reset, one cycle behind the ports
  always_ff @(posedge clk) begin
    core_reset <= port_reset;
  end

endmodule
