// Staging buffer
// Eight single-port banks, each two 256x128 macros side by side, hold the write data striped one beat
// a bank. Every bank registers its own request and its read data, so the 256-bit buses run only from
// register to register. A read always wins its bank and refuses a write to that bank in the same cycle.
// Read data comes four cycles after the request from one of two group registers, west (banks 0, 1, 2,
// 6 and 7) or east (banks 3, 4 and 5).
module nwp_stage_buffer
  import nwp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [BANK_W-1:0] write_bank,
  input  logic [ROW_W-1:0]  write_row,
  input  logic [255:0]      write_data,
  output logic              write_ready,

  input  logic              read_valid,
  input  logic [BANK_W-1:0] read_bank,
  input  logic [ROW_W-1:0]  read_row,
  output logic [255:0]      read_data_west,
  output logic [255:0]      read_data_east,
  output logic              read_east,
  output logic              read_data_valid
);

  localparam logic [BANKS-1:0] EAST_BANKS = 8'b0011_1000;

  logic [BANKS-1:0]        read_select;
  logic [BANKS-1:0]        write_select;
  logic [BANKS-1:0]        request_read;
  logic [BANKS-1:0]        macro_read;
  logic [BANKS-1:0]        output_read;
  logic [BANKS-1:0][255:0] output_data;
  logic [255:0]            west_data;
  logic [255:0]            east_data;
  logic                    data_valid;

  assign write_ready = rst_n && !(read_valid && read_bank == write_bank);

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             enable;
    logic             write;
    logic [ROW_W-1:0] row;
    logic [255:0]     data;
    logic [255:0]     macro_data;

    assign read_select[b] = read_valid && read_bank == BANK_W'(b);
    assign write_select[b] = write_valid && write_bank == BANK_W'(b) && !read_select[b];

    // bank input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= read_select[b] || write_select[b];
        write <= write_select[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_select[b]) begin
        row <= read_row;
      end else begin
        row <= write_row;
      end
      data <= write_data;
    end

    nwp_sram_256x128 u_sram_lo (
      .clk          (clk),
      .chip_enable  (enable),
      .write_enable (write),
      .address      (row),
      .write_data   (data[127:0]),
      .read_data    (macro_data[127:0])
    );

    nwp_sram_256x128 u_sram_hi (
      .clk          (clk),
      .chip_enable  (enable),
      .write_enable (write),
      .address      (row),
      .write_data   (data[255:128]),
      .read_data    (macro_data[255:128])
    );

    // The output register samples the macro every cycle and is only read in the cycle after a read.
    always_ff @(posedge clk) begin
      output_data[b] <= macro_data;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= '0;
      macro_read <= '0;
      output_read <= '0;
      data_valid <= 1'b0;
      read_east <= 1'b0;
    end else begin
      request_read <= read_select;
      macro_read <= request_read;
      output_read <= macro_read;
      data_valid <= |output_read;
      read_east <= |(output_read & EAST_BANKS);
    end
  end

  // group read muxes
  always_comb begin
    west_data = '0;
    east_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (EAST_BANKS[b]) begin
        east_data = east_data | ({256{output_read[b]}} & output_data[b]);
      end else begin
        west_data = west_data | ({256{output_read[b]}} & output_data[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data_west <= west_data;
    read_data_east <= east_data;
  end

  assign read_data_valid = data_valid && rst_n;

endmodule
