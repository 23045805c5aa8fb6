// ----------------------------------------------------------------------------
// hnr_merge.sv    Coarse correction expansion, addition and clamp
// ----------------------------------------------------------------------------

module hnr_merge (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,

  // Merge slot
  input  logic        release_valid_next,
  input  logic        release_valid,
  input  logic        release_sof,
  input  logic        release_eol,
  input  logic        release_last,

  // Samples, loaded in every cycle after a slot
  input  logic [11:0]        merge_fine,
  input  logic signed [12:0] merge_upper_first,
  input  logic signed [12:0] merge_upper_second,
  input  logic signed [12:0] merge_lower_first,
  input  logic signed [12:0] merge_lower_second,

  // Output buffer
  output logic        pix_write,
  output logic [15:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        pix_last
);

  // ==========================================================================
  // Slot flags beside the samples
  // ==========================================================================

  logic       slot_valid;
  logic       slot_open;
  logic       slot_gated_clk;
  logic [2:0] slot_flags;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= release_valid;
    end
    slot_open <= release_valid_next;
  end

  hnr_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_open | core_reset),
    .scan_en   (scan_en),
    .gated_clk (slot_gated_clk)
  );

  always_ff @(posedge slot_gated_clk) begin
    slot_flags <= {release_sof, release_eol, release_last};
  end

  // ==========================================================================
  // Stage 1: samples held for the arithmetic
  // ==========================================================================

  logic                sample_valid;
  logic                sample_enable;
  logic                sample_gated_clk;
  logic [11:0]         sample_fine;
  logic signed [12:0]  sample_upper_first;
  logic signed [12:0]  sample_upper_second;
  logic signed [12:0]  sample_lower_first;
  logic signed [12:0]  sample_lower_second;
  logic [2:0]          sample_flags;
  logic                slot_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= slot_valid;
    end
    slot_enable   <= release_valid | core_reset;
    sample_enable <= slot_valid | core_reset;
  end

  hnr_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (slot_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_gated_clk)
  );

  always_ff @(posedge sample_gated_clk) begin
    sample_fine         <= merge_fine;
    sample_upper_first  <= merge_upper_first;
    sample_upper_second <= merge_upper_second;
    sample_lower_first  <= merge_lower_first;
    sample_lower_second <= merge_lower_second;
    sample_flags        <= slot_flags;
  end

  // ==========================================================================
  // Stage 2: sum of the four corrections
  // ==========================================================================

  logic signed [14:0] correction_sum;

  assign correction_sum = 15'(sample_upper_first) + 15'(sample_upper_second)
                        + 15'(sample_lower_first) + 15'(sample_lower_second);

  logic                sum_valid;
  logic                sum_enable;
  logic                sum_gated_clk;
  logic signed [14:0]  sum_correction;
  logic [11:0]         sum_fine;
  logic [2:0]          sum_flags;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sample_valid;
    end
    sum_enable <= sample_valid | core_reset;
  end

  hnr_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_gated_clk)
  );

  always_ff @(posedge sum_gated_clk) begin
    sum_correction <= correction_sum;
    sum_fine       <= sample_fine;
    sum_flags      <= sample_flags;
  end

  // ==========================================================================
  // Stage 3: rounded mean, addition and clamp
  // ==========================================================================

  logic signed [14:0] expanded;
  logic signed [14:0] merged;
  logic [11:0]        clamped;

  assign expanded = (sum_correction + 15'sd2) >>> 2;
  assign merged   = expanded + 15'(sum_fine);
  assign clamped  = merged < 0 ? 12'd0 : (merged > 15'sd4095 ? 12'd4095 : merged[11:0]);

  logic out_gated_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pix_write <= 1'b0;
    end else begin
      pix_write <= sum_valid;
    end
  end

  hnr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    pix_data                     <= {4'd0, clamped};
    {pix_sof, pix_eol, pix_last} <= sum_flags;
  end

endmodule
