// 64 KB history in 32 banks of 256 x 64 bits
module lzd_history (
  input  logic          clk,
  input  logic [31:0]   bank_enable,
  input  logic [31:0]   bank_write,
  input  logic [255:0]  bank_row,
  input  logic [127:0]  write_data,
  output logic [2047:0] read_data
);

  // Even banks always take the low word of the block, odd banks the high word
  for (genvar i = 0; i < 32; i++) begin : g_bank
    lzd_history_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[i]),
      .write      (bank_write[i]),
      .row        (bank_row[8*i +: 8]),
      .write_data (write_data[64*(i % 2) +: 64]),
      .read_data  (read_data[64*i +: 64])
    );
  end

endmodule
