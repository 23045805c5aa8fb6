// ----------------------------------------------------------------------------
// hnr_lane.sv    One search offset: patch distance and weight
// ----------------------------------------------------------------------------

module hnr_lane #(
  parameter int OFFSET_Y    = 0,
  parameter int OFFSET_X    = 1,
  parameter int WINDOW_COLS = 5
) (
  input  logic                                           clk,
  input  logic                                           scan_en,
  input  logic                                           reset,
  input  logic                                           in_valid,
  input  logic                                           in_level,
  input  logic [hnr_pkg::WINDOW_ROWS*WINDOW_COLS*12-1:0] in_window,
  input  logic [15:0]                                    in_scale,
  input  logic [2*64*8-1:0]                              weight_table,
  output logic                                           out_valid,
  output logic [7:0]                                     out_weight,
  output logic [11:0]                                    out_pixel
);

  localparam int HALF    = (WINDOW_COLS - 1) / 2;
  localparam int LATENCY = hnr_pkg::LANE_LATENCY;

  // ==========================================================================
  // Valid chain and clock gates
  // ==========================================================================

  logic [LATENCY:1] valid;
  logic [LATENCY:2] enable;
  logic [LATENCY:1] gate_enable;
  logic [LATENCY:1] stage_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    enable <= {valid[LATENCY-2:1], in_valid} | {(LATENCY - 1){reset}};
  end

  // The first stage captures in the cycle in which in_valid arrives, so its
  // gate takes the upstream valid register directly, ORed with reset.
  assign gate_enable = {enable, in_valid | reset};

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_gate
    hnr_clock_gate gate (
      .clk       (clk),
      .enable    (gate_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[stage])
    );
  end

  assign out_valid = valid[LATENCY];

  // ==========================================================================
  // Stage 1: patch differences
  // ==========================================================================

  logic [8:0][11:0] difference;
  logic [11:0]      candidate;

  for (genvar tap = 0; tap < 9; tap++) begin : g_tap
    localparam int ROW    = 1 + tap / 3;
    localparam int COLUMN = HALF - 1 + tap % 3;

    logic [11:0] center_sample;
    logic [11:0] candidate_sample;

    assign center_sample    = in_window[(ROW * WINDOW_COLS + COLUMN) * 12 +: 12];
    assign candidate_sample = in_window[((ROW + OFFSET_Y) * WINDOW_COLS + COLUMN + OFFSET_X) * 12 +: 12];
    assign difference[tap]  = center_sample >= candidate_sample ? center_sample - candidate_sample
                                                                : candidate_sample - center_sample;
  end

  assign candidate = in_window[((2 + OFFSET_Y) * WINDOW_COLS + HALF + OFFSET_X) * 12 +: 12];

  logic [8:0][11:0] stage1_difference;
  logic [11:0]      stage1_pixel;
  logic             stage1_level;

  always_ff @(posedge stage_clock[1]) begin
    stage1_difference <= difference;
    stage1_pixel      <= candidate;
    stage1_level      <= in_level;
  end

  // ==========================================================================
  // Stage 2: partial squares
  // ==========================================================================

  // With d = 64 h + l, d * d = 4096 h * h + l * l + 128 h * l. The two
  // squares do not overlap, so each tap leaves two terms for the sum. Bit 1
  // of a square is always zero, so neither square stores it.
  logic [8:0][11:0] high_square;
  logic [8:0][11:0] low_square;

  always_comb begin
    for (int tap = 0; tap < 9; tap++) begin
      high_square[tap] = stage1_difference[tap][11:6] * stage1_difference[tap][11:6];
      low_square[tap]  = stage1_difference[tap][5:0] * stage1_difference[tap][5:0];
    end
  end

  logic [8:0][21:0] stage2_squares;
  logic [8:0][11:0] stage2_cross;
  logic [11:0]      stage2_pixel;
  logic             stage2_level;

  always_ff @(posedge stage_clock[2]) begin
    for (int tap = 0; tap < 9; tap++) begin
      stage2_squares[tap] <= {high_square[tap][11:2], high_square[tap][0], low_square[tap][11:2], low_square[tap][0]};
      stage2_cross[tap]   <= stage1_difference[tap][11:6] * stage1_difference[tap][5:0];
    end
    stage2_pixel <= stage1_pixel;
    stage2_level <= stage1_level;
  end

  // ==========================================================================
  // Stage 3: row sums
  // ==========================================================================

  logic [2:0][25:0] row_sum;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      row_sum[row] = '0;
      for (int tap = 3 * row; tap < 3 * row + 3; tap++) begin
        row_sum[row] = row_sum[row]
                     + {2'd0, stage2_squares[tap][21:12], 1'b0, stage2_squares[tap][11:1], 1'b0, stage2_squares[tap][0]}
                     + {7'd0, stage2_cross[tap], 7'd0};
      end
    end
  end

  logic [2:0][25:0] stage3_row_sum;
  logic [11:0]      stage3_pixel;
  logic             stage3_level;

  always_ff @(posedge stage_clock[3]) begin
    stage3_row_sum <= row_sum;
    stage3_pixel   <= stage2_pixel;
    stage3_level   <= stage2_level;
  end

  // ==========================================================================
  // Stage 4: patch distance
  // ==========================================================================

  logic [27:0] distance;

  assign distance = 28'(stage3_row_sum[0]) + 28'(stage3_row_sum[1]) + 28'(stage3_row_sum[2]);

  logic [27:0] stage4_distance;
  logic [11:0] stage4_pixel;
  logic [15:0] stage4_scale;
  logic        stage4_level;

  always_ff @(posedge stage_clock[4]) begin
    stage4_distance <= distance;
    stage4_pixel    <= stage3_pixel;
    // The scale comes from the window three cycles after the window itself
    stage4_scale    <= in_scale;
    stage4_level    <= stage3_level;
  end

  // ==========================================================================
  // Stage 5: noise scaling, partial products
  // ==========================================================================

  // Four 28x4 products, each short enough for one cycle at the slow corner
  logic [3:0][31:0] stage5_product;
  logic [11:0]      stage5_pixel;
  logic             stage5_level;

  always_ff @(posedge stage_clock[5]) begin
    for (int part = 0; part < 4; part++) begin
      stage5_product[part] <= stage4_distance * stage4_scale[4 * part +: 4];
    end
    stage5_pixel <= stage4_pixel;
    stage5_level <= stage4_level;
  end

  // ==========================================================================
  // Stage 6: rounded shift and saturation
  // ==========================================================================

  logic [43:0] scaled;
  logic [5:0]  table_index;

  assign scaled = {12'd0, stage5_product[0]}
                + {8'd0, stage5_product[1], 4'd0}
                + {4'd0, stage5_product[2], 8'd0}
                + {stage5_product[3], 12'd0}
                + 44'h80_0000;

  assign table_index = |scaled[43:30] ? 6'd63 : scaled[29:24];

  logic [6:0]  stage6_entry;
  logic [11:0] stage6_pixel;

  always_ff @(posedge stage_clock[6]) begin
    stage6_entry <= {stage5_level, table_index};
    stage6_pixel <= stage5_pixel;
  end

  // ==========================================================================
  // Stage 7: weight lookup
  // ==========================================================================

  always_ff @(posedge stage_clock[7]) begin
    out_weight <= weight_table[stage6_entry * 8 +: 8];
    out_pixel  <= stage6_pixel;
  end

endmodule
