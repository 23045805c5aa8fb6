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
  localparam int LANE_LATENCY   = 6;
  localparam int BLEND_LATENCY  = 11;
  localparam int REDUCE_LATENCY = 3;

endpackage
