module rdb_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd
);

  logic ram_clk;

  // The macro draws its clock energy on every edge whatever its enable, so its clock runs only
  // in the cycles that access it.
  rdb_clock_gate gate (
    .clk(clk),
    .enable(ce),
    .test_en(scan_en),
    .gclk(ram_clk)
  );

  fakeram_256x64 ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd),
    .rd_out(rd)
  );

endmodule
