// hit records seen in spill words
int binner_spilled [logic [63:0]];

always @(posedge fab_clk)
  if (fab_rst_n && fab_req_valid && fab_req_write)
    for (int k = 0; k < 4; k++) begin
      logic [63:0] value;
      value = fab_req_data[64 * k +: 64];
      if (value == hit_record(int'(value[59:48]), int'(value[47:32])))
        binner_spilled[value] = 1;
    end

function automatic int binner_spilled_of(int group, int low, int high);
  int found;
  for (int n = low; n < high; n++)
    if (binner_spilled.exists(hit_record(group, n)))
      found++;
  return found;
endfunction

// one hit a cycle on port 0, numbered from first
task automatic binner_hits(int group, int first, int count);
  for (int i = 0; i < count; i++)
    push_hit(0, group, hit_record(group, first + i));
endtask

// first hit wave at or after index from that carries entries base to base + 31 of the group in the
// lanes of the rotation
function automatic int binner_full_wave(int group, int base, int rotation, int from);
  for (int w = from; w < waves.size(); w++) begin
    bit match;
    if (waves[w].kind != CLASS_HIT || waves[w].group != group || waves[w].lanes != '1)
      continue;
    match = 1;
    for (int e = 0; e < 32; e++)
      if (waves[w].records[hit_lane(e, rotation)] !== hit_record(group, base + e))
        match = 0;
    if (match)
      return w;
  end
  return -1;
endfunction

// records 0 to count - 1 of the group each launched exactly once, and no other record of it
function automatic void binner_expect_launched(int group, int count, int from, string where);
  int launches [int];
  int strays;
  int missing;
  int doubled;
  for (int w = from; w < waves.size(); w++)
    if (waves[w].kind == CLASS_HIT && waves[w].group == group)
      for (int j = 0; j < 32; j++)
        if (waves[w].lanes[j]) begin
          logic [63:0] value;
          int number;
          value = waves[w].records[j];
          number = int'(value[47:32]);
          if (value !== hit_record(group, number) || number >= count)
            strays++;
          else if (launches.exists(number))
            launches[number]++;
          else
            launches[number] = 1;
        end
  for (int n = 0; n < count; n++)
    if (!launches.exists(n))
      missing++;
    else if (launches[n] > 1)
      doubled++;
  if (strays != 0 || missing != 0 || doubled != 0)
    fail($sformatf("%s: group %h launched %0d foreign records, missed %0d of %0d and repeated %0d", where, group, strays,
                   missing, count, doubled));
endfunction

// quiet launch port for the given cycles, counted from the call or the last beat after it
task automatic binner_settle(int quiet);
  longint start;
  start = cycle;
  while (cycle - (last_launch_cycle > start ? last_launch_cycle : start) < quiet || current != null) begin
    if (cycle - start >= 20000) begin
      fail("launch port still busy after 20000 cycles");
      return;
    end
    tick();
  end
endtask

task automatic binner_flush(string where);
  bit answered;
  send_flush(answered, 2000);
  if (!answered)
    fail($sformatf("%s: FLUSH not answered within 2000 cycles", where));
endtask

task automatic binner_expect_idle(string where);
  logic [63:0] value;
  read_register(ADDR_STATUS, value);
  if (value[6:0] != 0 || value[14:8] != BINS || value[33])
    fail($sformatf("%s: STATUS reads %0d open and %0d free bins, flush pending %0d, at idle", where, value[6:0],
                   value[14:8], value[33]));
endtask

// A group's 32nd hit is taken at edge t and a FLUSH header at t + offset. At offset 7 the header is
// taken at the edge before the first beat of the group's first wave (t + 8), so the FLUSH is parsed
// in the cycle in which that wave's last row is read. At 32 bins the snapshot closes the bin with
// its second half empty. Five more hits of the group at t + 11 to t + 13 start a new bin.
task automatic test_close_at_wave_done_flush();
  int aligned;
  for (int offset = 5; offset <= 9; offset++) begin
    int group;
    int from;
    int index;
    int number;
    bit answered;
    longint last_hit;
    longint flush_taken;
    string where;
    group = 'h310 + offset;
    where = $sformatf("FLUSH taken %0d edges after the 32nd hit", offset);
    start();
    from = waves.size();
    binner_hits(group, 0, 32);
    last_hit = taken_cycle[0];
    fork
      begin
        tick(offset - 1);
        send_packet('{{OP_FLUSH, 56'd0}}, number);
        flush_taken = cycle;
        wait_response(number, 2000, answered);
      end
      begin
        tick(10);
        fork
          begin
            push_hit(0, group, hit_record(group, 32));
            push_hit(0, group, hit_record(group, 34));
            push_hit(0, group, hit_record(group, 36));
          end
          begin
            push_hit(1, group, hit_record(group, 33));
            push_hit(1, group, hit_record(group, 35));
          end
        join
      end
    join
    index = binner_full_wave(group, 0, 0, from);
    if (index < 0) begin
      fail($sformatf("%s: the group's first wave did not launch whole", where));
      continue;
    end
    if (waves[index].first - last_hit > 9)
      fail($sformatf("%s: first beat %0d cycles after the 32nd hit", where, waves[index].first - last_hit));
    if (flush_taken == waves[index].first - 1)
      aligned++;
    if (!answered) begin
      fail($sformatf("%s: FLUSH not answered within 2000 cycles", where));
      continue;
    end
    binner_flush(where);
    binner_settle(64);

    // the later hits in a bin of their own, at the second rotation
    if (index + 1 >= waves.size() || waves[index + 1].group != group || waves[index + 1].kind != CLASS_HIT)
      fail($sformatf("%s: no wave of the five later hits", where));
    else
      for (int e = 0; e < 32; e++) begin
        int lane;
        lane = hit_lane(e, 1);
        if (waves[index + 1].lanes[lane] != (e < 5) || (e < 5 && waves[index + 1].records[lane] !== hit_record(group, 32 + e)))
          fail($sformatf("%s: later wave entry %0d is %h in lane %0d (lanes %h)", where, e, waves[index + 1].records[lane],
                         lane, waves[index + 1].lanes));
      end
    binner_expect_launched(group, 37, from, where);
    binner_expect_idle(where);
  end
  note($sformatf("%0d of 5 FLUSH headers taken the edge before the first beat", aligned));
  if (aligned == 0)
    fail("no FLUSH was parsed in the cycle of the first wave's last row read");
