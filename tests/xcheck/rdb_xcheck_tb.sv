`timescale 1ps/1ps

module rdb_xcheck_tb;

  localparam int RESET_EDGES = 8;
  localparam int CHECK_FROM = 4;
  localparam int TIMEOUT = 200;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic [1:0]       trv_valid = '0;
  logic [1:0]       trv_ready;
  logic [1:0][63:0] trv_record = '0;
  logic [1:0][11:0] trv_group = '0;
  logic [1:0][1:0]  trv_kind = '0;

  logic         launch_valid;
  logic [1:0]   launch_beat;
  logic         launch_last;
  logic [1:0]   launch_class;
  logic [3:0]   launch_cu;
  logic [11:0]  launch_group;
  logic [7:0]   launch_lanes;
  logic [511:0] launch_data;

  logic         raster_valid = 1'b0;
  logic [127:0] raster_desc = '0;
  logic         raster_ready;

  logic         cmd_valid = 1'b0;
  logic         cmd_last = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         cmd_ready;
  logic         rsp_valid;
  logic         rsp_last;
  logic [63:0]  rsp_data;

  logic         fab_req_valid;
  logic         fab_req_write;
  logic [39:0]  fab_req_addr;
  logic [255:0] fab_req_data;
  logic         fab_req_credit = 1'b0;
  logic         fab_fill_credit;

  logic [39:0]  scan_out;

  rdb dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out),
    .trv0_valid(trv_valid[0]),
    .trv0_ready(trv_ready[0]),
    .trv0_record(trv_record[0]),
    .trv0_group(trv_group[0]),
    .trv0_kind(trv_kind[0]),
    .trv1_valid(trv_valid[1]),
    .trv1_ready(trv_ready[1]),
    .trv1_record(trv_record[1]),
    .trv1_group(trv_group[1]),
    .trv1_kind(trv_kind[1]),
    .launch_valid(launch_valid),
    .launch_beat(launch_beat),
    .launch_last(launch_last),
    .launch_class(launch_class),
    .launch_cu(launch_cu),
    .launch_group(launch_group),
    .launch_lanes(launch_lanes),
    .launch_data(launch_data),
    .launch_credit(10'd0),
    .raster_valid(raster_valid),
    .raster_desc(raster_desc),
    .raster_ready(raster_ready),
    .cmd_valid(cmd_valid),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rsp_valid(rsp_valid),
    .rsp_last(rsp_last),
    .rsp_data(rsp_data),
    .rsp_ready(1'b1),
    .fab_req_valid(fab_req_valid),
    .fab_req_write(fab_req_write),
    .fab_req_addr(fab_req_addr),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .fab_fill_valid(1'b0),
    .fab_fill_data(256'd0),
    .fab_fill_credit(fab_fill_credit)
  );

  // clocks
  always #625 core_clk = !core_clk;

  initial begin
    #500;
    forever begin
      fab_clk = 1'b1;
      #750;
      fab_clk = 1'b0;
      #749;
    end
  end

  // edges since each reset port last changed
  int core_edges = 0;
  int fab_edges = 0;
  logic core_released = 1'b0;
  logic fab_released = 1'b0;

  always @(posedge core_clk) begin
    core_edges <= core_rst_n == core_released ? core_edges + 1 : 1;
    core_released <= core_rst_n;
  end

  always @(posedge fab_clk) begin
    fab_edges <= fab_rst_n == fab_released ? fab_edges + 1 : 1;
    fab_released <= fab_rst_n;
  end

  // unknown control outputs
  // Outputs are sampled at the falling edge, half a cycle after the registers behind them change.
  localparam int OUTPUTS = 16;

  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] reported = '0;
  int core_checks = 0;
  int fab_checks = 0;

  assign unknown = {
    $isunknown(trv_ready[0]),
    $isunknown(trv_ready[1]),
    $isunknown(launch_valid),
    $isunknown(launch_beat),
    $isunknown(launch_last),
    $isunknown(launch_class),
    $isunknown(launch_cu),
    $isunknown(launch_lanes),
    $isunknown(raster_ready),
    $isunknown(cmd_ready),
    $isunknown(rsp_valid),
    $isunknown(rsp_last),
    $isunknown(scan_out),
    $isunknown(fab_req_valid),
    $isunknown(fab_req_write),
    $isunknown(fab_fill_credit)
  };

  function automatic string output_name(int index);
    case (index)
      15: return "trv0_ready";
      14: return "trv1_ready";
      13: return "launch_valid";
      12: return "launch_beat";
      11: return "launch_last";
      10: return "launch_class";
      9: return "launch_cu";
      8: return "launch_lanes";
      7: return "raster_ready";
      6: return "cmd_ready";
      5: return "rsp_valid";
      4: return "rsp_last";
      3: return "scan_out";
      2: return "fab_req_valid";
      1: return "fab_req_write";
      default: return "fab_fill_credit";
    endcase
  endfunction

  task automatic check(int low, int high, string domain, logic released, int edges);
    for (int i = low; i <= high; i++)
      if (unknown[i] && !reported[i]) begin
        reported[i] = 1'b1;
        if (released)
          $display("xcheck: %s unknown at %0t ps, %s edge %0d after release", output_name(i), $time, domain, edges);
        else
          $display("xcheck: %s unknown at %0t ps, %s edge %0d of reset", output_name(i), $time, domain, edges);
      end
  endtask

  always @(negedge core_clk)
    if (core_released || core_edges >= CHECK_FROM) begin
      check(3, 15, "core", core_released, core_edges);
      core_checks++;
    end

  always @(negedge fab_clk)
    if (fab_released || fab_edges >= CHECK_FROM) begin
      check(0, 2, "fabric", fab_released, fab_edges);
      fab_checks++;
    end

  // traffic seen at the outputs
  int launch_beats = 0;
  int responses = 0;
  int stalls = 0;

  always @(posedge core_clk) begin
    if (launch_valid === 1'b1)
      launch_beats++;
    if (rsp_valid === 1'b1 && rsp_last === 1'b1)
      responses++;
  end

  // transfers
  // Each transfer is offered until the block takes it, and counts as a stall after TIMEOUT cycles.
  task automatic send_result(int port, logic [1:0] kind, logic [11:0] group, logic [63:0] record);
    trv_valid[port] <= 1'b1;
    trv_kind[port] <= kind;
    trv_group[port] <= group;
    trv_record[port] <= record;
    for (int cycle = 0; cycle <= TIMEOUT; cycle++) begin
      @(posedge core_clk);
      if (trv_ready[port] === 1'b1)
        break;
      if (cycle == TIMEOUT) begin
        $display("xcheck: traversal port %0d did not take group %0d in %0d cycles", port, group, TIMEOUT);
        stalls++;
      end
    end
    trv_valid[port] <= 1'b0;
  endtask

  task automatic send_command(logic [63:0] data, logic last);
    cmd_valid <= 1'b1;
    cmd_data <= data;
    cmd_last <= last;
    for (int cycle = 0; cycle <= TIMEOUT; cycle++) begin
      @(posedge core_clk);
      if (cmd_ready === 1'b1)
        break;
      if (cycle == TIMEOUT) begin
        $display("xcheck: command word %h not taken in %0d cycles", data, TIMEOUT);
        stalls++;
      end
    end
    cmd_valid <= 1'b0;
  endtask

  task automatic send_raster(logic [127:0] descriptor);
    raster_valid <= 1'b1;
    raster_desc <= descriptor;
    for (int cycle = 0; cycle <= TIMEOUT; cycle++) begin
      @(posedge core_clk);
      if (raster_ready === 1'b1)
        break;
      if (cycle == TIMEOUT) begin
        $display("xcheck: raster descriptor not taken in %0d cycles", TIMEOUT);
        stalls++;
      end
    end
    raster_valid <= 1'b0;
  endtask

  // request credits from the memory endpoint
  initial begin
    wait (fab_released && fab_edges >= 8);
    repeat (4) begin
      @(posedge fab_clk);
      fab_req_credit <= 1'b1;
      @(posedge fab_clk);
      fab_req_credit <= 1'b0;
    end
  end

  // reset, idle, then traffic
  initial begin
    string names;

    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);

    // four slots on compute unit 0
    send_command({8'h01, 40'd0, 16'h0040}, 1'b0);
    send_command(64'd4, 1'b1);

    // one full wave of group 5 on both ports, then three hits of group 9, a miss and a raster descriptor
    fork
      for (int i = 0; i < 16; i++)
        send_result(0, 2'd1, 12'd5, 64'(2 * i));
      for (int i = 0; i < 16; i++)
        send_result(1, 2'd1, 12'd5, 64'(2 * i + 1));
    join
    fork
      for (int i = 0; i < 3; i++)
        send_result(0, 2'd2, 12'd9, 64'(100 + i));
      send_result(1, 2'd0, 12'd0, 64'd200);
      send_raster({32'd3, 32'd2, 32'd1, 32'd0});
    join

    repeat (200) @(posedge core_clk);

    $display("xcheck: %0d core and %0d fabric cycles checked from edge %0d of reset, launch beats %0d, responses %0d",
             core_checks, fab_checks, CHECK_FROM, launch_beats, responses);
    if (reported != '0 || stalls > 0) begin
      for (int i = OUTPUTS - 1; i >= 0; i--)
        if (reported[i])
          names = {names, " ", output_name(i)};
      if (reported != '0)
        $display("xcheck FAIL: %0d of %0d control outputs unknown:%s", $countones(reported), OUTPUTS, names);
      if (stalls > 0)
        $display("xcheck FAIL: %0d transfers not taken", stalls);
      $fatal(1);
    end
    $display("xcheck PASS: %0d control outputs known from edge %0d of reset", OUTPUTS, CHECK_FROM);
    $finish(0);
  end

endmodule
