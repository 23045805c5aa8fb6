// ----------------------------------------------------------------------------
// hnr_sram_256x64.sv    Registered wrapper of the 256x64 macro
// ----------------------------------------------------------------------------

module hnr_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Request registers next to the macro pins
  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;

  always_ff @(posedge clk) begin
    request_enable  <= enable;
    request_write   <= write;
    request_address <= address;
    request_data    <= write_data;
  end

  // Macro
  logic [63:0] macro_data;

  fakeram_256x64 ram (
    .clk     (clk),
    .ce_in   (request_enable),
    .we_in   (request_write),
    .addr_in (request_address),
    .wd_in   (request_data),
    .rd_out  (macro_data)
  );

  // Read data register
  // The macro output is unknown after a cycle without a request, so it is
  // captured only in the cycle after a read and held until the next one.
  logic read_done;

  always_ff @(posedge clk) begin
    read_done <= request_enable & ~request_write;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
