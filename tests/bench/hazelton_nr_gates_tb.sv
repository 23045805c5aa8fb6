// ============================================================================
// hazelton_nr_gates_tb.sv    Clock gate rules over a frame, its drain and idle
// ============================================================================

`timescale 1ns/1ps

module hazelton_nr_gates_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int    MAX_WORDS  = 1 << 16;
  localparam int    WATCHDOG   = 20000;
  localparam int    RESET_LOW  = 9;
  localparam int    SETTLE     = 200;
  localparam int    IDLE       = 1000;
  localparam string CASES      = "tests/cases/e/";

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
  // Run settings
  // ==========================================================================

  function automatic real read_period();
    real value;
    value = 0.889;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  string test = "idle";
  int    seed = 0;
  real   period_ns = read_period();

  initial begin
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [19:0] stimulus [MAX_WORDS];
  logic [19:0] expected [MAX_WORDS];
  int          stimulus_count;
  int          expected_count;

  function automatic int load(string kind, ref logic [19:0] words [MAX_WORDS]);
    string path;
    int handle;
    int count;
    path = $sformatf("%s%s_0_%s.hex", CASES, test, kind);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      hnr_cell_probe::fail({"missing ", path});
      return 0;
    end
    $fclose(handle);
    foreach (words[i])
      words[i] = NO_WORD;
    $readmemh(path, words);
    count = 0;
    while (count < MAX_WORDS && words[count] !== NO_WORD)
      count++;
    if (count == 0)
      hnr_cell_probe::fail({"no words in ", path});
    return count;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // A private xorshift, as in the main testbench, gives random valid and
  // ready when a seed is given
  logic [31:0] random_state;

  function automatic bit chance(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  int cycle = 0;
  int next_in = 0;
  int next_out = 0;
  int last_progress = 0;
  int quiet_start = -1;

  logic        s_in_valid = 1'b0;
  logic        s_in_ready = 1'b0;
  logic        s_out_valid = 1'b0;
  logic        s_out_ready = 1'b0;
  logic [18:0] s_out_word = '0;

  task automatic account_edge();
    if ($isunknown(s_in_ready) || $isunknown(s_out_valid))
      hnr_cell_probe::fail("in_ready or out_valid unknown after reset");

    if (s_in_valid && s_in_ready) begin
      next_in++;
      last_progress = cycle;
    end

    if (s_out_valid && s_out_ready) begin
      if (next_out >= expected_count)
        hnr_cell_probe::fail($sformatf("extra output word %0d", next_out));
      else if (s_out_word !== expected[next_out][18:0])
        hnr_cell_probe::fail($sformatf("output word %0d: got %h, expected %h",
                                       next_out, s_out_word, expected[next_out][18:0]));
      next_out++;
      last_progress = cycle;
    end

    if (cycle - last_progress > WATCHDOG)
      hnr_cell_probe::fail($sformatf("no progress for %0d cycles: %0d of %0d words in, %0d of %0d words out",
                                     WATCHDOG, next_in, stimulus_count, next_out, expected_count));
  endtask

  task automatic drive_inputs();
    bit offer;
    offer = quiet_start < 0 && next_in < stimulus_count && (seed == 0 || chance(70));
    in_valid = offer;
    {in_pkt, in_sof, in_eol, in_data} = offer ? stimulus[next_in][18:0] : 19'd0;
    out_ready = seed == 0 || chance(60);
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    $display("test %s, seed %0d, period %0.3f ns", test, seed, period_ns);
    stimulus_count = load("in", stimulus);
    expected_count = load("out", expected);

    repeat (RESET_LOW) @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b1;

    // Every gate enable is forced on in reset and held for a few edges after it
    repeat (8) @(posedge clk);
    hnr_cell_probe::settled = 1'b1;
    last_progress = cycle;

    forever begin
      @(posedge clk);
      cycle++;
      account_edge();

      if (quiet_start < 0 && next_in == stimulus_count && next_out == expected_count)
        quiet_start = cycle;
      if (quiet_start >= 0 && cycle == quiet_start + SETTLE) begin
        hnr_cell_probe::idle = 1'b1;
        $display("idle window from cycle %0d", cycle);
      end
      if (quiet_start >= 0 && cycle == quiet_start + SETTLE + IDLE)
        break;

      #(0.2 * period_ns);
      drive_inputs();
      #(0.1 * period_ns);
      s_in_valid = in_valid;
      s_in_ready = in_ready;
      s_out_valid = out_valid;
      s_out_ready = out_ready;
      s_out_word = {out_pkt, out_sof, out_eol, out_data};
      if (quiet_start >= 0 && s_out_valid)
        hnr_cell_probe::fail("out_valid high after the last expected word");
    end

    $display("%0d cycles, %0d words in, %0d output words matched", cycle, next_in, next_out);
    $display("gates %0d, read gates %0d, macros %0d, read loads %0d, gate edges in the idle window %0d",
             hnr_cell_probe::gates, hnr_cell_probe::read_gates, hnr_cell_probe::macros,
             hnr_cell_probe::read_loads, hnr_cell_probe::idle_edges);
    if (hnr_cell_probe::read_gates != hnr_cell_probe::macros || hnr_cell_probe::macros != 10)
      hnr_cell_probe::fail("the read gates and macros found are not the ten wrappers");
    if (hnr_cell_probe::read_loads == 0 || hnr_cell_probe::idle_edges == 0)
      hnr_cell_probe::fail("no read load or no idle edge was checked");
    if (!hnr_cell_probe::failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
