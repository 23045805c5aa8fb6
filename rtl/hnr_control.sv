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
  input  logic        core_reset,
  input  logic [9:0]  width,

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

  // Engine slot
  output logic        push_valid,
  output logic        push_coarse,
  output logic        push_plane,
  output logic        push_pair,
  output logic        push_edge,
  output logic        push_first,
  output logic [2:0]  push_position,
  output logic        push_group_end,
  output logic [11:0] push_live,
  output logic        push_replay,
  output logic [2:0]  push_top,
  output logic        push_engine,
  output logic        push_reduce,
  output logic        push_last,

  // Merge slot
  output logic        release_valid,
  output logic [2:0]  release_column,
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
  localparam int QUEUE_ROOM  = 3;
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

  logic [9:0]  width_last;
  logic [9:0]  width_right;
  logic [7:0]  coarse_last;
  logic [12:0] release_delay_start;

  always_ff @(posedge clk) begin
    width_last          <= width - 10'd1;
    width_right         <= width - 10'd2;
    coarse_last         <= width[9:2] - 8'd1;
    release_delay_start <= 13'({width, 3'd0}) + 13'({width, 2'd0}) + 13'({width, 1'd0}) + 13'(LAG);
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

  assign running     = state == RUN;
  assign frame_clear = core_reset | (state == SETTLE && settle_count == 2'd3);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state        <= IDLE;
      settle_count <= '0;
      drain_count  <= '0;
      drained_seen <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      case (state)
        IDLE: begin
          settle_count <= '0;
          if (pix_valid & pix_first) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= RUN;
          end
        end
        RUN: begin
          drain_count  <= '0;
          drained_seen <= 1'b0;
          if (frame_finished) begin
            state <= FINISH;
          end
        end
        default: begin
          if (frame_drained) begin
            drained_seen <= 1'b1;
          end
          if (drain_count != 6'(DRAIN)) begin
            drain_count <= drain_count + 6'd1;
          end
          if (drained_seen && drain_count == 6'(DRAIN)) begin
            frame_done <= 1'b1;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Coarse sample queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][11:0] queue_sample;
  logic [QUEUE_DEPTH-1:0]       queue_context;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [2:0]                   queue_head;
  logic [2:0]                   queue_tail;
  logic [3:0]                   queue_count;
  logic                         queue_pop;

  always_ff @(posedge clk) begin
    if (reduce_valid) begin
      queue_sample[queue_tail]  <= reduce_sample;
      queue_context[queue_tail] <= reduce_context;
      queue_last[queue_tail]    <= reduce_last;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_clear) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (reduce_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(reduce_valid) - 4'(queue_pop);
    end
  end

  // ==========================================================================
  // Row job state
  // ==========================================================================

  logic [14:0] row;
  logic [9:0]  column;
  logic        in_edges;
  logic [2:0]  edge_count;
  logic [2:0]  fine_position;

  logic [13:0] plane_row;
  logic [8:0]  plane_column;
  logic        row_start;
  logic        row_engine;
  logic        row_reduce;
  logic [2:0]  row_top;

  assign plane_row    = row[14:1];
  assign plane_column = column[9:1];
  assign row_start    = column == '0 && !in_edges;
  assign row_engine   = plane_row >= 14'd2 && (!ended || plane_row - 14'd2 < plane_rows);
  assign row_reduce   = !plane_row[0] && plane_row >= 14'd2
                        && (!ended || plane_row <= {coarse_rows, 1'b0} + 14'd4);
  assign row_top      = plane_row >= 14'd4 ? 3'd4 : plane_row[2:0];

  // ==========================================================================
  // Coarse row state
  // ==========================================================================

  logic        coarse_pair;
  logic [12:0] coarse_row;
  logic [1:0][7:0] coarse_column;
  logic [1:0][2:0] coarse_position;
  logic        coarse_in_edges;
  logic [2:0]  coarse_edge_count;

  logic        coarse_engine;
  logic        coarse_replay;
  logic [2:0]  coarse_top;

  assign coarse_engine = coarse_row >= 13'd2 && (!ended || coarse_row - 13'd2 < coarse_rows);
  assign coarse_replay = ended && coarse_row >= coarse_rows;
  assign coarse_top    = coarse_row >= 13'd4 ? 3'd4 : coarse_row[2:0];

  // ==========================================================================
  // Output cursor
  // ==========================================================================

  logic [12:0] release_delay;
  logic        out_active;
  logic [14:0] out_row;
  logic [9:0]  out_column;
  logic [13:0] out_plane_row;
  logic        out_last_column;

  assign out_plane_row   = out_row[14:1];
  assign out_last_column = out_column == width_last;

  assign release_column  = out_column[2:0];
  assign release_right   = out_column >= width_right;
  assign release_row_end = out_last_column;
  assign release_lower   = out_plane_row[0] && (!ended || out_plane_row[13:1] + 13'd1 < coarse_rows);
  assign release_sof     = out_row == '0 && out_column == '0;
  assign release_eol     = out_last_column;
  assign release_last    = out_last_column && ended && out_row == frame_rows - 15'd1;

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

  assign coarse_candidate_plane = coarse_in_edges ? coarse_edge_count[0] : queue_context[queue_head];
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

  assign pix_take      = (fine_go && !in_edges && !ended) || end_take;
  assign release_valid = fine_go && release_here;
  assign credit_take   = release_valid;
  assign queue_pop     = coarse_go && !coarse_in_edges;

  // ==========================================================================
  // Slot description
  // ==========================================================================

  always_comb begin
    push_valid  = coarse_go || fine_go;
    push_coarse = coarse_go;
    if (coarse_go) begin
      push_plane     = coarse_candidate_plane;
      push_pair      = coarse_pair;
      push_edge      = coarse_in_edges;
      push_first     = !coarse_in_edges && coarse_column[coarse_candidate_plane] == '0;
      push_position  = coarse_position[coarse_candidate_plane];
      push_group_end = !coarse_in_edges && (coarse_position[coarse_candidate_plane] == 3'd4
                       || queue_last[queue_head]);
      push_live      = queue_sample[queue_head];
      push_replay    = coarse_replay;
      push_top       = coarse_top;
      push_engine    = coarse_engine && (coarse_in_edges
                       || coarse_column[coarse_candidate_plane] >= 8'(HALF));
      push_reduce    = 1'b0;
      push_last      = coarse_in_edges && coarse_edge_count == 3'(EDGES - 1);
    end else begin
      push_plane     = fine_plane;
      push_pair      = row[0];
      push_edge      = in_edges;
      push_first     = !in_edges && plane_column == '0;
      push_position  = fine_position;
      push_group_end = !in_edges && (fine_position == 3'd4 || column >= width_right);
      push_live      = pix_data;
      push_replay    = ended;
      push_top       = row_top;
      push_engine    = row_engine && (in_edges || plane_column >= 9'(HALF));
      push_reduce    = row_reduce;
      push_last      = in_edges && edge_count == 3'(EDGES - 1);
    end
  end

  // ==========================================================================
  // Row job and frame end
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (frame_clear) begin
      row           <= '0;
      column        <= '0;
      in_edges      <= 1'b0;
      edge_count    <= '0;
      fine_position <= '0;
      ended         <= 1'b0;
      frame_rows    <= '0;
      plane_rows    <= '0;
      coarse_rows   <= '0;
    end else begin
      if (end_take) begin
        ended      <= 1'b1;
        frame_rows <= row;
        plane_rows <= 14'((row + 15'd1) >> 1);
        coarse_rows <= 13'((row + 15'd3) >> 2);
      end
      if (fine_go) begin
        if (in_edges) begin
          if (edge_count == 3'(EDGES - 1)) begin
            in_edges      <= 1'b0;
            edge_count    <= '0;
            row           <= row + 15'd1;
            column        <= '0;
            fine_position <= '0;
          end else begin
            edge_count <= edge_count + 3'd1;
          end
        end else begin
          if (column == width_last) begin
            in_edges <= 1'b1;
          end else begin
            column <= column + 10'd1;
          end
          if (column[0]) begin
            fine_position <= fine_position == 3'd4 ? 3'd0 : fine_position + 3'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Coarse rows
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (frame_clear) begin
      coarse_pair       <= 1'b0;
      coarse_row        <= '0;
      coarse_column     <= '0;
      coarse_position   <= '0;
      coarse_in_edges   <= 1'b0;
      coarse_edge_count <= '0;
    end else if (coarse_go) begin
      if (coarse_in_edges) begin
        if (coarse_edge_count == 3'(EDGES - 1)) begin
          coarse_in_edges   <= 1'b0;
          coarse_edge_count <= '0;
          coarse_pair       <= !coarse_pair;
          coarse_row        <= coarse_row + 13'(coarse_pair);
          coarse_column     <= '0;
          coarse_position   <= '0;
        end else begin
          coarse_edge_count <= coarse_edge_count + 3'd1;
        end
      end else begin
        coarse_column[coarse_candidate_plane] <= coarse_column[coarse_candidate_plane] + 8'd1;
        coarse_position[coarse_candidate_plane] <=
          coarse_position[coarse_candidate_plane] == 3'd4 ? 3'd0
                                                          : coarse_position[coarse_candidate_plane] + 3'd1;
        if (queue_last[queue_head] && coarse_candidate_plane) begin
          coarse_in_edges <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Output cursor
  // ==========================================================================

  // The first pixel leaves LAG real pushes after the first push of raw row 14
  assign frame_finished = release_valid && release_last;

  always_ff @(posedge clk) begin
    if (frame_clear) begin
      release_delay <= release_delay_start;
      out_active    <= 1'b0;
      out_row       <= '0;
      out_column    <= '0;
    end else if (fine_go && !in_edges) begin
      if (!out_active) begin
        if (release_delay == '0) begin
          out_active <= 1'b1;
        end else begin
          release_delay <= release_delay - 13'd1;
        end
      end
      if (release_valid) begin
        if (out_last_column) begin
          out_column <= '0;
          out_row    <= out_row + 15'd1;
        end else begin
          out_column <= out_column + 10'd1;
        end
        if (release_last) begin
          out_active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  queue_overflow : assert property (@(posedge clk) disable iff (core_reset)
    reduce_valid |-> queue_count != 4'(QUEUE_DEPTH) || queue_pop);

  queue_underflow : assert property (@(posedge clk) disable iff (core_reset)
    queue_pop |-> queue_count != '0);

  row_end_aligned : assert property (@(posedge clk) disable iff (core_reset)
    (fine_go && !in_edges && !ended) |-> pix_row_end == (column == width_last));

  end_at_row_start : assert property (@(posedge clk) disable iff (core_reset)
    (running && pix_valid && pix_end && !in_edges) |-> column == '0);

  release_needs_row : assert property (@(posedge clk) disable iff (core_reset)
    release_valid |-> !ended || out_row < frame_rows);

  coarse_row_order : assert property (@(posedge clk) disable iff (core_reset)
    (queue_pop && queue_last[queue_head] && coarse_candidate_plane)
      |-> coarse_column[1] == coarse_last && coarse_column[0] == coarse_last + 8'd1);

endmodule
