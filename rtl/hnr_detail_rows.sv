// ----------------------------------------------------------------------------
// hnr_detail_rows.sv    Fine result and coarse correction row store
// ----------------------------------------------------------------------------

module hnr_detail_rows (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        frame_clear,
  input  logic        running,
  input  logic        frame_enable_next,
  input  logic        cfg_valid,
  input  logic [10:0] width,
  input  logic [4:0]  coring,

  // Engine results
  input  logic        result_valid,
  input  logic        result_level,
  input  logic        result_pair,
  input  logic        result_last,
  input  logic [11:0] result_value,
  input  logic [12:0] result_correction,

  // Merge slot
  input  logic        release_valid_next,
  input  logic [3:0]  cursor_column,
  input  logic        cursor_right,
  input  logic        cursor_lower,
  input  logic        release_valid,
  input  logic [3:0]  release_column,
  input  logic        release_right,
  input  logic        release_row_end,
  input  logic        release_lower,
  output logic        merge_ready,
  output logic [11:0] merge_fine,
  output logic [12:0] merge_upper_first,
  output logic [12:0] merge_upper_second,
  output logic [12:0] merge_lower_first,
  output logic [12:0] merge_lower_second
);

  // Each plane pair has a ring of fine result rows in raw column order,
  // ten samples a word, and a ring of correction rows with planes A and B
  // interleaved, eight samples a word. Rows start on a fresh word. Ring word
  // k sits in macro k mod 5, so every ring is a whole number of addresses.
  localparam int FINE_ADDRESSES       = 112;
  localparam int CORRECTION_ADDRESSES = 16;
  localparam int FINE_WORDS           = 5 * FINE_ADDRESSES;
  localparam int CORRECTION_WORDS     = 5 * CORRECTION_ADDRESSES;
  localparam int CORRECTION_BASE      = 2 * FINE_ADDRESSES;

  localparam int FINE    = 0;
  localparam int UPPER   = 1;
  localparam int LOWER   = 2;
  localparam int FEEDERS = 3;
  localparam int DEPTH   = 3;

  typedef struct packed {
    logic [2:0] macro;
    logic [6:0] address;
  } pointer_t;

  function automatic pointer_t advance(input pointer_t pointer, input int addresses);
    pointer_t result;
    if (pointer.macro != 3'd4) begin
      result.macro   = pointer.macro + 3'd1;
      result.address = pointer.address;
    end else begin
      result.macro   = 3'd0;
      result.address = pointer.address == 7'(addresses - 1) ? 7'd0 : pointer.address + 7'd1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Row geometry
  // ==========================================================================

  logic [10:0] fine_samples;
  logic [9:0]  correction_samples;
  logic       geometry_enable;
  logic       geometry_clock;

  // The width changes only in the cycle after a configuration word
  always_ff @(posedge clk) begin
    geometry_enable <= cfg_valid | core_reset;
  end

  hnr_clock_gate u_geometry_gate (
    .clk       (clk),
    .enable    (geometry_enable),
    .scan_en   (scan_en),
    .gated_clk (geometry_clock)
  );

  always_ff @(posedge geometry_clock) begin
    fine_samples       <= width;
    correction_samples <= width[10:1];
  end

  // ==========================================================================
  // Branch gate
  // ==========================================================================

  // The store holds no work outside a frame, so its gates, grants, requests
  // and valids run on a gate that its copy of the frame enable opens. The
  // copy stays high for one edge after the core reset, which returns the
  // enables that the reset set back to zero.
  logic branch_enable;
  logic branch_clock;

  always_ff @(posedge clk) begin
    branch_enable <= frame_enable_next | core_reset;
  end

  hnr_clock_gate u_branch_gate (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (branch_clock)
  );

  // ==========================================================================
  // Per-frame gate
  // ==========================================================================

  // The readable flags, the pops and the result counts load only between the
  // start of a frame and the end of its drain, and clear with the frame. The
  // writers and readers load behind gates of their own.
  logic frame_enable;
  logic frame_clock;

  always_ff @(posedge clk) begin
    frame_enable <= frame_enable_next;
  end

  hnr_clock_gate u_frame_gate (
    .clk       (branch_clock),
    .enable    (frame_enable),
    .scan_en   (scan_en),
    .gated_clk (frame_clock)
  );

  // ==========================================================================
  // Writers
  // ==========================================================================

  logic        fine_take;
  logic        correction_take;
  logic        fine_complete;
  logic        correction_complete;

  logic [9:0][11:0] fine_collect;
  logic [3:0]       fine_count;
  logic             fine_pending;
  logic [9:0][11:0] fine_pending_data;
  logic             fine_pending_pair;

  logic [7:0][12:0] correction_collect;
  logic [2:0]       correction_count;
  logic             correction_pending;
  logic [7:0][12:0] correction_pending_data;
  logic             correction_pending_pair;

  // Coring replaces a coarse correction within +-t by zero. D is signed and
  // t is not, so both are compared as signed values of their own width.
  logic signed [5:0] coring_threshold;
  logic              correction_small;
  logic [12:0]       cored_correction;

  assign coring_threshold = $signed({1'b0, coring});
  assign correction_small = $signed(result_correction) >= -coring_threshold
                         && $signed(result_correction) <= coring_threshold;
  assign cored_correction = correction_small ? 13'd0 : result_correction;

  assign fine_take           = result_valid && !result_level;
  assign correction_take     = result_valid && result_level;
  assign fine_complete       = fine_take && (fine_count == 4'd9 || result_last);
  assign correction_complete = correction_take && (correction_count == 3'd7 || result_last);

  // Collect and pending gates
  // These enables are formed in the cycle of the load, because a result's
  // valid comes from the last register of the blend and is not known here a
  // cycle ahead. The path from that register to each gate is a few cells.
  for (genvar slot = 0; slot < 10; slot++) begin : g_fine_collect
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    ((fine_take && fine_count == 4'(slot)) | core_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fine_collect[slot] <= result_value;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_correction_collect
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    ((correction_take && correction_count == 3'(slot)) | core_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      correction_collect[slot] <= cored_correction;
    end
  end

  logic fine_pending_clock;
  logic correction_pending_clock;

  hnr_clock_gate u_fine_pending_gate (
    .clk       (branch_clock),
    .enable    (fine_complete | core_reset),
    .scan_en   (scan_en),
    .gated_clk (fine_pending_clock)
  );

  hnr_clock_gate u_correction_pending_gate (
    .clk       (branch_clock),
    .enable    (correction_complete | core_reset),
    .scan_en   (scan_en),
    .gated_clk (correction_pending_clock)
  );

  always_ff @(posedge fine_pending_clock) begin
    fine_pending_data             <= fine_collect;
    fine_pending_data[fine_count] <= result_value;
    fine_pending_pair             <= result_pair;
  end

  always_ff @(posedge correction_pending_clock) begin
    correction_pending_data                   <= correction_collect;
    correction_pending_data[correction_count] <= cored_correction;
    correction_pending_pair                   <= result_pair;
  end

  // ==========================================================================
  // Ring state
  // ==========================================================================

  logic       fine_write_grant;
  logic       correction_write_grant;
  logic [FEEDERS-1:0] read_grant;
  logic       next_fine_pending;
  logic       next_correction_pending;
  logic       next_fine_pair;
  logic       next_correction_pair;
  logic [FEEDERS-1:0] next_read_grant;

  pointer_t [1:0]   fine_write_pointer;
  logic [1:0][19:0] fine_written;
  pointer_t [1:0]   correction_write_pointer;
  logic [1:0][19:0] correction_written;

  // Fine rows are read once, in order
  logic        fine_pair;
  logic [10:0] fine_remaining;
  pointer_t [1:0]   fine_read_pointer;
  logic [1:0][19:0] fine_read;

  // The upper correction row of output row r is r / 2, so it is read twice:
  // after an even row the pointer goes back to the start of the row.
  logic        upper_pair;
  logic        upper_odd;
  logic [9:0]  upper_remaining;
  pointer_t [1:0]   upper_read_pointer;
  logic [1:0][19:0] upper_read;
  pointer_t [1:0]   upper_start_pointer;
  logic [1:0][19:0] upper_start;

  // The lower correction row (r + 1) / 2 is read in odd output rows only, so
  // it runs through the rows once. It starts as output row -1, whose row 0
  // it passes over without reading, which leaves it at the start of row 1.
  logic        lower_pair;
  logic        lower_odd;
  logic        lower_skip;
  logic [9:0]  lower_remaining;
  pointer_t [1:0]   lower_read_pointer;
  logic [1:0][19:0] lower_read;

  logic [FEEDERS-1:0] next_read_request;
  logic [FEEDERS-1:0][1:0] next_alloc_count;
  logic [FEEDERS-1:0][1:0] alloc_count;
  logic [FEEDERS-1:0][1:0] alloc_tail;
  logic [FEEDERS-1:0][1:0] fifo_head;
  logic [FEEDERS-1:0]      pop;

  // A feeder may read its next word once the writer has passed it. The test
  // is kept per pair in a register, from the word counts of the cycle before,
  // which only grow, so it can be late but never early.
  logic [19:0] position [FEEDERS][2];
  logic [19:0] written [FEEDERS][2];
  logic [1:0]  readable [FEEDERS];
  logic [FEEDERS-1:0] pair_now;

  assign pair_now = {lower_pair, upper_pair, fine_pair};

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      position[FINE][pair]  = fine_read[pair];
      position[UPPER][pair] = upper_read[pair];
      position[LOWER][pair] = lower_read[pair];
      written[FINE][pair]   = fine_written[pair];
      written[UPPER][pair]  = correction_written[pair];
      written[LOWER][pair]  = correction_written[pair];
    end
  end

  for (genvar feeder = 0; feeder < FEEDERS; feeder++) begin : g_readable
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      logic now_written;
      logic next_written;

      assign now_written  = position[feeder][pair] < written[feeder][pair];
      assign next_written = position[feeder][pair] + 20'd1 < written[feeder][pair];

      always_ff @(posedge frame_clock) begin
        if (frame_clear) begin
          readable[feeder][pair] <= 1'b0;
        end else if (read_grant[feeder] && pair_now[feeder] == 1'(pair)) begin
          readable[feeder][pair] <= next_written;
        end else begin
          readable[feeder][pair] <= now_written;
        end
      end
    end
  end

  // Read requests of the next cycle
  // They take readable and the reader flags of this cycle, not their next
  // values, to keep the compare of the counts off the grant path. A feeder
  // is not read in two cycles in a row, so its position and pair are the
  // same in the next cycle, and readable can only be late.
  assign next_read_request[FINE]  = running && !read_grant[FINE] && next_alloc_count[FINE] != 2'(DEPTH)
                                    && readable[FINE][fine_pair];
  assign next_read_request[UPPER] = running && !read_grant[UPPER] && next_alloc_count[UPPER] != 2'(DEPTH)
                                    && readable[UPPER][upper_pair];
  assign next_read_request[LOWER] = running && lower_odd && !lower_skip && !read_grant[LOWER]
                                    && next_alloc_count[LOWER] != 2'(DEPTH)
                                    && readable[LOWER][lower_pair];

  // Ring gates
  // Each writer and reader loads only on its own grant and on frame_clear,
  // and the lower reader also on the steps that pass a row without reading.
  // Those steps start in the first running cycle, so the lower gate also
  // opens in the cycle of frame_clear, the last one before running. The
  // pointers and counts of each pair have gates of their own, opened by the
  // grant of that pair, and the upper row start by the grant that ends an
  // odd row.
  logic               lower_step;
  logic               next_lower_step;
  logic               next_lower_odd;
  logic               next_lower_skip;
  logic               next_lower_pair;
  logic [1:0]         fine_write_open;
  logic [1:0]         correction_write_open;
  logic [FEEDERS-1:0] reader_open;
  logic [1:0]         fine_read_open;
  logic [1:0]         upper_read_open;
  logic [1:0]         upper_start_open;
  logic [1:0]         lower_read_open;
  wire  [FEEDERS-1:0] reader_clock;

  assign lower_step = (running && lower_skip) || read_grant[LOWER];

  always_comb begin
    next_lower_odd  = lower_odd;
    next_lower_skip = lower_skip;
    next_lower_pair = lower_pair;
    if (frame_clear) begin
      next_lower_odd  = 1'b1;
      next_lower_skip = 1'b1;
      next_lower_pair = 1'b0;
    end else if (lower_step) begin
      if (lower_remaining <= 10'd8) begin
        next_lower_odd  = !lower_pair;
        next_lower_pair = !lower_pair;
        if (lower_pair) begin
          next_lower_skip = 1'b0;
        end
      end
    end else if (running && !lower_odd) begin
      next_lower_odd  = lower_pair;
      next_lower_pair = !lower_pair;
    end
  end

  // The run flag of the next cycle is taken as this one's, or set after a
  // frame_clear outside a reset. It falls at the end of a frame, long after
  // the lower reader has passed its first row and stopped skipping.
  assign next_lower_step = next_read_grant[LOWER]
                           || ((running || (frame_clear && !core_reset)) && next_lower_skip);

  always_ff @(posedge branch_clock) begin
    reader_open[FINE]  <= next_read_grant[FINE];
    reader_open[UPPER] <= next_read_grant[UPPER];
    reader_open[LOWER] <= next_read_grant[LOWER] || frame_clear
                          || (running && (next_lower_skip || !next_lower_odd));
    for (int pair = 0; pair < 2; pair++) begin
      fine_write_open[pair]       <= next_fine_pending && next_fine_pair == 1'(pair);
      correction_write_open[pair] <= next_correction_pending && !next_fine_pending
                                     && next_correction_pair == 1'(pair);
      fine_read_open[pair]        <= next_read_grant[FINE] && fine_pair == 1'(pair);
      upper_read_open[pair]       <= next_read_grant[UPPER] && upper_pair == 1'(pair);
      upper_start_open[pair]      <= next_read_grant[UPPER] && upper_pair == 1'(pair)
                                     && upper_odd && upper_remaining <= 10'd8;
      lower_read_open[pair]       <= next_lower_step && next_lower_pair == 1'(pair);
    end
  end

  for (genvar feeder = 0; feeder < FEEDERS; feeder++) begin : g_reader_gate
    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (reader_open[feeder] | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (reader_clock[feeder])
    );
  end

  // Writers
  for (genvar pair = 0; pair < 2; pair++) begin : g_fine_write
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (fine_write_open[pair] | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frame_clear) begin
        fine_write_pointer[pair] <= '0;
        fine_written[pair]       <= '0;
      end else begin
        fine_write_pointer[pair] <= advance(fine_write_pointer[pair], FINE_ADDRESSES);
        fine_written[pair]       <= fine_written[pair] + 20'd1;
      end
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_correction_write
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (correction_write_open[pair] | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frame_clear) begin
        correction_write_pointer[pair] <= '0;
        correction_written[pair]       <= '0;
      end else begin
        correction_write_pointer[pair] <= advance(correction_write_pointer[pair], CORRECTION_ADDRESSES);
        correction_written[pair]       <= correction_written[pair] + 20'd1;
      end
    end
  end

  // Readers
  // The fine and upper reader gates open only on a grant or frame_clear, so
  // their flags and counts load without a further condition.
  always_ff @(posedge reader_clock[FINE]) begin
    if (frame_clear) begin
      fine_pair      <= 1'b0;
      fine_remaining <= fine_samples;
    end else if (fine_remaining <= 11'd10) begin
      fine_remaining <= fine_samples;
      fine_pair      <= !fine_pair;
    end else begin
      fine_remaining <= fine_remaining - 11'd10;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_fine_read
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (fine_read_open[pair] | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frame_clear) begin
        fine_read_pointer[pair] <= '0;
        fine_read[pair]         <= '0;
      end else begin
        fine_read_pointer[pair] <= advance(fine_read_pointer[pair], FINE_ADDRESSES);
        fine_read[pair]         <= fine_read[pair] + 20'd1;
      end
    end
  end

  always_ff @(posedge reader_clock[UPPER]) begin
    if (frame_clear) begin
      upper_pair      <= 1'b0;
      upper_odd       <= 1'b0;
      upper_remaining <= correction_samples;
    end else if (upper_remaining <= 10'd8) begin
      upper_remaining <= correction_samples;
      upper_pair      <= !upper_pair;
      upper_odd       <= upper_odd ^ upper_pair;
    end else begin
      upper_remaining <= upper_remaining - 10'd8;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_upper_read
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (upper_read_open[pair] | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frame_clear) begin
        upper_read_pointer[pair] <= '0;
        upper_read[pair]         <= '0;
      end else if (upper_remaining <= 10'd8 && !upper_odd) begin
        upper_read_pointer[pair] <= upper_start_pointer[pair];
        upper_read[pair]         <= upper_start[pair];
      end else begin
        upper_read_pointer[pair] <= advance(upper_read_pointer[pair], CORRECTION_ADDRESSES);
        upper_read[pair]         <= upper_read[pair] + 20'd1;
      end
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_upper_start
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (upper_start_open[pair] | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frame_clear) begin
        upper_start_pointer[pair] <= '0;
        upper_start[pair]         <= '0;
      end else begin
        upper_start_pointer[pair] <= advance(upper_read_pointer[pair], CORRECTION_ADDRESSES);
        upper_start[pair]         <= upper_read[pair] + 20'd1;
      end
    end
  end

  always_ff @(posedge reader_clock[LOWER]) begin
    lower_odd  <= next_lower_odd;
    lower_skip <= next_lower_skip;
    lower_pair <= next_lower_pair;
    if (frame_clear) begin
      lower_remaining <= correction_samples;
    end else if (lower_step) begin
      if (lower_remaining <= 10'd8) begin
        lower_remaining <= correction_samples;
      end else begin
        lower_remaining <= lower_remaining - 10'd8;
      end
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_lower_read
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (lower_read_open[pair] | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frame_clear) begin
        lower_read_pointer[pair] <= '0;
        lower_read[pair]         <= '0;
      end else begin
        lower_read_pointer[pair] <= advance(lower_read_pointer[pair], CORRECTION_ADDRESSES);
        lower_read[pair]         <= lower_read[pair] + 20'd1;
      end
    end
  end

  // ==========================================================================
  // Macro arbitration
  // ==========================================================================

  // One operation per cycle. Writes go first, and reads of the lower row,
  // which follows its writer most closely, come next. The pending flags are
  // registers, so the write grant is formed in its own cycle. The read grant
  // is chosen a cycle ahead from the next pending flags and held in
  // registers, so that each macro wrapper gates its request registers on
  // its own registered request.
  logic       next_read_any;
  logic [1:0] next_read_feeder;

  always_comb begin
    next_read_any   = !next_fine_pending && !next_correction_pending && |next_read_request;
    next_read_grant = '0;
    if (next_read_request[LOWER]) begin
      next_read_feeder = 2'(LOWER);
    end else if (next_read_request[UPPER]) begin
      next_read_feeder = 2'(UPPER);
    end else begin
      next_read_feeder = 2'(FINE);
    end
    if (next_read_any) begin
      next_read_grant[next_read_feeder] = 1'b1;
    end
  end

  logic       read_any;
  logic [1:0] read_feeder;
  pointer_t   read_pointer;
  logic [7:0] read_address;

  always_ff @(posedge branch_clock) begin
    if (core_reset) begin
      read_any    <= 1'b0;
      read_feeder <= '0;
      read_grant  <= '0;
    end else begin
      read_any    <= next_read_any;
      read_feeder <= next_read_feeder;
      read_grant  <= next_read_grant;
    end
  end

  assign fine_write_grant       = fine_pending;
  assign correction_write_grant = !fine_pending && correction_pending;

  always_comb begin
    if (read_feeder == 2'(LOWER)) begin
      read_pointer = lower_read_pointer[lower_pair];
      read_address = 8'(CORRECTION_BASE) + 8'({lower_pair, 4'd0}) + 8'(read_pointer.address);
    end else if (read_feeder == 2'(UPPER)) begin
      read_pointer = upper_read_pointer[upper_pair];
      read_address = 8'(CORRECTION_BASE) + 8'({upper_pair, 4'd0}) + 8'(read_pointer.address);
    end else begin
      read_pointer = fine_read_pointer[fine_pair];
      read_address = (fine_pair ? 8'(FINE_ADDRESSES) : 8'd0) + 8'(read_pointer.address);
    end
  end

  // Macro requests of the next cycle
  // A writer's next macro is its pointer after this cycle's write. A reader
  // granted next was not granted now, so its pointer stays.
  logic [2:0] next_fine_macro;
  logic [2:0] next_correction_macro;
  logic [2:0] next_read_macro;
  logic [4:0] next_access;

  function automatic logic [2:0] macro_after(input logic [2:0] macro, input logic step);
    if (!step) begin
      return macro;
    end
    return macro == 3'd4 ? 3'd0 : macro + 3'd1;
  endfunction

  assign next_fine_pair        = fine_complete ? result_pair : fine_pending_pair;
  assign next_correction_pair  = correction_complete ? result_pair : correction_pending_pair;
  assign next_fine_macro       = macro_after(fine_write_pointer[next_fine_pair].macro,
                                             fine_write_grant && fine_pending_pair == next_fine_pair);
  assign next_correction_macro = macro_after(correction_write_pointer[next_correction_pair].macro,
                                             correction_write_grant
                                             && correction_pending_pair == next_correction_pair);

  always_comb begin
    if (next_read_feeder == 2'(LOWER)) begin
      next_read_macro = lower_read_pointer[lower_pair].macro;
    end else if (next_read_feeder == 2'(UPPER)) begin
      next_read_macro = upper_read_pointer[upper_pair].macro;
    end else begin
      next_read_macro = fine_read_pointer[fine_pair].macro;
    end
    next_access = '0;
    if (next_fine_pending) begin
      next_access[next_fine_macro] = 1'b1;
    end else if (next_correction_pending) begin
      next_access[next_correction_macro] = 1'b1;
    end else if (next_read_any) begin
      next_access[next_read_macro] = 1'b1;
    end
    if (core_reset) begin
      next_access = '0;
    end
  end

  logic [4:0]       macro_enable;
  logic [4:0]       macro_write;
  logic [7:0]       macro_address;
  logic [119:0]      macro_write_data;
  logic [4:0][119:0] macro_read_data;
  pointer_t         write_pointer;

  always_comb begin
    macro_enable     = '0;
    macro_write      = '0;
    macro_address    = '0;
    macro_write_data = '0;
    write_pointer    = '0;
    if (fine_write_grant) begin
      write_pointer    = fine_write_pointer[fine_pending_pair];
      macro_address    = (fine_pending_pair ? 8'(FINE_ADDRESSES) : 8'd0) + 8'(write_pointer.address);
      macro_write_data = fine_pending_data;
    end else if (correction_write_grant) begin
      write_pointer    = correction_write_pointer[correction_pending_pair];
      macro_address    = 8'(CORRECTION_BASE) + 8'({correction_pending_pair, 4'd0}) + 8'(write_pointer.address);
      macro_write_data = {16'd0, correction_pending_data};
    end else if (read_any) begin
      macro_address = read_address;
    end
    if (fine_write_grant || correction_write_grant) begin
      macro_enable[write_pointer.macro] = 1'b1;
      macro_write[write_pointer.macro]  = 1'b1;
    end else if (read_any) begin
      macro_enable[read_pointer.macro] = 1'b1;
    end
  end

  hnr_sram_256x128 u_bank_0 (
    .clk                (branch_clock),
    .scan_en            (scan_en),
    .reset              (core_reset),
    .access_enable_next (next_access[0]),
    .enable             (macro_enable[0]),
    .write              (macro_write[0]),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .read_data          (macro_read_data[0])
  );

  hnr_sram_256x128 u_bank_1 (
    .clk                (branch_clock),
    .scan_en            (scan_en),
    .reset              (core_reset),
    .access_enable_next (next_access[1]),
    .enable             (macro_enable[1]),
    .write              (macro_write[1]),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .read_data          (macro_read_data[1])
  );

  hnr_sram_256x128 u_bank_2 (
    .clk                (branch_clock),
    .scan_en            (scan_en),
    .reset              (core_reset),
    .access_enable_next (next_access[2]),
    .enable             (macro_enable[2]),
    .write              (macro_write[2]),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .read_data          (macro_read_data[2])
  );

  hnr_sram_256x128 u_bank_3 (
    .clk                (branch_clock),
    .scan_en            (scan_en),
    .reset              (core_reset),
    .access_enable_next (next_access[3]),
    .enable             (macro_enable[3]),
    .write              (macro_write[3]),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .read_data          (macro_read_data[3])
  );

  hnr_sram_256x128 u_bank_4 (
    .clk                (branch_clock),
    .scan_en            (scan_en),
    .reset              (core_reset),
    .access_enable_next (next_access[4]),
    .enable             (macro_enable[4]),
    .write              (macro_write[4]),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .read_data          (macro_read_data[4])
  );

  // The next values leave out frame_clear, which comes from afar. No result
  // arrives or is pending while the frame clears outside a reset, and a
  // reset clears the read grant and the macro requests.
  assign next_fine_pending       = fine_complete || (fine_pending && !fine_write_grant);
  assign next_correction_pending = correction_complete || (correction_pending && !correction_write_grant);

  always_ff @(posedge branch_clock) begin
    if (frame_clear) begin
      fine_pending       <= 1'b0;
      correction_pending <= 1'b0;
    end else begin
      fine_pending       <= next_fine_pending;
      correction_pending <= next_correction_pending;
    end
  end

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      fine_count       <= '0;
      correction_count <= '0;
    end else begin
      if (fine_take) begin
        fine_count <= fine_complete ? 4'd0 : fine_count + 4'd1;
      end
      if (correction_take) begin
        correction_count <= correction_complete ? 3'd0 : correction_count + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [3:1]  return_valid;
  logic [3:1]  return_enable;
  logic [1:0]  return_feeder [4];
  logic [1:0]  return_entry [4];
  logic [2:0]  return_macro [4];
  logic [119:0] return_word;
  logic [1:0]  read_tail;

  always_ff @(posedge branch_clock) begin
    if (core_reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], read_any};
    end
  end

  // Each stage loads on the valid of the stage before, the first on the
  // registered grant
  assign return_enable    = {return_valid[2:1], read_any} | {3{core_reset}};
  assign return_feeder[0] = read_feeder;
  assign return_entry[0]  = read_tail;
  assign return_macro[0]  = read_pointer.macro;

  for (genvar stage = 1; stage <= 3; stage++) begin : g_return
    logic       gated_clk;
    logic [1:0] feeder;
    logic [1:0] entry;
    logic [2:0] macro;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (return_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      feeder <= return_feeder[stage - 1];
      entry  <= return_entry[stage - 1];
      macro  <= return_macro[stage - 1];
    end

    assign return_feeder[stage] = feeder;
    assign return_entry[stage]  = entry;
    assign return_macro[stage]  = macro;
  end

  // Indices past the last feeder or macro read zero
  always_comb begin
    read_tail = '0;
    for (int feeder = 0; feeder < FEEDERS; feeder++) begin
      if (read_feeder == 2'(feeder)) begin
        read_tail = alloc_tail[feeder];
      end
    end
    return_word = '0;
    for (int macro = 0; macro < 5; macro++) begin
      if (return_macro[3] == 3'(macro)) begin
        return_word = macro_read_data[macro];
      end
    end
  end

  // ==========================================================================
  // Feeder entries
  // ==========================================================================

  logic [FEEDERS-1:0][DEPTH-1:0] entry_valid;
  logic [119:0] fine_entry [DEPTH];
  logic [103:0] upper_entry [DEPTH];
  logic [103:0] lower_entry [DEPTH];

  for (genvar feeder = 0; feeder < FEEDERS; feeder++) begin : g_feeder
    logic [DEPTH-1:0] enable;
    logic [1:0]       count;
    logic [1:0]       allocs;
    logic [1:0]       pops;
    logic [1:0]       tail;
    logic [1:0]       head;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic         gated_clk;
      logic [119:0] word;

      always_ff @(posedge branch_clock) begin
        enable[entry] <= (return_valid[2] && return_feeder[2] == 2'(feeder)
                          && return_entry[2] == 2'(entry)) | core_reset;
      end

      hnr_clock_gate u_gate (
        .clk       (branch_clock),
        .enable    (enable[entry]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= return_word;
      end

      if (feeder == FINE) begin : g_fine
        assign fine_entry[entry] = word;
      end else if (feeder == UPPER) begin : g_upper
        assign upper_entry[entry] = word[103:0];
      end else begin : g_lower
        assign lower_entry[entry] = word[103:0];
      end
    end

    // Allocations and pops are counted apart, so that the late pop only
    // enables registers
    assign count = allocs - pops;

    // The lower gate also opens on steps that read nothing
    always_ff @(posedge reader_clock[feeder]) begin
      if (frame_clear) begin
        allocs <= '0;
        tail   <= '0;
      end else if (read_grant[feeder] || feeder != LOWER) begin
        allocs <= allocs + 2'd1;
        tail   <= tail == 2'(DEPTH - 1) ? 2'd0 : tail + 2'd1;
      end
    end

    always_ff @(posedge frame_clock) begin
      if (frame_clear) begin
        pops <= '0;
        head <= '0;
      end else if (pop[feeder]) begin
        pops <= pops + 2'd1;
        head <= head == 2'(DEPTH - 1) ? 2'd0 : head + 2'd1;
      end
    end

    assign alloc_count[feeder]      = count;
    assign next_alloc_count[feeder] = allocs + 2'(read_grant[feeder]) - pops - 2'(pop[feeder]);
    assign alloc_tail[feeder]  = tail;
    assign fifo_head[feeder]   = head;
  end

  always_ff @(posedge branch_clock) begin
    for (int feeder = 0; feeder < FEEDERS; feeder++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (frame_clear) begin
          entry_valid[feeder][entry] <= 1'b0;
        end else if (return_valid[3] && return_feeder[3] == 2'(feeder)
                     && return_entry[3] == 2'(entry)) begin
          entry_valid[feeder][entry] <= 1'b1;
        end else if (pop[feeder] && fifo_head[feeder] == 2'(entry)) begin
          entry_valid[feeder][entry] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Merge slot
  // ==========================================================================

  // Output column c of plane q = c / 2 needs corrections q / 2 and
  // (q + 1) / 2 of its own plane, which are interleaved samples 2 (c / 4) + c[0]
  // and two further on. The second lies in the next word for c mod 16 of 14
  // or 15.
  logic [3:0]  fine_position;
  logic [1:0]  upper_next;
  logic [1:0]  lower_next;
  logic        second_apart;
  logic        second_next_word;
  logic        correction_pop;
  logic [119:0] fine_word;
  logic [103:0] upper_word;
  logic [103:0] upper_following;
  logic [103:0] lower_word;
  logic [103:0] lower_following;
  logic [11:0] fine_sample;
  logic [12:0] upper_first;
  logic [12:0] upper_second;
  logic [12:0] lower_first;
  logic [12:0] lower_second;

  assign upper_next       = fifo_head[UPPER] == 2'(DEPTH - 1) ? 2'd0 : fifo_head[UPPER] + 2'd1;
  assign lower_next       = fifo_head[LOWER] == 2'(DEPTH - 1) ? 2'd0 : fifo_head[LOWER] + 2'd1;
  assign second_apart     = release_column[1] && !release_right;
  assign second_next_word = second_apart && release_column[3:2] == 2'd3;
  assign correction_pop   = release_column == 4'd15 || release_row_end;

  // Words at the heads and after them. An index past the last entry reads
  // an empty word.
  always_comb begin
    fine_word       = '0;
    upper_word      = '0;
    upper_following = '0;
    lower_word      = '0;
    lower_following = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fifo_head[FINE] == 2'(entry)) begin
        fine_word = fine_entry[entry];
      end
      if (fifo_head[UPPER] == 2'(entry)) begin
        upper_word = upper_entry[entry];
      end
      if (fifo_head[LOWER] == 2'(entry)) begin
        lower_word = lower_entry[entry];
      end
      if (upper_next == 2'(entry)) begin
        upper_following = upper_entry[entry];
      end
      if (lower_next == 2'(entry)) begin
        lower_following = lower_entry[entry];
      end
    end
  end

  // Readiness of the next release
  // The release in the slot stage pops its words only at the end of the
  // cycle, so the choice looks at the heads as they will be after that pop.
  logic [FEEDERS-1:0][1:0] head_after;
  logic [1:0]              upper_after_next;
  logic [1:0]              lower_after_next;
  logic                    cursor_next_word;
  logic [FEEDERS-1:0]      after_valid;
  logic                    upper_after_next_valid;
  logic                    lower_after_next_valid;
  logic                    upper_after_ready;
  logic                    lower_after_ready;

  for (genvar feeder = 0; feeder < FEEDERS; feeder++) begin : g_head_after
    assign head_after[feeder] = !pop[feeder] ? fifo_head[feeder]
                              : fifo_head[feeder] == 2'(DEPTH - 1) ? 2'd0 : fifo_head[feeder] + 2'd1;
  end

  assign upper_after_next  = head_after[UPPER] == 2'(DEPTH - 1) ? 2'd0 : head_after[UPPER] + 2'd1;
  assign lower_after_next  = head_after[LOWER] == 2'(DEPTH - 1) ? 2'd0 : head_after[LOWER] + 2'd1;
  assign cursor_next_word  = cursor_column[1] && !cursor_right && cursor_column[3:2] == 2'd3;

  always_comb begin
    after_valid            = '0;
    upper_after_next_valid = 1'b0;
    lower_after_next_valid = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int feeder = 0; feeder < FEEDERS; feeder++) begin
        if (head_after[feeder] == 2'(entry)) begin
          after_valid[feeder] = entry_valid[feeder][entry];
        end
      end
      if (upper_after_next == 2'(entry)) begin
        upper_after_next_valid = entry_valid[UPPER][entry];
      end
      if (lower_after_next == 2'(entry)) begin
        lower_after_next_valid = entry_valid[LOWER][entry];
      end
    end
  end

  assign upper_after_ready = after_valid[UPPER] && (!cursor_next_word || upper_after_next_valid);
  assign lower_after_ready = after_valid[LOWER] && (!cursor_next_word || lower_after_next_valid);
  assign merge_ready       = after_valid[FINE] && upper_after_ready
                             && (!cursor_lower || lower_after_ready);

  assign pop[FINE]  = release_valid && (fine_position == 4'd9 || release_row_end);
  assign pop[UPPER] = release_valid && correction_pop;
  assign pop[LOWER] = release_valid && release_lower && correction_pop;

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      fine_position <= '0;
    end else if (release_valid) begin
      fine_position <= pop[FINE] ? 4'd0 : fine_position + 4'd1;
    end
  end

  always_comb begin
    fine_sample = '0;
    for (int position = 0; position < 10; position++) begin
      if (fine_position == 4'(position)) begin
        fine_sample = fine_word[position * 12 +: 12];
      end
    end
    upper_first  = upper_word[{release_column[3:2], release_column[0]} * 13 +: 13];
    lower_first  = lower_word[{release_column[3:2], release_column[0]} * 13 +: 13];
    if (!second_apart) begin
      upper_second = upper_first;
      lower_second = lower_first;
    end else if (release_column[3:2] == 2'd3) begin
      upper_second = upper_following[{2'd0, release_column[0]} * 13 +: 13];
      lower_second = lower_following[{2'd0, release_column[0]} * 13 +: 13];
    end else begin
      upper_second = upper_word[{release_column[3:2] + 2'd1, release_column[0]} * 13 +: 13];
      lower_second = lower_word[{release_column[3:2] + 2'd1, release_column[0]} * 13 +: 13];
    end
    if (!release_lower) begin
      lower_first  = upper_first;
      lower_second = upper_second;
    end
  end

  // Open in the cycle of the registered release
  logic merge_open;
  logic merge_gated_clk;

  always_ff @(posedge branch_clock) begin
    merge_open <= release_valid_next;
  end

  hnr_clock_gate u_merge_gate (
    .clk       (branch_clock),
    .enable    (merge_open | core_reset),
    .scan_en   (scan_en),
    .gated_clk (merge_gated_clk)
  );

  always_ff @(posedge merge_gated_clk) begin
    merge_fine         <= fine_sample;
    merge_upper_first  <= upper_first;
    merge_upper_second <= upper_second;
    merge_lower_first  <= lower_first;
    merge_lower_second <= lower_second;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks rest while scan_en is high, because every gated register
  // then loads on each edge.

  logic        upper_even [2];
  logic [19:0] correction_needed [2];

  // Words still to be read: the fine reader's next word, the start of an
  // upper row that will be read again, and the lower reader's next word
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      if (1'(pair) == upper_pair) begin
        upper_even[pair] = !upper_odd;
      end else if (pair == 0) begin
        upper_even[pair] = upper_odd;
      end else begin
        upper_even[pair] = !upper_odd;
      end
      correction_needed[pair] = upper_even[pair] ? upper_start[pair] : upper_read[pair];
      if (lower_read[pair] < correction_needed[pair]) begin
        correction_needed[pair] = lower_read[pair];
      end
    end
  end

  fine_pending_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    fine_complete |-> !fine_pending || fine_write_grant);

  correction_pending_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    correction_complete |-> !correction_pending || correction_write_grant);

  fine_ring_overwrite : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    fine_write_grant |-> fine_written[fine_pending_pair]
                         < fine_read[fine_pending_pair] + 20'(FINE_WORDS));

  correction_ring_overwrite : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    correction_write_grant |-> correction_written[correction_pending_pair]
                               < correction_needed[correction_pending_pair] + 20'(CORRECTION_WORDS));

  fine_read_after_write : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    read_grant[FINE] |-> fine_read[fine_pair] < fine_written[fine_pair]);

  upper_read_after_write : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    read_grant[UPPER] |-> upper_read[upper_pair] < correction_written[upper_pair]);

  lower_read_after_write : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    read_grant[LOWER] |-> lower_read[lower_pair] < correction_written[lower_pair]);

  // Words of the release in the slot stage
  logic [FEEDERS-1:0] head_valid;
  logic               upper_next_valid;
  logic               lower_next_valid;
  logic               upper_ready;
  logic               lower_ready;

  always_comb begin
    head_valid       = '0;
    upper_next_valid = 1'b0;
    lower_next_valid = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int feeder = 0; feeder < FEEDERS; feeder++) begin
        if (fifo_head[feeder] == 2'(entry)) begin
          head_valid[feeder] = entry_valid[feeder][entry];
        end
      end
      if (upper_next == 2'(entry)) begin
        upper_next_valid = entry_valid[UPPER][entry];
      end
      if (lower_next == 2'(entry)) begin
        lower_next_valid = entry_valid[LOWER][entry];
      end
    end
  end

  assign upper_ready = head_valid[UPPER] && (!second_next_word || upper_next_valid);
  assign lower_ready = head_valid[LOWER] && (!second_next_word || lower_next_valid);

  release_without_data : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    release_valid |-> head_valid[FINE] && upper_ready && (!release_lower || lower_ready));

  write_outside_frame : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (result_valid || fine_pending || correction_pending) |-> frame_enable);

  write_at_clear : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    frame_clear |-> !result_valid && !fine_pending && !correction_pending);

  // Every load of a writer or reader has its gate open
  fine_writer_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    fine_write_grant |-> fine_write_open[fine_pending_pair]);

  correction_writer_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    correction_write_grant |-> correction_write_open[correction_pending_pair]);

  lower_reader_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (lower_step || (running && !lower_odd)) |-> reader_open[LOWER]);

  fine_pair_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    read_grant[FINE] |-> fine_read_open[fine_pair]);

  upper_pair_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    read_grant[UPPER] |-> upper_read_open[upper_pair]);

  upper_start_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (read_grant[UPPER] && upper_odd && upper_remaining <= 10'd8) |-> upper_start_open[upper_pair]);

  lower_pair_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    lower_step |-> lower_read_open[lower_pair]);

  for (genvar feeder = 0; feeder < FEEDERS; feeder++) begin : g_check
    feeder_underflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      pop[feeder] |-> alloc_count[feeder] != '0);

    reader_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      read_grant[feeder] |-> reader_open[feeder]);

    entry_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      (return_valid[3] && return_feeder[3] == 2'(feeder)) |-> g_feeder[feeder].enable[return_entry[3]]);
  end

endmodule
