task automatic wait_spill_words(int count, int limit = 600);
  longint start = cycle;
  while (u_memory.writes_accepted < count && cycle - start < limit)
    tick();
  if (u_memory.writes_accepted < count)
    fail($sformatf("%0d spill words accepted, %0d expected within %0d cycles", u_memory.writes_accepted, count, limit));
endtask

task automatic expect_slots_in_use(int count, string where);
  logic [63:0] value;
  tick(20);
  read_register(ADDR_STATUS, value);
  if (value[22:16] != count)
    fail($sformatf("%s: STATUS reads %0d slots in use, expected %0d", where, value[22:16], count));
endtask

// A FLUSH fills every slot back and launches it, after which each group's hits must all have
// launched once and no slot may be in use.
task automatic flush_directory(int base, int counts [$], int from, string where, int limit);
  bit answered;
  write_register(ADDR_WATERMARK, 127);
  send_flush(answered, limit);
  if (!answered)
    fail($sformatf("%s: FLUSH not answered within %0d cycles", where, limit));
  wait_idle(64);
  foreach (counts[k])
    binner_expect_launched(base + k, counts[k], from, where);
  expect_slots_in_use(0, {where, ", after the FLUSH"});
endtask

// At a watermark of two every new group makes the group before it the victim, which takes the next
// slot. STATUS is read after every image, up to all 64 slots and one victim more, which finds no
// free slot and launches instead.
task automatic test_slots_in_use();
  int base = 'he00;
  int counts [$];
  int from;
  start();
  write_register(ADDR_WATERMARK, 2);
  from = waves.size();
  for (int n = 0; n < 3; n++)
    push_hit(n % 2, base, hit_record(base, n));
  counts.push_back(3);
  for (int k = 1; k <= 65; k++) begin
    int words;
    words = u_memory.writes_accepted;
    push_hit(0, base + k, hit_record(base + k, 0));
    counts.push_back(1);
    if (k <= 64)
      wait_spill_words(words + 8);
    else
      tick(100);
    expect_slots_in_use(k <= 64 ? k : 64, $sformatf("after the victim of group %0d", k - 1));
  end
  flush_directory(base, counts, from, "slots_in_use", 64 * 128 + 400);
endtask

// Three groups are spilled, a fourth is spilled as a group of 32 hits opens, and the group of 32
// launches its first wave. At 32 bins its bin stays open with an empty second half, so the next
// group makes it the victim, which is released with nothing spilled and takes no slot. Its group's
// next hit then starts a new bin without a fill read. At 64 bins the group of 32 closes its bin, so
// the next group opens the only open bin and nothing is given up.
task automatic test_empty_victim();
  int base = 'hf00;
  int counts [$];
  int from;
  int words;
  int reads;
  counts = '{5, 1, 1, 1, 33, 1, 1};
  start();
  write_register(ADDR_WATERMARK, 2);
  from = waves.size();
  for (int n = 0; n < 5; n++)
    push_hit(n % 2, base, hit_record(base, n));
  for (int k = 1; k <= 3; k++) begin
    words = u_memory.writes_accepted;
    push_hit(0, base + k, hit_record(base + k, 0));
    wait_spill_words(words + 8);
  end

  // the group of 32
  words = u_memory.writes_accepted;
  for (int n = 0; n < 32; n++)
    push_hit(n % 2, base + 4, hit_record(base + 4, n));
  wait_spill_words(words + 8);
  for (int waited = 0; binner_full_wave(base + 4, 0, 4, from) < 0 && waited < 400; waited++)
    tick();
  if (binner_full_wave(base + 4, 0, 4, from) < 0)
    fail("the group of 32 hits did not launch a full wave");
  wait_idle(32);
  expect_slots_in_use(4, "after the group of 32 launched");

  // the next group and the released bin
  words = u_memory.writes_accepted;
  push_hit(0, base + 5, hit_record(base + 5, 0));
  tick(60);
  if (u_memory.writes_accepted != words)
    fail($sformatf("%0d spill words sent for the bin given up with an empty half", u_memory.writes_accepted - words));
  expect_slots_in_use(4, "after the bin with an empty half was given up");
  reads = u_memory.reads_accepted;
  push_hit(0, base + 4, hit_record(base + 4, 32));
  tick(100);
  if (u_memory.reads_accepted != reads)
    fail($sformatf("the group of the bin given up sent %0d fill reads", u_memory.reads_accepted - reads));

  // The new bin made the single hit's group the victim, and one more group makes the new bin the
  // next, so six slots hold images.
  words = u_memory.writes_accepted;
  push_hit(0, base + 6, hit_record(base + 6, 0));
  wait_spill_words(words + 8);
  expect_slots_in_use(6, "after two more victims");
  flush_directory(base, counts, from, "empty_victim", 6 * 128 + 400);
