// ============================================================================
// gating_check.sv    Stage clock gates open only for valid data
// ============================================================================

`timescale 1ns/1ps

// Gate n must be enabled only in a cycle in which valid[n], the valid of the
// data that its registers capture, is set. The cycle of the core reset and
// the one after it are exempt, because every enable is forced on by the
// reset and the registered copies hold it for one more cycle.
module hnr_gating_check #(
  parameter string UNIT  = "",
  parameter int    GATES = 1
) (
  input logic             clk,
  input logic             reset,
  input logic [GATES-1:0] enable,
  input logic [GATES-1:0] valid
);

  logic reset_before = 1'b1;
  int   opened [GATES];
  int   failures = 0;

  always @(posedge clk)
    reset_before <= reset;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    open_without_data : assert property (@(posedge clk)
        (!reset && !reset_before && enable[gate]) |-> valid[gate])
      else begin
        failures++;
        $error("gating check: %s gate %0d enabled without valid data in %m", UNIT, gate);
      end

    enable_known : assert property (@(posedge clk)
        (!reset && !reset_before) |-> !$isunknown(enable[gate]) && !$isunknown(valid[gate]))
      else begin
        failures++;
        $error("gating check: %s gate %0d enable or valid unknown after reset in %m", UNIT, gate);
      end

    always @(posedge clk)
      if (reset === 1'b0 && enable[gate] === 1'b1)
        opened[gate]++;
  end

  final begin
    int total;
    total = 0;
    foreach (opened[gate])
      total += opened[gate];
    $display("gating check: %s, %0d gates, %0d loads, %0d failures in %m", UNIT, GATES, total, failures);
  end

endmodule

// The read data register of a macro wrapper must load only in the cycle
// after a read at the macro pins.
module hnr_read_gating_check (
  input logic clk,
  input logic reset,
  input logic macro_enable,
  input logic macro_write,
  input logic enable
);

  logic read_before = 1'b0;

  always @(posedge clk)
    read_before <= macro_enable === 1'b1 && macro_write === 1'b0;

  hnr_gating_check #(
    .UNIT  ("macro"),
    .GATES (1)
  ) u_check (
    .clk    (clk),
    .reset  (reset),
    .enable (enable),
    .valid  (read_before)
  );

endmodule

// ============================================================================
// Stage gates of the datapath
// ============================================================================

// Window: the four window streams, the shift, index and engine stages, and
// the six stages of the center delay line
bind hnr_window hnr_gating_check #(
  .UNIT  ("window"),
  .GATES (7 + hnr_pkg::LANE_LATENCY)
) u_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_delay[6].u_gate.enable, g_delay[5].u_gate.enable, g_delay[4].u_gate.enable,
            g_delay[3].u_gate.enable, g_delay[2].u_gate.enable, g_delay[1].u_gate.enable,
            u_engine_gate.enable, u_index_gate.enable, u_shift_gate.enable,
            g_window[3].u_gate.enable, g_window[2].u_gate.enable,
            g_window[1].u_gate.enable, g_window[0].u_gate.enable}),
  .valid  ({delay_valid[5:0], index_valid, shift_valid, column_valid && column_engine,
            column_valid && {column_coarse, column_plane} == 2'd3,
            column_valid && {column_coarse, column_plane} == 2'd2,
            column_valid && {column_coarse, column_plane} == 2'd1,
            column_valid && {column_coarse, column_plane} == 2'd0})
);

// Lanes: one gate per stage
bind hnr_lane hnr_gating_check #(
  .UNIT  ("lane"),
  .GATES (hnr_pkg::LANE_LATENCY)
) u_gating_check (
  .clk    (clk),
  .reset  (reset),
  .enable (gate_enable),
  .valid  ({valid[hnr_pkg::LANE_LATENCY-1:1], in_valid})
);

// Reduce: column, sample and output stages, and the history of each context
bind hnr_reduce hnr_gating_check #(
  .UNIT  ("reduce"),
  .GATES (5)
) u_gating_check (
  .clk    (clk),
  .reset  (reset),
  .enable ({g_history_gate[1].gate.enable, g_history_gate[0].gate.enable,
            output_gate.enable, sample_gate.enable, column_gate.enable}),
  .valid  ({push_valid && stage1_context, push_valid && !stage1_context,
            sample_valid, push_valid, in_valid})
);

// Blend: one gate per stage
bind hnr_blend hnr_gating_check #(
  .UNIT  ("blend"),
  .GATES (hnr_pkg::BLEND_LATENCY)
) u_gating_check (
  .clk    (clk),
  .reset  (reset),
  .enable (gate_enable),
  .valid  ({valid[hnr_pkg::BLEND_LATENCY-1:1], in_valid})
);

// Merge: sample, sum and output stages. The slot flags load in every
// running cycle behind a frame gate and are not checked.
bind hnr_merge hnr_gating_check #(
  .UNIT  ("merge"),
  .GATES (3)
) u_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({u_out_gate.enable, u_sum_gate.enable, u_sample_gate.enable}),
  .valid  ({sum_valid, sample_valid, slot_valid})
);

// Macro wrappers: the read data register
bind hnr_sram_256x128 hnr_read_gating_check u_gating_check (
  .clk          (clk),
  .reset        (reset),
  .macro_enable (ram.ce_in),
  .macro_write  (ram.we_in),
  .enable       (u_read_gate.enable)
);

// ============================================================================
// Search rows
// ============================================================================

// Entries: one gate per stream and entry, loaded by the read return
bind hnr_search_rows hnr_gating_check #(
  .UNIT  ("search"),
  .GATES (8)
) u_entry_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_entry_gate[3].g_entry[1].u_gate.enable, g_entry_gate[3].g_entry[0].u_gate.enable,
            g_entry_gate[2].g_entry[1].u_gate.enable, g_entry_gate[2].g_entry[0].u_gate.enable,
            g_entry_gate[1].g_entry[1].u_gate.enable, g_entry_gate[1].g_entry[0].u_gate.enable,
            g_entry_gate[0].g_entry[1].u_gate.enable, g_entry_gate[0].g_entry[0].u_gate.enable}),
  .valid  ({8{return_valid[3]}} & (8'd1 << {return_stream[3], return_entry[3]}))
);

// Collect samples: one gate per stream and position
`define HNR_COLLECT_GATES(stream) \
  g_collect[stream].g_position[9].u_gate.enable, g_collect[stream].g_position[8].u_gate.enable, \
  g_collect[stream].g_position[7].u_gate.enable, g_collect[stream].g_position[6].u_gate.enable, \
  g_collect[stream].g_position[5].u_gate.enable, g_collect[stream].g_position[4].u_gate.enable, \
  g_collect[stream].g_position[3].u_gate.enable, g_collect[stream].g_position[2].u_gate.enable, \
  g_collect[stream].g_position[1].u_gate.enable, g_collect[stream].g_position[0].u_gate.enable

