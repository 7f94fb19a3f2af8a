localparam logic [39:0] SPILL_PATH_BASE = 40'h80_0040_0000;

task automatic start_spill_path();
  fork
    core_reset();
    fab_reset();
  join
  configure(4, SPILL_PATH_BASE);
endtask

// At 32 bins a FLUSH that closes a bin in the cycle in which its first wave ends must leave the
// second half waiting to launch, or release the bin when that half is empty. The FLUSH is sent at
// each offset from the last hit, so that one of them meets the end of the wave.
task automatic test_flush_at_wave_end();
  int group;
  int pushed;
  bit answered;

  start_spill_path();
  group = 'h700;
  pushed = 0;
  for (int extra = 0; extra <= 5; extra += 5)
    for (int offset = 0; offset < 24; offset++) begin
      fork
        for (int i = 0; i < 16; i++)
          push_hit(0, group, hit_record(group, 2 * i));
        for (int i = 0; i < 16; i++)
          push_hit(1, group, hit_record(group, 2 * i + 1));
      join
      for (int i = 0; i < extra; i++)
        push_hit(i % 2, group, hit_record(group, 32 + i));
      pushed += 32 + extra;
      tick(offset);
      send_flush(answered, 2000);
      if (!answered) begin
        fail($sformatf("no answer to a FLUSH sent %0d cycles after %0d hits of group %h", offset, 32 + extra, group));
        return;
      end
      wait_idle();
      if (records_launched != pushed)
        fail($sformatf("%0d records launched after the FLUSH at offset %0d, %0d sent", records_launched, offset, pushed));
      group++;
    end
endtask
