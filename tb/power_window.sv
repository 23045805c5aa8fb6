// ============================================================================
// power_window.sv    End of a power run at its window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  realtime from_ns;
  realtime to_ns;

  // The simulator counts activity from the window start to the end of the
  // run, so the run is ended exactly at the window end.
  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
      $fatal(1, "power window: FAIL, +power_from_ns and +power_to_ns are needed");
    if (to_ns <= from_ns)
      $fatal(1, "power window: FAIL, empty window from %0.3f to %0.3f ns", from_ns, to_ns);
    $display("power window: from %0.3f to %0.3f ns", from_ns, to_ns);

    #(to_ns);
    $display("power window: run ended at %0.3f ns", $realtime);
    $finish;
  end

endmodule

bind hazelton_nr_tb power_window u_power_window ();
