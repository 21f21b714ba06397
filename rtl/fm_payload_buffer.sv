// Shared payload banks, where assembler reads take a bank ahead of ingress writes
module fm_payload_buffer
  import fm_pkg::*;
(
  input  logic clk,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [LINE_W-1:0] wr_line,
  input  logic [255:0] wr_data,
  input  logic [BANKS-1:0] rd_valid,
  input  logic [BANKS*ROW_W-1:0] rd_row,
  output logic [BANKS*128-1:0] rd_data
);

  // Bank pairs in use by reads
  logic [1:0] pair_read;
  logic [BANKS*128-1:0] bank_data;

  assign pair_read[0] = rd_valid[0] | rd_valid[1];
  assign pair_read[1] = rd_valid[2] | rd_valid[3];

  // An even line and the next one share a row of banks 0-1 or 2-3
  assign wr_ready = ~pair_read[wr_line[1]];

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write;
    logic [ROW_W-1:0] address;

    assign write = wr_valid & wr_ready & (wr_line[1] == 1'(bank / 2));
    assign address = rd_valid[bank] ? rd_row[bank*ROW_W +: ROW_W] : wr_line[LINE_W-1:2];

    fm_sram_payload u_bank (
      .clk(clk),
      .enable(rd_valid[bank] | write),
      .write(write),
      .address(address),
      .write_data(wr_data[(bank % 2)*128 +: 128]),
      .read_data(bank_data[bank*128 +: 128])
    );
  end

  // Read data register
  always_ff @(posedge clk) begin
    rd_data <= bank_data;
  end

endmodule
