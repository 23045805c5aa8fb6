// ----------------------------------------------------------------------------
// hnr_pkg.sv    Window geometry and engine latencies
// ----------------------------------------------------------------------------

package hnr_pkg;

  // Window geometry
  localparam int WINDOW_ROWS = 5;

  function automatic int window_half(input int search_w);
    window_half = search_w / 2 + 1 > 2 ? search_w / 2 + 1 : 2;
  endfunction

  function automatic int window_cols(input int search_w);
    window_cols = 2 * window_half(search_w) + 1;
  endfunction

  // Cycles from in_valid to out_valid
  localparam int LANE_LATENCY   = 7;
  localparam int BLEND_LATENCY  = 11;
  localparam int REDUCE_LATENCY = 3;

  // Stages from the slot stage to the reduce filter: select and column
  localparam int SLOT_TO_REDUCE = 3;

  // Credit path: slot choice to the merge write, the output's write stage
  // and register, then the credit counter and the next choice. A credit
  // comes back after their sum, so the output buffer holds that many words.
  localparam int RELEASE_LATENCY = 5;
  localparam int OUTPUT_LATENCY  = 2;
  localparam int CREDIT_LATENCY  = 2;
  localparam int OUTPUT_DEPTH    = RELEASE_LATENCY + OUTPUT_LATENCY + CREDIT_LATENCY;

endpackage