endtask

// A group of n hits is spilled at a watermark of three by two groups of one hit each. It returns
// gap cycles later with one hit a cycle until its bin is full, and two more. At 32 bins the fill
// holds the refilled bin's first wave back, and in some cases the hit that takes entry 63 is taken
// at the edge before that wave's first beat, so it is matched in the cycle of the bank read of the
// wave's last row.
task automatic test_close_at_wave_done_refill();
  int entries;
  int cases;
  int aligned;
  entries = 2048 / BINS;
  u_memory.fill_delay_low = 4;
  u_memory.fill_delay_high = 4;
  for (int n = 20; n <= 27; n++)
    for (int gap = 0; gap <= 48; gap++) begin
      int group;
      int from;
      int first_wave;
      int last_wave;
      longint last_hit;
      string where;
      group = 'h400 + 4 * cases;
      where = $sformatf("spilled at %0d, back after %0d cycles", n, gap);
      cases++;
      start();
      write_register(ADDR_WATERMARK, 3);
      from = waves.size();
      binner_hits(group, 0, n);
      push_hit(0, group + 1, hit_record(group + 1, 0));
      push_hit(0, group + 2, hit_record(group + 2, 0));
      tick(gap);
      binner_hits(group, n, entries - n);
      last_hit = taken_cycle[0];
      binner_hits(group, entries, 2);
      binner_settle(120);

      // every wave of the refilled bin launched before any FLUSH
      first_wave = binner_full_wave(group, 0, 0, from);
      last_wave = binner_full_wave(group, entries - 32, 0, from);
      if (binner_spilled_of(group, 0, n) != n)
        fail($sformatf("%s: %0d of the %0d records spilled", where, binner_spilled_of(group, 0, n), n));
      if (first_wave < 0 || last_wave < 0)
        fail($sformatf("%s: the refilled bin's waves did not launch when full (first %0d, last %0d)", where, first_wave,
                       last_wave));
      if (BINS == 32 && first_wave >= 0 && last_hit == waves[first_wave].first - 1)
        aligned++;

      write_register(ADDR_WATERMARK, BINS - 8);
      binner_flush(where);
      binner_settle(64);
      binner_expect_launched(group, entries + 2, from, where);
      binner_expect_launched(group + 1, 1, from, where);
      binner_expect_launched(group + 2, 1, from, where);
      binner_expect_idle(where);
    end
  note($sformatf("%0d of %0d refills with the last entry taken at the first wave's last row read", aligned, cases));
  if (BINS == 32 && aligned == 0)
    fail("no refill took its last entry in the cycle of the first wave's last row read");
