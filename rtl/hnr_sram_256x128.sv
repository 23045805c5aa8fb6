// ----------------------------------------------------------------------------
// hnr_sram_256x128.sv    Registered wrapper of the 256x128 macro
// ----------------------------------------------------------------------------

module hnr_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         access_enable_next,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [119:0] write_data,
  output logic [119:0] read_data
);

  // Request registers next to the macro pins
  // The request flag runs on the free clock, because it must fall in the
  // cycle after a request. The rest loads only on a request, which the
  // parent announces a cycle ahead.
  logic         access_enable;
  logic         request_clock;
  logic         request_enable;
  logic         request_write;
  logic [7:0]   request_address;
  logic [119:0] request_data;

  always_ff @(posedge clk) begin
    access_enable  <= access_enable_next;
    request_enable <= enable;
  end

  hnr_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (access_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write   <= write;
    request_address <= address;
    request_data    <= write_data;
  end

  // Macro
  // The macro's own gate passes an edge only in a cycle with a request (or
  // in reset, as every gate does), so its clock pin is a sink next to the
  // macro rather than on the store's net.
  // The stores use bits 119:0 of the word. The top byte is written as zero
  // and its read data is left unconnected.
  logic         macro_clock;
  logic [127:0] macro_data;

  hnr_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (request_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (macro_clock)
  );

  fakeram_256x128 ram (
    .clk     (macro_clock),
    .ce_in   (request_enable),
    .we_in   (request_write),
    .addr_in (request_address),
    .wd_in   ({8'd0, request_data}),
    .rd_out  (macro_data)
  );

  // Read data register
  // The macro output is unknown after a cycle without a request, so it is
  // captured only in the cycle after a read and held until the next one.
  // The reset opens the gate as well and loads whatever the macro drives,
  // which is harmless because the stores use the register only in the cycle
  // after a read.
  logic read_done;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_done <= request_enable & ~request_write;
  end

  hnr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done | reset),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data[119:0];
  end

  // Checks
  // The checks rest while scan_en is high, because every gated register
  // then loads on each edge.
  request_outside_access : assert property (@(posedge clk) disable iff (reset || scan_en)
    enable |-> access_enable);

  access_without_request : assert property (@(posedge clk) disable iff (reset || scan_en)
    access_enable |-> enable);

endmodule
