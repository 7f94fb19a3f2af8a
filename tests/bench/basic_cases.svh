task automatic test_smoke();
  logic [63:0] expected [$];
  logic [63:0] value;
  int group = 'h2a5;
  int rotation;
  int open_bins;
  longint last_taken;

  start();
  read_register(ADDR_ID, value);
  expect_field("ID", value, {32'd0, 8'(BINS), 8'd1, 16'h5244});

  // two waves of one group, one hit a cycle on alternate ports
  for (int w = 0; w < 2; w++) begin
    for (int i = 0; i < 32; i++) begin
      expected.push_back(hit_record(group, 32 * w + i));
      push_hit(i % 2, group, expected[32 * w + i], 1 + i % 3);
    end
    last_taken = taken_cycle[1];
    wait_waves(w + 1);
    if (waves.size() != w + 1)
      return;

    // At 32 bins both waves leave one bin, and at 64 bins the second bin takes the next rotation.
    rotation = BINS == 32 ? 0 : w;
    if (waves[w].kind != CLASS_HIT || waves[w].group != group || waves[w].cu > 9)
      fail($sformatf("wave %0d has class %0d, group %h, unit %0d", w, waves[w].kind, waves[w].group, waves[w].cu));
    if (waves[w].lanes != '1)
      fail($sformatf("wave %0d has lanes %h", w, waves[w].lanes));
    for (int e = 0; e < 32; e++)
      if (waves[w].records[hit_lane(e, rotation)] !== expected[32 * w + e])
        fail($sformatf("wave %0d entry %0d is %h, expected %h", w, e, waves[w].records[hit_lane(e, rotation)],
                       expected[32 * w + e]));
    if (waves[w].first - last_taken > 9)
      fail($sformatf("wave %0d first beat %0d cycles after its last hit", w, waves[w].first - last_taken));

    // open and free bins, nothing spilled or queued
    open_bins = BINS == 32 && w == 0 ? 1 : 0;
    read_register(ADDR_STATUS, value);
    expect_field("STATUS open bins", value[6:0], open_bins);
    expect_field("STATUS free bins", value[14:8], BINS - open_bins);
    expect_field("STATUS slots in use", value[22:16], 0);
    expect_field("STATUS miss-queue level", value[31:24], 0);
    expect_field("STATUS fabric side ready", value[32], 1);
    expect_field("STATUS flush pending", value[33], 0);
  end

  wait_idle();
  if (waves.size() != 2)
    fail($sformatf("%0d waves launched, 2 expected", waves.size()));
  if (records_launched != 64)
    fail($sformatf("%0d records launched, 64 expected", records_launched));
endtask
