// ----------------------------------------------------------------------------
// hnr_window.sv    Search windows, noise scale and engine issue
// ----------------------------------------------------------------------------

module hnr_window
  import hnr_pkg::*;
#(
  parameter int SEARCH_W  = 3,
  parameter int TAG_WIDTH = 3
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,

  // Assembled column
  input  logic        column_valid,
  input  logic [3:0]  column_enable,
  input  logic        column_engine_enable,
  input  logic        column_coarse,
  input  logic        column_plane,
  input  logic        column_pair,
  input  logic        column_edge,
  input  logic        column_first,
  input  logic        column_engine,
  input  logic        column_last,
  input  logic [59:0] column_data,
  input  logic [13:0] column_sum,

  // Tables
  input  logic [4*16*16-1:0] noise_table,
  input  logic [2*64*8-1:0]  weight_table,

  // Lanes, with the scale a cycle behind the window
  output logic        engine_valid,
  output logic        engine_level,
  output logic [WINDOW_ROWS*window_cols(SEARCH_W)*12-1:0] engine_window,
  output logic [15:0] lane_scale,

  // Blend side, aligned with the lane outputs
  output logic [11:0]          blend_center,
  output logic [7:0]           blend_center_weight,
  output logic [TAG_WIDTH-1:0] blend_tag
);

  localparam int HALF    = window_half(SEARCH_W);
  localparam int COLS    = window_cols(SEARCH_W);
  localparam int BITS    = WINDOW_ROWS * COLS * 12;
  localparam int STREAMS = 4;

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Column x of a window holds its 5 samples in bits (y COLS + x) 12, and
  // the sum of rows 1 to 3 of every column is kept beside it for the patch.
  logic [BITS-1:0]        window [STREAMS];
  logic [15:0]            patch_sum [STREAMS];

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_window
    logic                  gated_clk;
    logic                  newest_gated_clk;
    logic [BITS-1:0]       samples;
    logic [COLS-1:0][13:0] sums;

    hnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (column_enable[stream]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // An edge push leaves the newest column in place, which replicates the
    // right edge. This enable is decoded from the column registers in its
    // own cycle, because the search store registers only the push ahead.
    hnr_clock_gate u_newest_gate (
      .clk       (clk),
      .enable    (column_enable[stream] & (column_first | ~column_edge | core_reset)),
      .scan_en   (scan_en),
      .gated_clk (newest_gated_clk)
    );

    // The first column of a row fills the window, which replicates the left
    // edge. The gate alone selects the pushes, because a hold path on the
    // valid would switch the select of every sample at loads below full.
    for (genvar y = 0; y < WINDOW_ROWS; y++) begin : g_row
      always_ff @(posedge gated_clk) begin
        samples[y * COLS * 12 +: (COLS - 1) * 12] <= column_first ? {(COLS - 1){column_data[y * 12 +: 12]}}
                                                                  : samples[(y * COLS + 1) * 12 +: (COLS - 1) * 12];
      end

      always_ff @(posedge newest_gated_clk) begin
        samples[(y * COLS + COLS - 1) * 12 +: 12] <= column_data[y * 12 +: 12];
      end
    end

    always_ff @(posedge gated_clk) begin
      sums[COLS - 2:0] <= column_first ? {(COLS - 1){column_sum}} : sums[COLS - 1:1];
    end

    always_ff @(posedge newest_gated_clk) begin
      sums[COLS - 1] <= column_sum;
    end

    assign window[stream] = samples;

    // The new column never lies in the 3x3 patch, so the patch sum after the
    // push comes from the columns already held.
    assign patch_sum[stream] = column_first
                               ? 16'(column_sum) + {1'b0, column_sum, 1'b0}
                               : 16'(sums[HALF]) + 16'(sums[HALF + 1]) + 16'(sums[HALF + 2]);
  end

  // ==========================================================================
  // Stage 1: window shift and patch sum
  // ==========================================================================

  logic                 shift_valid;
  logic                 shift_enable;
  logic                 shift_gated_clk;
  logic [1:0]           shift_stream;
  logic [1:0]           shift_plane;
  logic [15:0]          shift_patch_sum;
  logic [TAG_WIDTH-1:0] shift_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= column_valid && column_engine;
    end
    shift_enable <= (column_valid && column_engine) | core_reset;
  end

  hnr_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (column_engine_enable),
    .scan_en   (scan_en),
    .gated_clk (shift_gated_clk)
  );

  always_ff @(posedge shift_gated_clk) begin
    shift_stream    <= {column_coarse, column_plane};
    shift_plane     <= {column_pair, column_plane};
    shift_patch_sum <= patch_sum[{column_coarse, column_plane}];
    shift_tag       <= {column_coarse, column_pair, column_last};
  end

  // ==========================================================================
  // Stage 2: window copy and noise index
  // ==========================================================================

  // The index (S9 + 4) / 2304 is bits 11:8 of the rounded patch mean
  logic [7:0] mean_high;
  logic [3:0] noise_index;

  assign mean_high = 8'((shift_patch_sum + 16'd4) >> 8);

  always_comb begin
    noise_index = '0;
    for (int step = 1; step < 16; step++) begin
      if (mean_high >= 8'(9 * step)) begin
        noise_index = 4'(step);
      end
    end
  end

  logic                 index_valid;
  logic                 index_enable;
  logic                 index_gated_clk;
  logic [BITS-1:0]      index_window;
  logic [5:0]           index_entry;
  logic [TAG_WIDTH-1:0] index_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= shift_valid;
    end
    index_enable <= shift_valid | core_reset;
  end

  hnr_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (shift_enable),
    .scan_en   (scan_en),
    .gated_clk (index_gated_clk)
  );

  always_ff @(posedge index_gated_clk) begin
    index_window <= window[shift_stream];
    index_entry  <= {shift_plane, noise_index};
    index_tag    <= shift_tag;
  end

  // ==========================================================================
  // Stage 3: scale lookup
  // ==========================================================================

  // The lanes take the window from stage 2. They need the scale only in
  // their fourth stage, so it follows the window by a cycle here and one
  // copy serves all lanes until their third stage.
  logic        engine_gated_clk;
  logic [15:0] engine_scale;

  assign engine_valid  = index_valid;
  assign engine_window = index_window;
  assign engine_level  = index_tag[TAG_WIDTH - 1];

  hnr_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (index_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_gated_clk)
  );

  always_ff @(posedge engine_gated_clk) begin
    engine_scale <= noise_table[index_entry * 16 +: 16];
  end

  // ==========================================================================
  // Center and tag delay to the lane outputs
  // ==========================================================================

  logic [LANE_LATENCY:0]  delay_valid;
  logic [LANE_LATENCY:1]  delay_enable;
  logic [11:0]            delay_center [LANE_LATENCY+1];
  logic [TAG_WIDTH-1:0]   delay_tag [LANE_LATENCY+1];

  assign delay_valid[0]  = index_valid;
  assign delay_center[0] = index_window[(2 * COLS + HALF) * 12 +: 12];
  assign delay_tag[0]    = index_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      delay_valid[LANE_LATENCY:1] <= '0;
    end else begin
      delay_valid[LANE_LATENCY:1] <= delay_valid[LANE_LATENCY-1:0];
    end
  end

  always_ff @(posedge clk) begin
    delay_enable <= delay_valid[LANE_LATENCY-1:0] | {LANE_LATENCY{core_reset}};
  end

  for (genvar stage = 1; stage <= LANE_LATENCY; stage++) begin : g_delay
    logic                 gated_clk;
    logic                 enable;
    logic [11:0]          center;
    logic [TAG_WIDTH-1:0] tag;

    // The first stage captures in the cycle in which its input is valid
    if (stage == 1) begin : g_first
      assign enable = index_valid | core_reset;
    end else begin : g_later
      assign enable = delay_enable[stage - 1];
    end

    hnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      center <= delay_center[stage - 1];
      tag    <= delay_tag[stage - 1];
    end

    // The scale follows the item from the second stage, and the lanes take
    // it from the third
    if (stage == 2) begin : g_scale
      logic [15:0] scale;

      always_ff @(posedge gated_clk) begin
        scale <= engine_scale;
      end
    end

    if (stage == 3) begin : g_lane_scale
      always_ff @(posedge gated_clk) begin
        lane_scale <= g_delay[2].g_scale.scale;
      end
    end

    assign delay_center[stage] = center;
    assign delay_tag[stage]    = tag;
  end

  assign blend_center        = delay_center[LANE_LATENCY];
  assign blend_tag           = delay_tag[LANE_LATENCY];
  assign blend_center_weight = blend_tag[TAG_WIDTH - 1] ? weight_table[64 * 8 +: 8] : weight_table[7:0];

endmodule
