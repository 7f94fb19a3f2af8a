module rdb_raster_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         raster_valid,
  input  logic [127:0] raster_desc,
  output logic         raster_ready,

  output logic         wave_req,
  input  logic         wave_grant,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [7:0]   beat_lanes,
  output logic [11:0]  beat_group,
  output logic [511:0] beat_data,

  output logic         evt_req,
  output logic         evt_grant
);

  logic         ready_q;
  logic         requested;
  logic         accepted;
  logic [127:0] port_desc;

  logic [127:0] entry [2];
  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         ready_next;
  logic         leave;
  logic         req_q;
  logic         beat_q;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      requested <= 1'b0;
      accepted <= 1'b0;
    end else begin
      requested <= raster_valid;
      accepted <= raster_valid && ready_q;
    end
    port_desc <= raster_desc;
  end

  // ready counts a descriptor as taken at every edge at which it is high, so the port
  // register and the queue never hold more than two descriptors between them
  assign leave = beat_q;
  assign count_next = count + 2'(accepted) - 2'(leave);
  assign ready_next = count_next + 2'(ready_q) <= 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      ready_q <= ready_next;
      count <= count_next;
      write_ptr <= write_ptr ^ accepted;
      read_ptr <= read_ptr ^ leave;
    end
  end

  assign raster_ready = ready_q;
  assign evt_req = requested;
  assign evt_grant = accepted;

  // descriptor queue, held inverted for the QN-only flip-flops
  for (genvar i = 0; i < 2; i++) begin : slot
    logic entry_clk;
    logic [127:0] value;

    rdb_clock_gate gate (
      .clk(clk),
      .enable(accepted && write_ptr == 1'(i)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= ~port_desc;

    assign entry[i] = ~value;
  end

  // one-beat wave source, the head entry leaves in the cycle after its grant
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
      beat_q <= 1'b0;
    end else begin
      req_q <= count_next - 2'(wave_grant) != 2'd0;
      beat_q <= wave_grant;
    end
  end

  assign wave_req = req_q;
  assign beat_valid = beat_q;
  assign beat_last = 1'b1;
  assign beat_lanes = 8'b0000_0011;
  assign beat_group = 12'd0;
  assign beat_data = {384'd0, entry[read_ptr]};

endmodule
