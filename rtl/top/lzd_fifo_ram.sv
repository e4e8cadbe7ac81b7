// 16-byte-wide FIFO storage from two 1R1W register-file macros side by side
module lzd_fifo_ram #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [127:0]             write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [127:0]             read_data
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    if (DEPTH == 128) begin : g_deep
      fakeregfile_128x64 u_ram (
        .wclk     (clk),
        .wen_in   (write_enable),
        .waddr_in (write_addr),
        .wdata_in (write_data[64*half +: 64]),
        .wmask_in ({64{1'b1}}),
        .rclk     (clk),
        .ren_in   (read_enable),
        .raddr_in (read_addr),
        .rdata_out(read_data[64*half +: 64])
      );
    end else begin : g_shallow
      fakeregfile_64x64 u_ram (
        .wclk     (clk),
        .wen_in   (write_enable),
        .waddr_in (write_addr),
        .wdata_in (write_data[64*half +: 64]),
        .wmask_in ({64{1'b1}}),
        .rclk     (clk),
        .ren_in   (read_enable),
        .raddr_in (read_addr),
        .rdata_out(read_data[64*half +: 64])
      );
    end
  end

endmodule
