// hits numbered from the group's next number, two a cycle, port 0 first
int queue_order_next [int];

task automatic queue_order_hits(int group, int count);
  int first;
  first = queue_order_next.exists(group) ? queue_order_next[group] : 0;
  queue_order_next[group] = first + count;
  fork
    for (int i = 0; i < count; i += 2)
      push_hit(0, group, hit_record(group, first + i), 1 + i % 3);
    for (int i = 1; i < count; i += 2)
      push_hit(1, group, hit_record(group, first + i), 1 + i % 3);
  join
endtask

// A single hit presented from the next falling edge, in the background, so that a credit pulse can
// be placed beside it. Two such hits a cycle apart use different ports.
task automatic queue_order_late_hit(int port, int group);
  int number;
  number = queue_order_next.exists(group) ? queue_order_next[group] : 0;
  queue_order_next[group] = number + 1;
  fork
    begin
      tick();
      push_hit(port, group, hit_record(group, number));
    end
  join_none
endtask

function automatic int queue_order_hit_waves();
  int count;
  foreach (waves[w])
    if (waves[w].kind == CLASS_HIT)
      count++;
  return count;
endfunction

task automatic queue_order_start();
  queue_order_next.delete();
  core_reset(6);
  write_register(ADDR_SPILL_BASE, {24'd0, 40'h80_0010_0000});
  u_units.hold[0] = 1;
endtask

// groups of the next three hit waves once every credit is released, relative to base
task automatic queue_order_collect(int base, int from, output string order);
  int found;
  tick(20);
  u_units.hold[0] = 0;
  u_units.release_count[0] = 4;
  for (int waited = 0; waited < 400; waited++) begin
    found = 0;
    for (int w = from; w < waves.size(); w++)
      if (waves[w].kind == CLASS_HIT)
        found++;
    if (found >= 3)
      break;
    tick();
  end
  order = "";
  found = 0;
  for (int w = from; w < waves.size() && found < 3; w++)
    if (waves[w].kind == CLASS_HIT) begin
      order = {order, $sformatf(" %0d", waves[w].group - base)};
      found++;
    end
  begin
    bit answered;
    send_flush(answered, 4000);
    if (!answered)
      fail("FLUSH after the order case not answered within 4000 cycles");
  end
  wait_idle(24);
endtask

// a hit driven from this falling edge for one cycle
task automatic queue_order_present(int port, int group);
  int number;
  number = queue_order_next.exists(group) ? queue_order_next[group] : 0;
  queue_order_next[group] = number + 1;
  trv_valid[port] = 1;
  trv_group[port] = 12'(group);
  trv_kind[port] = 2'd1;
  trv_record[port] = hit_record(group, number);
  if (!(port == 0 ? trv0_ready : trv1_ready))
    fail($sformatf("port %0d not ready for the hit of group %0d", port, group));
endtask

// Full groups come and go first, shift + 1 of them, so that group k takes rotation k + shift and the
// last entry of group 6's wave falls in bank b = (5 + shift) mod 8. Groups 3 and 1 then hold full
// waves for the held slots. A credit pulse at step lead grants one of them as group 6's last hit is
// taken at step 4. When crowded, group 2's fourth hit, whose bank is also b, is taken a step earlier,
// so that group 6's write waits behind it while the granted wave is read. Either way group 6's bin is
// chosen only once its write has left the queue, and the write of another bin ahead of it must not
// change the order of the next waves.
task automatic queue_order_crowded(int base, int lead, int shift, bit crowded, output string order);
  int counts [7] = '{0, 1, 3, 32, 1, 1, 31};
  int from;
  queue_order_start();
  write_register(ADDR_SLOTS, (shift + 1) * 2048 / BINS / 32);
  for (int g = 0; g <= shift; g++) begin
    from = queue_order_hit_waves();
    queue_order_hits(g == 0 ? base : base + 7 + g, 2048 / BINS);
    for (int waited = 0; queue_order_hit_waves() < from + 2048 / BINS / 32 && waited < 400; waited++)
      tick();
    wait_idle(24);
  end
  for (int k = 1; k < 7; k++) begin
    queue_order_hits(base + k, counts[k]);
    tick(8);
  end
  queue_order_hits(base + 1, 31);
  tick(20);

  from = waves.size();
  for (int step = 0; step < 6; step++) begin
    trv_valid[0] = 0;
    trv_valid[1] = 0;
    if (crowded && step == 3)
      queue_order_present(1, base + 2);
    if (step == 4)
      queue_order_present(0, base + 6);
    if (step == lead)
      u_units.release_count[0] = 1;
    tick();
  end
  trv_valid[0] = 0;
  trv_valid[1] = 0;
  queue_order_collect(base, from, order);
