// ============================================================================
// branch_check.sv    Units under a branch gate hold no work while it is closed
// ============================================================================

`timescale 1ns/1ps

// Each item is a condition that must hold at every edge of the free clock at
// which the branch gate is closed: an enable of a gate under it is low, or a
// register under it would not change if it were clocked. Before the first
// reset the branch enable is unknown and nothing is checked.
module hnr_branch_check #(
  parameter string UNIT  = "",
  parameter int    ITEMS = 1
) (
  input logic             clk,
  input logic             branch_enable,
  input logic [ITEMS-1:0] quiet
);

  int closed   = 0;
  int failures = 0;

  for (genvar item = 0; item < ITEMS; item++) begin : g_item
    work_under_closed_branch : assert property (@(posedge clk)
        (branch_enable === 1'b0) |-> (quiet[item] === 1'b1))
      else begin
        failures++;
        $error("branch check: %s item %0d not quiet while the branch gate is closed in %m", UNIT, item);
      end
  end

  always @(posedge clk)
    if (branch_enable === 1'b0)
      closed++;

  final
    $display("branch check: %s, %0d items, closed at %0d edges, %0d failures in %m", UNIT, ITEMS, closed, failures);

endmodule

// ============================================================================
// Datapath branches
// ============================================================================

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("reduce"),
  .ITEMS (8)
) u_reduce_branch_check (
  .clk           (clk),
  .branch_enable (reduce_branch_enable),
  .quiet         ({!core_reset, !column_reduce_valid, !u_reduce.push_valid, !u_reduce.sample_valid,
                   !u_reduce.out_valid, !u_reduce.sample_enable, u_reduce.history_enable == '0,
                   !u_reduce.output_enable})
);

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("window"),
  .ITEMS (11)
) u_window_branch_check (
  .clk           (clk),
  .branch_enable (window_branch_enable),
  .quiet         ({!core_reset, !column_valid, column_enable == '0, !column_engine_enable,
                   !u_window.shift_valid, !u_window.shift_enable, !u_window.index_valid,
                   !u_window.index_enable, !u_window.engine_valid, u_window.delay_valid == '0,
                   u_window.delay_enable == '0})
);

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("lane 0"),
  .ITEMS (4)
) u_lane0_branch_check (
  .clk           (clk),
  .branch_enable (g_lane[0].branch_enable),
  .quiet         ({!core_reset, !engine_valid, g_lane[0].u_lane.valid == '0, g_lane[0].u_lane.enable == '0})
);

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("lane 1"),
  .ITEMS (4)
) u_lane1_branch_check (
  .clk           (clk),
  .branch_enable (g_lane[1].branch_enable),
  .quiet         ({!core_reset, !engine_valid, g_lane[1].u_lane.valid == '0, g_lane[1].u_lane.enable == '0})
);

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("lane 2"),
  .ITEMS (4)
) u_lane2_branch_check (
  .clk           (clk),
  .branch_enable (g_lane[2].branch_enable),
  .quiet         ({!core_reset, !engine_valid, g_lane[2].u_lane.valid == '0, g_lane[2].u_lane.enable == '0})
);

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("lane 3"),
  .ITEMS (4)
) u_lane3_branch_check (
  .clk           (clk),
  .branch_enable (g_lane[3].branch_enable),
  .quiet         ({!core_reset, !engine_valid, g_lane[3].u_lane.valid == '0, g_lane[3].u_lane.enable == '0})
);

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("blend"),
  .ITEMS (4)
) u_blend_branch_check (
  .clk           (clk),
  .branch_enable (blend_branch_enable),
  .quiet         ({!core_reset, !lane_valid[0], u_blend.valid == '0, u_blend.enable == '0})
);

bind hazelton_nr hnr_branch_check #(
  .UNIT  ("merge"),
  .ITEMS (11)
) u_merge_branch_check (
  .clk           (clk),
  .branch_enable (merge_branch_enable),
  .quiet         ({!core_reset, !release_valid_next, !release_valid, !u_merge.slot_valid,
                   !u_merge.slot_open, !u_merge.sample_valid, !u_merge.slot_enable,
                   !u_merge.sample_enable, !u_merge.sum_valid, !u_merge.sum_enable, !u_merge.pix_write})
);

// ============================================================================
// Store branches
// ============================================================================

// A macro wrapper under a store branch: its request, access and read flags
`define HNR_BANK_QUIET(bank) \
  !bank.access_enable_next, !bank.access_enable, !bank.enable, !bank.request_enable, !bank.read_done

bind hnr_search_rows hnr_branch_check #(
  .UNIT  ("search"),
  .ITEMS (26 + 13 + 5 * 5)
) u_branch_check (
  .clk           (clk),
  .branch_enable (branch_enable),
  .quiet         ({!core_reset, !frame_clear, !push_valid, !push_valid_next,
                   next_read_grant == '0, next_write_grant == '0, !next_read_any, !next_write_any,
                   read_grant == '0, write_grant == '0, !read_any, !write_any,
                   return_valid == '0, entry_enable == '0, !select_valid, !select_open,
                   !column_valid, column_enable == '0, !column_engine_enable, !column_reduce_valid,
                   select_enable == '0, pending_valid == '0,
                   !g_stream[0].stream_open, !g_stream[1].stream_open,
                   !g_stream[2].stream_open, !g_stream[3].stream_open,
                   collect_enable == '0,
                   !g_stream[0].group_open, !g_stream[1].group_open,
                   !g_stream[2].group_open, !g_stream[3].group_open,
                   !g_stream[0].g_location[0].location_open, !g_stream[0].g_location[1].location_open,
                   !g_stream[1].g_location[0].location_open, !g_stream[1].g_location[1].location_open,
                   !g_stream[2].g_location[0].location_open, !g_stream[2].g_location[1].location_open,
                   !g_stream[3].g_location[0].location_open, !g_stream[3].g_location[1].location_open,
                   `HNR_BANK_QUIET(u_bank_0), `HNR_BANK_QUIET(u_bank_1), `HNR_BANK_QUIET(u_bank_2),
                   `HNR_BANK_QUIET(u_bank_3), `HNR_BANK_QUIET(u_bank_4)})
);

bind hnr_detail_rows hnr_branch_check #(
  .UNIT  ("detail"),
  .ITEMS (21 + 4 + 5 * 5)
) u_branch_check (
  .clk           (clk),
  .branch_enable (branch_enable),
  .quiet         ({!core_reset, !frame_clear, !running, !result_valid,
                   !next_fine_pending, !next_correction_pending, next_read_grant == '0, !next_read_any,
                   !fine_write_open, !correction_write_open, reader_open == '0,
                   !read_any, read_grant == '0, !fine_pending, !correction_pending,
                   return_valid == '0, !merge_open, !release_valid_next,
                   !g_feeder[0].enable, !g_feeder[1].enable, !g_feeder[2].enable,
                   fine_read_open == '0, upper_read_open == '0, upper_start_open == '0, lower_read_open == '0,
                   `HNR_BANK_QUIET(u_bank_0), `HNR_BANK_QUIET(u_bank_1), `HNR_BANK_QUIET(u_bank_2),
                   `HNR_BANK_QUIET(u_bank_3), `HNR_BANK_QUIET(u_bank_4)})
);

`undef HNR_BANK_QUIET

// The queue gate of the control unit hangs on its frame gate
bind hnr_control hnr_branch_check #(
  .UNIT  ("control"),
  .ITEMS (2)
) u_branch_check (
  .clk           (clk),
  .branch_enable (frame_enable),
  .quiet         ({!core_reset, !reduce_valid})
);
