// both resets, every register left at its reset value
task automatic reset_unconfigured();
  fork
    core_reset();
    fab_reset();
  join
endtask

task automatic send_misses(int count, ref logic [63:0] sent [$]);
  for (int i = 0; i < count; i++) begin
    sent.push_back(hit_record(0, i));
    push_hit(i % 2, 0, sent[i], 0);
  end
endtask

// The compute units are told the counts before the writes, because waves may launch before the
// writes are answered.
task automatic send_slot_writes(int slots, ref int numbers [$]);
  int number;
  for (int n = 0; n < 10; n++)
    u_units.capacity[n] = slots;
  for (int n = 0; n < 10; n++) begin
    send_packet('{{OP_WRITE, 40'd0, 16'(ADDR_SLOTS + 8 * n)}, 64'(slots)}, number);
    numbers.push_back(number);
  end
endtask

task automatic wait_responses(int count, int limit);
  longint start = cycle;
  while (responses_received < count && cycle - start < limit)
    tick();
  if (responses_received < count)
    fail($sformatf("%0d responses received, %0d expected within %0d cycles", responses_received, count, limit));
endtask

function automatic void check_response_to(int number, logic [7:0] opcode, logic [15:0] low, int status);
  logic [63:0] head;
  if (number >= responses_received)
    return;
  head = response_head[number];
  if (head[63:56] != (opcode | 8'h80) || head[55:48] != 8'(status) || head[15:0] != low)
    fail($sformatf("response %0d is %h, expected opcode %h, status %0d and bits 15 to 0 %h", number, head,
                   opcode | 8'h80, status, low));
endfunction

function automatic void check_misses(ref logic [63:0] sent [$], input longint answer_cycle);
  int count;
  count = 0;
  foreach (waves[w]) begin
    if (waves[w].kind != CLASS_MISS)
      continue;
    if (waves[w].first + 3 >= answer_cycle)
      fail($sformatf("miss wave %0d ended at cycle %0d, not before cycle %0d", w, waves[w].first + 3, answer_cycle));
    for (int lane = 0; lane < 32; lane++) begin
      if (!waves[w].lanes[lane])
        continue;
      if (count >= sent.size() || waves[w].records[lane] !== sent[count])
        fail($sformatf("miss wave %0d lane %0d carries %h, expected miss %0d", w, lane, waves[w].records[lane], count));
      count++;
    end
  end
  if (count != sent.size())
    fail($sformatf("%0d misses launched, %0d sent", count, sent.size()));
endfunction

task automatic test_flush_before_slots();
  logic [63:0] sent [$];
  logic [63:0] value;
  int numbers [$];
  int flush_number;

  reset_unconfigured();
  send_misses(40, sent);
  send_packet('{{OP_FLUSH, 56'd0}}, flush_number);
  send_slot_writes(2, numbers);
  wait_responses(11, 2000);

  // the flush answer comes first, once both miss waves have launched
  check_response_to(flush_number, OP_FLUSH, 16'd0, 0);
  foreach (numbers[n])
    check_response_to(numbers[n], OP_WRITE, 16'(ADDR_SLOTS + 8 * n), 0);
  if (responses_received == 11)
    check_misses(sent, response_cycle[flush_number]);

  read_register(ADDR_STATUS, value);
  expect_field("STATUS miss-queue level", value[31:24], 0);
  expect_field("STATUS flush pending", value[33], 0);
endtask

// With no slot count written the flush cannot finish, so a packet parsed behind it releases its answer.
task automatic test_flush_read_before_slots();
  logic [63:0] sent [$];
  int numbers [$];
  int flush_number;
  int read_number;
  longint release_cycle;

  reset_unconfigured();
  send_misses(40, sent);
  send_packet('{{OP_FLUSH, 56'd0}}, flush_number);
  send_packet('{{OP_READ, 40'd0, 16'(ADDR_STATUS)}}, read_number);
  wait_responses(2, 200);
  release_cycle = cycle;
  check_response_to(flush_number, OP_FLUSH, 16'd0, 0);
  check_response_to(read_number, OP_READ, 16'(ADDR_STATUS), 0);
  if (responses_received == 2)
    expect_field("STATUS flush pending", response_data[read_number][33], 1);
  if (waves.size() != 0)
    fail($sformatf("%0d waves launched before any slot count was written", waves.size()));

  send_slot_writes(2, numbers);
  wait_responses(12, 2000);
  foreach (numbers[n])
    check_response_to(numbers[n], OP_WRITE, 16'(ADDR_SLOTS + 8 * n), 0);
  wait_idle();
  check_misses(sent, cycle);
  if (waves.size() > 0 && waves[0].first < release_cycle)
    fail("a miss wave launched before the slot counts were written");
endtask

// A second FLUSH before any slot count releases the first one's answer and joins its snapshot.
task automatic test_flush_twice_before_slots();
  logic [63:0] sent [$];
  int numbers [$];
  int first_number;
  int second_number;

  reset_unconfigured();
  send_misses(40, sent);
  send_packet('{{OP_FLUSH, 56'd0}}, first_number);
  send_packet('{{OP_FLUSH, 56'd0}}, second_number);
  send_slot_writes(2, numbers);
  wait_responses(12, 2000);
  check_response_to(first_number, OP_FLUSH, 16'd0, 0);
  check_response_to(second_number, OP_FLUSH, 16'd0, 0);
  foreach (numbers[n])
    check_response_to(numbers[n], OP_WRITE, 16'(ADDR_SLOTS + 8 * n), 0);
  if (responses_received < 12)
    return;
  if (waves.size() > 0 && waves[0].first <= response_cycle[first_number])
    fail("a miss wave launched before the first FLUSH was answered");
  check_misses(sent, response_cycle[second_number]);
endtask

// The queue and the source's wave hold five descriptors, and a sixth before any slot count is refused.
task automatic test_raygen_before_slots();
  int raygen_numbers [$];
  int numbers [$];
  int number;
  int lanes;

  reset_unconfigured();
  for (int d = 0; d < 6; d++) begin
    send_packet('{{OP_RAYGEN, 12'd0, 12'('h100 + d), 16'd0, 16'd40}, {32'd0, 32'(4096 * d)}}, number);
    raygen_numbers.push_back(number);
  end
  send_slot_writes(2, numbers);
  wait_responses(16, 2000);
  foreach (raygen_numbers[d])
    check_response_to(raygen_numbers[d], OP_RAYGEN, 16'd40, d < 5 ? 0 : 1);
  foreach (numbers[n])
    check_response_to(numbers[n], OP_WRITE, 16'(ADDR_SLOTS + 8 * n), 0);

  // two waves a descriptor, in the order the descriptors were queued
  wait_waves(10);
  wait_idle();
  if (waves.size() != 10)
    fail($sformatf("%0d waves launched, 10 expected", waves.size()));
  foreach (waves[w]) begin
    if (waves[w].kind != CLASS_RAYGEN || waves[w].group != 'h100 + w / 2)
      fail($sformatf("wave %0d has class %0d and group %h", w, waves[w].kind, waves[w].group));
    lanes = w % 2 == 0 ? 32 : 8;
    if (waves[w].lanes != 32'((64'd1 << lanes) - 1))
      fail($sformatf("wave %0d has lanes %h", w, waves[w].lanes));
    for (int lane = 0; lane < lanes; lane++)
      if (waves[w].records[lane] !== {20'd0, 12'('h100 + w / 2), 32'(4096 * (w / 2) + 32 * (w % 2) + lane)})
        fail($sformatf("wave %0d lane %0d carries %h", w, lane, waves[w].records[lane]));
  end
endtask