endtask

// A group of m hits is the oldest of three open bins when the third takes its first hit at a
// watermark of three. Its open wave is filled by its next hits, which start gap cycles after the
// third group's hit, so as gap grows the fill moves from before the victim choice to after it. A
// bin whose wave fills before or in the cycle of the choice is not taken, and one that fills a
// cycle later is spilled, so the last gap at which the group is not spilled, followed by one at
// which it is, fills the wave in the cycle of the choice.
task automatic test_victim_fills_wave();
  int counts [$];
  int crossings;
  int cases;
  counts = '{29, 30, 31};
  if (BINS == 32)
    counts = '{29, 30, 31, 61, 62, 63};
  u_memory.fill_delay_low = 4;
  u_memory.fill_delay_high = 4;
  foreach (counts[i]) begin
    int count;
    int wave;
    int open_count;
    int previous;
    count = counts[i];
    wave = count / 32;
    open_count = count % 32;
    previous = -1;
    for (int gap = 0; gap <= 4; gap++) begin
      int group;
      int from;
      int index;
      int spilled;
      longint filled;
      string where;
      group = 'h500 + 4 * cases;
      where = $sformatf("%0d hits, the rest %0d cycles after the third group's", count, gap);
      cases++;
      start();
      write_register(ADDR_WATERMARK, 3);
      from = waves.size();
      binner_hits(group, 0, count);
      push_hit(0, group + 1, hit_record(group + 1, 0));
      push_hit(0, group + 2, hit_record(group + 2, 0));
      tick(gap);
      binner_hits(group, count, 32 - open_count);
      filled = taken_cycle[0];
      binner_hits(group, count + 32 - open_count, 2);
      binner_settle(120);

      // a victim spills its open part, never a full wave
      spilled = binner_spilled_of(group, 32 * wave, 32 * wave + 32);
      if (spilled == 32 || (spilled != 0 && spilled < open_count))
        fail($sformatf("%s: %0d records of the wave spilled", where, spilled));
      index = binner_full_wave(group, 32 * wave, 0, from);
      if (index < 0)
        fail($sformatf("%s: wave %0d did not launch when full", where, wave));
      else if (spilled == 0 && waves[index].first - filled > 9)
        fail($sformatf("%s: wave %0d's first beat %0d cycles after its last hit", where, wave,
                       waves[index].first - filled));
      if (previous == 0 && spilled != 0)
        crossings++;
      previous = spilled == 0 ? 0 : 1;

      write_register(ADDR_WATERMARK, BINS - 8);
      binner_flush(where);
      binner_settle(64);
      binner_flush(where);
      binner_settle(64);
      binner_expect_launched(group, count + 34 - open_count, from, where);
      binner_expect_launched(group + 1, 1, from, where);
      binner_expect_launched(group + 2, 1, from, where);
      binner_expect_idle(where);
    end
  end
  note($sformatf("%0d of %0d counts crossed from a fill before the choice to a spill", crossings, counts.size()));
  if (crossings == 0)
    fail("no case filled the oldest bin's wave in the cycle of the victim choice");
endtask

