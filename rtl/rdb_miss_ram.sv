module rdb_miss_ram (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Each port of the register file is clocked only when it is used, and the gate alone then
  // qualifies the access, so the macro's own enables are tied high.
  rdb_clock_gate read_gate (
    .clk(clk),
    .enable(read_en),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  rdb_clock_gate write_gate (
    .clk(clk),
    .enable(write_en),
    .test_en(scan_en),
    .gclk(write_clk)
  );

  fakeregfile_128x64 regfile (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(1'b1),
    .wen_in(1'b1),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
