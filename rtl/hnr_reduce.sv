// ----------------------------------------------------------------------------
// hnr_reduce.sv    Binomial filter and decimation to the coarse level
// ----------------------------------------------------------------------------

module hnr_reduce (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_context,
  input  logic        in_first,
  input  logic        in_edge,
  input  logic [59:0] in_column,
  output logic        out_valid,
  output logic        out_context,
  output logic        out_last,
  output logic [11:0] out_sample
);

  // ==========================================================================
  // Valid chain and clock gates
  // ==========================================================================

  logic       push_valid;
  logic       emit;
  logic       sample_valid;
  logic       sample_enable;
  logic       output_enable;
  logic [1:0] history_enable;
  logic       column_clock;
  logic       sample_clock;
  logic       output_clock;
  logic [1:0] history_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid   <= 1'b0;
      sample_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      push_valid   <= in_valid;
      sample_valid <= push_valid & emit;
      out_valid    <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_enable     <= in_valid | reset;
    history_enable[0] <= in_valid & ~in_context | reset;
    history_enable[1] <= in_valid & in_context | reset;
    output_enable     <= push_valid & emit | reset;
  end

  // The column stage captures in the cycle in which in_valid arrives, so its
  // gate takes the upstream valid register directly, ORed with reset.
  hnr_clock_gate column_gate (
    .clk       (clk),
    .enable    (in_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (column_clock)
  );

  hnr_clock_gate sample_gate (
    .clk       (clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clock)
  );

  hnr_clock_gate output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  for (genvar plane = 0; plane < 2; plane++) begin : g_history_gate
    hnr_clock_gate gate (
      .clk       (clk),
      .enable    (history_enable[plane]),
      .scan_en   (scan_en),
      .gated_clk (history_clock[plane])
    );
  end

  // ==========================================================================
  // Stage 1: vertical filter
  // ==========================================================================

  logic [15:0] column_sum;

  assign column_sum = in_column[11:0]
                    + {in_column[23:12], 2'd0}
                    + {in_column[35:24], 2'd0}
                    + {in_column[35:24], 1'd0}
                    + {in_column[47:36], 2'd0}
                    + in_column[59:48];

  logic [15:0] stage1_column_sum;
  logic        stage1_context;
  logic        stage1_first;
  logic        stage1_edge;

  always_ff @(posedge column_clock) begin
    stage1_column_sum <= column_sum;
    stage1_context    <= in_context;
    stage1_first      <= in_first;
    stage1_edge       <= in_edge;
  end

  // ==========================================================================
  // Stage 2: column history and partial horizontal sum
  // ==========================================================================

  // Entry 0 holds the newest column. The first column of a row fills every
  // entry, which replicates it to the left. An edge push repeats the newest
  // column, which replicates the last column to the right.
  logic [3:0][15:0] history;
  logic             history_odd;
  logic             history_ended;
  logic [15:0]      incoming;

  assign incoming = stage1_edge ? history[0] : stage1_column_sum;

  for (genvar plane = 0; plane < 2; plane++) begin : g_history
    logic [63:0] column;
    logic        odd;
    logic        ended;

    always_ff @(posedge history_clock[plane]) begin
      if (stage1_first) begin
        column <= {4{stage1_column_sum}};
      end else begin
        column <= {column[47:0], incoming};
      end
    end

    // The gate stays open for one cycle after reset, when no push is present
    always_ff @(posedge history_clock[plane]) begin
      if (reset) begin
        odd   <= 1'b0;
        ended <= 1'b1;
      end else if (push_valid) begin
        if (stage1_first) begin
          odd   <= 1'b0;
          ended <= 1'b0;
        end else if (stage1_edge) begin
          ended <= 1'b1;
        end else begin
          odd <= ~odd;
        end
      end
    end
  end

  assign history       = stage1_context ? g_history[1].column : g_history[0].column;
  assign history_odd   = stage1_context ? g_history[1].odd : g_history[0].odd;
  assign history_ended = stage1_context ? g_history[1].ended : g_history[0].ended;

  // A sample is complete at every even column after the first, and at the
  // first edge push of a row
  assign emit = stage1_edge ? ~history_ended : ~stage1_first & history_odd;

  logic [19:0] older_sum;

  assign older_sum = history[3]
                   + {history[2], 2'd0}
                   + {history[1], 2'd0}
                   + {history[1], 1'd0}
                   + {history[0], 2'd0};

  logic [19:0] stage2_older_sum;
  logic [15:0] stage2_newest;
  logic        stage2_context;
  logic        stage2_last;

  always_ff @(posedge sample_clock) begin
    stage2_older_sum <= older_sum;
    stage2_newest    <= incoming;
    stage2_context   <= stage1_context;
    stage2_last      <= stage1_edge;
  end

  // ==========================================================================
  // Stage 3: rounded sample
  // ==========================================================================

  logic [19:0] row_sum;

  assign row_sum = stage2_older_sum + stage2_newest + 20'd128;

  always_ff @(posedge output_clock) begin
    out_sample  <= row_sum[19:8];
    out_context <= stage2_context;
    out_last    <= stage2_last;
  end

endmodule