// STATUS read back to back while both ports take hits of BINS / 4 groups in random order every
// cycle. A group's new bin is allocated while its old one still waits for its last wave, which
// hides a bin counted twice, unless the group has taken no hit for some cycles.
task automatic test_status_open_free();
  int numbers [$];
  int over;
  int launched;
  int taken;
  int serial;
  bit stop;
  longint began;
  rdb_random order;
  logic [63:0] value;
  longint released;
  order = new(32'h5747);
  start();

  // a READ taken at edge 4 after a core reset, while the prefetch takes its first bins
  tick();
  core_rst_n = 0;
  tick(8);
  core_rst_n = 1;
  released = cycle;
  tick(3);
  begin
    int number;
    bit answered;
    send_packet('{{OP_READ, 40'd0, 16'(ADDR_STATUS)}}, number);
    if (cycle != released + 4)
      fail($sformatf("the READ header was taken at edge %0d after the core reset", cycle - released));
    wait_response(number, 200, answered);
    value = response_data[number];
    if (!answered || value[6:0] + value[14:8] > BINS)
      fail($sformatf("STATUS read at edge 4 after a core reset: %0d open and %0d free bins", value[6:0], value[14:8]));
  end
  configure();

  launched = records_launched;
  taken = hits_taken;
  began = cycle;
  fork
    while (!stop) begin
      int group;
      group = 'h600 + order.below(BINS / 4);
      serial++;
      push_hit(0, group, hit_record(group, serial));
    end
    while (!stop) begin
      int group;
      group = 'h600 + order.below(BINS / 4);
      serial++;
      push_hit(1, group, hit_record(group, serial));
    end
    begin
      bit answered;
      for (int i = 0; i < 1000; i++) begin
        int number;
        send_packet('{{OP_READ, 40'd0, 16'(ADDR_STATUS)}}, number);
        numbers.push_back(number);
      end
      wait_response(numbers[$], 200, answered);
      stop = 1;
    end
  join

  foreach (numbers[i]) begin
    logic [63:0] value;
    value = response_data[numbers[i]];
    if (value[6:0] + value[14:8] > BINS) begin
      over++;
      if (over <= 3)
        fail($sformatf("STATUS read %0d: %0d open and %0d free bins", i, value[6:0], value[14:8]));
    end
  end
  note($sformatf("%0d of %0d STATUS reads count more than %0d bins, %0d hits taken in %0d cycles", over, numbers.size(), BINS,
                 hits_taken - taken, cycle - began));
  if (hits_taken - taken < 1.8 * (cycle - began))
    fail($sformatf("only %0d hits taken in the %0d cycles of the reads", hits_taken - taken, cycle - began));

  binner_flush("after the reads");
  binner_settle(64);
  if (records_launched - launched != hits_taken - taken)
    fail($sformatf("%0d hits taken, %0d records launched", hits_taken - taken, records_launched - launched));
  binner_expect_idle("after the reads");
endtask

// One group takes a first hit and then a hit on each port in every cycle, so that at every bin's end
// port 0 takes the last entry and port 1 starts the next bin. No slot count is written until every
// bin is full and the pair at the last bin's end waits for a free bin. The n-th hit taken, in order
// of edges and port 0 first, is entry n mod E of the group's (n div E)-th bin, so every wave must
// carry 32 hits in a row.
task automatic test_pair_at_bin_end();
  int group = 'hd00;
  int entries;
  int total;
  int pairs_at_end;
  int position [logic [63:0]];
  longint taken_at [$];
  int taken_port [$];
  int number_at [$];
  int seen [int];
  int from;
  bit answered;
  entries = 2048 / BINS;
  total = 2048 + 2 * entries + 1;
  reset_unconfigured();
  write_register(ADDR_WATERMARK, 127);
  from = waves.size();
  fork
    begin
      push_hit(0, group, hit_record(group, 0));
      taken_at.push_back(taken_cycle[0]);
      taken_port.push_back(0);
      number_at.push_back(0);
      for (int n = 1; n < total; n += 2)
        fork
          begin
            push_hit(0, group, hit_record(group, n));
            taken_at.push_back(taken_cycle[0]);
            taken_port.push_back(0);
            number_at.push_back(n);
          end
          begin
            push_hit(1, group, hit_record(group, n + 1));
            taken_at.push_back(taken_cycle[1]);
            taken_port.push_back(1);
            number_at.push_back(n + 1);
          end
        join
    end
    begin
      while (hits_taken < 2049 && cycle < 40000)
        tick();
      tick(20);
      write_register(ADDR_SLOTS, 8);
    end
  join
  send_flush(answered, 2000);
  if (!answered)
    fail("FLUSH after the pairs not answered within 2000 cycles");
  wait_idle(64);

  // order of taking, and the bin ends that a pair met
  begin
    int order [$];
    order = number_at;
    for (int i = 0; i < order.size(); i++)
      for (int j = i + 1; j < order.size(); j++) begin
        int a;
        int b;
        a = order[i];
        b = order[j];
        if (taken_at[j] < taken_at[i] || (taken_at[j] == taken_at[i] && taken_port[j] < taken_port[i])) begin
          longint at;
          int port;
          order[i] = b;
          order[j] = a;
          at = taken_at[i];
          taken_at[i] = taken_at[j];
          taken_at[j] = at;
          port = taken_port[i];
          taken_port[i] = taken_port[j];
          taken_port[j] = port;
        end
      end
    foreach (order[i])
      position[hit_record(group, order[i])] = i;
    for (int e = entries; e < total; e += entries)
      if (taken_at[e - 1] == taken_at[e] && taken_port[e - 1] == 0 && taken_port[e] == 1)
        pairs_at_end++;
  end
  $display("FIGURE pairs_at_bin_end %0d", pairs_at_end);
  if (pairs_at_end < BINS + 1)
    fail($sformatf("a pair met %0d bin ends, at least %0d expected", pairs_at_end, BINS + 1));

  for (int w = from; w < waves.size(); w++) begin
    int low;
    int high;
    int count;
    if (waves[w].kind != CLASS_HIT)
      continue;
    low = total;
    high = -1;
    count = 0;
    for (int j = 0; j < 32; j++)
      if (waves[w].lanes[j]) begin
        int at;
        if (!position.exists(waves[w].records[j])) begin
          fail($sformatf("wave %0d lane %0d carries %h, which was never sent", w, j, waves[w].records[j]));
          continue;
        end
        at = position[waves[w].records[j]];
        if (seen.exists(at))
          fail($sformatf("hit %0d of the group launched twice", at));
        seen[at] = 1;
        low = at < low ? at : low;
        high = at > high ? at : high;
        count++;
      end
    if (count == 0 || low % 32 != 0 || high - low + 1 != count || (count != 32 && high != total - 1))
      fail($sformatf("wave %0d carries %0d hits from %0d to %0d of the group in order of taking", w, count, low, high));
  end
  if (seen.size() != total)
    fail($sformatf("%0d of the %0d hits launched", seen.size(), total));
endtask

// IDLE_AGE is 8, WATERMARK is 127 and no slot count is written. Groups of exactly 32 hits fill the
// first wave of 31 bins, and a group of one hit takes the remaining bin, first or last in allocation
// order. At 32 bins each full first wave waits while the second half that its bin is filling holds
// no entry, so the bin launches nothing at the idle age and stays open, and STATUS counts 31 open
// bins long after the fifth advance. Each group's 33rd hit then takes entry 32 of its bin, in lane
// k mod 8 of the second wave's first beat for the k-th allocation. At 64 bins each first wave closes
// its bin, and the 33rd hit of the j-th group starts a bin at allocation 32 + j, where entry 0 is in
// lane j mod 8.
task automatic test_idle_empty_half();
  for (int pass = 0; pass < 2; pass++) begin
    int base;
    int from;
    int single;
    int allocations [$];
    bit answered;
    logic [63:0] value;
    string where;
    base = 'h600 + 'h40 * pass;
    single = pass == 0 ? 31 : 0;
    where = $sformatf("idle_empty_half, one-hit group at allocation %0d", single);
    reset_unconfigured();
    write_register(ADDR_WATERMARK, 127);
    write_register(ADDR_IDLE_AGE, 8);
    from = waves.size();
    for (int k = 0; k < 32; k++) begin
      if (k == single)
        push_hit(0, base + k, hit_record(base + k, 0));
      else
        binner_hits(base + k, 0, 32);
      tick(8);
    end
    tick(100);
    read_register(ADDR_STATUS, value);
    if (value[6:0] != (BINS == 32 ? 31 : 0))
      fail($sformatf("%s: STATUS reads %0d open bins, expected %0d", where, value[6:0], BINS == 32 ? 31 : 0));

    for (int k = 0; k < 32; k++)
      if (k != single)
        push_hit(0, base + k, hit_record(base + k, 32));
    tick(20);
    for (int n = 0; n < 10; n++)
      write_register(ADDR_SLOTS + 8 * n, 4);
    send_flush(answered, 4000);
    if (!answered)
      fail($sformatf("%s: FLUSH not answered within 4000 cycles", where));
    wait_idle(64);

    binner_expect_launched(base + single, 1, from, where);
    for (int k = 0; k < 32; k++)
      if (k != single)
        allocations.push_back(k);
    foreach (allocations[i]) begin
      int k;
      int lane;
      int found;
      k = allocations[i];
      binner_expect_launched(base + k, 33, from, where);
      lane = BINS == 32 ? k % 8 : (k - (k > single ? 1 : 0)) % 8;
      for (int w = from; w < waves.size(); w++)
        if (waves[w].kind == CLASS_HIT && waves[w].group == base + k && waves[w].lanes != '1) begin
          found++;
          if (waves[w].lanes != 32'(1) << lane || waves[w].records[lane] !== hit_record(base + k, 32))
            fail($sformatf("%s: the 33rd hit of allocation %0d left in lanes %h, expected lane %0d", where, k,
                           waves[w].lanes, lane));
        end
      if (found != 1)
        fail($sformatf("%s: %0d partial waves of allocation %0d, one expected", where, found, k));
    end
  end
endtask
