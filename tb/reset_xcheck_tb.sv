// ============================================================================
// reset_xcheck_tb.sv    Control outputs known after a minimum reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PERIOD       = 0.889;
  localparam int      LEAD_EDGES   = 2;
  localparam int      RESET_EDGES  = 4;
  localparam int      AFTER_EDGES  = 32;

  // Edge k is the first rising edge to sample rst_n low. rst_n is high for
  // the edges before it, so the reset meets a running clock with every
  // register unknown.
  localparam int EDGE_K       = LEAD_EDGES + 1;
  localparam int PORTS_FROM   = EDGE_K + 2;
  localparam int OTHERS_FROM  = EDGE_K + 3;
  localparam int RELEASE_EDGE = EDGE_K + RESET_EDGES;
  localparam int LAST_EDGE    = RELEASE_EDGE + AFTER_EDGES;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_ready;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_pkt;
  logic [15:0] scan_out;

  hazelton_nr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (16'h0000),
    .in_sof    (1'b0),
    .in_eol    (1'b0),
    .in_pkt    (1'b0),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_pkt   (out_pkt),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Outputs under check
  // ==========================================================================

  // scan_out is left out: in the functional mode it carries the last flop of
  // each chain, and most chains end on table or data registers that have no
  // reset, so its value after reset is unspecified by design.
  localparam int OUTPUTS = 5;

  string names [OUTPUTS] = '{"in_ready", "out_valid", "out_sof", "out_eol", "out_pkt"};
  int    from  [OUTPUTS] = '{PORTS_FROM, PORTS_FROM, OTHERS_FROM, OTHERS_FROM, OTHERS_FROM};
  int    first_unknown [OUTPUTS];
  int    unknown_edges [OUTPUTS];
  string first_value   [OUTPUTS];

  function automatic logic [15:0] output_value(int index);
    case (index)
      0:       return 16'(in_ready);
      1:       return 16'(out_valid);
      2:       return 16'(out_sof);
      3:       return 16'(out_eol);
      default: return 16'(out_pkt);
    endcase
  endfunction

  // ==========================================================================
  // Reset and sampling
  // ==========================================================================

  // rst_n changes and the outputs are read at the falling edge, half a
  // cycle from the rising edges that act on it
  initial begin
    int failed;
    logic [15:0] value;

    foreach (first_unknown[index])
      first_unknown[index] = -1;

    for (int edge_count = 1; edge_count <= LAST_EDGE; edge_count++) begin
      @(negedge clk);
      if (edge_count == EDGE_K - 1)
        rst_n = 1'b0;
      if (edge_count == RELEASE_EDGE - 1)
        rst_n = 1'b1;

      for (int index = 0; index < OUTPUTS; index++) begin
        value = output_value(index);
        if (edge_count >= from[index] && $isunknown(value)) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = edge_count;
            first_value[index] = $sformatf("%b", value[0]);
          end
          unknown_edges[index]++;
        end
      end
    end

    // Results
    failed = 0;
    $display("rst_n low for edges %0d to %0d, released at edge %0d, checked to edge %0d",
             EDGE_K, RELEASE_EDGE - 1, RELEASE_EDGE, LAST_EDGE);
    $display("%10s %6s %8s  %s", "output", "from", "unknown", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_edges[index] == 0) begin
        $display("%10s %6d %8d  PASS", names[index], from[index], 0);
      end else begin
        $display("%10s %6d %8d  FAIL, %s at edge %0d", names[index], from[index],
                 unknown_edges[index], first_value[index], first_unknown[index]);
        failed++;
      end
    end
    $display("reset check: %0d of %0d outputs known", OUTPUTS - failed, OUTPUTS);
    if (failed != 0)
      $error("reset check: %0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
