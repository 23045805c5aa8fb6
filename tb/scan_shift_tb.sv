// ============================================================================
// scan_shift_tb.sv    Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 16;
  localparam int    TAIL   = 256;
  localparam realtime PERIOD = 10.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        in_ready;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_pkt;

  hazelton_nr dut (
    .clk       (clk),
    .rst_n     (1'b1),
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Chains
  // ==========================================================================

  int length     [CHAINS];
  int inversions [CHAINS];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1)
        $fatal(1, "scan_shift_tb: bad line for chain %0d in %s", chain, path);
      length[chain]     = chain_length;
      inversions[chain] = chain_inversions;
      seen[chain]       = 1'b1;
    end
    $fclose(file);
    foreach (seen[index])
      if (!seen[index])
        $fatal(1, "scan_shift_tb: chain %0d missing from %s", index, path);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Runs of 1, 2, 4 and 8 bits, a single one that marks the chain, then
  // runs of three. Every chain sees a different sequence.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 128)
      return logic'(((cycle >> (cycle / 32)) ^ chain) & 1);
    if (cycle < 160)
      return logic'(cycle == 128 + chain);
    return logic'(((cycle + chain) / 3) & 1);
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are read at the falling edge. After rising
  // edge n a chain of length L shows the bit shifted in before edge n - L + 1,
  // inverted once for every flop and inverter on its path.
  initial begin
    int cycles;
    int failed;
    logic expected;

    read_chains();
    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + TAIL;

    foreach (length[chain])
      scan_in[chain] = pattern(chain, 0);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = pattern(chain, edge_count - length[chain]) ^ logic'(inversions[chain] & 1);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan_shift_tb: chain %0d edge %0d: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    // Results
    failed = 0;
    $display("%5s %8s %11s %9s  %s", "chain", "length", "inversions", "compared", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %8d %11d %9d  %s", chain, length[chain], inversions[chain], compared[chain],
               mismatches[chain] == 0 && compared[chain] >= TAIL ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] < TAIL)
        failed++;
    end
    $display("scan shift: %0d cycles at %0.1f ns, %0d of %0d chains pass", cycles, PERIOD,
             CHAINS - failed, CHAINS);
    if (failed != 0)
      $error("scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
