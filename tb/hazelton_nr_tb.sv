// ============================================================================
// hazelton_nr_tb.sv    Self-checking top-level testbench of Hazelton-NR
// ============================================================================

`timescale 1ns/1ps

module hazelton_nr_tb;

  // ==========================================================================
  // Limits and codes
  // ==========================================================================

  localparam int MAX_WORDS    = 1 << 16;
  localparam int MAX_EVENTS   = 64;
  localparam int WATCHDOG     = 20000;
  localparam int QUIET        = 300;
  localparam int IDLE_SETTLE  = 200;
  localparam int IDLE_WINDOW  = 3000;
  localparam int MAX_ERRORS   = 100;
  localparam string CASES     = "tests/cases/";

  localparam logic [19:0] NO_WORD  = 20'hF_FFFF;
  localparam logic [39:0] NO_EVENT = 40'hFF_FFFF_FFFF;

  // Event actions, as model/gen_cases.py writes them
  localparam int STALL_OUT    = 1;
  localparam int GAP_IN       = 2;
  localparam int RESET        = 3;
  localparam int WINDOW_START = 4;
  localparam int WINDOW_END   = 5;
  localparam int FLUSH        = 6;
  localparam int BURST        = 7;

  typedef enum int {FULL, HALF, QUARTER, RANDOM} pattern_t;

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

  string    test = "";
  int       seed = 1;
  real      period_ns = read_period();
  int       cycle = 0;
  pattern_t valid_pattern = FULL;
  bit       random_ready = 1'b0;
  bit       idle_garbage = 1'b0;
  bit       idle_window = 1'b0;

  initial begin
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Segment data
  // ==========================================================================

  logic [19:0] stimulus [MAX_WORDS];
  logic [19:0] expected [MAX_WORDS];
  logic [39:0] events [MAX_EVENTS];
  int          stimulus_count;
  int          expected_count;
  int          event_count;
  int          segment;
  bit          last_segment;

  // A patched copy of the tree runs from the project root, so +cases names
  // the copy's folder of vectors
  string cases = CASES;

  function automatic string case_file(int number, string kind);
    return $sformatf("%s%s_%0d_%s.hex", cases, test, number, kind);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;
  int shown = 8;
  bit failed = 1'b0;

  // $finish ends the run only after the current time step, so the main loop
  // also stops on this flag.
  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, cycle %0d, time %0.3f ns)",
               message, test, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  task automatic error(string message);
    errors++;
    if (errors <= shown)
      $display("ERROR: %s", message);
    if (errors >= MAX_ERRORS && errors >= shown)
      fail($sformatf("%0d errors", errors));
  endtask

  task automatic load_segment(int number);
    string path;
    segment = number;

    path = case_file(number, "in");
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    foreach (stimulus[i])
      stimulus[i] = NO_WORD;
    $readmemh(path, stimulus);
    stimulus_count = 0;
    while (stimulus_count < MAX_WORDS && stimulus[stimulus_count] !== NO_WORD)
      stimulus_count++;
    if (stimulus_count == 0) begin
      fail({"no words in ", path});
      return;
    end

    path = case_file(number, "out");
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    foreach (expected[i])
      expected[i] = NO_WORD;
    $readmemh(path, expected);
    expected_count = 0;
    while (expected_count < MAX_WORDS && expected[expected_count] !== NO_WORD)
      expected_count++;

    path = case_file(number, "events");
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    foreach (events[i])
      events[i] = NO_EVENT;
    $readmemh(path, events);
    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count] !== NO_EVENT)
      event_count++;

    last_segment = !file_exists(case_file(number + 1, "in"));
    $display("segment %0d: %0d words in, %0d words out, %0d events",
             number, stimulus_count, expected_count, event_count);
  endtask

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A private xorshift keeps the traffic identical in every simulator.
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Cycle state
  // ==========================================================================

  logic [3:0] reset_history = 4'b1111;
  bit reset_acted = 1'b0;

  int next_in = 0;
  int next_out = 0;
  int last_progress = 0;

  int out_stall_until = 0;
  int in_gap_until = 0;
  int valid_percent = 100;
  int ready_percent = 100;

  bit         reset_armed = 1'b0;
  logic [15:0] reset_argument;
  int         reset_edge = -1;
  int         release_edge = -1;
  int         switch_edge = -1;
  real        release_offset;

  int  window_start_cycle = -1;
  real window_start_ns;
  int  flush_start_cycle = -1;
  int  flush_last_word = -1;

  int  burst_first = -1;
  int  burst_last = -1;
  int  burst_cycle = -1;

  int  quiet_start = -1;
  logic [18:0] idle_word;

  // Values sampled in the cycle before each edge
  logic s_in_valid;
  logic s_in_ready;
  logic s_out_valid;
  logic s_out_ready;
  logic [18:0] s_out_word;
  logic h_out_valid = 1'b0;
  logic h_out_ready = 1'b0;
  logic [18:0] h_out_word;

  // ==========================================================================
  // Edge accounting
  // ==========================================================================

  // With edge k the first edge to see rst_n low and j the first to see it
  // high again, no transfer may complete at edges k+2 to j+2.
  function automatic bit in_reset();
    return !reset_history[2] || !reset_history[3];
  endfunction

  task automatic start_events(int index);
    for (int e = 0; e < event_count; e++) begin
      int action;
      int argument;
      action = int'(events[e][39:36]);
      argument = int'(events[e][35:20]);
      if (int'(events[e][19:0]) != index)
        continue;
      case (action)
        STALL_OUT: out_stall_until = cycle + argument;
        GAP_IN: in_gap_until = cycle + argument;
        RESET: begin
          reset_armed = 1'b1;
          reset_argument = 16'(argument);
        end
        WINDOW_START: begin
          window_start_cycle = cycle;
          window_start_ns = $realtime;
        end
        WINDOW_END: begin
          int span;
          if (window_start_cycle < 0)
            fail("measuring window ended before it started");
          span = cycle - window_start_cycle;
          $display("window: %0d pixels in %0d cycles", argument, span);
          if (test == "workload")
            $display("FIGURE cycles_per_kpixel %0d", (span * 1000 + argument / 2) / argument);
          $display("FIGURE %s_start_ns %0d", test, $rtoi(window_start_ns));
          $display("FIGURE %s_end_ns %0d", test, $rtoi($ceil($realtime)));
        end
        FLUSH: begin
          flush_start_cycle = cycle;
          flush_last_word = argument;
        end
        BURST: begin
          burst_first = index;
          burst_last = index + argument - 1;
          burst_cycle = cycle;
        end
        default: fail($sformatf("unknown event action %0d", action));
      endcase
    end
  endtask

  task automatic check_output();
    logic [18:0] want;
    if ($isunknown(s_out_word))
      fail($sformatf("unknown value in output word %0d", next_out));
    if (next_out >= expected_count) begin
      error($sformatf("extra output word %0d: pkt %b sof %b eol %b data %h",
                      next_out, s_out_word[18], s_out_word[17], s_out_word[16],
                      s_out_word[15:0]));
    end else begin
      want = expected[next_out][18:0];
      if (s_out_word !== want)
        error($sformatf("output word %0d: got pkt %b sof %b eol %b data %h, expected pkt %b sof %b eol %b data %h",
                        next_out, s_out_word[18], s_out_word[17], s_out_word[16], s_out_word[15:0],
                        want[18], want[17], want[16], want[15:0]));
    end
    if (next_out == flush_last_word && flush_start_cycle >= 0)
      $display("FIGURE flush_cycles %0d", cycle - flush_start_cycle);
    next_out++;
  endtask

  task automatic account_edge();
    bit in_transfer;
    bit out_transfer;

    reset_history = {reset_history[2:0], rst_n};

    // Nothing is judged before the first reset has acted
    if (!reset_acted) begin
      if (reset_history[2])
        return;
      reset_acted = 1'b1;
    end

    if ($isunknown(s_in_ready) || $isunknown(s_out_valid)) begin
      fail("in_ready or out_valid unknown after reset");
      return;
    end

    in_transfer = s_in_valid && s_in_ready;
    out_transfer = s_out_valid && s_out_ready;
    if (in_reset() && in_transfer) begin
      fail("input transfer at an edge where the block is in reset");
      return;
    end
    if (in_reset() && out_transfer) begin
      fail("output transfer at an edge where the block is in reset");
      return;
    end

    // Output held until taken
    if (h_out_valid && !h_out_ready && reset_history == 4'b1111 && cycle > release_edge + 3) begin
      if (!s_out_valid)
        fail($sformatf("out_valid dropped before output word %0d was taken", next_out));
      if (s_out_word !== h_out_word)
        fail($sformatf("output word %0d changed while waiting", next_out));
    end
    h_out_valid = s_out_valid;
    h_out_ready = s_out_ready;
    h_out_word = s_out_word;

    // Words that must follow an early frame end in consecutive cycles
    if (in_transfer && next_in > burst_first && next_in <= burst_last) begin
      if (cycle != burst_cycle + 1)
        fail($sformatf("input words %0d to %0d not taken back to back: word %0d waited %0d cycles",
                       burst_first, burst_last, next_in, cycle - burst_cycle - 1));
      burst_cycle = cycle;
    end

    if (in_transfer) begin
      start_events(next_in);
      next_in++;
      last_progress = cycle;
    end

    if (out_transfer) begin
      check_output();
      last_progress = cycle;
    end

    // Next segment after the last edge at which its words still count
    if (cycle == switch_edge) begin
      load_segment(segment + 1);
      next_in = 0;
      next_out = 0;
      reset_armed = 1'b0;
      out_stall_until = 0;
      in_gap_until = 0;
      burst_first = -1;
      burst_last = -1;
    end
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================

  function automatic bit valid_slot(int edge_number);
    case (valid_pattern)
      HALF: return edge_number % 2 == 0;
      QUARTER: return edge_number % 5 == 0 || edge_number % 5 == 2;
      RANDOM: return chance(valid_percent);
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_inputs();
    int upcoming;
    bit offer;
    upcoming = cycle + 1;

    // Random rates change every 64 cycles
    if (cycle % 64 == 0 && valid_pattern == RANDOM) begin
      int choice;
      choice = int'(next_random() % 4);
      valid_percent = choice == 0 ? 15 : choice == 1 ? 50 : choice == 2 ? 85 : 100;
      choice = int'(next_random() % 4);
      ready_percent = choice == 0 ? 10 : choice == 1 ? 50 : choice == 2 ? 85 : 100;
    end

    offer = reset_acted && next_in < stimulus_count && upcoming > in_gap_until
            && valid_slot(upcoming);
    if (offer) begin
      in_valid = 1'b1;
      {in_pkt, in_sof, in_eol, in_data} = stimulus[next_in][18:0];
    end else begin
      in_valid = 1'b0;
      if (idle_garbage) begin
        {in_pkt, in_sof, in_eol} = 3'(next_random());
        in_data = 16'(next_random());
      end
    end

    if (!reset_acted || upcoming <= out_stall_until)
      out_ready = 1'b0;
    else if (random_ready)
      out_ready = chance(ready_percent);
    else
      out_ready = 1'b1;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  function automatic real reset_offset(int code);
    case (code)
      0: return (0.3 > 0.3 * period_ns) ? 0.3 : 0.3 * period_ns;
      1: return 0.5 * period_ns;
      2: return 0.7 * period_ns;
      default: return 0.95 * period_ns;
    endcase
  endfunction

  task automatic drive_reset(logic level, real offset);
    fork
      begin
        #(offset - 0.3 * period_ns);
        rst_n = level;
      end
    join_none
  endtask

  function automatic bit reset_condition();
    logic [3:0] care;
    logic [3:0] value;
    logic [3:0] seen;
    care = reset_argument[7:4];
    value = reset_argument[3:0];
    seen = {in_valid, in_ready, out_valid, out_ready};
    if (reset_argument[8] && (next_in < stimulus_count || next_out < expected_count))
      return 1'b0;
    return ((seen ^ value) & care) == 4'b0000;
  endfunction

  task automatic check_reset();
    // Release, at the same time in the cycle as the assertion
    if (cycle == release_edge - 1)
      drive_reset(1'b1, release_offset);

    if (!reset_armed || cycle <= release_edge + 3)
      return;
    if (!reset_condition())
      return;
    if (last_segment)
      fail("reset event in the last segment");
    reset_armed = 1'b0;
    reset_edge = cycle + 1;
    switch_edge = reset_edge + 1;
    release_edge = reset_edge + int'(reset_argument[15:12]);
    release_offset = reset_offset(int'(reset_argument[11:10]));
    $display("reset asserted before edge %0d, %0d cycles, seen in_valid %b in_ready %b out_valid %b out_ready %b",
             reset_edge, reset_argument[15:12], in_valid, in_ready, out_valid, out_ready);
    drive_reset(1'b0, reset_offset(int'(reset_argument[11:10])));
  endtask

  // ==========================================================================
  // Registered ports
  // ==========================================================================

  // Only rst_n moves after the sampling point, at up to 0.95 of the period,
  // so a port that changes before the next edge has a path from rst_n.
  task automatic check_steady();
    logic [20:0] late;
    late = {in_ready, out_valid, out_pkt, out_sof, out_eol, out_data};
    if (!reset_acted)
      return;
    if (late !== {s_in_ready, s_out_valid, s_out_word})
      fail($sformatf("outputs changed between clock edges: in_ready %b to %b, out_valid %b to %b, word %h to %h, rst_n %b",
                     s_in_ready, late[20], s_out_valid, late[19], s_out_word, late[18:0], rst_n));
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic check_end();
    bit done;
    done = last_segment && !reset_armed && next_in >= stimulus_count
           && next_out >= expected_count && cycle > release_edge + 3;

    if (!done) begin
      if (cycle <= out_stall_until || cycle <= in_gap_until || cycle <= release_edge + 3)
        last_progress = cycle;
      if (cycle - last_progress > WATCHDOG) begin
        string waiting;
        waiting = reset_armed ? ", reset event waiting" : "";
        fail($sformatf("no progress for %0d cycles: %0d of %0d words in, %0d of %0d words out, segment %0d%s",
                       WATCHDOG, next_in, stimulus_count, next_out, expected_count, segment, waiting));
      end
      return;
    end

    if (quiet_start < 0) begin
      quiet_start = cycle;
      idle_word = s_out_word;
    end
    if (s_out_valid)
      fail($sformatf("out_valid high after the last expected word %0d", expected_count));

    if (idle_window) begin
      if (cycle == quiet_start + IDLE_SETTLE) begin
        idle_word = s_out_word;
        $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
      end
      if (cycle > quiet_start + IDLE_SETTLE && s_out_word !== idle_word)
        fail("output word changed in the idle window");
      if (cycle == quiet_start + IDLE_SETTLE + IDLE_WINDOW) begin
        $display("FIGURE idle_end_ns %0d", $rtoi($ceil($realtime)));
        finish_run();
      end
    end else if (cycle == quiet_start + QUIET) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors > 0)
      fail($sformatf("%0d errors in %0d output words", errors, expected_count));
    if (failed)
      return;
    $display("%0d cycles, %0d output words matched", cycle, expected_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("show=%d", shown));
    void'($value$plusargs("cases=%s", cases));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1234_5678;

    case (test)
      "workload", "idle", "drain": ;
      "half": valid_pattern = HALF;
      "quarter": valid_pattern = QUARTER;
      "random": begin
        valid_pattern = RANDOM;
        random_ready = 1'b1;
        idle_garbage = 1'b1;
      end
      "packets", "borders", "malformed", "reset", "strength0": idle_garbage = 1'b1;
      default: fail({"unknown test ", test});
    endcase
    idle_window = test == "idle";
    $display("test %s, seed %0d, period %0.3f ns", test, seed, period_ns);
    load_segment(0);

    // Power-on reset, longer than the minimum
    release_edge = 10;
    release_offset = 0.5 * period_ns;

    while (!failed) begin
      @(posedge clk);
      cycle++;
      account_edge();
      #(0.2 * period_ns);
      drive_inputs();
      #(0.1 * period_ns);
      s_in_valid = in_valid;
      s_in_ready = in_ready;
      s_out_valid = out_valid;
      s_out_ready = out_ready;
      s_out_word = {out_pkt, out_sof, out_eol, out_data};
      check_reset();
      check_end();
      #(0.68 * period_ns);
      check_steady();
    end
  end

endmodule
