module rdb_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [9:0]  evt_req,
  input  logic [9:0]  evt_grant,

  input  logic        read_en,
  input  logic        clear_en,
  input  logic [3:0]  read_queue,
  input  logic [1:0]  read_kind,
  output logic [31:0] read_value
);

  logic [29:0] events;
  logic [31:0] counts [30];
  logic        read_clk;

  // request, stall and grant of queue q at 3q, 3q+1 and 3q+2
  for (genvar q = 0; q < 10; q++) begin : queue
    assign events[3 * q] = evt_req[q];
    assign events[3 * q + 1] = evt_req[q] && !evt_grant[q];
    assign events[3 * q + 2] = evt_grant[q];
  end

  for (genvar i = 0; i < 30; i++) begin : counter
    logic        clear;
    logic        load;
    logic        count_clk;
    logic [31:0] count;

    assign clear = clear_en && read_queue == 4'(i / 3) && read_kind == 2'(i % 3);
    assign load = rst || clear || (events[i] && !(&count));

    rdb_clock_gate gate (
      .clk(clk),
      .enable(load),
      .test_en(scan_en),
      .gclk(count_clk)
    );

    // a clear keeps the event of its own cycle
    always_ff @(posedge count_clk) begin
      if (rst || clear)
        count <= {31'd0, events[i] && !rst};
      else
        count <= count + 32'd1;
    end

    assign counts[i] = count;
  end

  // read
  rdb_clock_gate read_gate (
    .clk(clk),
    .enable(read_en),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk)
    read_value <= counts[5'(read_queue) * 5'd3 + 5'(read_kind)];

endmodule
