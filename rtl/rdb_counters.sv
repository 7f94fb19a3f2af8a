module rdb_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [9:0]  evt_req,
  input  logic [9:0]  evt_grant,

  input  logic        read_en,
  input  logic        clear_en,
  input  logic [29:0] read_select,
  output logic [31:0] read_value
);

  logic [2:0]  events [10];
  logic [31:0] bases [10][3];
  logic [5:0]  pendings [10][3];
  logic [29:0] visits;
  logic [29:0] sweep;
  logic [31:0] fold_base;
  logic [5:0]  fold_pending;
  logic [32:0] sum;
  logic [31:0] total;
  logic [31:0] base_next;
  logic        read_clk;

  // request, stall and grant of each queue
  for (genvar q = 0; q < 10; q++) begin : queue
    assign events[q][0] = evt_req[q];
    assign events[q][1] = evt_req[q] && !evt_grant[q];
    assign events[q][2] = evt_grant[q];
  end

  // A counter is a base and a pending count of the events since its last fold. One counter a
  // cycle is folded through the adder: the one read, else the one that the sweep's token marks.
  // Reads come at most every other cycle, so the token reaches each counter within 60 cycles and
  // the pending count never wraps. The token is one-hot, so a lost or doubled token corrupts the
  // counters instead of only slowing the sweep.
  assign visits = read_en ? read_select : sweep;

  always_ff @(posedge clk) begin
    if (rst)
      sweep <= 30'd1;
    else if (!read_en)
      sweep <= {sweep[28:0], sweep[29]};
  end

  // fold select
  always_comb begin
    fold_base = 32'd0;
    fold_pending = 6'd0;
    for (int i = 0; i < 30; i++) begin
      fold_base |= {32{visits[i]}} & bases[i / 3][i % 3];
      fold_pending |= {6{visits[i]}} & pendings[i / 3][i % 3];
    end
  end

  assign sum = {1'b0, fold_base} + 33'(fold_pending);
  assign total = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  assign base_next = rst || clear_en ? 32'd0 : total;

  for (genvar q = 0; q < 10; q++) begin : counter_queue
    for (genvar k = 0; k < 3; k++) begin : counter_kind
      logic        visit;
      logic        base_clk;
      logic        pending_clk;
      logic [31:0] base;
      logic [5:0]  pending;

      assign visit = visits[3 * q + k];

      rdb_clock_gate base_gate (
        .clk(clk),
        .enable(rst || visit),
        .test_en(scan_en),
        .gclk(base_clk)
      );

      always_ff @(posedge base_clk)
        base <= base_next;

      rdb_clock_gate pending_gate (
        .clk(clk),
        .enable(rst || visit || events[q][k]),
        .test_en(scan_en),
        .gclk(pending_clk)
      );

      // a fold keeps the event of its own cycle
      always_ff @(posedge pending_clk) begin
        if (rst || visit)
          pending <= {5'd0, events[q][k] && !rst};
        else
          pending <= pending + 6'd1;
      end

      assign bases[q][k] = base;
      assign pendings[q][k] = pending;
    end
  end

  // read
  rdb_clock_gate read_gate (
    .clk(clk),
    .enable(read_en),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk)
    read_value <= total;

endmodule
