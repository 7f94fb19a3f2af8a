`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 40;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  rdb dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trv0_valid(1'b0),
    .trv0_record(64'd0),
    .trv0_group(12'd0),
    .trv0_kind(2'd0),
    .trv1_valid(1'b0),
    .trv1_record(64'd0),
    .trv1_group(12'd0),
    .trv1_kind(2'd0),
    .launch_credit(10'd0),
    .raster_valid(1'b0),
    .raster_desc(128'd0),
    .cmd_valid(1'b0),
    .cmd_last(1'b0),
    .cmd_data(64'd0),
    .rsp_ready(1'b0),
    .fab_req_credit(1'b0),
    .fab_fill_valid(1'b0),
    .fab_fill_data(256'd0)
  );

  // chains as stitched
  int length [CHAINS];
  int domain [CHAINS];
  int longest [2] = '{0, 0};
  int flops = 0;

  initial begin
    string path;
    int file;
    int chain;
    int clock;
    int count;

    if (!$value$plusargs("chains=%s", path))
      path = "chains.txt";
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_flush FAIL: cannot read %s", path);
    for (int i = 0; i < CHAINS; i++)
      length[i] = 0;
    while ($fscanf(file, "%d %d %d\n", chain, clock, count) == 3) begin
      length[chain] = count;
      domain[chain] = clock;
      flops += count;
      if (count > longest[clock])
        longest[clock] = count;
    end
    $fclose(file);
  end

  // stimulus
  // Chain c sees zeros, a single one at edge fill + 2c, seven zeros and a burst of eight alternating
  // bits, then zeros until all of it has left the chain. The offset of 2c tells a chain apart from
  // its neighbours, should two of them be crossed. The pattern is sparse on purpose: four-state
  // simulation time follows the number of flip-flops that toggle.
  function automatic logic pattern(int chain, int edge_index, int fill);
    int one = fill + 2 * chain;
    if (edge_index == one)
      return 1'b1;
    if (edge_index >= one + 8 && edge_index < one + 16)
      return 1'((edge_index + chain) % 2);
    return 1'b0;
  endfunction

  // expected output
  // Every SDFH shifts SI into QN, so the stream leaves a chain of L flip-flops L edges late and
  // inverted when L is odd.
  function automatic logic expected(int chain, int edge_index, int fill);
    return pattern(chain, edge_index - length[chain], fill) ^ 1'(length[chain] % 2);
  endfunction

  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int measured [CHAINS];
  logic level [CHAINS];
  logic moved [CHAINS];
  logic [CHAINS-1:0] held;
  int edges [2] = '{0, 0};

  // One clock shifts at a time. The chains of the other clock must then hold still, which shows
  // that no flip-flop of theirs is on the clock being pulsed.
  task automatic shift(int clock);
    int fill = longest[clock] + 1;
    int total = 2 * fill + 2 * CHAINS + 16;

    held = scan_out;

    for (int k = 0; k < total; k++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern(c, k, fill);
      #(PERIOD / 2);
      if (clock == 0)
        core_clk = 1'b1;
      else
        fab_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;

      // edge k + 1 has shifted in the inputs up to k
      for (int c = 0; c < CHAINS; c++) begin
        int one = fill + 2 * c;
        if (domain[c] != clock) begin
          if (scan_out[c] !== held[c])
            moved[c] = 1'b1;
          continue;
        end
        if (k == one - 1)
          level[c] = scan_out[c];
        if (k >= one && measured[c] < 0 && scan_out[c] !== level[c])
          measured[c] = k - one + 1;
        if (k + 1 >= length[c] && scan_out[c] !== expected(c, k + 1, fill)) begin
          if (wrong[c] == 0)
            first_wrong[c] = k + 1;
          wrong[c]++;
        end
      end
    end
    edges[clock] = total;
  endtask

  initial begin
    int failed;
    string names;
    string clock_name;
    string polarity;
    string expected_polarity;

    failed = 0;
    names = "";
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      wrong[c] = 0;
      measured[c] = -1;
      moved[c] = 1'b0;
    end
    shift(0);
    shift(1);

    for (int c = 0; c < CHAINS; c++) begin
      clock_name = "core_clk";
      if (domain[c] == 1)
        clock_name = "fab_clk";
      if (length[c] == 0) begin
        $display("scan_flush: chain %0d is not in the chain list", c);
        failed++;
        names = {names, $sformatf(" %0d", c)};
        continue;
      end
      if (wrong[c] == 0 && !moved[c] && measured[c] == length[c])
        continue;
      failed++;
      names = {names, $sformatf(" %0d", c)};
      if (measured[c] < 0)
        $display("scan_flush: chain %0d (%s): the single one never arrived, output %b, expected length %0d",
                 c, clock_name, level[c], length[c]);
      else begin
        polarity = "not inverted";
        expected_polarity = "not inverted";
        if (level[c] === 1'b1)
          polarity = "inverted";
        if (length[c] % 2 == 1)
          expected_polarity = "inverted";
        $display("scan_flush: chain %0d (%s): length %0d, expected %0d; %s, expected %s",
                 c, clock_name, measured[c], length[c], polarity, expected_polarity);
      end
      if (wrong[c] > 0)
        $display("scan_flush: chain %0d (%s): %0d wrong bits, the first after edge %0d",
                 c, clock_name, wrong[c], first_wrong[c]);
      if (moved[c])
        $display("scan_flush: chain %0d (%s): output moved while only the other clock was pulsed", c, clock_name);
    end

    $display("scan_flush: %0d chains, %0d flip-flops, longest %0d on core_clk and %0d on fab_clk, %0d and %0d shift edges",
             CHAINS, flops, longest[0], longest[1], edges[0], edges[1]);
    if (failed > 0) begin
      $display("scan_flush FAIL: %0d of %0d chains wrong:%s", failed, CHAINS, names);
      $fatal(1);
    end
    $display("scan_flush PASS: every chain shifts with its own clock, at its stitched length and polarity");
    $finish(0);
  end

endmodule

// clock gate cells
// read_liberty leaves the kit's clock gates out, since Liberty gives them as a statetable. The latch
// is open while CLK is low.
`define SCAN_FLUSH_ICG(name) \
module name ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  reg enable_latch; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latch <= ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`SCAN_FLUSH_ICG(ICGx1_ASAP7_75t_L)
`SCAN_FLUSH_ICG(ICGx2_ASAP7_75t_L)
`SCAN_FLUSH_ICG(ICGx3_ASAP7_75t_L)
`SCAN_FLUSH_ICG(ICGx4_ASAP7_75t_L)
`SCAN_FLUSH_ICG(ICGx5_ASAP7_75t_L)
`SCAN_FLUSH_ICG(ICGx4DC_ASAP7_75t_L)
`SCAN_FLUSH_ICG(ICGx8DC_ASAP7_75t_L)
`SCAN_FLUSH_ICG(ICGx1_ASAP7_75t_R)
`SCAN_FLUSH_ICG(ICGx2_ASAP7_75t_R)
`SCAN_FLUSH_ICG(ICGx3_ASAP7_75t_R)
`SCAN_FLUSH_ICG(ICGx4_ASAP7_75t_R)
`SCAN_FLUSH_ICG(ICGx5_ASAP7_75t_R)
`SCAN_FLUSH_ICG(ICGx4DC_ASAP7_75t_R)
`SCAN_FLUSH_ICG(ICGx8DC_ASAP7_75t_R)