bind hnr_search_rows hnr_gating_check #(
  .UNIT  ("search"),
  .GATES (40)
) u_collect_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({`HNR_COLLECT_GATES(3), `HNR_COLLECT_GATES(2), `HNR_COLLECT_GATES(1), `HNR_COLLECT_GATES(0)}),
  .valid  ({40{select_valid && !select_edge && select_position < 4'd10}}
           & (40'd1 << (10 * select_stream + select_position)))
);

// Completed words and their locations, on the last push of a group
bind hnr_search_rows hnr_gating_check #(
  .UNIT  ("search"),
  .GATES (4)
) u_word_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_collect[3].u_gate.enable, g_collect[2].u_gate.enable,
            g_collect[1].u_gate.enable, g_collect[0].u_gate.enable}),
  .valid  ({4{select_valid && !select_edge && select_group_end}} & (4'd1 << select_stream))
);

// Group position and allocation count of each stream
bind hnr_search_rows hnr_gating_check #(
  .UNIT  ("search"),
  .GATES (4)
) u_group_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_stream[3].u_group_gate.enable, g_stream[2].u_group_gate.enable,
            g_stream[1].u_group_gate.enable, g_stream[0].u_group_gate.enable}),
  .valid  (read_grant | {4{frame_clear}})
);

// Write locations: one gate per stream and entry, loaded at the tail
bind hnr_search_rows hnr_gating_check #(
  .UNIT  ("search"),
  .GATES (8)
) u_location_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_stream[3].g_location[1].u_gate.enable, g_stream[3].g_location[0].u_gate.enable,
            g_stream[2].g_location[1].u_gate.enable, g_stream[2].g_location[0].u_gate.enable,
            g_stream[1].g_location[1].u_gate.enable, g_stream[1].g_location[0].u_gate.enable,
            g_stream[0].g_location[1].u_gate.enable, g_stream[0].g_location[0].u_gate.enable}),
  .valid  ({read_grant[3] && alloc_tail[3], read_grant[3] && !alloc_tail[3],
            read_grant[2] && alloc_tail[2], read_grant[2] && !alloc_tail[2],
            read_grant[1] && alloc_tail[1], read_grant[1] && !alloc_tail[1],
            read_grant[0] && alloc_tail[0], read_grant[0] && !alloc_tail[0]})
);

