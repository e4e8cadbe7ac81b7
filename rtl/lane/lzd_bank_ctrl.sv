// Bank enables, rows and write data at the macro pins
module lzd_bank_ctrl (
  input  logic [31:0]   read_select,
  input  logic [15:0]   read_source,
  input  logic          write_valid,
  input  logic [3:0]    write_pair,
  input  logic [7:0]    write_row,
  output logic [31:0]   bank_enable,
  output logic [31:0]   bank_write,
  output logic [255:0]  bank_row
);

  logic [7:0]  read_row;
  logic [7:0]  read_row_next;
  logic [4:0]  first_bank;
  logic [31:0] write_set;

  assign read_row = read_source[15:8];
  assign read_row_next = read_source[15:8] + 8'd1;
  assign first_bank = read_source[7:3];
  assign write_set = write_valid ? (32'd3 << {write_pair, 1'b0}) : 32'd0;

  // A read that wraps past bank 31 continues on the next row
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bank_enable[i] = write_set[i] | read_select[i];
      bank_write[i] = write_set[i];
      if (write_set[i]) begin
        bank_row[8*i +: 8] = write_row;
      end else if (5'(i) < first_bank) begin
        bank_row[8*i +: 8] = read_row_next;
      end else begin
        bank_row[8*i +: 8] = read_row;
      end
    end
  end

endmodule
