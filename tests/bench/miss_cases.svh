// A FLUSH is taken with 100 misses queued and no slot count written. Once counts are written the
// snapshot leaves as three full miss waves and one of four misses, in order of acceptance.
task automatic test_miss_flush_waves();
  logic [63:0] sent [$];
  int numbers [$];
  int flush_number;
  int sizes [$];
  int expected [$];
  reset_unconfigured();
  send_misses(100, sent);
  send_packet('{{OP_FLUSH, 56'd0}}, flush_number);
  send_slot_writes(4, numbers);
  wait_responses(11, 2000);
  check_response_to(flush_number, OP_FLUSH, 16'd0, 0);
  wait_idle(64);
  check_misses(sent, cycle);
  foreach (waves[w])
    if (waves[w].kind == CLASS_MISS)
      sizes.push_back($countones(waves[w].lanes));
  expected = '{32, 32, 32, 4};
  if (sizes != expected) begin
    string text;
    foreach (sizes[i])
      text = {text, $sformatf(" %0d", sizes[i])};
    fail($sformatf("the FLUSH's 100 misses left in waves of%s, expected 32 32 32 4", text));
  end
endtask

// Port 0 offers a miss in every cycle with free slots, and the miss queue takes one a cycle.
task automatic test_miss_rate();
  longint began;
  longint window;
  int taken;
  int serial;
  bit stop;
  bit answered;
  start();
  fork
    while (!stop) begin
      push_hit(0, 0, hit_record(0, serial), 0);
      serial++;
    end
    begin
      tick(1000);
      taken = hits_taken;
      began = cycle;
      tick(8000);
      taken = hits_taken - taken;
      window = cycle - began;
      stop = 1;
    end
  join
  $display("FIGURE misses_per_kcycle %0.1f", 1000.0 * taken / window);
  if (taken < 0.99 * window)
    fail($sformatf("%0d misses taken in %0d cycles", taken, window));
  send_flush(answered, 2000);
  wait_idle(64);
  if (records_launched != serial)
    fail($sformatf("%0d misses sent, %0d launched", serial, records_launched));
endtask
