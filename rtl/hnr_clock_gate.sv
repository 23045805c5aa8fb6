// ----------------------------------------------------------------------------
// hnr_clock_gate.sv    Integrated clock gate with scan override
// ----------------------------------------------------------------------------

module hnr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R icg (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
