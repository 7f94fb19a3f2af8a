module rdb_miss_ram (
  input  logic        clk,

  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 regfile (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_en),
    .wen_in(write_en),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