endtask

// Hits driven straight onto the ports, one cycle per entry of the schedule, each entry holding a
// group for port 0 and port 1 or -1 for none. Every hit must be taken in its own cycle.
task automatic drive_schedule(int groups [$][2], ref int next_number [int]);
  foreach (groups[c]) begin
    for (int p = 0; p < 2; p++) begin
      int group;
      group = groups[c][p];
      trv_valid[p] = group >= 0;
      if (group >= 0) begin
        trv_group[p] = 12'(group);
        trv_kind[p] = 2'd1;
        trv_record[p] = hit_record(group, next_number[group]);
        next_number[group]++;
        if (!(p == 0 ? trv0_ready : trv1_ready))
          fail($sformatf("port %0d not ready for its hit of group %0d in a driven cycle", p, group));
      end
    end
    tick();
  end
  trv_valid[0] = 0;
  trv_valid[1] = 0;
endtask

// The victim's last hit is written to a bank whose queue holds writes of younger bins ahead of it,
// and its image must still carry that hit. After a core reset 18 groups of one hit are flushed away,
// so that the victim group takes bin 16 at rotation 2. It takes count hits, and its last hit, entry
// count, falls in bank (count + 2) mod 8. Filler groups, allocated after it, stand each with its next
// entry in that bank.
// A group opened at the watermark makes the victim the oldest open bin, and a burst of depth cycles
// ends offset cycles later with a filler's hit on port 0 and the victim's last hit on port 1. Every
// earlier cycle of the burst carries two filler hits to the same bank.
task automatic victim_behind(int count, int depth, int offset, int base, string where);
  int next_number [int];
  int fillers;
  int schedule [$][2];
  int from;
  int words;
  int bank;
  bit answered;
  int counts [$];
  fillers = 2 * depth - 1;
  bank = (count + 2) % 8;
  core_reset(6);
  write_register(ADDR_SPILL_BASE, {24'd0, spill_reset_base});
  for (int n = 0; n < 10; n++)
    write_register(ADDR_SLOTS + 8 * n, 4);
  write_register(ADDR_WATERMARK, 127);
  for (int k = 0; k < 18; k++) begin
    push_hit(0, 'hf00 + k, hit_record('hf00 + k, 0));
    tick(8);
  end
  send_flush(answered, 2000);
  wait_idle(32);
  from = waves.size();

  // the victim, then the fillers at rotations 3 and up
  for (int n = 0; n < count; n++)
    push_hit(n % 2, base, hit_record(base, n));
  next_number[base] = count;
  tick(8);
  counts.push_back(count + 4);
  for (int h = 1; h <= fillers; h++) begin
    int rotation;
    int hits;
    rotation = (18 + h) % 8;
    hits = (bank - rotation + 8) % 8;
    if (hits == 0)
      hits = 8;
    for (int n = 0; n < hits; n++) begin
      push_hit(0, base + h, hit_record(base + h, n));
      if (n == 0)
        tick(8);
    end
    next_number[base + h] = hits;
    counts.push_back(hits + 1);
    tick(8);
  end
  tick(20);

  // the group that crosses the watermark, then the burst
  write_register(ADDR_WATERMARK, fillers + 2);
  words = u_memory.writes_accepted;
  schedule.push_back('{base + fillers + 1, -1});
  for (int c = 1; c <= offset; c++) begin
    int burst;
    burst = c - (offset - depth + 1);
    if (burst < 0)
      schedule.push_back('{-1, -1});
    else if (c < offset)
      schedule.push_back('{base + 1 + 2 * burst, base + 2 + 2 * burst});
    else
      schedule.push_back('{base + fillers, base});
  end
  next_number[base + fillers + 1] = 0;
  drive_schedule(schedule, next_number);
  counts.push_back(1);
  wait_spill_words(words + 8);
  tick(40);

  // refill the victim and launch everything
  for (int n = 0; n < 3; n++)
    push_hit(n % 2, base, hit_record(base, count + 1 + n));
  tick(200);
  send_flush(answered, 2000);
  if (!answered)
    fail($sformatf("%s: FLUSH not answered within 2000 cycles", where));
  wait_idle(32);
  foreach (counts[g])
    binner_expect_launched(base + g, counts[g], from, where);
endtask

// Every case has groups of its own, so that a row read before the victim's last write would carry
// a record of another case.
task automatic test_victim_write_behind();
  int base = 'h100;
  start();
  for (int count = 1; count <= 8; count++)
    for (int depth = 1; depth <= 3; depth++)
      for (int offset = depth; offset <= depth + 5; offset++) begin
        victim_behind(count, depth, offset, base,
                      $sformatf("victim of %0d hits behind %0d cycles of writes to its bank, %0d cycles after the watermark",
                                count + 1, depth, offset));
        base += 8;
      end
endtask
