// bin of the k-th allocation after a core reset, one allocation at a time
function automatic int allocation_bin(int k);
  if (k == 0 || k == 2)
    return k / 2;
  if (k == 1 || k == 3)
    return BINS - 1 - k / 2;
  return k - 2;
endfunction

function automatic int allocation_index(int bin);
  for (int k = 0; k < BINS; k++)
    if (allocation_bin(k) == bin)
      return k;
  return -1;
endfunction

// Group base + k takes one hit and so the bin of the k-th allocation, for k up to count - 1.
task automatic open_groups(int base, int count);
  for (int k = 0; k < count; k++) begin
    push_hit(0, base + k, hit_record(base + k, 0));
    tick(8);
  end
endtask

// The group's first wave is full once hits 1 to 31 join its first hit.
task automatic fill_wave(int group, int first = 1, int last = 31);
  for (int n = first; n <= last; n++)
    push_hit(n % 2, group, hit_record(group, n));
  tick(20);
endtask

function automatic string bin_list(int numbers [$]);
  string text;
  foreach (numbers[i])
    text = {text, $sformatf(" %0d", numbers[i])};
  return text;
endfunction

// hit waves of the groups base to base + BINS - 1 from index from, as bin numbers
function automatic void launched_bins(int base, int from, ref int numbers [$]);
  numbers.delete();
  for (int w = from; w < waves.size(); w++)
    if (waves[w].kind == CLASS_HIT) begin
      if (waves[w].group >= base && waves[w].group < base + BINS)
        numbers.push_back(allocation_bin(waves[w].group - base));
      else
        numbers.push_back(-1);
    end
endfunction

task automatic wait_hit_waves(int from, int count, int limit);
  int found;
  longint start = cycle;
  do begin
    found = 0;
    for (int w = from; w < waves.size(); w++)
      if (waves[w].kind == CLASS_HIT)
        found++;
    if (found < count)
      tick();
  end while (found < count && cycle - start < limit);
endtask

// One slot of unit 0, whose credits are held, lets a wave of bin pointer leave first. Bin next and
// then bin x and bin after fill behind it while no slot is free, and next is chosen at once as the
// first waiting bin after the pointer. The choice made when next is granted uses the pointer from
// before that grant, so it picks next again and is made again from next, which gives after and
// leaves x, below the pointer, for last.
task automatic ready_below_pointer(int x, int pointer, int base);
  int next;
  int after;
  int count;
  int from;
  int used [4];
  int seen [$];
  int expected [$];
  next = (pointer + 1) % BINS;
  after = (pointer + 2) % BINS;
  used = '{x, pointer, next, after};
  count = 0;
  foreach (used[i])
    if (allocation_index(used[i]) + 1 > count)
      count = allocation_index(used[i]) + 1;

  reset_unconfigured();
  write_register(ADDR_WATERMARK, 127);
  u_units.hold[0] = 1;
  write_register(ADDR_SLOTS, 1);
  open_groups(base, count);
  from = waves.size();
  fill_wave(base + allocation_index(pointer));
  wait_hit_waves(from, 1, 200);
  fill_wave(base + allocation_index(next));
  fill_wave(base + allocation_index(x));
  fill_wave(base + allocation_index(after));
  for (int n = 0; n < 3; n++) begin
    u_units.release_count[0] = 1;
    wait_hit_waves(from, 2 + n, 400);
  end
  launched_bins(base, from, seen);
  expected = '{pointer, next, after, x};
  if (seen != expected)
    fail($sformatf("with the pointer at bin %0d and bins %0d, %0d and %0d waiting, hit waves left from bins%s, expected%s",
                   pointer, next, x, after, bin_list(seen), bin_list(expected)));
  u_units.hold[0] = 0;
  u_units.release_count[0] = 4;
endtask

// At 32 bins the pointer's own bin waits again with its second wave, behind the two bins after it.
task automatic ready_pointer_again(int pointer, int base);
  int next;
  int after;
  int count;
  int from;
  int used [3];
  int seen [$];
  int expected [$];
  next = (pointer + 1) % BINS;
  after = (pointer + 2) % BINS;
  used = '{pointer, next, after};
  count = 0;
  foreach (used[i])
    if (allocation_index(used[i]) + 1 > count)
      count = allocation_index(used[i]) + 1;

  reset_unconfigured();
  write_register(ADDR_WATERMARK, 127);
  u_units.hold[0] = 1;
  write_register(ADDR_SLOTS, 1);
  open_groups(base, count);
  from = waves.size();
  fill_wave(base + allocation_index(pointer));
  wait_hit_waves(from, 1, 200);
  fill_wave(base + allocation_index(next));
  fill_wave(base + allocation_index(pointer), 32, 63);
  fill_wave(base + allocation_index(after));
  for (int n = 0; n < 3; n++) begin
    u_units.release_count[0] = 1;
    wait_hit_waves(from, 2 + n, 400);
  end
  launched_bins(base, from, seen);
  expected = '{pointer, next, after, pointer};
  if (seen != expected)
    fail($sformatf("with the pointer at bin %0d, its second wave and bins %0d and %0d waiting, hit waves left from bins%s, expected%s",
                   pointer, next, after, bin_list(seen), bin_list(expected)));
  u_units.hold[0] = 0;
  u_units.release_count[0] = 4;
endtask

// Each bin x below the pointer, with the pointer one to three bins above it, at a pointer value of
// 4 to 7 modulo 8 where there is one, and at 32 bins the pointer's own bin at every pointer value.
task automatic test_ready_list_order();
  for (int x = 0; x < BINS - 1; x++) begin
    int pointer;
    pointer = x + 1;
    for (int p = x + 3; p > x; p--)
      if (p < BINS && p % 8 >= 4)
        pointer = p;
    ready_below_pointer(x, pointer, 'h800);
  end
  if (BINS == 32)
    for (int pointer = 0; pointer < BINS; pointer++)
      ready_pointer_again(pointer, 'h900);
endtask

// Bins 0 to 4 fill and leave, then bin 7, so the pointer is at bin 7 when a FLUSH closes the open
// bins 5, 6, 8, 9 and the two top bins. Their partial waves leave lowest bin first, so bin 5 leads
// although bin 8 is the first after the pointer.
task automatic test_ready_list_flush();
  int base = 'hc00;
  int from;
  int seen [$];
  int expected [$];
  bit answered;
  reset_unconfigured();
  write_register(ADDR_WATERMARK, 127);
  open_groups(base, 12);
  for (int bin = 0; bin < 5; bin++)
    fill_wave(base + allocation_index(bin), 1, 2048 / BINS - 1);
  from = waves.size();
  write_register(ADDR_SLOTS, 8);
  wait_hit_waves(from, 5 * 2048 / BINS / 32, 2000);
  wait_idle(64);
  from = waves.size();
  fill_wave(base + allocation_index(7));
  wait_hit_waves(from, 1, 400);
  wait_idle(64);
  send_flush(answered, 400);
  if (!answered)
    fail("FLUSH with six open bins not answered within 400 cycles");
  wait_idle(64);
  launched_bins(base, from, seen);
  expected = '{7, 5, 6, 8, 9, BINS - 2, BINS - 1};
  if (seen != expected)
    fail($sformatf("after a wave of bin 7, the FLUSH's waves left from bins%s, expected%s", bin_list(seen),
                   bin_list(expected)));
  binner_expect_launched(base + allocation_index(5), 1, from, "bin 5 of the FLUSH");
endtask
