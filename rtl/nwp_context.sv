// Command context store
// Two 128x64 macros hold one 128-bit context word for each slot. One access a cycle is granted: a
// response read always, else a write, else a header read. The request is registered at the macros and
// the read data is given straight from the macro outputs, valid exactly two cycles after the request.
module nwp_context
  import nwp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  context_t          write_data,
  output logic              write_ready,

  input  logic              response_read_valid,
  input  logic [SLOT_W-1:0] response_read_slot,
  output context_t          response_read_data,

  input  logic              header_read_valid,
  input  logic [SLOT_W-1:0] header_read_slot,
  output logic              header_read_ready,
  output context_t          header_read_data
);

  logic              macro_enable;
  logic              macro_write;
  logic [SLOT_W-1:0] macro_address;
  context_t          macro_write_data;
  context_t          macro_read_data;

  // arbitration
  assign write_ready = rst_n && !response_read_valid;
  assign header_read_ready = rst_n && !response_read_valid && !write_valid;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= response_read_valid || write_valid || header_read_valid;
      macro_write <= write_valid && !response_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_read_valid) begin
      macro_address <= response_read_slot;
    end else if (write_valid) begin
      macro_address <= write_slot;
    end else begin
      macro_address <= header_read_slot;
    end
    macro_write_data <= write_data;
  end

  // macros
  nwp_sram_128x64 u_sram_lo (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[63:0]),
    .read_data    (macro_read_data[63:0])
  );

  nwp_sram_128x64 u_sram_hi (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[127:64]),
    .read_data    (macro_read_data[127:64])
  );

  // Both readers share the macro outputs; each knows from its own request when they hold its word.
  assign response_read_data = macro_read_data;
  assign header_read_data = macro_read_data;

endmodule
