// ============================================================================
// cell_gate_check.sv    Clock gate rules checked at the kit cells
// ============================================================================

`timescale 1ns/1ps

// The checks bind to the clock gate and macro cells, whose instance names
// are the same in the RTL and in a flattened netlist of it. The testbench
// sets the two windows below.
package hnr_cell_probe;

  bit settled = 1'b0;
  bit idle    = 1'b0;
  bit failed  = 1'b0;

  int gates       = 0;
  int read_gates  = 0;
  int macros      = 0;
  int idle_edges  = 0;
  int read_loads  = 0;

  // Read requests at the macro pins, by wrapper
  bit   read_request [string];
  bit   read_before [string];
  logic macro_ce [string];
  logic macro_we [string];

  // The instance path below dut, without the escapes of a netlist
  function automatic string place(string path);
    string result;
    int start;
    result = "";
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    for (int i = start; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        result = {result, string'(path[i])};
    return result;
  endfunction

  // The path of the cell, without the bound checker's own name
  function automatic string cell_path(string path);
    string where;
    where = place(path);
    for (int i = where.len() - 1; i >= 0; i--)
      if (where[i] == ".")
        return where.substr(0, i - 1);
    return where;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic string strip_tail(string text, string tail);
    return text.substr(0, text.len() - tail.len() - 1);
  endfunction

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s (time %0.3f ns)", message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

endpackage

// ============================================================================
// Clock gate
// ============================================================================

// Every gate is closed in the idle window. The gate of a wrapper's read
// data register opens only in the cycle after a read at its macro pins. The
// macro's own gate passes an edge only with its enable high, so a read is
// taken at the falling edge of that gate's free clock from its enable and
// the macro's pins.
module hnr_cell_gate_check (
  input logic CLK,
  input logic ENA
);

  string name;
  string wrapper;
  bit    read_gate;
  bit    macro_gate;
  logic  enable_seen;

  initial begin
    name = hnr_cell_probe::cell_path($sformatf("%m"));
    read_gate = hnr_cell_probe::ends_with(name, ".u_read_gate.icg");
    macro_gate = hnr_cell_probe::ends_with(name, ".u_macro_gate.icg");
    wrapper = read_gate ? hnr_cell_probe::strip_tail(name, ".u_read_gate.icg")
            : macro_gate ? hnr_cell_probe::strip_tail(name, ".u_macro_gate.icg") : "";
    hnr_cell_probe::gates++;
    if (read_gate)
      hnr_cell_probe::read_gates++;
  end

  always @(negedge CLK) begin
    enable_seen = ENA;
    if (macro_gate) begin
      if (!hnr_cell_probe::macro_ce.exists(wrapper))
        hnr_cell_probe::fail($sformatf("no macro beside macro gate %s", name));
      hnr_cell_probe::read_before[wrapper] = hnr_cell_probe::read_request[wrapper];
      hnr_cell_probe::read_request[wrapper] = enable_seen === 1'b1 && hnr_cell_probe::macro_ce[wrapper] === 1'b1
                                              && hnr_cell_probe::macro_we[wrapper] === 1'b0;
    end
    if (hnr_cell_probe::idle) begin
      hnr_cell_probe::idle_edges++;
      if (enable_seen !== 1'b0)
        hnr_cell_probe::fail($sformatf("clock gate %s open in the idle window", name));
    end
  end

  // The macro gates move the request flags at the falling edge, so they
  // are read here at the rising edge.
  always @(posedge CLK) begin
    if (read_gate && hnr_cell_probe::settled && enable_seen === 1'b1) begin
      if (!hnr_cell_probe::read_before.exists(wrapper))
        hnr_cell_probe::fail($sformatf("no macro beside read gate %s", name));
      else if (!hnr_cell_probe::read_before[wrapper])
        hnr_cell_probe::fail($sformatf("read data register of %s loads without a read", wrapper));
      hnr_cell_probe::read_loads++;
    end
  end

endmodule

// ============================================================================
// Macro
// ============================================================================

module hnr_cell_macro_check (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  string wrapper;

  initial begin
    wrapper = hnr_cell_probe::cell_path($sformatf("%m"));
    if (!hnr_cell_probe::ends_with(wrapper, ".ram"))
      hnr_cell_probe::fail($sformatf("macro %s is not the ram of a wrapper", wrapper));
    wrapper = hnr_cell_probe::strip_tail(wrapper, ".ram");
    hnr_cell_probe::read_request[wrapper] = 1'b0;
    hnr_cell_probe::read_before[wrapper] = 1'b0;
    hnr_cell_probe::macro_ce[wrapper] = ce_in;
    hnr_cell_probe::macro_we[wrapper] = we_in;
    hnr_cell_probe::macros++;
  end

  // The pins as they stand, for the macro's gate to read
  always @(ce_in, we_in)
    if (wrapper != "") begin
      hnr_cell_probe::macro_ce[wrapper] = ce_in;
      hnr_cell_probe::macro_we[wrapper] = we_in;
    end

endmodule

bind ICGx2_ASAP7_75t_R hnr_cell_gate_check u_cell_check (
  .CLK (CLK),
  .ENA (ENA)
);

bind fakeram_256x128 hnr_cell_macro_check u_cell_check (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
