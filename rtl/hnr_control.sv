// ----------------------------------------------------------------------------
// hnr_control.sv    Frame, row and engine slot sequencing
// ----------------------------------------------------------------------------

module hnr_control
  import hnr_pkg::*;
#(
  parameter int SEARCH_W = 3,
  parameter int LAG      = 64
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        port_reset,
  input  logic        core_reset,
  input  logic        cfg_valid,
  input  logic [10:0] width,

  // Input items
  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic        pix_first,
  input  logic        pix_row_end,
  input  logic        pix_end,
  output logic        pix_take,
  output logic        frame_done,

  // Output credits
  input  logic        credit_ok,
  output logic        credit_take,
  input  logic        frame_drained,

  // Reduced samples
  input  logic        reduce_valid,
  input  logic        reduce_context,
  input  logic        reduce_last,
  input  logic [11:0] reduce_sample,

  // Store readiness
  input  logic [1:0]  fine_ready,
  input  logic [1:0]  coarse_ready,
  input  logic        merge_ready,

  // Frame state
  output logic        frame_clear,
  output logic        running,
  output logic        frame_enable_next,

  // Slot choice, a cycle ahead of the slot
  output logic        push_valid_next,
  output logic        release_valid_next,
  output logic [3:0]  cursor_column,
  output logic        cursor_right,
  output logic        cursor_lower,

  // Engine slot
  output logic        push_valid,
  output logic        push_coarse,
  output logic        push_plane,
  output logic        push_pair,
  output logic        push_edge,
  output logic        push_first,
  output logic [3:0]  push_position,
  output logic        push_group_end,
  output logic [11:0] push_live,
  output logic        push_replay,
  output logic [2:0]  push_top,
  output logic        push_engine,
  output logic        push_reduce,
  output logic        push_last,

  // Merge slot
  output logic        release_valid,
  output logic [3:0]  release_column,
  output logic        release_right,
  output logic        release_row_end,
  output logic        release_lower,
  output logic        release_sof,
  output logic        release_eol,
  output logic        release_last
);

  localparam int HALF        = window_half(SEARCH_W);
  localparam int EDGES       = 2 * HALF;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_ROOM  = QUEUE_DEPTH - SLOT_TO_REDUCE - REDUCE_LATENCY;
  localparam int DRAIN       = 48;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN,
    FINISH
  } state_t;

  // ==========================================================================
  // Frame geometry
  // ==========================================================================

  logic [10:0] width_last;
  logic [10:0] width_right;
  logic [10:0] width_before_right;
  logic [8:0]  coarse_last;
  logic [13:0] release_delay_start;
  logic        geometry_enable;
  logic        geometry_clock;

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
    width_last          <= width - 11'd1;
    width_right         <= width - 11'd2;
    width_before_right  <= width - 11'd3;
    coarse_last         <= width[10:2] - 9'd1;
    release_delay_start <= 14'({width, 3'd0}) + 14'({width, 2'd0}) + 14'({width, 1'd0}) + 14'(LAG);
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  state_t      state;
  logic [1:0]  settle_count;
  logic [5:0]  drain_count;
  logic        drained_seen;
  logic        frame_finished;

  logic        ended;
  logic [14:0] frame_rows;
  logic [13:0] plane_rows;
  logic [12:0] coarse_rows;

  logic run_flag;
  logic clear_flag;
  logic frame_start;
  logic drain_over;
  logic frame_enable;
  logic frame_clock;

  // Per-frame state of every unit clears in the last settle cycle
  assign running     = run_flag;
  assign frame_clear = core_reset | clear_flag;
  assign frame_start = pix_valid & pix_first;
  assign drain_over  = drained_seen && drain_count == 6'(DRAIN);

  // The settle count and the run flag take their next values from a
  // decode of the state in which every value is defined, so that synthesis
  // leaves no free value behind the state case.
  logic [1:0] settle_next;
  logic       run_next;

  always_comb begin
    settle_next = settle_count;
    run_next    = run_flag;
    if (state == IDLE) begin
      settle_next = '0;
    end
    if (state == SETTLE) begin
      settle_next = settle_count + 2'd1;
      if (settle_count == 2'd3) begin
        run_next = 1'b1;
      end
    end
    if (state == RUN && frame_finished) begin
      run_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_flag     <= 1'b0;
      settle_count <= '0;
    end else begin
      run_flag     <= run_next;
      settle_count <= settle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state      <= IDLE;
      clear_flag <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          clear_flag <= settle_count == 2'd2;
          if (settle_count == 2'd3) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (frame_finished) begin
            state <= FINISH;
          end
        end
        default: begin
          if (drain_over) begin
            frame_done <= 1'b1;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // Per-frame gate enable
  // The enable is set in every cycle outside IDLE and in every cycle of the
  // core reset, so it covers frame_clear. It is formed a cycle ahead from
  // the port reset, which leads the core reset by one cycle, and is
  // registered again beside the gates of each unit.
  assign frame_enable_next = port_reset
                             || (!core_reset && (state == IDLE ? frame_start : (state != FINISH || !drain_over)));

  always_ff @(posedge clk) begin
    frame_enable <= frame_enable_next;
  end

  hnr_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_enable),
    .scan_en   (scan_en),
    .gated_clk (frame_clock)
  );

  // Drain wait
  always_ff @(posedge frame_clock) begin
    if (core_reset || state == RUN) begin
      drain_count  <= '0;
      drained_seen <= 1'b0;
    end else if (state == FINISH) begin
      if (frame_drained) begin
        drained_seen <= 1'b1;
      end
      if (drain_count != 6'(DRAIN)) begin
        drain_count <= drain_count + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Coarse sample queue
  // ==========================================================================

  // The flags shift so that entry 0 is the head and the slot choice reads
  // registers only. The samples sit in a circular buffer.
  logic [QUEUE_DEPTH-1:0]       queue_context;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [QUEUE_DEPTH-1:0][11:0] queue_sample;
  logic [2:0]                   queue_head;
  logic [2:0]                   queue_tail;
  logic [3:0]                   queue_count;
  logic [3:0]                   queue_write;
  logic                         queue_pop;

  assign queue_write = queue_count - 4'(queue_pop);

  always_ff @(posedge frame_clock) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (reduce_valid && queue_write == 4'(entry)) begin
        queue_context[entry] <= reduce_context;
        queue_last[entry]    <= reduce_last;
      end else if (queue_pop && entry < QUEUE_DEPTH - 1) begin
        queue_context[entry] <= queue_context[entry + 1];
        queue_last[entry]    <= queue_last[entry + 1];
      end
    end
  end

  // One gate per sample, opened by a write at the tail
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic gated_clk;

    hnr_clock_gate u_queue_gate (
      .clk       (frame_clock),
      .enable    ((reduce_valid && queue_tail == 3'(entry)) | core_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      queue_sample[entry] <= reduce_sample;
    end
  end

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (reduce_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(reduce_valid) - 4'(queue_pop);
    end
  end

  // ==========================================================================
  // Row job state
  // ==========================================================================

  logic [14:0] row;
  logic [10:0] column;
  logic        in_edges;
  logic [2:0]  edge_count;
  logic [3:0]  fine_position;

  logic [9:0]  plane_column;
  logic        column_zero;
  logic        row_start;
  logic        row_engine;
  logic        row_reduce;
  logic [2:0]  row_top;

  // Flags of the next row are kept ready and loaded when the row starts.
  // The end of the frame never changes the flags of the row in progress.
  logic [13:0] next_plane_row;
  logic        next_engine;
  logic        next_reduce;
  logic [2:0]  next_top;

  assign plane_column   = column[10:1];
  assign row_start      = column_zero && !in_edges;
  assign next_plane_row = 14'((row + 15'd1) >> 1);

  always_ff @(posedge frame_clock) begin
    next_engine <= next_plane_row >= 14'd2 && (!ended || next_plane_row - 14'd2 < plane_rows);
    next_reduce <= !next_plane_row[0] && next_plane_row >= 14'd2
                   && (!ended || next_plane_row <= {coarse_rows, 1'b0} + 14'd4);
    next_top    <= next_plane_row >= 14'd4 ? 3'd4 : next_plane_row[2:0];
  end

  // ==========================================================================
  // Coarse row state
  // ==========================================================================

  logic        coarse_pair;
  logic [12:0] coarse_row;
  logic [1:0][8:0] coarse_column;
  logic [1:0][3:0] coarse_position;
  logic        coarse_in_edges;
  logic [2:0]  coarse_edge_count;

  logic        coarse_engine;
  logic        coarse_replay;
  logic [2:0]  coarse_top;
  logic [12:0] next_coarse_row;
  logic        next_coarse_engine;
  logic        next_coarse_replay;
  logic [2:0]  next_coarse_top;

  assign next_coarse_row = coarse_row + 13'(coarse_pair);

  always_ff @(posedge frame_clock) begin
    next_coarse_engine <= next_coarse_row >= 13'd2 && (!ended || next_coarse_row - 13'd2 < coarse_rows);
    next_coarse_replay <= ended && next_coarse_row >= coarse_rows;
    next_coarse_top    <= next_coarse_row >= 13'd4 ? 3'd4 : next_coarse_row[2:0];
  end

  // ==========================================================================
  // Output cursor
  // ==========================================================================

  logic [13:0] release_delay;
  logic        out_active;
  logic [14:0] out_row;
  logic [10:0] out_column;
  logic [13:0] next_out_row;
  logic        out_last_column;
  logic        out_right;
  logic        out_lower;
  logic        next_lower;

  // The flags that gate the slot choice are registers, set one column ahead
  assign next_out_row = 14'((out_row + 15'd1) >> 1);
  assign next_lower     = next_out_row[0] && (!ended || next_out_row[13:1] + 13'd1 < coarse_rows);

  logic out_last;

  assign out_last      = out_last_column && ended && out_row == frame_rows - 15'd1;
  assign cursor_column = out_column[3:0];
  assign cursor_right  = out_right;
  assign cursor_lower  = out_lower;

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  // Coarse pushes go first so that the queue stays short and the coarse
  // corrections reach the detail store well ahead of the merge.
  logic        coarse_candidate_plane;
  logic        coarse_go;
  logic        end_marker;
  logic        fine_plane;
  logic        input_ok;
  logic        release_here;
  logic        queue_room;
  logic        fine_ok;
  logic        fine_go;
  logic        end_take;

  assign coarse_candidate_plane = coarse_in_edges ? coarse_edge_count[0] : queue_context[0];

  assign coarse_go = running && (coarse_in_edges
                     || (queue_count != '0 && coarse_ready[coarse_candidate_plane]));

  assign end_marker   = row_start && !ended && pix_valid && pix_end;
  assign fine_plane   = in_edges ? edge_count[0] : column[0];
  assign input_ok     = ended || (pix_valid && !pix_end);
  assign release_here = !in_edges && out_active;
  assign queue_room   = queue_count <= 4'(QUEUE_ROOM);
  assign fine_ok      = queue_room && (in_edges || (input_ok && fine_ready[fine_plane]
                        && (!release_here || (credit_ok && merge_ready))));
  assign fine_go      = running && !coarse_go && !end_marker && fine_ok;
  assign end_take     = running && !coarse_go && end_marker;

  assign pix_take           = (fine_go && !in_edges && !ended) || end_take;
  assign push_valid_next    = coarse_go || fine_go;
  assign release_valid_next = fine_go && release_here;
  assign credit_take        = release_valid_next;
  assign queue_pop          = coarse_go && !coarse_in_edges;

  // ==========================================================================
  // Slot description
  // ==========================================================================

  logic        slot_plane;
  logic        slot_pair;
  logic        slot_edge;
  logic        slot_first;
  logic [3:0]  slot_position;
  logic        slot_group_end;
  logic [11:0] slot_live;
  logic        slot_replay;
  logic [2:0]  slot_top;
  logic        slot_engine;
  logic        slot_reduce;
  logic        slot_last;

  always_comb begin
    if (coarse_go) begin
      slot_plane     = coarse_candidate_plane;
      slot_pair      = coarse_pair;
      slot_edge      = coarse_in_edges;
      slot_first     = !coarse_in_edges && coarse_column[coarse_candidate_plane] == '0;
      slot_position  = coarse_position[coarse_candidate_plane];
      slot_group_end = !coarse_in_edges && (coarse_position[coarse_candidate_plane] == 4'd9
                       || queue_last[0]);
      slot_live      = queue_sample[queue_head];
      slot_replay    = coarse_replay;
      slot_top       = coarse_top;
      slot_engine    = coarse_engine && (coarse_in_edges
                       || coarse_column[coarse_candidate_plane] >= 9'(HALF));
      slot_reduce    = 1'b0;
      slot_last      = coarse_in_edges && coarse_edge_count == 3'(EDGES - 1);
    end else begin
      slot_plane     = fine_plane;
      slot_pair      = row[0];
      slot_edge      = in_edges;
      slot_first     = !in_edges && plane_column == '0;
      slot_position  = fine_position;
      slot_group_end = !in_edges && (fine_position == 4'd9 || column >= width_right);
      slot_live      = pix_data;
      slot_replay    = ended;
      slot_top       = row_top;
      slot_engine    = row_engine && (in_edges || plane_column >= 10'(HALF));
      slot_reduce    = row_reduce;
      slot_last      = in_edges && edge_count == 3'(EDGES - 1);
    end
  end

  // ==========================================================================
  // Slot stage
  // ==========================================================================

  // The units act on a slot one cycle after its choice, so that each can
  // gate its slot registers on a valid registered a cycle ahead. The choice
  // itself takes the input item, the credit and the queue sample at once.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_valid    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      push_valid    <= push_valid_next;
      release_valid <= release_valid_next;
    end
  end

  always_ff @(posedge frame_clock) begin
    push_coarse     <= coarse_go;
    push_plane      <= slot_plane;
    push_pair       <= slot_pair;
    push_edge       <= slot_edge;
    push_first      <= slot_first;
    push_position   <= slot_position;
    push_group_end  <= slot_group_end;
    push_live       <= slot_live;
    push_replay     <= slot_replay;
    push_top        <= slot_top;
    push_engine     <= slot_engine;
    push_reduce     <= slot_reduce;
    push_last       <= slot_last;
    release_column  <= out_column[3:0];
    release_right   <= out_right;
    release_row_end <= out_last_column;
    release_lower   <= out_lower;
    release_sof     <= out_row == '0 && out_column == '0;
    release_eol     <= out_last_column;
    release_last    <= out_last;
  end

  // ==========================================================================
  // Row job and frame end
  // ==========================================================================

  // The row, column, frame size, coarse row, coarse column, cursor and delay
  // groups each have a gate beside the frame gate. Their enables take the
  // slot choice of their own cycle and are not registered, and each is set
  // only while the frame enable is.
  logic row_step;
  logic column_step;
  logic row_clock;
  logic column_clock;
  logic end_clock;

  assign row_step    = fine_go && in_edges && edge_count == 3'(EDGES - 1);
  assign column_step = fine_go && !in_edges && column != width_last;

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      in_edges      <= 1'b0;
      edge_count    <= '0;
      fine_position <= '0;
    end else if (fine_go) begin
      if (in_edges) begin
        if (edge_count == 3'(EDGES - 1)) begin
          in_edges      <= 1'b0;
          edge_count    <= '0;
          fine_position <= '0;
        end else begin
          edge_count <= edge_count + 3'd1;
        end
      end else begin
        if (column == width_last) begin
          in_edges <= 1'b1;
        end
        if (column[0]) begin
          fine_position <= fine_position == 4'd9 ? 4'd0 : fine_position + 4'd1;
        end
      end
    end
  end

  // Row count and flags
  hnr_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (frame_clear | row_step),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (frame_clear) begin
      row        <= '0;
      row_engine <= 1'b0;
      row_reduce <= 1'b0;
      row_top    <= '0;
    end else begin
      row        <= row + 15'd1;
      row_engine <= next_engine;
      row_reduce <= next_reduce;
      row_top    <= next_top;
    end
  end

  // Column count
  hnr_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (frame_clear | row_step | column_step),
    .scan_en   (scan_en),
    .gated_clk (column_clock)
  );

  always_ff @(posedge column_clock) begin
    if (frame_clear || in_edges) begin
      column      <= '0;
      column_zero <= 1'b1;
    end else begin
      column      <= column + 11'd1;
      column_zero <= 1'b0;
    end
  end

  // Frame size, taken at the end marker
  hnr_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (frame_clear | end_take),
    .scan_en   (scan_en),
    .gated_clk (end_clock)
  );

  always_ff @(posedge end_clock) begin
    if (frame_clear) begin
      ended       <= 1'b0;
      frame_rows  <= '0;
      plane_rows  <= '0;
      coarse_rows <= '0;
    end else begin
      ended       <= 1'b1;
      frame_rows  <= row;
      plane_rows  <= 14'((row + 15'd1) >> 1);
      coarse_rows <= 13'((row + 15'd3) >> 2);
    end
  end

  // ==========================================================================
  // Coarse rows
  // ==========================================================================

  logic coarse_row_step;
  logic coarse_row_clock;

  assign coarse_row_step = coarse_go && coarse_in_edges && coarse_edge_count == 3'(EDGES - 1);

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      coarse_in_edges   <= 1'b0;
      coarse_edge_count <= '0;
    end else if (coarse_go) begin
      if (coarse_in_edges) begin
        if (coarse_edge_count == 3'(EDGES - 1)) begin
          coarse_in_edges   <= 1'b0;
          coarse_edge_count <= '0;
        end else begin
          coarse_edge_count <= coarse_edge_count + 3'd1;
        end
      end else if (queue_last[0] && coarse_candidate_plane) begin
        coarse_in_edges <= 1'b1;
      end
    end
  end

  // Coarse row count and flags
  hnr_clock_gate u_coarse_row_gate (
    .clk       (clk),
    .enable    (frame_clear | coarse_row_step),
    .scan_en   (scan_en),
    .gated_clk (coarse_row_clock)
  );

  always_ff @(posedge coarse_row_clock) begin
    if (frame_clear) begin
      coarse_pair   <= 1'b0;
      coarse_row    <= '0;
      coarse_engine <= 1'b0;
      coarse_replay <= 1'b0;
      coarse_top    <= '0;
    end else begin
      coarse_pair   <= !coarse_pair;
      coarse_row    <= next_coarse_row;
      coarse_engine <= next_coarse_engine;
      coarse_replay <= next_coarse_replay;
      coarse_top    <= next_coarse_top;
    end
  end

  // Column and word position of each plane
  for (genvar plane = 0; plane < 2; plane++) begin : g_coarse_column
    logic gated_clk;

    hnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (frame_clear | coarse_row_step
                  | (coarse_go && !coarse_in_edges && coarse_candidate_plane == 1'(plane))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frame_clear || coarse_in_edges) begin
        coarse_column[plane]   <= '0;
        coarse_position[plane] <= '0;
      end else begin
        coarse_column[plane]   <= coarse_column[plane] + 9'd1;
        coarse_position[plane] <= coarse_position[plane] == 4'd9 ? 4'd0 : coarse_position[plane] + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Output cursor
  // ==========================================================================

  // The first pixel leaves about LAG real pushes after the first push of raw
  // row 14. The delay counts pushes a cycle late, which moves the start by a
  // push at most, and the detail store makes every read wait for its write.
  logic real_push;

  assign frame_finished = release_valid_next && out_last;

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      real_push <= 1'b0;
    end else begin
      real_push <= fine_go && !in_edges;
    end
  end

  // As for the run flag, every next value of out_active is defined
  logic out_active_next;

  always_comb begin
    out_active_next = out_active;
    if (real_push && !out_active) begin
      out_active_next = release_delay == '0;
    end else if (frame_finished) begin
      out_active_next = 1'b0;
    end
  end

  // Release delay, which counts only until the first release
  logic delay_clock;

  hnr_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (frame_clear | (real_push && !out_active && release_delay != '0)),
    .scan_en   (scan_en),
    .gated_clk (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (frame_clear) begin
      release_delay <= release_delay_start;
    end else begin
      release_delay <= release_delay - 14'd1;
    end
  end

  always_ff @(posedge frame_clock) begin
    if (frame_clear) begin
      out_active <= 1'b0;
    end else begin
      out_active <= out_active_next;
    end
  end

  // Cursor column, stepped by every release
  logic cursor_clock;
  logic out_row_clock;

  hnr_clock_gate u_cursor_gate (
    .clk       (clk),
    .enable    (frame_clear | release_valid_next),
    .scan_en   (scan_en),
    .gated_clk (cursor_clock)
  );

  always_ff @(posedge cursor_clock) begin
    if (frame_clear) begin
      out_column      <= '0;
      out_last_column <= 1'b0;
      out_right       <= 1'b0;
    end else begin
      out_column      <= out_last_column ? '0 : out_column + 11'd1;
      out_last_column <= !out_last_column && out_column == width_right;
      out_right       <= !out_last_column && out_column >= width_before_right;
    end
  end

  // Cursor row, stepped by the release of a row's last pixel
  hnr_clock_gate u_out_row_gate (
    .clk       (clk),
    .enable    (frame_clear | (release_valid_next && out_last_column)),
    .scan_en   (scan_en),
    .gated_clk (out_row_clock)
  );

  always_ff @(posedge out_row_clock) begin
    if (frame_clear) begin
      out_row   <= '0;
      out_lower <= 1'b0;
    end else begin
      out_row   <= out_row + 15'd1;
      out_lower <= next_lower;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks rest while scan_en is high, because every gated register
  // then loads on each edge.

  queue_overflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    reduce_valid |-> queue_count != 4'(QUEUE_DEPTH) || queue_pop);

  queue_underflow : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    queue_pop |-> queue_count != '0);

  reduce_outside_frame : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    reduce_valid |-> frame_enable);

  row_end_aligned : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (fine_go && !in_edges && !ended) |-> pix_row_end == (column == width_last));

  end_at_row_start : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (running && pix_valid && pix_end && !in_edges) |-> column == '0);

  release_needs_row : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    release_valid_next |-> !ended || out_row < frame_rows);

  coarse_row_order : assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (queue_pop && queue_last[0] && coarse_candidate_plane)
      |-> coarse_column[1] == coarse_last && coarse_column[0] == coarse_last + 9'd1);

endmodule
