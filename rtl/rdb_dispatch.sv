module rdb_dispatch (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [15:0]   weights,
  input  logic [9:0]    slot_load,
  input  logic [7:0]    slot_count,
  input  logic [9:0]    launch_credit,
  output logic [79:0]   free_slots,

  input  logic [3:0]    wave_req,
  output logic [3:0]    wave_grant,
  input  logic [3:0]    beat_valid,
  input  logic [3:0]    beat_last,
  input  logic [31:0]   beat_lanes,
  input  logic [47:0]   beat_group,
  input  logic [2047:0] beat_data,

  output logic          launch_valid,
  output logic [1:0]    launch_beat,
  output logic          launch_last,
  output logic [1:0]    launch_class,
  output logic [3:0]    launch_cu,
  output logic [11:0]   launch_group,
  output logic [7:0]    launch_lanes,
  output logic [511:0]  launch_data,

  output logic [3:0]    evt_req,
  output logic [3:0]    evt_grant
);

  logic [9:0]   credit;
  logic [7:0]   slots [10];
  logic [9:0]   taken;
  logic [9:0]   ahead [10];
  logic [9:0]   most;
  logic         any_free;
  logic [3:0]   most_index;

  logic [1:0]   current;
  logic [3:0]   run;
  logic [3:0]   weight [4];
  logic         stay;
  logic [1:0]   next_class;
  logic         next_found;
  logic [1:0]   chosen;
  logic         grant;
  logic [3:0]   grant_q;

  logic         active;
  logic [3:0]   active_class;
  logic [3:0]   cu;
  logic [1:0]   beat_count;
  logic         capture;
  logic         capture_last;
  logic [7:0]   select_lanes;
  logic [11:0]  select_group;
  logic [511:0] select_data;
  logic [3:0]   evt_req_q;

  // credit port register
  always_ff @(posedge clk)
    if (rst)
      credit <= 10'd0;
    else
      credit <= launch_credit;

  // free-slot counters, a grant is taken off one edge after it is registered
  for (genvar n = 0; n < 10; n++) begin : unit
    logic [7:0] base;

    assign base = slot_load[n] ? slot_count : slots[n];

    always_ff @(posedge clk) begin
      if (rst)
        slots[n] <= 8'd0;
      else if (credit[n] && !taken[n])
        slots[n] <= base + 8'd1;
      else if (taken[n] && !credit[n])
        slots[n] <= base - 8'd1;
      else
        slots[n] <= base;
    end

    assign free_slots[8 * n +: 8] = slots[n];
  end

  // compute-unit choice, each pair compared once and in parallel
  always_comb begin
    for (int n = 0; n < 10; n++) begin
      ahead[n][n] = 1'b1;
      for (int m = n + 1; m < 10; m++) begin
        ahead[n][m] = slots[n] >= slots[m];
        ahead[m][n] = !ahead[n][m];
      end
    end
  end

  for (genvar n = 0; n < 10; n++) begin : choice
    assign most[n] = &ahead[n];
  end

  always_comb begin
    any_free = 1'b0;
    most_index = 4'd0;
    for (int n = 0; n < 10; n++) begin
      any_free = any_free || slots[n] != 8'd0;
      if (most[n])
        most_index = most_index | 4'(n);
    end
  end

  // weighted round robin
  for (genvar c = 0; c < 4; c++) begin : class_weight
    assign weight[c] = weights[4 * c +: 4] == 4'd0 ? 4'd1 : weights[4 * c +: 4];
  end

  assign stay = wave_req[current] && run < weight[current];

  always_comb begin
    next_found = 1'b0;
    next_class = current;
    for (int k = 1; k <= 4; k++) begin
      if (!next_found && wave_req[2'(current + 2'(k))]) begin
        next_found = 1'b1;
        next_class = 2'(current + 2'(k));
      end
    end
  end

  assign chosen = stay ? current : next_class;

  // grants are kept at least two cycles apart, so the next choice always sees the
  // decrement of the previous grant
  assign grant = (!active || capture_last) && grant_q == 4'd0 && any_free && wave_req != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 2'd0;
      run <= 4'd0;
      grant_q <= 4'd0;
      taken <= 10'd0;
      evt_req_q <= 4'd0;
    end else begin
      if (grant) begin
        current <= chosen;
        run <= stay ? run + 4'd1 : 4'd1;
      end
      grant_q <= grant ? 4'(1) << chosen : 4'd0;
      taken <= grant ? most : 10'd0;
      evt_req_q <= wave_req & ~grant_q;
    end
  end

  assign wave_grant = grant_q;
  assign evt_req = evt_req_q;
  assign evt_grant = grant_q;

  // wave in progress
  assign capture = active && (beat_valid & active_class) != 4'd0;
  assign capture_last = capture && (beat_last & active_class) != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      active_class <= 4'd0;
      beat_count <= 2'd0;
    end else begin
      if (grant) begin
        active <= 1'b1;
        active_class <= 4'(1) << chosen;
      end else if (capture_last) begin
        active <= 1'b0;
      end

      if (grant)
        beat_count <= 2'd0;
      else if (capture)
        beat_count <= beat_count + 2'd1;
    end
  end

  always_ff @(posedge clk)
    if (grant)
      cu <= most_index;

  // The miss queue drives zero data outside its own wave, so its data needs no class gate.
  always_comb begin
    select_lanes = 8'd0;
    select_group = 12'd0;
    select_data = beat_data[1023:512];
    for (int c = 0; c < 4; c++) begin
      if (active_class[c]) begin
        select_lanes = select_lanes | beat_lanes[8 * c +: 8];
        select_group = select_group | beat_group[12 * c +: 12];
        if (c != 1)
          select_data = select_data | beat_data[512 * c +: 512];
      end
    end
  end

  // launch register
  logic control_clk;
  logic data_clk;

  rdb_clock_gate control_gate (
    .clk(clk),
    .enable(capture || rst),
    .test_en(scan_en),
    .gclk(control_clk)
  );

  rdb_clock_gate data_gate (
    .clk(clk),
    .enable(capture),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge clk)
    if (rst)
      launch_valid <= 1'b0;
    else
      launch_valid <= capture;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      launch_beat <= 2'd0;
      launch_last <= 1'b0;
      launch_class <= 2'd0;
      launch_cu <= 4'd0;
      launch_group <= 12'd0;
      launch_lanes <= 8'd0;
    end else begin
      launch_beat <= beat_count;
      launch_last <= capture_last;
      launch_class <= {active_class[3] || active_class[2], active_class[3] || active_class[1]};
      launch_cu <= cu;
      launch_group <= select_group;
      launch_lanes <= select_lanes;
    end
  end

  logic [511:0] launch_data_n;

  // held inverted, so that the port is driven straight from the QN pins
  always_ff @(posedge data_clk)
    launch_data_n <= ~select_data;

  assign launch_data = ~launch_data_n;

endmodule
