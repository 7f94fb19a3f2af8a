module rdb_binner #(
  parameter int BINS = 64,
  localparam int E = 2048 / BINS,
  localparam int BIN_W = $clog2(BINS),
  localparam int COUNT_W = $clog2(E) + 1,
  localparam int HALVES = E / 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   hit0_valid,
  input  logic [63:0]            hit0_record,
  input  logic [47:0]            hit0_group,
  output logic                   hit0_take,
  input  logic                   hit1_valid,
  input  logic [63:0]            hit1_record,
  input  logic [47:0]            hit1_group,
  output logic                   hit1_take,

  input  logic [1:0]             dir_hit,
  input  logic [11:0]            dir_slot,
  input  logic [2*COUNT_W-1:0]   dir_count,
  input  logic [5:0]             dir_rot,
  output logic [1:0]             refill_take,
  output logic [1:0]             refill_alloc,
  output logic [2*BIN_W-1:0]     refill_bin,
  output logic [11:0]            refill_slot,
  output logic [2*COUNT_W-1:0]   refill_count,
  output logic [5:0]             refill_rot,
  input  logic [3:0]             fill_free,

  input  logic                   flush_alloc_req,
  input  logic [11:0]            flush_alloc_group,
  input  logic [COUNT_W-1:0]     flush_alloc_count,
  input  logic [2:0]             flush_alloc_rot,
  output logic                   flush_alloc_ack,
  output logic [BIN_W-1:0]       flush_alloc_bin,

  output logic [1:0]             write_valid,
  output logic                   write_push,
  output logic [5:0]             write_bank,
  output logic [15:0]            write_row,
  output logic [127:0]           write_data,
  output logic [2*BIN_W-1:0]     write_bin,
  input  logic                   write_room_ok,
  output logic [2*BIN_W-1:0]     probe_bin,
  output logic [1:0]             probe_half,
  input  logic [1:0]             probe_clear,

  output logic                   victim_valid,
  output logic [BIN_W-1:0]       victim_bin,
  input  logic                   victim_take,
  input  logic                   victim_spill,
  output logic                   alloc_starved,
  output logic                   waves_waiting,

  input  logic [BIN_W-1:0]       info_bin,
  output logic [COUNT_W-1:0]     info_count,
  output logic [2:0]             info_rot,
  output logic [11:0]            info_group,
  output logic                   info_drained,
  output logic                   info_half,
  input  logic                   spill_done,
  input  logic [BIN_W-1:0]       spill_done_bin,
  input  logic                   fill_done,
  input  logic [BIN_W-1:0]       fill_done_bin,
  input  logic                   fill_lost,
  input  logic [BIN_W-1:0]       fill_lost_bin,

  output logic                   pick_valid,
  output logic [BIN_W-1:0]       pick_bin,
  output logic                   pick_half,
  output logic [5:0]             pick_count,
  output logic [2:0]             pick_rot,
  output logic [11:0]            pick_group,
  input  logic                   pick_take,
  input  logic                   wave_done,
  input  logic [BIN_W-1:0]       wave_done_bin,

  input  logic                   flush_start,
  output logic                   flush_busy,
  input  logic [15:0]            idle_age,
  output logic [6:0]             open_bins,
  output logic [6:0]             free_bins
);

  localparam int PER_COPY = BINS / 4;
  localparam int ROWS = E / 8;

  // bin state
  logic [BINS-1:0][11:0]        tag;
  logic [BINS-1:0][COUNT_W-1:0] count;
  logic [BINS-1:0][2:0]         rot;
  logic [BINS-1:0]              busy;
  logic [BINS-1:0]              open;
  logic [BINS-1:0]              wave_wait;
  logic [BINS-1:0]              fill_wait;
  logic [BINS-1:0]              in_launch;
  logic [BINS-1:0]              half;
  logic [BINS-1:0]              flush_member;
  logic [BINS-1:0]              free;
  logic [BINS-1:0][5:0]         age;
  logic [BINS-1:0][2:0]         idle;

  // allocation stage
  logic [1:0]                   new_valid;
  logic [1:0][11:0]             new_group;
  logic [1:0]                   new_refill;
  logic [1:0][5:0]              new_slot;
  logic [1:0][COUNT_W-1:0]      new_start;
  logic [1:0][COUNT_W-1:0]      new_after;
  logic [1:0][2:0]              new_rot;
  logic                         new_flush;
  logic [3:0][BIN_W-1:0]        prefetch;
  logic [2:0]                   prefetch_count;
  logic [2:0]                   rotation;

  // match to allocation stage
  logic [1:0]                   stage_valid;
  logic [1:0]                   stage_direct;
  logic [1:0][BIN_W-1:0]        stage_bin;
  logic [1:0][COUNT_W-1:0]      stage_entry;
  logic [1:0][2:0]              stage_rot;
  logic [1:0]                   stage_alloc;
  logic [1:0]                   stage_offset;
  logic [1:0][63:0]             stage_record;

  logic victim_hold;

  // pipeline enables
  logic [2:0] alloc_need;
  logic [2:0] refill_need;
  logic       advance_alloc;
  logic       advance_match;
  logic       flush_alloc_go;

  always_comb begin
    alloc_need = 3'(new_valid[0]) + 3'(new_valid[1]);
    refill_need = 3'(new_valid[0] && new_refill[0]) + 3'(new_valid[1] && new_refill[1]);
  end

  assign advance_alloc = alloc_need <= prefetch_count && write_room_ok && {1'b0, refill_need} <= fill_free;
  assign advance_match = advance_alloc && !victim_hold && !flush_alloc_req;
  assign flush_alloc_go = flush_alloc_req && new_valid == 2'b00 && prefetch_count != 3'd0 && !victim_hold;
  assign alloc_starved = (alloc_need > prefetch_count || (flush_alloc_req && prefetch_count == 3'd0)) && free == '0;

  assign hit0_take = hit0_valid && advance_match;
  assign hit1_take = hit1_valid && advance_match;

  // bins given to this cycle's allocations
  logic [1:0][BIN_W-1:0] alloc_bin;
  logic [1:0][2:0]       alloc_rot;

  always_comb begin
    alloc_bin[0] = prefetch[0];
    alloc_bin[1] = new_valid[0] ? prefetch[1] : prefetch[0];
    alloc_rot[0] = new_refill[0] ? new_rot[0] : rotation;
    alloc_rot[1] = new_refill[1] ? new_rot[1] : rotation + 3'(new_valid[0]);
  end

  // match and count loop
  logic [11:0] group0;
  logic [11:0] group1;
  logic [BINS-1:0] take0;
  logic [BINS-1:0] take1;

  assign group0 = hit0_group[11:0];
  assign group1 = hit1_group[11:0];

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      logic match0;
      logic match1;
      logic last;
      match0 = open[b] && tag[b] == hit0_group[12*(b/PER_COPY) +: 12];
      match1 = open[b] && tag[b] == hit1_group[12*(b/PER_COPY) +: 12];
      last = count[b] == COUNT_W'(E - 1);
      take0[b] = hit0_valid && match0;
      take1[b] = hit1_valid && match1 && !(take0[b] && last);
    end
  end

  // pending allocations
  logic [1:0] join0;
  logic [1:0] join1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic pending_open;
      pending_open = new_valid[k] && new_after[k] < COUNT_W'(E);
      join0[k] = hit0_valid && pending_open && new_group[k] == group0;
      join1[k] = hit1_valid && pending_open && new_group[k] == group1
                 && !(join0[k] && new_after[k] == COUNT_W'(E - 1));
    end
  end

  // new allocations
  logic any0;
  logic any1;
  logic same_group;
  logic new0;
  logic new1;
  logic pair;
  logic refill0;
  logic refill1;
  logic [COUNT_W-1:0] start0;
  logic [COUNT_W-1:0] start1;

  always_comb begin
    any0 = (|take0) || (|join0);
    any1 = (|take1) || (|join1);
    same_group = hit0_valid && hit1_valid && group0 == group1;
    new0 = hit0_valid && !any0;
    refill0 = new0 && dir_hit[0];
    start0 = refill0 ? dir_count[COUNT_W-1:0] : '0;
    pair = new0 && same_group && start0 != COUNT_W'(E - 1);
    new1 = hit1_valid && !any1 && !pair;
    refill1 = new1 && dir_hit[1] && !(same_group && refill0);
    start1 = refill1 ? dir_count[2*COUNT_W-1:COUNT_W] : '0;
  end

  assign refill_take = advance_match ? {refill1, refill0} : 2'b00;

  // matched bin, entry and rotation per port
  logic [BIN_W-1:0]   match_bin0;
  logic [BIN_W-1:0]   match_bin1;
  logic [COUNT_W-1:0] match_count0;
  logic [COUNT_W-1:0] match_count1;
  logic [2:0]         match_rot0;
  logic [2:0]         match_rot1;
  logic               both_one_bin;

  always_comb begin
    match_bin0 = '0;
    match_bin1 = '0;
    match_count0 = '0;
    match_count1 = '0;
    match_rot0 = '0;
    match_rot1 = '0;
    for (int b = 0; b < BINS; b++) begin
      if (take0[b]) begin
        match_bin0 |= BIN_W'(b);
        match_count0 |= count[b];
        match_rot0 |= rot[b];
      end
      if (take1[b]) begin
        match_bin1 |= BIN_W'(b);
        match_count1 |= count[b];
        match_rot1 |= rot[b];
      end
    end
    both_one_bin = |(take0 & take1);
  end

  logic [1:0]               next_direct;
  logic [1:0][BIN_W-1:0]    next_bin;
  logic [1:0][COUNT_W-1:0]  next_entry;
  logic [1:0][2:0]          next_rot;
  logic [1:0]               next_alloc;
  logic [1:0]               next_offset;

  always_comb begin
    next_direct = 2'b11;
    next_bin = '0;
    next_entry = '0;
    next_rot = '0;
    next_alloc = 2'b00;
    next_offset = 2'b00;

    if (|take0) begin
      next_bin[0] = match_bin0;
      next_entry[0] = match_count0;
      next_rot[0] = match_rot0;
    end else if (join0[0]) begin
      next_bin[0] = alloc_bin[0];
      next_entry[0] = new_after[0];
      next_rot[0] = alloc_rot[0];
    end else if (join0[1]) begin
      next_bin[0] = alloc_bin[1];
      next_entry[0] = new_after[1];
      next_rot[0] = alloc_rot[1];
    end else begin
      next_direct[0] = 1'b0;
    end

    if (|take1) begin
      next_bin[1] = match_bin1;
      next_entry[1] = match_count1 + COUNT_W'(both_one_bin);
      next_rot[1] = match_rot1;
    end else if (join1[0]) begin
      next_bin[1] = alloc_bin[0];
      next_entry[1] = new_after[0] + COUNT_W'(join0[0]);
      next_rot[1] = alloc_rot[0];
    end else if (join1[1]) begin
      next_bin[1] = alloc_bin[1];
      next_entry[1] = new_after[1] + COUNT_W'(join0[1]);
      next_rot[1] = alloc_rot[1];
    end else if (pair) begin
      next_direct[1] = 1'b0;
      next_offset[1] = 1'b1;
    end else begin
      next_direct[1] = 1'b0;
      next_alloc[1] = 1'b1;
    end
  end

  // stage registers
  logic stage_gclk;

  rdb_clock_gate stage_gate (
    .clk(clk),
    .enable(advance_match && (hit0_valid || hit1_valid)),
    .test_en(scan_en),
    .gclk(stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_record <= {hit1_record, hit0_record};
    stage_direct <= next_direct;
    stage_bin <= next_bin;
    stage_entry <= next_entry;
    stage_rot <= next_rot;
    stage_alloc <= next_alloc;
    stage_offset <= next_offset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 2'b00;
    end else if (advance_match) begin
      stage_valid <= {hit1_valid, hit0_valid};
    end else if (advance_alloc) begin
      stage_valid <= 2'b00;
    end
  end

  // allocations pending at a flush hold hits taken before it, so their bins join the snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= 2'b00;
      new_flush <= 1'b0;
    end else if (advance_match) begin
      new_valid <= {new1, new0};
      new_flush <= flush_start;
    end else begin
      if (advance_alloc) begin
        new_valid <= 2'b00;
      end
      new_flush <= new_flush || flush_start;
    end
  end

  logic new_gclk;

  rdb_clock_gate new_gate (
    .clk(clk),
    .enable(advance_match),
    .test_en(scan_en),
    .gclk(new_gclk)
  );

  always_ff @(posedge new_gclk) begin
    new_group[0] <= group0;
    new_group[1] <= group1;
    new_refill <= {refill1, refill0};
    new_slot[0] <= dir_slot[5:0];
    new_slot[1] <= dir_slot[11:6];
    new_start[0] <= start0;
    new_start[1] <= start1;
    new_after[0] <= start0 + COUNT_W'(1) + COUNT_W'(pair);
    new_after[1] <= start1 + COUNT_W'(1);
    new_rot[0] <= dir_rot[2:0];
    new_rot[1] <= dir_rot[5:3];
  end

  // bank writes of the allocation stage
  logic [1:0] write_half;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [BIN_W-1:0]   bin;
      logic [COUNT_W-1:0] entry;
      logic [2:0]         entry_rot;
      logic [7:0]         row;
      if (stage_direct[p]) begin
        bin = stage_bin[p];
        entry = stage_entry[p];
        entry_rot = stage_rot[p];
      end else begin
        bin = alloc_bin[stage_alloc[p]];
        entry = new_start[stage_alloc[p]] + COUNT_W'(stage_offset[p]);
        entry_rot = alloc_rot[stage_alloc[p]];
      end
      row = 8'(bin) * 8'(ROWS) + 8'(entry >> 3);
      write_bank[3*p +: 3] = entry[2:0] + entry_rot;
      write_row[8*p +: 8] = row;
      write_bin[BIN_W*p +: BIN_W] = bin;
      write_half[p] = HALVES == 2 && entry[COUNT_W-2];
    end
  end

  assign write_valid = stage_valid;
  assign write_push = advance_alloc;
  assign write_data = {stage_record[1], stage_record[0]};

  // refill allocations to the spill engine
  always_comb begin
    refill_alloc = advance_alloc ? (new_valid & new_refill) : 2'b00;
    refill_bin = {alloc_bin[1], alloc_bin[0]};
    refill_slot = {new_slot[1], new_slot[0]};
    refill_count = {new_start[1], new_start[0]};
    refill_rot = {new_rot[1], new_rot[0]};
  end

  assign flush_alloc_ack = flush_alloc_go;
  assign flush_alloc_bin = prefetch[0];

  // free bin prefetch
  logic [BINS-1:0]  free_low_onehot;
  logic [BINS-1:0]  free_high_onehot;
  logic [BIN_W-1:0] free_low;
  logic [BIN_W-1:0] free_high;
  logic             free_any;
  logic             free_two;
  logic [1:0]       prefetch_pop;
  logic [1:0]       prefetch_push;

  function automatic logic [BINS-1:0] lowest_one(input logic [BINS-1:0] vector);
    logic [BINS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < BINS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [BIN_W-1:0] encode(input logic [BINS-1:0] onehot);
    logic [BIN_W-1:0] index;
    index = '0;
    for (int i = 0; i < BINS; i++) begin
      if (onehot[i]) begin
        index |= BIN_W'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    logic [BINS-1:0] reversed;
    logic [BINS-1:0] reversed_low;
    for (int i = 0; i < BINS; i++) begin
      reversed[i] = free[BINS-1-i];
    end
    reversed_low = lowest_one(reversed);
    free_low_onehot = lowest_one(free);
    for (int i = 0; i < BINS; i++) begin
      free_high_onehot[i] = reversed_low[BINS-1-i];
    end
    free_low = encode(free_low_onehot);
    free_high = encode(free_high_onehot);
    free_any = |free;
    free_two = free_any && free_low != free_high;
  end

  always_comb begin
    logic [2:0] room;
    prefetch_pop = 2'b00;
    if (flush_alloc_go) begin
      prefetch_pop = 2'd1;
    end else if (advance_alloc) begin
      prefetch_pop = 2'(alloc_need);
    end
    room = 3'd4 - prefetch_count;
    if (free_two && room >= 3'd2) begin
      prefetch_push = 2'd2;
    end else if (free_any && room != 3'd0) begin
      prefetch_push = 2'd1;
    end else begin
      prefetch_push = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= 3'd0;
    end else begin
      prefetch_count <= prefetch_count - 3'(prefetch_pop) + 3'(prefetch_push);
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0][BIN_W-1:0] shifted;
    logic [2:0] tail;
    for (int i = 0; i < 4; i++) begin
      shifted[i] = prefetch[i];
    end
    if (prefetch_pop == 2'd1) begin
      shifted = {prefetch[3], prefetch[3:1]};
    end else if (prefetch_pop == 2'd2) begin
      shifted = {prefetch[3], prefetch[3], prefetch[3:2]};
    end
    tail = prefetch_count - 3'(prefetch_pop);
    if (prefetch_push != 2'd0) begin
      shifted[tail[1:0]] = free_low;
    end
    if (prefetch_push == 2'd2) begin
      shifted[tail[1:0] + 2'd1] = free_high;
    end
    prefetch <= shifted;
  end

  // rotation counter
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= 3'd0;
    end else if (flush_alloc_go) begin
      rotation <= rotation + 3'd1;
    end else if (advance_alloc) begin
      rotation <= rotation + alloc_need;
    end
  end

  // victim hold keeps the match still while the directory takes the count
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_hold <= 1'b0;
    end else begin
      victim_hold <= victim_take;
    end
  end

  // idle age tick
  logic [13:0] tick_count;
  logic [13:0] tick_period;
  logic        idle_tick;
  logic        idle_enable;

  assign idle_enable = idle_age != 16'd0;
  assign tick_period = 14'((17'(idle_age) + 17'd3) >> 2);
  assign idle_tick = idle_enable && tick_count >= tick_period - 14'd1;

  always_ff @(posedge clk) begin
    if (rst || idle_tick || !idle_enable) begin
      tick_count <= 14'd0;
    end else begin
      tick_count <= tick_count + 14'd1;
    end
  end

  // per-bin events
  logic                          any_alloc;
  logic [BINS-1:0][COUNT_W-1:0]  count_next;
  logic [BINS-1:0]               close;
  logic [BINS-1:0]               release_bin;
  logic [BINS-1:0]               stays_open;
  logic [BINS-1:0]               next_half;

  assign any_alloc = flush_alloc_go || (advance_alloc && new_valid != 2'b00);

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      logic [COUNT_W-1:0] open_count;
      logic               victim_here;
      logic               more_waves;

      count_next[b] = count[b];
      if (advance_match) begin
        count_next[b] = count[b] + COUNT_W'(take0[b]) + COUNT_W'(take1[b]);
      end
      open_count = count_next[b] - (half[b] ? COUNT_W'(32) : COUNT_W'(0));

      victim_here = victim_take && victim_bin == BIN_W'(b);
      close[b] = open[b] && (count_next[b] == COUNT_W'(E)
                             || flush_start
                             || (idle_enable && idle[b] == 3'd5 && !wave_wait[b] && open_count != '0)
                             || victim_here
                             || (fill_lost && fill_lost_bin == BIN_W'(b)));

      // state after this cycle's close, which can meet wave_done
      stays_open[b] = open[b] && !close[b];
      more_waves = HALVES == 2 && !half[b] && (stays_open[b] || count_next[b] > COUNT_W'(32));
      next_half[b] = more_waves;

      release_bin[b] = (close[b] && !(victim_here && victim_spill) && open_count == '0 && !wave_wait[b])
                       || (wave_done && wave_done_bin == BIN_W'(b) && !more_waves)
                       || (spill_done && spill_done_bin == BIN_W'(b));
    end
  end

  // values loaded into newly allocated bins, source 0 also serving the flush refill
  logic [1:0]                       load_valid;
  logic [1:0][BIN_W-1:0]            load_bin;
  logic [1:0][11:0]                 load_group;
  logic [1:0][COUNT_W-1:0]          load_count;
  logic [1:0][2:0]                  load_rot;
  logic [1:0]                       load_open;
  logic [1:0]                       load_wave;
  logic [1:0]                       load_fill;
  logic [1:0]                       load_flush;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0]         joins;
      logic [COUNT_W-1:0] high;
      joins = 3'(advance_match && join0[k]) + 3'(advance_match && join1[k]);
      high = new_after[k] + COUNT_W'(joins);
      load_valid[k] = advance_alloc && new_valid[k];
      load_bin[k] = alloc_bin[k];
      load_group[k] = new_group[k];
      load_count[k] = high;
      load_rot[k] = alloc_rot[k];
      load_open[k] = high != COUNT_W'(E) && !flush_start && !new_flush;
      load_wave[k] = high >= COUNT_W'(32) || flush_start || new_flush;
      load_fill[k] = new_refill[k];
      load_flush[k] = flush_start || new_flush;
    end
    if (flush_alloc_go) begin
      load_valid[0] = 1'b1;
      load_bin[0] = prefetch[0];
      load_group[0] = flush_alloc_group;
      load_count[0] = flush_alloc_count;
      load_rot[0] = flush_alloc_rot;
      load_open[0] = 1'b0;
      load_wave[0] = 1'b1;
      load_fill[0] = 1'b1;
      load_flush[0] = 1'b1;
    end
  end

  // allocation into each bin
  logic [BINS-1:0] load_any;
  logic [BINS-1:0] load_second;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      load_second[b] = load_valid[1] && load_bin[1] == BIN_W'(b);
      load_any[b] = load_second[b] || (load_valid[0] && load_bin[0] == BIN_W'(b));
    end
  end

  // tag and rotation, clocked only at an allocation
  for (genvar b = 0; b < BINS; b++) begin : bin_tag
    logic tag_gclk;

    rdb_clock_gate tag_gate (
      .clk(clk),
      .enable(load_any[b]),
      .test_en(scan_en),
      .gclk(tag_gclk)
    );

    always_ff @(posedge tag_gclk) begin
      tag[b] <= load_second[b] ? load_group[1] : load_group[0];
      rot[b] <= load_second[b] ? load_rot[1] : load_rot[0];
    end
  end

  // age, clocked only at an allocation
  for (genvar b = 0; b < BINS; b++) begin : bin_age
    logic age_gclk;

    rdb_clock_gate age_gate (
      .clk(clk),
      .enable(load_any[b] || (any_alloc && age[b] != 6'd63)),
      .test_en(scan_en),
      .gclk(age_gclk)
    );

    always_ff @(posedge age_gclk) begin
      age[b] <= load_any[b] ? 6'd0 : age[b] + 6'd1;
    end
  end

  // Count and idle time have no reset, since every allocation loads them. Keeping the core reset
  // out of their next state keeps it off the count loop.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (load_any[b]) begin
        count[b] <= load_second[b] ? load_count[1] : load_count[0];
        idle[b] <= 3'd0;
      end else begin
        count[b] <= count_next[b];
        if (advance_match && (take0[b] || take1[b])) begin
          idle[b] <= 3'd0;
        end else if (idle_tick && idle[b] != 3'd5) begin
          idle[b] <= idle[b] + 3'd1;
        end
      end
    end
  end

  // bin flags
  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      logic k;
      k = load_second[b];

      if (rst) begin
        busy[b] <= 1'b0;
        open[b] <= 1'b0;
        wave_wait[b] <= 1'b0;
        fill_wait[b] <= 1'b0;
        in_launch[b] <= 1'b0;
        half[b] <= 1'b0;
        flush_member[b] <= 1'b0;
      end else if (load_any[b]) begin
        busy[b] <= 1'b1;
        open[b] <= load_open[k];
        wave_wait[b] <= load_wave[k];
        fill_wait[b] <= load_fill[k];
        in_launch[b] <= 1'b0;
        half[b] <= 1'b0;
        flush_member[b] <= load_flush[k];
      end else begin
        if (flush_start && busy[b] && wave_wait[b]) begin
          flush_member[b] <= 1'b1;
        end

        if (close[b]) begin
          open[b] <= 1'b0;
          if (flush_start) begin
            flush_member[b] <= 1'b1;
          end
          if (!(victim_take && victim_bin == BIN_W'(b) && victim_spill)) begin
            wave_wait[b] <= 1'b1;
          end
        end else if (open[b] && HALVES == 2 && count[b] < COUNT_W'(32) && count_next[b] >= COUNT_W'(32)) begin
          wave_wait[b] <= 1'b1;
        end

        if ((fill_done && fill_done_bin == BIN_W'(b)) || (fill_lost && fill_lost_bin == BIN_W'(b))) begin
          fill_wait[b] <= 1'b0;
        end

        if (pick_take && pick_bin == BIN_W'(b)) begin
          in_launch[b] <= 1'b1;
        end

        if (wave_done && wave_done_bin == BIN_W'(b)) begin
          in_launch[b] <= 1'b0;
          if (next_half[b]) begin
            half[b] <= 1'b1;
            if (stays_open[b]) begin
              wave_wait[b] <= 1'b0;
            end
          end
        end

        if (release_bin[b]) begin
          busy[b] <= 1'b0;
          open[b] <= 1'b0;
          wave_wait[b] <= 1'b0;
          flush_member[b] <= 1'b0;
        end
      end
    end
  end

  // free list
  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      logic taken;
      taken = (prefetch_push != 2'd0 && free_low_onehot[b]) || (prefetch_push == 2'd2 && free_high_onehot[b]);
      if (rst) begin
        free[b] <= 1'b1;
      end else if (taken) begin
        free[b] <= 1'b0;
      end else if (release_bin[b]) begin
        free[b] <= 1'b1;
      end
    end
  end

  // Bins with a write in a stalled allocation stage are passed over by the ready list, and a
  // starved allocation does not wait for them, since that stage may wait for a free bin. As in
  // staged() below, only matched or joined writes name a busy bin.
  logic            stage_stuck;
  logic [BINS-1:0] stage_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_stuck <= 1'b0;
    end else begin
      stage_stuck <= stage_valid != 2'b00 && !advance_alloc;
    end
  end

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      stage_held[b] = stage_stuck && ((stage_valid[0] && stage_direct[0] && write_bin[BIN_W-1:0] == BIN_W'(b))
                                      || (stage_valid[1] && stage_direct[1] && write_bin[2*BIN_W-1:BIN_W] == BIN_W'(b)));
    end
  end

  // writes of a bin and half still in the allocation stage
  // Only a write to a matched or joined bin names a bin that is busy. A write that waits for its
  // allocation names the prefetch entry it will take, which is a free bin once the entry is filled
  // and a stale number while the prefetch is short, so it is not counted.
  function automatic logic staged(input logic [BIN_W-1:0] bin, input logic bin_half);
    logic found;
    found = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (stage_valid[p] && stage_direct[p] && write_bin[BIN_W*p +: BIN_W] == bin
          && (HALVES == 1 || write_half[p] == bin_half)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // ready list, first stage: flush snapshot first, then round robin over waiting bins
  logic [BINS-1:0]  waiting;
  logic [BINS-1:0]  rotate_mask;
  logic [BINS-1:0]  waiting_high;
  logic [BINS-1:0]  waiting_flush;
  logic [BINS-1:0]  candidate_next;
  logic [BIN_W-1:0] last_pick;
  logic             candidate_valid;
  logic [BIN_W-1:0] candidate_bin;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      waiting[b] = busy[b] && wave_wait[b] && !fill_wait[b] && !in_launch[b] && !stage_held[b];
      rotate_mask[b] = b > int'(last_pick);
    end
    waiting_high = lowest_one(waiting & rotate_mask);
    waiting_flush = lowest_one(waiting & flush_member);
    if (waiting_flush != '0) begin
      candidate_next = waiting_flush;
    end else if (waiting_high != '0) begin
      candidate_next = waiting_high;
    end else begin
      candidate_next = lowest_one(waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_next != '0;
    end
    candidate_bin <= encode(candidate_next);
  end

  // ready list, second stage: the candidate still waits and none of its writes is owed
  assign probe_bin[BIN_W-1:0] = candidate_bin;
  assign probe_half[0] = half[candidate_bin];

  // A pick is held until it is taken, because the grant answers the request of the cycle before.
  logic pick_load;

  assign pick_load = pick_take || !pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      last_pick <= '1;
    end else begin
      if (pick_load) begin
        pick_valid <= candidate_valid && waiting[candidate_bin] && probe_clear[0]
                      && !staged(candidate_bin, half[candidate_bin])
                      && !(pick_take && pick_bin == candidate_bin);
      end
      if (pick_take) begin
        last_pick <= pick_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_bin <= candidate_bin;
    end
  end

  // Tag, count and rotation are read as an AND-OR over the decoded bin number. An index into
  // these arrays synthesizes to a shifter by a multiple of the field width, at twice the cells. The
  // terms are ANDs rather than ifs, so that an unknown bin number reads as unknown.
  always_comb begin
    logic [COUNT_W-1:0] bin_count;
    logic [COUNT_W-1:0] wave_count;
    pick_group = '0;
    pick_rot = '0;
    bin_count = '0;
    for (int b = 0; b < BINS; b++) begin
      pick_group |= {12{pick_bin == BIN_W'(b)}} & tag[b];
      pick_rot |= {3{pick_bin == BIN_W'(b)}} & rot[b];
      bin_count |= {COUNT_W{pick_bin == BIN_W'(b)}} & count[b];
    end
    pick_half = half[pick_bin];
    wave_count = bin_count - (pick_half ? COUNT_W'(32) : COUNT_W'(0));
    pick_count = wave_count > COUNT_W'(32) ? 6'd32 : 6'(wave_count);
  end

  // bin information for the spill engine
  assign probe_bin[2*BIN_W-1:BIN_W] = info_bin;
  assign probe_half[1] = half[info_bin];

  always_comb begin
    logic [COUNT_W-1:0] bin_count;
    info_group = '0;
    info_rot = '0;
    bin_count = '0;
    for (int b = 0; b < BINS; b++) begin
      info_group |= {12{info_bin == BIN_W'(b)}} & tag[b];
      info_rot |= {3{info_bin == BIN_W'(b)}} & rot[b];
      bin_count |= {COUNT_W{info_bin == BIN_W'(b)}} & count[b];
    end
    info_half = half[info_bin];
    info_count = bin_count - (info_half ? COUNT_W'(32) : COUNT_W'(0));
  end

  // A victim has left the match, so once its writes are drained they stay drained and the
  // registered answer may be a cycle old.
  always_ff @(posedge clk) begin
    if (rst) begin
      info_drained <= 1'b0;
    end else begin
      info_drained <= probe_clear[1] && !staged(info_bin, half[info_bin]);
    end
  end

  // victim select: oldest open partial bin, a four-way maximum per stage
  localparam int GROUPS = BINS / 4;
  localparam int QUADS = BINS / 16;

  typedef struct packed {
    logic             valid;
    logic [5:0]       age;
    logic [BIN_W-1:0] bin;
  } victim_t;

  function automatic victim_t older(input victim_t first, input victim_t second);
    return second.valid && (!first.valid || second.age > first.age) ? second : first;
  endfunction

  function automatic victim_t oldest(input victim_t [3:0] choice);
    return older(older(choice[0], choice[1]), older(choice[2], choice[3]));
  endfunction

  logic [BINS-1:0]          eligible;
  victim_t [GROUPS-1:0]     group_best;
  victim_t [QUADS-1:0]      quad_best;
  victim_t                  victim_best;

  // A bin whose open second half is empty is a victim as well, and is released with nothing
  // spilled or launched. Otherwise groups that stop at exactly 32 hits can hold every bin.
  // A victim's spill read waits for its writes, and a write held in the allocation stage moves
  // only with the allocation beside it, which may be waiting for the victim's bin. Such a bin is
  // passed over.
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      logic staged_write;
      staged_write = (stage_valid[0] && stage_direct[0] && stage_bin[0] == BIN_W'(b))
                     || (stage_valid[1] && stage_direct[1] && stage_bin[1] == BIN_W'(b));
      eligible[b] = busy[b] && open[b] && !wave_wait[b] && !fill_wait[b] && (half[b] || count[b] != '0)
                    && !(staged_write && !advance_alloc);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      victim_t [3:0] choice;
      for (int i = 0; i < 4; i++) begin
        choice[i].valid = eligible[4*g+i];
        choice[i].age = age[4*g+i];
        choice[i].bin = BIN_W'(4*g+i);
      end
      group_best[g] <= oldest(choice);
      if (rst) begin
        group_best[g].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < QUADS; g++) begin
      quad_best[g] <= oldest(group_best[4*g +: 4]);
      if (rst) begin
        quad_best[g].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    victim_t [3:0] choice;
    choice = '0;
    for (int g = 0; g < QUADS; g++) begin
      choice[g] = quad_best[g];
    end
    victim_best <= oldest(choice);
    if (rst) begin
      victim_best.valid <= 1'b0;
    end
  end

  // A bin whose open wave fills in the cycle of the choice has a full wave from the next edge, so it
  // is not taken. The fill is found from the takes and the registered count rather than from
  // count_next, which keeps the count adder off the path through victim_take.
  logic [BINS-1:0] wave_filling;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      logic [COUNT_W-1:0] wave_last;
      wave_last = HALVES == 1 || half[b] ? COUNT_W'(E - 1) : COUNT_W'(31);
      wave_filling[b] = advance_match && (((take0[b] || take1[b]) && count[b] == wave_last)
                                          || (take0[b] && take1[b] && count[b] == wave_last - COUNT_W'(1)));
    end
  end

  // A hit matched in the cycle of the choice is written a cycle later, so while hits can match, a
  // victim is taken only if a bin is left for the allocation beside that write.
  logic spare_bin;

  assign spare_bin = free != '0 || prefetch_count > alloc_need;
  assign victim_valid = victim_best.valid && eligible[victim_best.bin] && !wave_filling[victim_best.bin] && !victim_hold
                        && (spare_bin || alloc_starved);
  assign victim_bin = victim_best.bin;

  assign flush_busy = |flush_member;

  // flush progress and occupancy
  logic [7:0][3:0] open_partial;
  logic [7:0][3:0] free_partial;
  logic [2:0]      prefetch_partial;

  // A bin leaves the free list at the edge at which it enters the prefetch, so the prefetch count
  // is registered with the partial sums.
  always_ff @(posedge clk) begin
    prefetch_partial <= prefetch_count;
    for (int g = 0; g < 8; g++) begin
      logic [3:0] open_sum;
      logic [3:0] free_sum;
      open_sum = '0;
      free_sum = '0;
      for (int i = 0; i < BINS / 8; i++) begin
        open_sum += 4'(open[g*(BINS/8)+i]);
        free_sum += 4'(free[g*(BINS/8)+i]);
      end
      open_partial[g] <= open_sum;
      free_partial[g] <= free_sum;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] open_total;
    logic [6:0] free_total;
    open_total = '0;
    free_total = 7'(prefetch_partial);
    for (int g = 0; g < 8; g++) begin
      open_total += 7'(open_partial[g]);
      free_total += 7'(free_partial[g]);
    end
    if (rst) begin
      open_bins <= 7'd0;
      free_bins <= 7'd0;
      waves_waiting <= 1'b0;
    end else begin
      open_bins <= open_total;
      free_bins <= free_total;
      waves_waiting <= |(busy & wave_wait & ~stage_held);
    end
  end

endmodule
