// ----------------------------------------------------------------------------
// hnr_blend.sv    Weighted average, division and strength blend
// ----------------------------------------------------------------------------

module hnr_blend #(
  parameter int LANES     = 8,
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        in_valid,
  input  logic [LANES*8-1:0]          in_weight,
  input  logic [LANES*12-1:0]         in_pixel,
  input  logic [7:0]                  in_center_weight,
  input  logic [11:0]                 in_center,
  input  logic [4:0]                  in_strength,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  output logic                        out_valid,
  output logic [11:0]                 out_result,
  output logic signed [12:0]          out_correction,
  output logic [TAG_WIDTH-1:0]        out_tag
);

  // A product of weight and pixel is below 2^20, so a sum of n of them
  // takes 20 + ceil(log2 n) bits
  function automatic int sum_width(input int terms);
    sum_width = 20;
    for (int span = 1; span < terms; span = span * 2) begin
      sum_width = sum_width + 1;
    end
  endfunction

  localparam int TERMS         = LANES + 1;
  localparam int FIRST_HALF    = (TERMS + 1) / 2;
  localparam int FIRST_WIDTH   = sum_width(FIRST_HALF);
  localparam int SECOND_WIDTH  = sum_width(TERMS - FIRST_HALF);
  localparam int DIVIDE_STAGES = 6;
  localparam int LATENCY       = hnr_pkg::BLEND_LATENCY;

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
  // Stage 1: weighted candidates
  // ==========================================================================

  // Term 0 is the center sample, terms 1 to LANES are the lanes
  logic [TERMS-1:0][7:0]  weight;
  logic [TERMS-1:0][11:0] pixel;
  logic [11:0]            weight_sum;

  assign weight = {in_weight, in_center_weight};
  assign pixel  = {in_pixel, in_center};

  always_comb begin
    weight_sum = '0;
    for (int term = 0; term < TERMS; term++) begin
      weight_sum = weight_sum + weight[term];
    end
  end

  logic [TERMS-1:0][19:0] stage1_product;
  logic [11:0]            stage1_weight_sum;
  logic [11:0]            stage1_center;
  logic [4:0]             stage1_strength;
  logic [TAG_WIDTH-1:0]   stage1_tag;

  always_ff @(posedge stage_clock[1]) begin
    for (int term = 0; term < TERMS; term++) begin
      stage1_product[term] <= weight[term] * pixel[term];
    end
    stage1_weight_sum <= weight_sum;
    stage1_center     <= in_center;
    stage1_strength   <= in_strength;
    stage1_tag        <= in_tag;
  end

  // ==========================================================================
  // Stage 2: partial sums
  // ==========================================================================

  logic [FIRST_WIDTH-1:0]  first_sum;
  logic [SECOND_WIDTH-1:0] second_sum;

  always_comb begin
    first_sum  = '0;
    second_sum = '0;
    for (int term = 0; term < FIRST_HALF; term++) begin
      first_sum = first_sum + stage1_product[term];
    end
    for (int term = FIRST_HALF; term < TERMS; term++) begin
      second_sum = second_sum + stage1_product[term];
    end
  end

  logic [FIRST_WIDTH-1:0]  stage2_first_sum;
  logic [SECOND_WIDTH-1:0] stage2_second_sum;
  logic [11:0]             stage2_weight_sum;
  logic                    stage2_empty;
  logic [11:0]             stage2_center;
  logic [4:0]              stage2_strength;
  logic [TAG_WIDTH-1:0]    stage2_tag;

  always_ff @(posedge stage_clock[2]) begin
    stage2_first_sum  <= first_sum;
    stage2_second_sum <= second_sum;
    stage2_weight_sum <= stage1_weight_sum;
    stage2_empty      <= stage1_weight_sum == 12'd0 || stage1_strength == 5'd0;
    stage2_center     <= stage1_center;
    stage2_strength   <= stage1_strength;
    stage2_tag        <= stage1_tag;
  end

  // ==========================================================================
  // Stage 3: dividend 2 SX + SW
  // ==========================================================================

  logic [23:0] pixel_sum;
  logic [24:0] dividend;

  assign pixel_sum = stage2_first_sum + stage2_second_sum;
  assign dividend  = {pixel_sum, 1'b0} + stage2_weight_sum;

  logic [24:0]          stage3_dividend;
  logic [11:0]          stage3_weight_sum;
  logic                 stage3_empty;
  logic [11:0]          stage3_center;
  logic [4:0]           stage3_strength;
  logic [TAG_WIDTH-1:0] stage3_tag;

  always_ff @(posedge stage_clock[3]) begin
    stage3_dividend   <= dividend;
    stage3_weight_sum <= stage2_weight_sum;
    stage3_empty      <= stage2_empty;
    stage3_center     <= stage2_center;
    stage3_strength   <= stage2_strength;
    stage3_tag        <= stage2_tag;
  end

  // ==========================================================================
  // Stages 4 to 9: division by 2 SW, two quotient bits a stage
  // ==========================================================================

  // The quotient is at most 4095 because 2 SX + SW < 8192 SW, so the top 13
  // dividend bits start the remainder below the divisor. Each stage shifts
  // two dividend bits out of the low word and two quotient bits into it.
  for (genvar step = 0; step < DIVIDE_STAGES; step++) begin : g_divide
    logic [12:0]          remainder_in;
    logic [11:0]          divisor_half_in;
    logic [11:0]          word_in;
    logic                 empty_in;
    logic [11:0]          center_in;
    logic [4:0]           strength_in;
    logic [TAG_WIDTH-1:0] tag_in;

    if (step == 0) begin : g_first
      assign remainder_in    = stage3_dividend[24:12];
      assign divisor_half_in = stage3_weight_sum;
      assign word_in         = stage3_dividend[11:0];
      assign empty_in        = stage3_empty;
      assign center_in       = stage3_center;
      assign strength_in     = stage3_strength;
      assign tag_in          = stage3_tag;
    end else begin : g_next
      assign remainder_in    = g_divide[step - 1].g_carry.remainder;
      assign divisor_half_in = g_divide[step - 1].g_carry.divisor_half;
      assign word_in         = g_divide[step - 1].word;
      assign empty_in        = g_divide[step - 1].empty;
      assign center_in       = g_divide[step - 1].center;
      assign strength_in     = g_divide[step - 1].strength;
      assign tag_in          = g_divide[step - 1].tag;
    end

    // Two quotient bits from three trial differences of one remainder
    logic [13:0] divisor;
    logic [14:0] trial;
    logic [16:0] less_one;
    logic [16:0] less_two;
    logic [16:0] less_three;
    logic [1:0]  digit;
    logic [12:0] remainder_next;

    assign divisor = {1'b0, divisor_half_in, 1'b0};
    assign trial   = {remainder_in, word_in[11:10]};

    assign less_one   = 17'(trial) - 17'(divisor);
    assign less_two   = 17'(trial) - 17'({divisor, 1'b0});
    assign less_three = 17'(trial) - 17'(divisor) - 17'({divisor, 1'b0});

    always_comb begin
      if (!less_three[16]) begin
        digit          = 2'd3;
        remainder_next = less_three[12:0];
      end else if (!less_two[16]) begin
        digit          = 2'd2;
        remainder_next = less_two[12:0];
      end else if (!less_one[16]) begin
        digit          = 2'd1;
        remainder_next = less_one[12:0];
      end else begin
        digit          = 2'd0;
        remainder_next = trial[12:0];
      end
    end

    // Stage registers
    logic [11:0]          word;
    logic                 empty;
    logic [11:0]          center;
    logic [4:0]           strength;
    logic [TAG_WIDTH-1:0] tag;

    always_ff @(posedge stage_clock[4 + step]) begin
      word     <= {word_in[9:0], digit};
      empty    <= empty_in;
      center   <= center_in;
      strength <= strength_in;
      tag      <= tag_in;
    end

    // The last step leaves only quotient bits
    if (step < DIVIDE_STAGES - 1) begin : g_carry
      logic [12:0] remainder;
      logic [11:0] divisor_half;

      always_ff @(posedge stage_clock[4 + step]) begin
        remainder    <= remainder_next;
        divisor_half <= divisor_half_in;
      end
    end
  end

  logic [11:0]          quotient;
  logic                 quotient_empty;
  logic [11:0]          quotient_center;
  logic [4:0]           quotient_strength;
  logic [TAG_WIDTH-1:0] quotient_tag;

  assign quotient          = g_divide[DIVIDE_STAGES - 1].word;
  assign quotient_empty    = g_divide[DIVIDE_STAGES - 1].empty;
  assign quotient_center   = g_divide[DIVIDE_STAGES - 1].center;
  assign quotient_strength = g_divide[DIVIDE_STAGES - 1].strength;
  assign quotient_tag      = g_divide[DIVIDE_STAGES - 1].tag;

  // ==========================================================================
  // Stage 10: average and its offset from the center
  // ==========================================================================

  // All weights zero leaves the center sample unchanged. Strength zero also
  // takes the center, through the empty flag set at stage 2 where there is
  // slack, so that unknown weight table entries cannot reach the result.
  logic [11:0] average;
  logic [12:0] offset;

  assign average = quotient_empty ? quotient_center : quotient;
  assign offset  = {1'b0, average} - {1'b0, quotient_center};

  logic [12:0]          stage10_offset;
  logic [11:0]          stage10_center;
  logic [4:0]           stage10_strength;
  logic [TAG_WIDTH-1:0] stage10_tag;

  always_ff @(posedge stage_clock[10]) begin
    stage10_offset   <= offset;
    stage10_center   <= quotient_center;
    stage10_strength <= quotient_strength;
    stage10_tag      <= quotient_tag;
  end

  // ==========================================================================
  // Stage 11: strength blend
  // ==========================================================================

  // The strength is at most 16, so N' lies between the center and the average
  // and needs no clamp. The correction (s (N - x) + 8) >>> 4 fits 13 bits, so
  // it is taken from a sum kept modulo 2^17, and N' from one modulo 2^16.
  logic [16:0] scaled_offset;
  logic [15:0] scaled_result;

  assign scaled_offset = stage10_strength * {{4{stage10_offset[12]}}, stage10_offset} + 17'd8;
  assign scaled_result = {stage10_center, 4'd0} + stage10_strength * {{3{stage10_offset[12]}}, stage10_offset} + 16'd8;

  always_ff @(posedge stage_clock[11]) begin
    out_correction <= scaled_offset[16:4];
    out_result     <= scaled_result[15:4];
    out_tag        <= stage10_tag;
  end

endmodule