endtask

// Groups 1 and 2 of 25 hits are spilled together and group 1 is refilled, so its fill ends with a
// single write, of entry 24, in the bank of its rotation. The groups of 25 swap places between the
// two cases, and so do groups 3 and 4 of six hits, which puts that write and a hit written just ahead
// of it in bank 1 or in bank 2 and changes nothing else. A held wave is granted and read meanwhile,
// and the refilled bin's wave and one still waiting for its last hit are chosen after it. Each refill
// starts at the same phase of the two clocks (1,499 core cycles are 1,250 fabric cycles) with fixed
// memory delays, so that the fill beats arrive in the same cycles in both cases.
task automatic queue_order_fill(int base, int offset, int bank, output string order);
  int counts [7] = '{32, 25, 25, 6, 6, 31, 32};
  int from;
  int words;
  int beats;
  queue_order_start();
  for (int place = 0; place < 7; place++) begin
    int group;
    group = base + place;
    if (bank == 2 && place >= 1 && place <= 4)
      group = base + (place % 2 == 1 ? place + 1 : place - 1);
    queue_order_hits(group, counts[place]);
    tick(8);
    if (place == 4) begin
      words = u_memory.writes_accepted;
      write_register(ADDR_WATERMARK, BINS == 32 ? 4 : 3);
      for (int waited = 0; u_memory.writes_accepted < words + 16 && waited < 2000; waited++)
        tick();
      if (u_memory.writes_accepted < words + 16)
        fail($sformatf("%0d spill words for the two groups of 25, 16 expected", u_memory.writes_accepted - words));
      write_register(ADDR_WATERMARK, BINS - 8);
      tick(20);
    end
  end
  write_register(ADDR_SLOTS, 1);
  wait_idle(24);

  while (cycle % 1499 != 0)
    tick();
  beats = u_memory.beats_delivered;
  tick();
  queue_order_hits(base + 1, 1);
  tick();
  queue_order_hits(base + 1, 6);
  for (int waited = 0; u_memory.beats_delivered < beats + 7 && waited < 2000; waited++)
    tick();
  tick(offset);
  from = waves.size();
  queue_order_late_hit(1, base + 3);
  tick();
  queue_order_late_hit(0, base + 5);
  u_units.release_count[0] = 1;
  queue_order_collect(base, from, order);
endtask

task automatic test_order_beside_queue();
  int base = 'h400;
  start();
  for (int shift = 0; shift < 8; shift++)
    for (int lead = 1; lead <= 4; lead++) begin
      string order [2];
      for (int crowded = 0; crowded < 2; crowded++) begin
        queue_order_crowded(base, lead, shift, crowded, order[crowded]);
        base += 16;
      end
      if (order[1] != order[0])
        fail($sformatf("with a write of another bin queued ahead of group 6's last write in bank %0d and a credit at step %0d, the next hit waves left from groups%s, and from groups%s without it",
                       (5 + shift) % 8, lead, order[1], order[0]));
    end
endtask

task automatic test_order_beside_fill();
  u_memory.fill_delay_low = 40;
  u_memory.fill_delay_high = 40;
  u_memory.credit_delay_low = 6;
  u_memory.credit_delay_high = 6;
  start();
  for (int offset = 0; offset < 4; offset++) begin
    string order [2];
    for (int bank = 1; bank <= 2; bank++)
      queue_order_fill('h500 + 16 * offset + 'h80 * (bank - 1), offset, bank, order[bank - 1]);
    if (order[0] != order[1])
      fail($sformatf("at offset %0d, the next hit waves left from groups%s with the refill's last fill write in bank 1, and from groups%s with it in bank 2",
                     offset, order[0], order[1]));
  end
endtask