// ============================================================================
// Detail rows
// ============================================================================

// Feeder entries, collect slots and pending words, then the writers and
// readers of each pair and the fine and upper reader gates. Each valid is
// the load condition of the registers behind the gate.
bind hnr_detail_rows hnr_gating_check #(
  .UNIT  ("detail"),
  .GATES (43)
) u_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_feeder[2].g_entry[2].u_gate.enable, g_feeder[2].g_entry[1].u_gate.enable,
            g_feeder[2].g_entry[0].u_gate.enable, g_feeder[1].g_entry[2].u_gate.enable,
            g_feeder[1].g_entry[1].u_gate.enable, g_feeder[1].g_entry[0].u_gate.enable,
            g_feeder[0].g_entry[2].u_gate.enable, g_feeder[0].g_entry[1].u_gate.enable,
            g_feeder[0].g_entry[0].u_gate.enable,
            g_fine_collect[9].u_gate.enable, g_fine_collect[8].u_gate.enable,
            g_fine_collect[7].u_gate.enable, g_fine_collect[6].u_gate.enable,
            g_fine_collect[5].u_gate.enable, g_fine_collect[4].u_gate.enable,
            g_fine_collect[3].u_gate.enable, g_fine_collect[2].u_gate.enable,
            g_fine_collect[1].u_gate.enable, g_fine_collect[0].u_gate.enable,
            g_correction_collect[7].u_gate.enable, g_correction_collect[6].u_gate.enable,
            g_correction_collect[5].u_gate.enable, g_correction_collect[4].u_gate.enable,
            g_correction_collect[3].u_gate.enable, g_correction_collect[2].u_gate.enable,
            g_correction_collect[1].u_gate.enable, g_correction_collect[0].u_gate.enable,
            u_correction_pending_gate.enable, u_fine_pending_gate.enable,
            g_correction_write[1].u_gate.enable, g_correction_write[0].u_gate.enable,
            g_fine_write[1].u_gate.enable, g_fine_write[0].u_gate.enable,
            g_lower_read[1].u_gate.enable, g_lower_read[0].u_gate.enable,
            g_upper_start[1].u_gate.enable, g_upper_start[0].u_gate.enable,
            g_upper_read[1].u_gate.enable, g_upper_read[0].u_gate.enable,
            g_reader_gate[1].u_gate.enable,
            g_fine_read[1].u_gate.enable, g_fine_read[0].u_gate.enable,
            g_reader_gate[0].u_gate.enable}),
  .valid  ({return_valid[3] && return_feeder[3] == 2'd2 && return_entry[3] == 2'd2,
            return_valid[3] && return_feeder[3] == 2'd2 && return_entry[3] == 2'd1,
            return_valid[3] && return_feeder[3] == 2'd2 && return_entry[3] == 2'd0,
            return_valid[3] && return_feeder[3] == 2'd1 && return_entry[3] == 2'd2,
            return_valid[3] && return_feeder[3] == 2'd1 && return_entry[3] == 2'd1,
            return_valid[3] && return_feeder[3] == 2'd1 && return_entry[3] == 2'd0,
            return_valid[3] && return_feeder[3] == 2'd0 && return_entry[3] == 2'd2,
            return_valid[3] && return_feeder[3] == 2'd0 && return_entry[3] == 2'd1,
            return_valid[3] && return_feeder[3] == 2'd0 && return_entry[3] == 2'd0,
            fine_take && fine_count == 4'd9, fine_take && fine_count == 4'd8,
            fine_take && fine_count == 4'd7, fine_take && fine_count == 4'd6,
            fine_take && fine_count == 4'd5, fine_take && fine_count == 4'd4,
            fine_take && fine_count == 4'd3, fine_take && fine_count == 4'd2,
            fine_take && fine_count == 4'd1, fine_take && fine_count == 4'd0,
            correction_take && correction_count == 3'd7, correction_take && correction_count == 3'd6,
            correction_take && correction_count == 3'd5, correction_take && correction_count == 3'd4,
            correction_take && correction_count == 3'd3, correction_take && correction_count == 3'd2,
            correction_take && correction_count == 3'd1, correction_take && correction_count == 3'd0,
            correction_complete, fine_complete,
            frame_clear || (correction_write_grant && correction_pending_pair),
            frame_clear || (correction_write_grant && !correction_pending_pair),
            frame_clear || (fine_write_grant && fine_pending_pair),
            frame_clear || (fine_write_grant && !fine_pending_pair),
            frame_clear || (lower_step && lower_pair),
            frame_clear || (lower_step && !lower_pair),
            frame_clear || (read_grant[UPPER] && upper_pair && upper_odd && upper_remaining <= 10'd8),
            frame_clear || (read_grant[UPPER] && !upper_pair && upper_odd && upper_remaining <= 10'd8),
            frame_clear || (read_grant[UPPER] && upper_pair),
            frame_clear || (read_grant[UPPER] && !upper_pair),
            frame_clear || read_grant[UPPER],
            frame_clear || (read_grant[FINE] && fine_pair),
            frame_clear || (read_grant[FINE] && !fine_pair),
            frame_clear || read_grant[FINE]})
);

// ============================================================================
// Load gates of the control, input and window units
// ============================================================================

// Each valid below is the condition on which the registers of its gate load

// Control: row, column, frame size, coarse row, coarse columns, cursor
// column and row, release delay, then the eight queue samples
bind hnr_control hnr_gating_check #(
  .UNIT  ("control"),
  .GATES (17)
) u_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_queue_entry[7].u_queue_gate.enable, g_queue_entry[6].u_queue_gate.enable,
            g_queue_entry[5].u_queue_gate.enable, g_queue_entry[4].u_queue_gate.enable,
            g_queue_entry[3].u_queue_gate.enable, g_queue_entry[2].u_queue_gate.enable,
            g_queue_entry[1].u_queue_gate.enable, g_queue_entry[0].u_queue_gate.enable,
            u_delay_gate.enable, u_out_row_gate.enable, u_cursor_gate.enable,
            g_coarse_column[1].u_gate.enable, g_coarse_column[0].u_gate.enable,
            u_coarse_row_gate.enable, u_end_gate.enable, u_column_gate.enable, u_row_gate.enable}),
  .valid  ({8'(frame_enable && reduce_valid) << queue_tail,
            frame_enable && (frame_clear || (real_push && !out_active && release_delay != '0)),
            frame_enable && (frame_clear || (release_valid_next && out_last_column)),
            frame_enable && (frame_clear || release_valid_next),
            frame_enable && (frame_clear || (coarse_go && (coarse_in_edges ? coarse_edge_count == 3'(EDGES - 1)
                                                                           : coarse_candidate_plane == 1'b1))),
            frame_enable && (frame_clear || (coarse_go && (coarse_in_edges ? coarse_edge_count == 3'(EDGES - 1)
                                                                           : coarse_candidate_plane == 1'b0))),
            frame_enable && (frame_clear || (coarse_go && coarse_in_edges && coarse_edge_count == 3'(EDGES - 1))),
            frame_enable && (frame_clear || end_take),
            frame_enable && (frame_clear || (fine_go && (in_edges ? edge_count == 3'(EDGES - 1)
                                                                  : column != width_last))),
            frame_enable && (frame_clear || (fine_go && in_edges && edge_count == 3'(EDGES - 1)))})
);

// Input: pixel item, completion samples and column count, then row count
bind hnr_input hnr_gating_check #(
  .UNIT  ("input"),
  .GATES (2)
) u_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({u_row_gate.enable, u_pixel_gate.enable}),
  .valid  ({frame_enable && (start_frame || row_done),
            frame_enable && (take_pixel || fill_pixel)})
);

// Window: the newest column of each stream, which an edge push keeps
bind hnr_window hnr_gating_check #(
  .UNIT  ("window newest"),
  .GATES (4)
) u_newest_gating_check (
  .clk    (clk),
  .reset  (core_reset),
  .enable ({g_window[3].u_newest_gate.enable, g_window[2].u_newest_gate.enable,
            g_window[1].u_newest_gate.enable, g_window[0].u_newest_gate.enable}),
  .valid  ({column_valid && {column_coarse, column_plane} == 2'd3 && (column_first || !column_edge),
            column_valid && {column_coarse, column_plane} == 2'd2 && (column_first || !column_edge),
            column_valid && {column_coarse, column_plane} == 2'd1 && (column_first || !column_edge),
            column_valid && {column_coarse, column_plane} == 2'd0 && (column_first || !column_edge)})
);
