module rdb_ingress #(
  parameter int COPIES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   trv_valid,
  output logic                   trv_ready,
  input  logic [63:0]            trv_record,
  input  logic [11:0]            trv_group,
  input  logic [1:0]             trv_kind,

  output logic                   hit_valid,
  output logic [63:0]            hit_record,
  output logic [12*COPIES-1:0]   hit_group,
  input  logic                   hit_take,

  output logic                   miss_valid,
  output logic [63:0]            miss_record,
  input  logic                   miss_take,

  output logic                   order_accept,
  output logic                   order_valid,
  output logic [3:0]             order_stamp,
  input  logic                   other_accept,
  input  logic                   other_valid,
  input  logic [3:0]             other_stamp,

  output logic                   evt_req,
  output logic                   evt_grant
);

  // head register feeding the match, and a two-entry skid behind it
  logic                     head_valid;
  logic                     head_hit;
  logic [63:0]              head_record;
  logic [COPIES-1:0][11:0]  head_group;

  logic [3:0]               head_stamp;

  logic [1:0]               skid_valid;
  logic [1:0]               skid_hit;
  logic [1:0][3:0]          skid_stamp;
  logic [3:0]               accept_count;
  logic [1:0][63:0]         skid_record;
  logic [1:0][11:0]         skid_group;

  logic accept;
  logic consume;
  logic head_load;
  logic head_from_skid;
  logic [1:0] skid_load;

  assign accept = trv_valid && trv_ready;

  // Both ports drain in the order of their accepting edges, because the hits of one group
  // and all misses keep that order. A hit never passes an older miss at the other head, since
  // a hit of its group may be queued behind that miss.
  logic order_ok;

  always_comb begin
    logic [3:0] distance;
    logic       other_older;
    distance = head_stamp - other_stamp;
    other_older = other_valid && distance != 4'd0 && !distance[3];
    order_ok = !other_older;
  end

  assign consume = head_valid && order_ok && (head_hit ? hit_take : miss_take);

  always_comb begin
    logic head_free;
    head_free = !head_valid || consume;
    head_from_skid = head_free && skid_valid[0];
    head_load = head_from_skid || (head_free && accept);
    skid_load = 2'b00;
    if (head_from_skid) begin
      skid_load[0] = skid_valid[1] || accept;
      skid_load[1] = skid_valid[1] && accept;
    end else if (!head_free && accept) begin
      skid_load[0] = !skid_valid[0];
      skid_load[1] = skid_valid[0];
    end
  end

  // port data
  logic head_gclk;
  logic skid_gclk0;
  logic skid_gclk1;

  rdb_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_en(scan_en),
    .gclk(head_gclk)
  );

  rdb_clock_gate skid_gate0 (
    .clk(clk),
    .enable(skid_load[0]),
    .test_en(scan_en),
    .gclk(skid_gclk0)
  );

  rdb_clock_gate skid_gate1 (
    .clk(clk),
    .enable(skid_load[1]),
    .test_en(scan_en),
    .gclk(skid_gclk1)
  );

  // copies of the group keep the tag compare fanout near sixteen, so synthesis must not merge them
  (* keep *)
  always_ff @(posedge head_gclk) begin
    for (int c = 0; c < COPIES; c++) begin
      head_group[c] <= head_from_skid ? skid_group[0] : trv_group;
    end
  end

  always_ff @(posedge head_gclk) begin
    head_record <= head_from_skid ? skid_record[0] : trv_record;
    head_hit <= head_from_skid ? skid_hit[0] : trv_kind != 2'd0;
    head_stamp <= head_from_skid ? skid_stamp[0] : accept_count;
  end

  // entry 0 takes entry 1 when the head drains the skid
  always_ff @(posedge skid_gclk0) begin
    skid_group[0] <= head_from_skid && skid_valid[1] ? skid_group[1] : trv_group;
    skid_record[0] <= head_from_skid && skid_valid[1] ? skid_record[1] : trv_record;
    skid_hit[0] <= head_from_skid && skid_valid[1] ? skid_hit[1] : trv_kind != 2'd0;
    skid_stamp[0] <= head_from_skid && skid_valid[1] ? skid_stamp[1] : accept_count;
  end

  always_ff @(posedge skid_gclk1) begin
    skid_group[1] <= trv_group;
    skid_record[1] <= trv_record;
    skid_hit[1] <= trv_kind != 2'd0;
    skid_stamp[1] <= accept_count;
  end

  // edges at which either port accepted; queued items lie within six of each other
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_count <= 4'd0;
    end else if (accept || other_accept) begin
      accept_count <= accept_count + 4'd1;
    end
  end

  // occupancy and registered ready
  always_ff @(posedge clk) begin
    logic [1:0] held;
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 2'b00;
      trv_ready <= 1'b0;
    end else begin
      held = 2'(head_valid) + 2'(skid_valid[0]) + 2'(skid_valid[1]) - 2'(consume) + 2'(accept);
      head_valid <= held != 2'd0;
      skid_valid[0] <= held >= 2'd2;
      skid_valid[1] <= held == 2'd3;
      trv_ready <= held <= 2'd2;
    end
  end

  assign hit_valid = head_valid && head_hit && order_ok;
  assign miss_valid = head_valid && !head_hit && order_ok;
  assign order_accept = accept;
  assign order_valid = head_valid;
  assign order_stamp = head_stamp;
  assign hit_record = head_record;
  assign miss_record = head_record;
  assign hit_group = head_group;

  // counter taps
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_req <= 1'b0;
      evt_grant <= 1'b0;
    end else begin
      evt_req <= trv_valid;
      evt_grant <= accept;
    end
  end

endmodule
