// ----------------------------------------------------------------------------
// hnr_search_rows.sv    Fine and coarse search row store
// ----------------------------------------------------------------------------

module hnr_search_rows (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        frame_clear,
  input  logic        running,
  input  logic        frame_enable_next,
  input  logic        cfg_valid,
  input  logic [10:0] width,

  // Engine slot
  input  logic        push_valid_next,
  input  logic        push_valid,
  input  logic        push_coarse,
  input  logic        push_plane,
  input  logic        push_pair,
  input  logic        push_edge,
  input  logic        push_first,
  input  logic [3:0]  push_position,
  input  logic        push_group_end,
  input  logic [11:0] push_live,
  input  logic        push_replay,
  input  logic [2:0]  push_top,
  input  logic        push_engine,
  input  logic        push_reduce,
  input  logic        push_last,
  output logic [1:0]  fine_ready,
  output logic [1:0]  coarse_ready,

  // Assembled column
  output logic        column_valid,
  output logic [3:0]  column_enable,
  output logic        column_engine_enable,
  output logic        column_reduce_valid,
  output logic        column_coarse,
  output logic        column_plane,
  output logic        column_pair,
  output logic        column_edge,
  output logic        column_first,
  output logic        column_engine,
  output logic        column_last,
  output logic [59:0] column_data,
  output logic [13:0] column_sum
);

  // Streams: 0 and 1 fine planes A and B, 2 and 3 coarse planes A and B
  localparam int STREAMS = 4;
  localparam int ENTRIES = 2;

  // Word L of the store sits in macro L mod 5 at address L div 5. Fine row
  // slot s of plane p starts at L = (4p + s) 52, coarse ones at
  // 832 + (4p + s) 26, so the four slots of one word index fall in four
  // different macros.
  function automatic int stream_base(input int stream, input int pair);
    int plane;
    plane = 2 * pair + stream % 2;
    if (stream < 2) begin
      return 208 * plane;
    end
    return 832 + 104 * plane;
  endfunction

  function automatic int slot_stride(input int stream);
    return stream < 2 ? 52 : 26;
  endfunction

  typedef struct packed {
    logic [2:0] macro;
    logic [7:0] address;
  } location_t;

  // ==========================================================================
  // Row geometry
  // ==========================================================================

  logic [9:0] fine_columns;
  logic [9:0] coarse_columns;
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
    fine_columns   <= width[10:1];
    coarse_columns <= 10'(width[10:2]);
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

  // The pop counts load only between the start of a frame and the end of its
  // drain, and clear with the frame. The rest of each stream's state loads
  // behind the stream's own gates.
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
  // Read generators
  // ==========================================================================

  logic [STREAMS-1:0] next_read_request;
  logic [STREAMS-1:0] next_write_request;
  logic [STREAMS-1:0] next_read_grant;
  logic [STREAMS-1:0] next_write_grant;
  logic [STREAMS-1:0] read_grant;
  logic [STREAMS-1:0] write_grant;
  logic [STREAMS-1:0] pop;
  logic [STREAMS-1:0] completion;
  logic [2:0]         next_write_macro [STREAMS];
  logic [STREAMS-1:0] fifo_head;
  logic [STREAMS-1:0] alloc_tail;

  logic [3:0][2:0]    request_macro [STREAMS];
  logic [3:0][7:0]    request_address [STREAMS];
  location_t          entry_write [STREAMS][ENTRIES];
  logic [4:0]         read_macros [STREAMS];

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    localparam int STRIDE = slot_stride(stream);

    // Offsets of slots 1 to 3 from slot 0, split into macro and address
    localparam logic [2:0] OFFSET_MACRO_1   = 3'((STRIDE * 1) % 5);
    localparam logic [2:0] OFFSET_MACRO_2   = 3'((STRIDE * 2) % 5);
    localparam logic [2:0] OFFSET_MACRO_3   = 3'((STRIDE * 3) % 5);
    localparam logic [7:0] OFFSET_ADDRESS_1 = 8'((STRIDE * 1) / 5);
    localparam logic [7:0] OFFSET_ADDRESS_2 = 8'((STRIDE * 2) / 5);
    localparam logic [7:0] OFFSET_ADDRESS_3 = 8'((STRIDE * 3) / 5);

    localparam logic [2:0] BASE_MACRO_0   = 3'(stream_base(stream, 0) % 5);
    localparam logic [7:0] BASE_ADDRESS_0 = 8'(stream_base(stream, 0) / 5);
    localparam logic [2:0] BASE_MACRO_1   = 3'(stream_base(stream, 1) % 5);
    localparam logic [7:0] BASE_ADDRESS_1 = 8'(stream_base(stream, 1) / 5);

    logic       pair;
    logic [1:0] row_slot;
    logic [2:0] group_macro;
    logic [7:0] group_address;
    logic [9:0] remaining;
    logic       last_group;
    logic [1:0] count;
    logic [1:0] allocs;
    logic [1:0] pops;
    logic       tail;
    logic       head;
    logic [1:0] writes_due;
    logic [1:0] writes_asked;
    logic [1:0] writes_done;
    logic       single_group;
    location_t [ENTRIES-1:0] write_location;

    assign single_group = (stream < 2 ? fine_columns : coarse_columns) <= 10'd10;

    logic [3:0][2:0] offset_macro;
    logic [3:0][7:0] offset_address;
    logic [3:0][2:0] slot_macro;
    logic [3:0][7:0] slot_address;

    assign offset_macro   = {OFFSET_MACRO_3, OFFSET_MACRO_2, OFFSET_MACRO_1, 3'd0};
    assign offset_address = {OFFSET_ADDRESS_3, OFFSET_ADDRESS_2, OFFSET_ADDRESS_1, 8'd0};
    assign last_group     = remaining <= 10'd10;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [3:0] sum;
      logic       carry;
      assign sum   = {1'b0, group_macro} + {1'b0, offset_macro[slot]};
      assign carry = sum >= 4'd5;
      assign slot_macro[slot]   = carry ? 3'(sum - 4'd5) : sum[2:0];
      assign slot_address[slot] = group_address + offset_address[slot] + 8'(carry);
    end

    // The four slots of a group, whatever their ages
    always_comb begin
      read_macros[stream] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        read_macros[stream][slot_macro[slot]] = 1'b1;
      end
    end

    // Age a holds plane row i - 4 + a, which lives in slot (i + a) mod 4
    for (genvar age = 0; age < 4; age++) begin : g_age
      logic [1:0] slot;
      assign slot = row_slot + 2'(age);
      assign request_macro[stream][age]   = slot_macro[slot];
      assign request_address[stream][age] = slot_address[slot];
    end

    // The read request of the next cycle, from the next counts. A coarse row
    // of one group (W up to 40) reads the group just used two pops later, so
    // its reads wait until the live samples are written back.
    // The next values are written as cases of the present counts, which keeps
    // adders off the path to the macro request registers. A grant or a write
    // can only meet a count below its limit.
    logic next_full;
    logic next_written_back;

    assign next_full         = !pop[stream] && (count == 2'(ENTRIES) || (count == 2'd1 && read_grant[stream]));
    assign next_written_back = !pop[stream] && (writes_due == '0 || (writes_due == 2'd1 && write_grant[stream]));

    // A stream is not read in two cycles in a row, so that the generator
    // holds the group of the next read before the grant is chosen
    assign next_read_request[stream] = running && !read_grant[stream] && !next_full
                                       && (next_written_back || !single_group);
    assign fifo_head[stream]         = head;
    assign alloc_tail[stream]        = tail;

    // Stream gate
    // The row position and the written count load only on a grant of the
    // stream or on frame_clear.
    logic stream_open;
    logic stream_clock;

    always_ff @(posedge branch_clock) begin
      stream_open <= next_read_grant[stream] | next_write_grant[stream];
    end

    hnr_clock_gate u_stream_gate (
      .clk       (branch_clock),
      .enable    (stream_open | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (stream_clock)
    );

    // Rows run through the plane pairs in raw row order: (0, i), (1, i), (0, i + 1)
    always_ff @(posedge stream_clock) begin
      if (frame_clear) begin
        pair     <= 1'b0;
        row_slot <= '0;
      end else if (read_grant[stream] && last_group) begin
        pair     <= !pair;
        row_slot <= row_slot + 2'(pair);
      end
    end

    // Group gate
    // The group position and the allocation count load on every read grant
    // of the stream and on frame_clear.
    logic group_open;
    logic group_clock;

    always_ff @(posedge branch_clock) begin
      group_open <= next_read_grant[stream];
    end

    hnr_clock_gate u_group_gate (
      .clk       (branch_clock),
      .enable    (group_open | frame_clear),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (frame_clear) begin
        group_macro   <= BASE_MACRO_0;
        group_address <= BASE_ADDRESS_0;
        remaining     <= stream < 2 ? fine_columns : coarse_columns;
      end else if (last_group) begin
        group_macro   <= pair ? BASE_MACRO_0 : BASE_MACRO_1;
        group_address <= pair ? BASE_ADDRESS_0 : BASE_ADDRESS_1;
        remaining     <= stream < 2 ? fine_columns : coarse_columns;
      end else begin
        group_macro   <= group_macro == 3'd4 ? 3'd0 : group_macro + 3'd1;
        group_address <= group_address + 8'(group_macro == 3'd4);
        remaining     <= remaining - 10'd10;
      end
    end

    // Entry bookkeeping. Allocations and pops are counted apart, so that the
    // late pop only enables a register.
    assign count = allocs - pops;
    assign tail  = allocs[0];
    assign head  = pops[0];

    always_ff @(posedge group_clock) begin
      if (frame_clear) begin
        allocs <= '0;
      end else begin
        allocs <= allocs + 2'd1;
      end
    end

    always_ff @(posedge frame_clock) begin
      if (frame_clear) begin
        pops <= '0;
      end else if (pop[stream]) begin
        pops <= pops + 2'd1;
      end
    end

    assign writes_due = writes_asked - writes_done;

    always_ff @(posedge frame_clock) begin
      if (frame_clear) begin
        writes_asked <= '0;
      end else if (pop[stream]) begin
        writes_asked <= writes_asked + 2'd1;
      end
    end

    always_ff @(posedge stream_clock) begin
      if (frame_clear) begin
        writes_done <= '0;
      end else if (write_grant[stream]) begin
        writes_done <= writes_done + 2'd1;
      end
    end

    // The live row of the group goes back into the slot of age 0. The tail
    // is taken a cycle ahead, which is safe because a stream is never
    // granted reads in two cycles in a row.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_location
      logic location_open;
      logic location_clock;

      always_ff @(posedge branch_clock) begin
        location_open <= next_read_grant[stream] && tail == 1'(entry);
      end

      hnr_clock_gate u_gate (
        .clk       (branch_clock),
        .enable    (location_open | core_reset),
        .scan_en   (scan_en),
        .gated_clk (location_clock)
      );

      always_ff @(posedge location_clock) begin
        write_location[entry] <= '{macro: request_macro[stream][0],
                                   address: request_address[stream][0]};
      end

      assign entry_write[stream][entry] = write_location[entry];
    end

    group_underflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      pop[stream] |-> count != '0);

    read_into_full : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      read_grant[stream] |-> count != 2'(ENTRIES));

    write_not_due : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      write_grant[stream] |-> writes_due != '0);

    stream_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      (read_grant[stream] || write_grant[stream]) |-> stream_open);

    group_held : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      read_grant[stream] |-> group_open);
  end

  // ==========================================================================
  // Macro arbitration
  // ==========================================================================

  // One operation per cycle keeps every macro at one access per cycle. Reads
  // go ahead of new writes because a group is needed within a few pushes.
  // A write that has waited a cycle goes first, because the last group of a
  // row can be a single column and fill the buffer again two cycles later.
  // The grant is chosen a cycle ahead from the next values of the requests
  // and held in registers, so that each macro wrapper gates its request
  // registers on its own registered request.
  logic               next_write_any;
  logic [1:0]         next_write_stream;
  logic               next_read_any;
  logic [1:0]         next_read_stream;
  logic [STREAMS-1:0] next_write_waited;
  logic               next_write_urgent;

  assign next_write_urgent = |(next_write_request & next_write_waited);

  always_comb begin
    next_read_any = |next_read_request && !next_write_urgent;
    if (next_read_request[0]) begin
      next_read_stream = 2'd0;
    end else if (next_read_request[1]) begin
      next_read_stream = 2'd1;
    end else if (next_read_request[2]) begin
      next_read_stream = 2'd2;
    end else begin
      next_read_stream = 2'd3;
    end
    next_write_any    = |next_write_request && !next_read_any;
    next_write_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (next_write_request[stream] && (next_write_waited[stream] || !next_write_urgent)) begin
        next_write_stream = 2'(stream);
      end
    end
    next_write_grant = '0;
    next_read_grant  = '0;
    if (next_read_any) begin
      next_read_grant[next_read_stream] = 1'b1;
    end else if (next_write_any) begin
      next_write_grant[next_write_stream] = 1'b1;
    end
  end

  logic       write_any;
  logic [1:0] write_stream;
  logic       read_any;
  logic [1:0] read_stream;

  always_ff @(posedge branch_clock) begin
    if (core_reset) begin
      read_any     <= 1'b0;
      read_stream  <= '0;
      read_grant   <= '0;
      write_any    <= 1'b0;
      write_stream <= '0;
      write_grant  <= '0;
    end else begin
      read_any     <= next_read_any;
      read_stream  <= next_read_stream;
      read_grant   <= next_read_grant;
      write_any    <= next_write_any;
      write_stream <= next_write_stream;
      write_grant  <= next_write_grant;
    end
  end

  // Macro requests of the next cycle
  logic [4:0] next_access;

  always_comb begin
    next_access = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (next_read_grant[stream]) begin
        next_access = next_access | read_macros[stream];
      end
      if (next_write_grant[stream]) begin
        next_access[next_write_macro[stream]] = 1'b1;
      end
    end
    if (core_reset) begin
      next_access = '0;
    end
  end

  // ==========================================================================
  // Write buffers
  // ==========================================================================

  logic [STREAMS-1:0]        pending_valid;
  logic [119:0]              pending_data [STREAMS];
  location_t                 pending_location [STREAMS];

  // A write waits a cycle when it is pending and not granted
  assign next_write_waited = pending_valid & ~write_grant;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [4:0]        macro_enable;
  logic [4:0]        macro_write;
  logic [4:0][7:0]   macro_address;
  logic [119:0]      macro_write_data;
  logic [4:0][119:0] macro_read_data;

  always_comb begin
    macro_enable     = '0;
    macro_write      = '0;
    macro_address    = '0;
    macro_write_data = pending_data[write_stream];
    if (read_any) begin
      for (int age = 0; age < 4; age++) begin
        macro_enable[request_macro[read_stream][age]]  = 1'b1;
        macro_address[request_macro[read_stream][age]] = request_address[read_stream][age];
      end
    end else if (write_any) begin
      macro_enable[pending_location[write_stream].macro]  = 1'b1;
      macro_write[pending_location[write_stream].macro]   = 1'b1;
      macro_address[pending_location[write_stream].macro] = pending_location[write_stream].address;
    end
  end

  hnr_sram_256x128 u_bank_0 (
    .clk                (branch_clock),
    .scan_en            (scan_en),
    .reset              (core_reset),
    .access_enable_next (next_access[0]),
    .enable             (macro_enable[0]),
    .write              (macro_write[0]),
    .address            (macro_address[0]),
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
    .address            (macro_address[1]),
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
    .address            (macro_address[2]),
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
    .address            (macro_address[3]),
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
    .address            (macro_address[4]),
    .write_data         (macro_write_data),
    .read_data          (macro_read_data[4])
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  // The read data is held from the third cycle after the request
  logic [3:1]             return_valid;
  logic [1:0]             return_stream [4];
  logic                   return_entry [4];
  logic [3:0][2:0]        return_macro [4];
  logic [STREAMS-1:0][ENTRIES-1:0] entry_enable;
  logic [STREAMS-1:0][ENTRIES-1:0] entry_valid;

  always_ff @(posedge branch_clock) begin
    if (core_reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], read_any};
    end
  end

  // Each stage loads on the valid of the stage before, the first on the
  // registered grant
  logic [3:1] return_enable;

  assign return_enable    = {return_valid[2:1], read_any} | {3{core_reset}};
  assign return_stream[0] = read_stream;
  assign return_entry[0]  = alloc_tail[read_stream];
  assign return_macro[0]  = request_macro[read_stream];

  for (genvar stage = 1; stage <= 3; stage++) begin : g_return
    logic            gated_clk;
    logic [1:0]      stream;
    logic            entry;
    logic [3:0][2:0] macro;

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (return_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stream <= return_stream[stage - 1];
      entry  <= return_entry[stage - 1];
      macro  <= return_macro[stage - 1];
    end

    assign return_stream[stage] = stream;
    assign return_entry[stage]  = entry;
    assign return_macro[stage]  = macro;
  end

  logic [3:0][119:0] entry_words [STREAMS][ENTRIES];
  logic [3:0][119:0] return_words;

  // Returned words by age. A macro index past the last macro reads zero.
  always_comb begin
    return_words = '0;
    for (int age = 0; age < 4; age++) begin
      for (int macro = 0; macro < 5; macro++) begin
        if (return_macro[3][age] == 3'(macro)) begin
          return_words[age] = macro_read_data[macro];
        end
      end
    end
  end

  // One gate per entry, opened in the cycle that returns its read group
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_entry_gate
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic              gated_clk;
      logic [3:0][119:0] words;

      always_ff @(posedge branch_clock) begin
        entry_enable[stream][entry] <= (return_valid[2] && return_stream[2] == 2'(stream)
                                        && return_entry[2] == 1'(entry)) | core_reset;
      end

      hnr_clock_gate u_gate (
        .clk       (branch_clock),
        .enable    (entry_enable[stream][entry]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        words <= return_words;
      end

      assign entry_words[stream][entry] = words;
    end
  end

  always_ff @(posedge branch_clock) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (frame_clear) begin
          entry_valid[stream][entry] <= 1'b0;
        end else if (return_valid[3] && return_stream[3] == 2'(stream)
                     && return_entry[3] == 1'(entry)) begin
          entry_valid[stream][entry] <= 1'b1;
        end else if (pop[stream] && fifo_head[stream] == 1'(entry)) begin
          entry_valid[stream][entry] <= 1'b0;
        end
      end
    end
  end

  // The slot choice is a cycle ahead of the pop of the slot before, so it
  // looks past a group that is being popped
  logic [STREAMS-1:0] next_head;

  assign next_head    = fifo_head ^ pop;
  assign fine_ready   = {entry_valid[1][next_head[1]], entry_valid[0][next_head[0]]};
  assign coarse_ready = {entry_valid[3][next_head[3]], entry_valid[2][next_head[2]]};

  // ==========================================================================
  // Slot: sample selection
  // ==========================================================================

  logic [1:0]       push_stream;
  logic [3:0][119:0] push_words;
  logic [3:0][11:0] push_samples;
  location_t        push_location;

  assign push_stream = {push_coarse, push_plane};

  always_comb begin
    pop = '0;
    if (push_valid && !push_edge && push_group_end) begin
      pop[push_stream] = 1'b1;
    end
  end

  // Ages above the top of the plane
  logic [3:0] push_above;

  always_comb begin
    for (int age = 0; age < 4; age++) begin
      push_above[age] = 3'(age) < 3'd4 - push_top;
    end
  end

  assign push_words    = entry_words[push_stream][fifo_head[push_stream]];
  assign push_location = entry_write[push_stream][fifo_head[push_stream]];

  // A position past the tenth sample of a word reads zero
  always_comb begin
    push_samples = '0;
    for (int age = 0; age < 4; age++) begin
      for (int position = 0; position < 10; position++) begin
        if (push_position == 4'(position)) begin
          push_samples[age] = push_words[age][position * 12 +: 12];
        end
      end
    end
  end

  // Stage 1 registers
  logic             select_valid;
  logic             select_gated_clk;
  logic [1:0]       select_stream;
  logic             select_pair;
  logic             select_edge;
  logic             select_first;
  logic [3:0]       select_position;
  logic             select_group_end;
  logic [11:0]      select_live;
  logic             select_replay;
  logic             select_top_row;
  logic [3:0]       select_above;
  logic [1:0]       select_row_zero;
  logic             select_engine;
  logic             select_reduce;
  logic             select_last;
  logic [3:0][11:0] select_samples;
  location_t        select_location;

  always_ff @(posedge branch_clock) begin
    if (core_reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= push_valid;
    end
  end

  // Open in the cycle of the registered push
  logic select_open;

  always_ff @(posedge branch_clock) begin
    select_open <= push_valid_next;
  end

  hnr_clock_gate u_select_gate (
    .clk       (branch_clock),
    .enable    (select_open | core_reset),
    .scan_en   (scan_en),
    .gated_clk (select_gated_clk)
  );

  always_ff @(posedge select_gated_clk) begin
    select_stream    <= push_stream;
    select_pair      <= push_pair;
    select_edge      <= push_edge;
    select_first     <= push_first;
    select_position  <= push_position;
    select_group_end <= push_group_end;
    select_live      <= push_live;
    select_replay    <= push_replay;
    select_top_row   <= push_top == 3'd0;
    select_above     <= push_above;
    select_row_zero  <= 2'(3'd4 - push_top);
    select_engine    <= push_engine;
    select_reduce    <= push_reduce;
    select_last      <= push_last;
    select_samples   <= push_samples;
    select_location  <= push_location;
  end

  // ==========================================================================
  // Slot: column assembly
  // ==========================================================================

  // Rows above the top of the plane take row 0, which is age 4 - i, or the
  // live sample itself in row 0. A replayed row below the bottom repeats the
  // row above it.
  logic [11:0]      live_sample;
  logic [4:0][11:0] assembled;
  logic [13:0]      middle_sum;

  always_comb begin
    if (!select_replay) begin
      live_sample = select_live;
    end else if (select_top_row) begin
      live_sample = '0;
    end else begin
      live_sample = select_samples[3];
    end
    assembled[4] = live_sample;
    for (int age = 0; age < 4; age++) begin
      if (select_top_row) begin
        assembled[age] = live_sample;
      end else if (select_above[age]) begin
        assembled[age] = select_samples[select_row_zero];
      end else begin
        assembled[age] = select_samples[age];
      end
    end
    middle_sum = 14'(assembled[1]) + 14'(assembled[2]) + 14'(assembled[3]);
  end

  always_ff @(posedge branch_clock) begin
    if (core_reset) begin
      column_valid         <= 1'b0;
      column_enable        <= '1;
      column_engine_enable <= 1'b1;
      column_reduce_valid  <= 1'b0;
    end else begin
      column_reduce_valid  <= select_valid && select_reduce;
      column_valid         <= select_valid;
      column_engine_enable <= select_valid && select_engine;
      for (int stream = 0; stream < STREAMS; stream++) begin
        column_enable[stream] <= select_valid && select_stream == 2'(stream);
      end
    end
  end

  logic column_gated_clk;

  hnr_clock_gate u_column_gate (
    .clk       (branch_clock),
    .enable    (select_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (column_gated_clk)
  );

  always_ff @(posedge column_gated_clk) begin
    column_coarse <= select_stream[1];
    column_plane  <= select_stream[0];
    column_pair   <= select_pair;
    column_edge   <= select_edge;
    column_first  <= select_first;
    column_engine <= select_engine;
    column_last   <= select_last;
    column_data   <= assembled;
    column_sum    <= middle_sum;
  end

  // ==========================================================================
  // Live row write-back
  // ==========================================================================

  // Collect and word gates, opened from the push
  logic [STREAMS-1:0]      select_enable;
  logic [STREAMS-1:0][9:0] collect_enable;
  logic                    push_collect;

  assign push_collect = push_valid && !push_edge;

  always_ff @(posedge branch_clock) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      select_enable[stream] <= (push_collect && push_group_end && push_stream == 2'(stream)) | core_reset;
      for (int position = 0; position < 10; position++) begin
        collect_enable[stream][position] <= (push_collect && push_stream == 2'(stream)
                                             && push_position == 4'(position)) | core_reset;
      end
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_collect
    logic             gated_clk;
    logic [9:0][11:0] collect;
    logic [9:0][11:0] word;
    location_t        location;

    for (genvar position = 0; position < 10; position++) begin : g_position
      logic sample_clock;

      hnr_clock_gate u_gate (
        .clk       (branch_clock),
        .enable    (collect_enable[stream][position]),
        .scan_en   (scan_en),
        .gated_clk (sample_clock)
      );

      always_ff @(posedge sample_clock) begin
        collect[position] <= live_sample;
      end
    end

    hnr_clock_gate u_gate (
      .clk       (branch_clock),
      .enable    (select_enable[stream]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word                  <= collect;
      word[select_position] <= live_sample;
      location              <= select_location;
    end

    assign pending_data[stream]     = word;
    assign pending_location[stream] = location;
  end

  // A word completes in the select stage and is written from the buffer.
  // The write requests of the next cycle leave out frame_clear, which comes
  // from afar. No word is pending or completes while the frame clears
  // outside a reset, and a reset clears the grant registers.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      completion[stream]         = select_valid && !select_edge && select_group_end
                                   && select_stream == 2'(stream);
      next_write_request[stream] = completion[stream] || (pending_valid[stream] && !write_grant[stream]);
      next_write_macro[stream]   = completion[stream] ? select_location.macro : pending_location[stream].macro;
    end
  end

  always_ff @(posedge branch_clock) begin
    if (frame_clear) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= next_write_request;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks rest while scan_en is high, because every gated register
  // then loads on each edge.

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_check
    write_buffer_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      completion[stream] |-> !pending_valid[stream] || write_grant[stream]);

    write_without_word : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      write_grant[stream] |-> pending_valid[stream]);

    write_at_clear : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      frame_clear |-> !pending_valid[stream] && !completion[stream]);

    group_missing : assert property (@(posedge clk) disable iff (core_reset || scan_en)
      (push_valid && !push_edge && push_stream == 2'(stream)) |-> entry_valid[stream][fifo_head[stream]]);
  end

  // A group is never read while the live samples of a word it covers are
  // still on their way back to the store
  logic read_stale;

  always_comb begin
    read_stale = 1'b0;
    for (int age = 0; age < 4; age++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (pending_valid[stream] && pending_location[stream].macro == request_macro[read_stream][age]
            && pending_location[stream].address == request_address[read_stream][age]) begin
          read_stale = 1'b1;
        end
      end
      if (select_valid && !select_edge && select_group_end
          && select_location.macro == request_macro[read_stream][age]
          && select_location.address == request_address[read_stream][age]) begin
        read_stale = 1'b1;
      end
    end
  end

  read_after_write : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    read_any |-> !read_stale);

  write_outside_frame : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    |pending_valid |-> frame_enable);

  one_bank_access : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
    !(write_any && read_any));

  for (genvar age = 1; age < 4; age++) begin : g_distinct
    for (genvar other = 0; other < age; other++) begin : g_other
      distinct_banks : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        read_any |-> request_macro[read_stream][age] != request_macro[read_stream][other]);
    end
  end

endmodule
