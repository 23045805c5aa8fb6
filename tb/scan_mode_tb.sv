// ============================================================================
// scan_mode_tb.sv    Return to function after shift in mid-frame
// ============================================================================

`timescale 1ns/1ps

module scan_mode_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      MAX_WORDS    = 1 << 16;
  localparam int      POWER_ON     = 10;
  localparam int      WATCHDOG     = 20000;
  localparam int      QUIET        = 300;
  localparam int      SHOWN        = 8;
  localparam realtime SHIFT_PERIOD = 10.0;

  localparam logic [19:0] NO_WORD = 20'hF_FFFF;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_pkt = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [15:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_pkt;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hazelton_nr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .in_pkt    (in_pkt),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_pkt   (out_pkt),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  realtime func_period = 0.889;
  realtime period;

  initial begin
    void'($value$plusargs("period_ns=%f", func_period));
    period = func_period;
    forever
      #(period / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Run options
  // ==========================================================================

  string cases       = "tests/cases/e/";
  string case_name   = "reset_3";
  int    seed        = 1;
  int    scan_after  = 64;
  int    shift_edges = 400;
  int    reset_edges = 4;
  int    reset_early = 3;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit started = 1'b0;
  int cycle = 0;
  int errors = 0;

  task automatic fail(string reason);
    $display("SCAN MODE FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $fatal(1, "scan_mode_tb: %s", reason);
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [19:0] stimulus [MAX_WORDS];
  logic [19:0] expected [MAX_WORDS];
  int          stimulus_count;
  int          expected_count;

  task automatic read_vectors(string kind, ref logic [19:0] words [MAX_WORDS], ref int count);
    string path;
    int    file;
    path = {cases, case_name, "_", kind, ".hex"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"missing ", path});
    $fclose(file);
    foreach (words[i])
      words[i] = NO_WORD;
    $readmemh(path, words);
    count = 0;
    while (count < MAX_WORDS && words[count] !== NO_WORD)
      count++;
    if (count == 0)
      fail({"no words in ", path});
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  logic [31:0] random_state;
  int          ready_percent = 100;
  int          valid_percent = 100;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  int next_in = 0;
  int next_out = 0;
  int last_progress = 0;

  // Port values sampled at the falling edge, for the rising edge after it
  logic        s_in_valid;
  logic        s_in_ready;
  logic        s_out_valid;
  logic        s_out_ready;
  logic        s_scan_en;
  logic [18:0] s_out_word;

  // rst_n as seen by the last four rising edges, newest in bit 0
  logic [3:0] reset_seen = 4'b0000;

  task automatic check_word();
    logic [18:0] want;
    if ($isunknown(s_out_word))
      fail($sformatf("unknown value in output word %0d", next_out));
    if (next_out >= expected_count) begin
      fail($sformatf("extra output word %0d: %h", next_out, s_out_word));
      return;
    end
    want = expected[next_out][18:0];
    if (s_out_word !== want) begin
      errors++;
      if (errors <= SHOWN)
        $display("ERROR: output word %0d: got pkt %b sof %b eol %b data %h, expected pkt %b sof %b eol %b data %h",
                 next_out, s_out_word[18], s_out_word[17], s_out_word[16], s_out_word[15:0],
                 want[18], want[17], want[16], want[15:0]);
    end
    next_out++;
  endtask

  // The block is in reset from the third edge that sees rst_n low to the
  // third edge that sees it high again. Shift edges are not judged.
  task automatic account_edge();
    bit in_transfer;
    bit out_transfer;

    reset_seen = {reset_seen[2:0], rst_n};
    if (!started || s_scan_en)
      return;

    if ($isunknown({s_in_ready, s_out_valid}))
      fail("in_ready or out_valid unknown");
    in_transfer = s_in_valid && s_in_ready;
    out_transfer = s_out_valid && s_out_ready;
    if ((!reset_seen[2] || !reset_seen[3]) && (in_transfer || out_transfer))
      fail("transfer at an edge at which the block is in reset");

    if (in_transfer) begin
      next_in++;
      last_progress = cycle;
    end
    if (out_transfer) begin
      check_word();
      last_progress = cycle;
    end
    if (cycle - last_progress > WATCHDOG)
      fail($sformatf("timeout, no transfer for %0d cycles: %0d of %0d words in, %0d of %0d words out",
                     WATCHDOG, next_in, stimulus_count, next_out, expected_count));
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================

  task automatic drive_traffic();
    if (cycle % 64 == 0) begin
      case (random_word() % 4)
        0: ready_percent = 10;
        1: ready_percent = 50;
        2: ready_percent = 85;
        default: ready_percent = 100;
      endcase
      valid_percent = (random_word() % 2 == 0) ? 100 : 70;
    end

    if (next_in < stimulus_count && chance(valid_percent)) begin
      in_valid = 1'b1;
      {in_pkt, in_sof, in_eol, in_data} = stimulus[next_in][18:0];
    end else begin
      in_valid = 1'b0;
      {in_pkt, in_sof, in_eol, in_data} = 19'(random_word());
    end
    out_ready = chance(ready_percent);
  endtask

  // Functional inputs carry no meaning while scan_en is high
  task automatic drive_noise();
    {in_valid, in_pkt, in_sof, in_eol, in_data} = 20'(random_word());
    out_ready = 1'(random_word());
    scan_in = 16'(random_word());
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  task automatic step();
    @(negedge clk);
    s_in_valid = in_valid;
    s_in_ready = in_ready;
    s_out_valid = out_valid;
    s_out_ready = out_ready;
    s_scan_en = scan_en;
    s_out_word = {out_pkt, out_sof, out_eol, out_data};
    @(posedge clk);
    cycle++;
    account_edge();
    #(0.2 * period);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int shift_start;

    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_after=%d", scan_after));
    void'($value$plusargs("shift_edges=%d", shift_edges));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("reset_early=%d", reset_early));
    random_state = 32'h2545_F491 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h0BAD_5EED;
    if (reset_early < 3 || reset_early > shift_edges || reset_edges < 4 || reset_edges < reset_early)
      fail("reset must start at least three shift edges before scan_en falls and last at least four edges");

    read_vectors("in", stimulus, stimulus_count);
    read_vectors("out", expected, expected_count);
    if (scan_after < 1 || scan_after >= expected_count)
      fail($sformatf("scan_after %0d is not inside the %0d output words of %s", scan_after, expected_count, case_name));
    $display("scan mode: case %s, %0d words in, %0d words out, seed %0d, func %0.3f ns, shift %0.3f ns",
             case_name, stimulus_count, expected_count, seed, func_period, SHIFT_PERIOD);

    // Power-on reset
    repeat (POWER_ON)
      step();
    rst_n = 1'b1;
    started = 1'b1;
    last_progress = cycle;

    // Frame in flight
    while (next_out < scan_after) begin
      drive_traffic();
      step();
    end
    $display("scan mode: scan_en rises at cycle %0d, %0d of %0d words in, %0d of %0d words out",
             cycle, next_in, stimulus_count, next_out, expected_count);

    // Shift
    scan_en = 1'b1;
    period = SHIFT_PERIOD;
    shift_start = cycle;
    for (int edge_number = 1; edge_number <= shift_edges; edge_number++) begin
      drive_noise();
      if (edge_number == shift_edges - reset_early + 1)
        rst_n = 1'b0;
      step();
    end

    // Reset across the fall of scan_en
    scan_en = 1'b0;
    scan_in = '0;
    period = func_period;
    next_in = 0;
    next_out = 0;
    last_progress = cycle;
    $display("scan mode: %0d edges at %0.3f ns with scan_en high, rst_n low from the last %0d of them for %0d edges",
             cycle - shift_start, SHIFT_PERIOD, reset_early, reset_edges);
    for (int edge_number = reset_early; edge_number < reset_edges; edge_number++) begin
      drive_traffic();
      step();
    end
    rst_n = 1'b1;

    // Frame after shift
    while (next_in < stimulus_count || next_out < expected_count) begin
      drive_traffic();
      step();
    end
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (QUIET) begin
      step();
      if (s_out_valid)
        fail($sformatf("out_valid high after the last expected word %0d", expected_count));
    end

    if (errors > 0)
      fail($sformatf("%0d output words differ from %s", errors, case_name));
    $display("scan mode: %0d of %0d output words match after shift, %0d cycles", expected_count, expected_count, cycle);
    $display("SCAN MODE PASS");
    $finish;
  end

endmodule
