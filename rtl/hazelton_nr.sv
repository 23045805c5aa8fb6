// ----------------------------------------------------------------------------
// hazelton_nr.sv    Multiscale non-local-means raw denoiser
// ----------------------------------------------------------------------------

module hazelton_nr
  import hnr_pkg::*;
#(
  parameter int SEARCH_W = 5,
  parameter int SEARCH_H = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_pkt,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_pkt,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COLS      = window_cols(SEARCH_W);
  localparam int BITS      = WINDOW_ROWS * COLS * 12;
  localparam int LANES     = SEARCH_W * SEARCH_H - 1;
  localparam int CENTER    = (SEARCH_H / 2) * SEARCH_W + SEARCH_W / 2;
  localparam int TAG_WIDTH = 3;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic port_reset;
  logic core_reset;

  hnr_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .core_reset (core_reset)
  );

  // ==========================================================================
  // Input and configuration
  // ==========================================================================

  logic        pix_valid;
  logic [11:0] pix_data;
  logic        pix_first;
  logic        pix_row_end;
  logic        pix_end;
  logic        pix_take;
  logic        frame_done;

  logic        cfg_valid;
  logic        cfg_first;
  logic        cfg_last;
  logic [15:0] cfg_data;

  logic        pass_valid;
  logic [18:0] pass_word;
  logic        pass_grant;

  logic [10:0]          width;
  logic [13:0]          height;
  logic [4:0]           strength;
  logic [4:0]           coring;
  logic [4*16*16-1:0]   noise_table;
  logic [2*64*8-1:0]    weight_table;

  hnr_input u_input (
    .clk         (clk),
    .scan_en     (scan_en),
    .port_reset  (port_reset),
    .core_reset  (core_reset),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_sof      (in_sof),
    .in_eol      (in_eol),
    .in_pkt      (in_pkt),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_row_end (pix_row_end),
    .pix_end     (pix_end),
    .pix_take    (pix_take),
    .frame_done  (frame_done),
    .cfg_valid   (cfg_valid),
    .cfg_first   (cfg_first),
    .cfg_last    (cfg_last),
    .cfg_data    (cfg_data),
    .pass_valid  (pass_valid),
    .pass_word   (pass_word),
    .pass_grant  (pass_grant),
    .width       (width),
    .height      (height)
  );

  hnr_config u_config (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .cfg_valid    (cfg_valid),
    .cfg_first    (cfg_first),
    .cfg_last     (cfg_last),
    .cfg_data     (cfg_data),
    .width        (width),
    .height       (height),
    .strength     (strength),
    .coring       (coring),
    .noise_table  (noise_table),
    .weight_table (weight_table)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        credit_ok;
  logic        credit_take;
  logic        frame_drained;

  logic        reduce_valid;
  logic        reduce_context;
  logic        reduce_last;
  logic [11:0] reduce_sample;

  logic [1:0]  fine_ready;
  logic [1:0]  coarse_ready;
  logic        merge_ready;
  logic        frame_clear;
  logic        running;
  logic        frame_enable_next;

  logic        push_valid_next;
  logic        release_valid_next;
  logic [3:0]  cursor_column;
  logic        cursor_right;
  logic        cursor_lower;
  logic        push_valid;
  logic        push_coarse;
  logic        push_plane;
  logic        push_pair;
  logic        push_edge;
  logic        push_first;
  logic [3:0]  push_position;
  logic        push_group_end;
  logic [11:0] push_live;
  logic        push_replay;
  logic [2:0]  push_top;
  logic        push_engine;
  logic        push_reduce;
  logic        push_last;

  logic        release_valid;
  logic [3:0]  release_column;
  logic        release_right;
  logic        release_row_end;
  logic        release_lower;
  logic        release_sof;
  logic        release_eol;
  logic        release_last;

  hnr_control #(
    .SEARCH_W (SEARCH_W)
  ) u_control (
    .clk             (clk),
    .scan_en         (scan_en),
    .port_reset      (port_reset),
    .core_reset      (core_reset),
    .cfg_valid       (cfg_valid),
    .width           (width),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_first       (pix_first),
    .pix_row_end     (pix_row_end),
    .pix_end         (pix_end),
    .pix_take        (pix_take),
    .frame_done      (frame_done),
    .credit_ok       (credit_ok),
    .credit_take     (credit_take),
    .frame_drained   (frame_drained),
    .reduce_valid    (reduce_valid),
    .reduce_context  (reduce_context),
    .reduce_last     (reduce_last),
    .reduce_sample   (reduce_sample),
    .fine_ready      (fine_ready),
    .coarse_ready    (coarse_ready),
    .merge_ready     (merge_ready),
    .frame_clear     (frame_clear),
    .running              (running),
    .frame_enable_next    (frame_enable_next),
    .push_valid_next      (push_valid_next),
    .release_valid_next   (release_valid_next),
    .cursor_column        (cursor_column),
    .cursor_right         (cursor_right),
    .cursor_lower         (cursor_lower),
    .push_valid      (push_valid),
    .push_coarse     (push_coarse),
    .push_plane      (push_plane),
    .push_pair       (push_pair),
    .push_edge       (push_edge),
    .push_first      (push_first),
    .push_position   (push_position),
    .push_group_end  (push_group_end),
    .push_live       (push_live),
    .push_replay     (push_replay),
    .push_top        (push_top),
    .push_engine     (push_engine),
    .push_reduce     (push_reduce),
    .push_last       (push_last),
    .release_valid   (release_valid),
    .release_column  (release_column),
    .release_right   (release_right),
    .release_row_end (release_row_end),
    .release_lower   (release_lower),
    .release_sof     (release_sof),
    .release_eol     (release_eol),
    .release_last    (release_last)
  );

  // ==========================================================================
  // Branch gates
  // ==========================================================================

  // The reduce, window, lane, blend and merge units hold no work outside a
  // frame, so each runs on a gate of its own that its copy of the frame
  // enable opens. A copy stays high for one edge after the core reset,
  // which returns the enables that the reset set back to zero.
  logic reduce_branch_enable;
  logic window_branch_enable;
  logic blend_branch_enable;
  logic merge_branch_enable;
  logic reduce_clock;
  logic window_clock;
  logic blend_clock;
  logic merge_clock;

  always_ff @(posedge clk) begin
    reduce_branch_enable <= frame_enable_next | core_reset;
    window_branch_enable <= frame_enable_next | core_reset;
    blend_branch_enable  <= frame_enable_next | core_reset;
    merge_branch_enable  <= frame_enable_next | core_reset;
  end

  hnr_clock_gate u_reduce_branch_gate (
    .clk       (clk),
    .enable    (reduce_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (reduce_clock)
  );

  hnr_clock_gate u_window_branch_gate (
    .clk       (clk),
    .enable    (window_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  hnr_clock_gate u_blend_branch_gate (
    .clk       (clk),
    .enable    (blend_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (blend_clock)
  );

  hnr_clock_gate u_merge_branch_gate (
    .clk       (clk),
    .enable    (merge_branch_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clock)
  );

  // ==========================================================================
  // Search rows and windows
  // ==========================================================================

  logic        column_valid;
  logic [3:0]  column_enable;
  logic        column_engine_enable;
  logic        column_reduce_valid;
  logic        column_coarse;
  logic        column_plane;
  logic        column_pair;
  logic        column_edge;
  logic        column_first;
  logic        column_engine;
  logic        column_last;
  logic [59:0] column_data;
  logic [13:0] column_sum;

  hnr_search_rows u_search (
    .clk                  (clk),
    .scan_en              (scan_en),
    .core_reset           (core_reset),
    .frame_clear          (frame_clear),
    .running              (running),
    .frame_enable_next    (frame_enable_next),
    .cfg_valid            (cfg_valid),
    .width                (width),
    .push_valid_next      (push_valid_next),
    .push_valid           (push_valid),
    .push_coarse          (push_coarse),
    .push_plane           (push_plane),
    .push_pair            (push_pair),
    .push_edge            (push_edge),
    .push_first           (push_first),
    .push_position        (push_position),
    .push_group_end       (push_group_end),
    .push_live            (push_live),
    .push_replay          (push_replay),
    .push_top             (push_top),
    .push_engine          (push_engine),
    .push_reduce          (push_reduce),
    .push_last            (push_last),
    .fine_ready           (fine_ready),
    .coarse_ready         (coarse_ready),
    .column_valid         (column_valid),
    .column_enable        (column_enable),
    .column_engine_enable (column_engine_enable),
    .column_reduce_valid  (column_reduce_valid),
    .column_coarse        (column_coarse),
    .column_plane         (column_plane),
    .column_pair          (column_pair),
    .column_edge          (column_edge),
    .column_first         (column_first),
    .column_engine        (column_engine),
    .column_last          (column_last),
    .column_data          (column_data),
    .column_sum           (column_sum)
  );

  hnr_reduce u_reduce (
    .clk         (reduce_clock),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .in_valid    (column_reduce_valid),
    .in_context  (column_plane),
    .in_first    (column_first),
    .in_edge     (column_edge),
    .in_column   (column_data),
    .out_valid   (reduce_valid),
    .out_context (reduce_context),
    .out_last    (reduce_last),
    .out_sample  (reduce_sample)
  );

  logic                 engine_valid;
  logic                 engine_level;
  logic [BITS-1:0]      engine_window;
  logic [15:0]          lane_scale;
  logic [11:0]          blend_center;
  logic [7:0]           blend_center_weight;
  logic [TAG_WIDTH-1:0] blend_tag;

  hnr_window #(
    .SEARCH_W  (SEARCH_W),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_window (
    .clk                  (window_clock),
    .scan_en              (scan_en),
    .core_reset           (core_reset),
    .column_valid         (column_valid),
    .column_enable        (column_enable),
    .column_engine_enable (column_engine_enable),
    .column_coarse        (column_coarse),
    .column_plane         (column_plane),
    .column_pair          (column_pair),
    .column_edge          (column_edge),
    .column_first         (column_first),
    .column_engine        (column_engine),
    .column_last          (column_last),
    .column_data          (column_data),
    .column_sum           (column_sum),
    .noise_table          (noise_table),
    .weight_table         (weight_table),
    .engine_valid         (engine_valid),
    .engine_level         (engine_level),
    .engine_window        (engine_window),
    .lane_scale           (lane_scale),
    .blend_center         (blend_center),
    .blend_center_weight  (blend_center_weight),
    .blend_tag            (blend_tag)
  );

  // ==========================================================================
  // Lanes and blend
  // ==========================================================================

  logic [LANES-1:0]      lane_valid;
  logic [LANES*8-1:0]    lane_weight;
  logic [LANES*12-1:0]   lane_pixel;

  // One lane per offset other than (0, 0), rows of offsets top to bottom
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int POSITION = lane < CENTER ? lane : lane + 1;

    logic branch_enable;
    logic lane_clock;

    always_ff @(posedge clk) begin
      branch_enable <= frame_enable_next | core_reset;
    end

    hnr_clock_gate u_branch_gate (
      .clk       (clk),
      .enable    (branch_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clock)
    );

    hnr_lane #(
      .OFFSET_Y    (POSITION / SEARCH_W - SEARCH_H / 2),
      .OFFSET_X    (POSITION % SEARCH_W - SEARCH_W / 2),
      .WINDOW_COLS (COLS)
    ) u_lane (
      .clk          (lane_clock),
      .scan_en      (scan_en),
      .reset        (core_reset),
      .in_valid     (engine_valid),
      .in_level     (engine_level),
      .in_window    (engine_window),
      .in_scale     (lane_scale),
      .weight_table (weight_table),
      .out_valid    (lane_valid[lane]),
      .out_weight   (lane_weight[lane * 8 +: 8]),
      .out_pixel    (lane_pixel[lane * 12 +: 12])
    );
  end

  logic                 result_valid;
  logic [11:0]          result_value;
  logic signed [12:0]   result_correction;
  logic [TAG_WIDTH-1:0] result_tag;

  hnr_blend #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_blend (
    .clk              (blend_clock),
    .scan_en          (scan_en),
    .reset            (core_reset),
    .in_valid         (lane_valid[0]),
    .in_weight        (lane_weight),
    .in_pixel         (lane_pixel),
    .in_center_weight (blend_center_weight),
    .in_center        (blend_center),
    .in_strength      (strength),
    .in_tag           (blend_tag),
    .out_valid        (result_valid),
    .out_result       (result_value),
    .out_correction   (result_correction),
    .out_tag          (result_tag)
  );

  // ==========================================================================
  // Detail rows and merge
  // ==========================================================================

  logic [11:0] merge_fine;
  logic [12:0] merge_upper_first;
  logic [12:0] merge_upper_second;
  logic [12:0] merge_lower_first;
  logic [12:0] merge_lower_second;

  hnr_detail_rows u_detail (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .frame_clear        (frame_clear),
    .running            (running),
    .frame_enable_next  (frame_enable_next),
    .cfg_valid          (cfg_valid),
    .width              (width),
    .coring             (coring),
    .result_valid       (result_valid),
    .result_level       (result_tag[2]),
    .result_pair        (result_tag[1]),
    .result_last        (result_tag[0]),
    .result_value       (result_value),
    .result_correction  (result_correction),
    .release_valid_next (release_valid_next),
    .cursor_column      (cursor_column),
    .cursor_right       (cursor_right),
    .cursor_lower       (cursor_lower),
    .release_valid      (release_valid),
    .release_column     (release_column),
    .release_right      (release_right),
    .release_row_end    (release_row_end),
    .release_lower      (release_lower),
    .merge_ready        (merge_ready),
    .merge_fine         (merge_fine),
    .merge_upper_first  (merge_upper_first),
    .merge_upper_second (merge_upper_second),
    .merge_lower_first  (merge_lower_first),
    .merge_lower_second (merge_lower_second)
  );

  logic        pix_write;
  logic [15:0] pix_out_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_last;

  hnr_merge u_merge (
    .clk                (merge_clock),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .release_valid_next (release_valid_next),
    .release_valid      (release_valid),
    .release_sof        (release_sof),
    .release_eol        (release_eol),
    .release_last       (release_last),
    .merge_fine         (merge_fine),
    .merge_upper_first  (merge_upper_first),
    .merge_upper_second (merge_upper_second),
    .merge_lower_first  (merge_lower_first),
    .merge_lower_second (merge_lower_second),
    .pix_write          (pix_write),
    .pix_data           (pix_out_data),
    .pix_sof            (pix_sof),
    .pix_eol            (pix_eol),
    .pix_last           (pix_last)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  hnr_output u_output (
    .clk           (clk),
    .scan_en       (scan_en),
    .port_reset    (port_reset),
    .core_reset    (core_reset),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_pkt       (out_pkt),
    .pix_write     (pix_write),
    .pix_data      (pix_out_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .pix_last      (pix_last),
    .pass_valid    (pass_valid),
    .pass_word     (pass_word),
    .pass_grant    (pass_grant),
    .credit_ok     (credit_ok),
    .credit_take   (credit_take),
    .frame_drained (frame_drained)
  );

endmodule
