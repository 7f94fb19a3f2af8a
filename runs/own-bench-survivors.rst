Directed tests for the survivors of the mended RTL
==================================================

The sign-off mutant check runs the locked bench alone. On the mended RTL of commit 96bd38b it left
three survivors in the default draw (bank scheduler mutants 5 and 94, spill engine mutant 93) and
3, 12 and 6 in the draws of seeds 1, 2 and 3 (``signoff run signoff/rdb.toml --only mutants -j 3
--seed N``). Seed 2 fails the 85% bar with 22 of 30. The locked bench cannot change, so every
survivor was given a test in the project's own bench (tests/bench/, ``make bench-own``) or a written
reason, and those survivors still survive the sign-off check.

Each fault was made by hand in a scratch copy of the RTL, the same stuck bit in the same
expression, and chosen at run time by a plusarg. Where the note names an expression inside a loop
without its index (a bin, a slot, a queue entry or a table entry), every index was made in turn, so
a test is counted as catching a survivor only if it fails for every index at which the fault can
act. No file under rtl/ was changed.

Survivors and tests
-------------------

All runs below are at 32 bins, where the mutants were drawn.

=================  ==================================  ===============================  ==========================
Survivor           Fault                               Caught by                        Indices caught
=================  ==================================  ===============================  ==========================
default 5          bank 5 entry 0 loaded from entry    ``order_beside_queue``           (one place)
                   1 with bit 0 of its bin at 0
default 93         fill table notice not loaded with   ``refill_at_fabric_reset``,      8 of 8 entries
                   an entry                            ``refill_held_at_fabric_reset``
default 94         fill flag of a fill write moving    ``order_beside_fill``            entry 0
                   into bank 1's head dropped
seed 1, 17         first-row read gap ignored          none, see below                  n/a
seed 1, 18         bit 5 of the lowest-one prefix      ``ready_list_order`` (pointer    3 of 3 uses, all 5 loop
                   stuck at 1 in the ready list        and wrap), ``ready_list_flush``  steps
                                                       (snapshot)
seed 1, 109        FLUSH partial promotion of the      ``miss_flush_waves``             (one place)
                   miss wave stuck at 1
seed 2, 1          bit 0 of a slot count partial sum   ``slots_in_use``                 64 of 64 slots
                   stuck at 0
seed 2, 4          outstanding beat count compare      none, see below                  n/a
                   stuck at 1
seed 2, 19         empty victim frees every other      ``spill_path_counters``,         (one place)
                   slot                                ``empty_victim``
seed 2, 20         pointer bit 2 stuck at 0 in one     ``ready_list_order``             24 of 24 bins where it can
                   bin's round-robin mask                                               act
seed 2, 22         entry 2 marked lost again at a      none, see below                  n/a
                   second fabric reset
seed 2, 24         empty victim loads its slot         ``empty_victim``                 (one place)
seed 2, 28         allocation stage stall ignores      none, see below                  n/a
                   port 0's write
seed 2, 29         port 1 takes the last entry         ``pair_at_bin_end``              32 of 32 bins
                   beside port 0
seed 2, 94         queue bin compare inverted in the   ``order_beside_queue``,          15 of 64, see below
                   probe                               ``victim_write_behind``
seed 2, 95         bank 0 entry 2 always a fill write  none, see below                  n/a
seed 2, 97         miss record 13 loaded without a     none, see below                  n/a
                   landing
seed 2, 100        fill table lost flag not loaded     ``refill_at_fabric_reset``       8 of 8 entries
                   with an entry
seed 3, 2          half of bin 16 inverted in the      ``victim_write_behind``          (one place)
                   victim drain check
seed 3, 17         lost entry never freed by its       ``refill_at_fabric_reset``       8 of 8 entries
                   bin's wave
seed 3, 19         bit 3 of entry 3's bin stuck at 1   ``refill_at_fabric_reset``       (one place)
                   in the lost-lane lookup
seed 3, 90         idle close ignores a waiting wave   ``idle_empty_half``              32 of 32 bins
seed 3, 94         lost notice does not clear the      ``fill_lost_every_bin``          32 of 32 bins (the
                   bin's fill wait                                                      fabric-reset tests: 12)
seed 3, 107        early promotion of the miss wave    ``miss_rate``                    (one place)
                   stuck at 0
=================  ==================================  ===============================  ==========================

With the faults made by hand::

    ERROR cycle 2217: with a write of another bin queued ahead of group 6's last write in bank 5 and a credit at step 3, the next hit waves left from groups 3 6 1, and from groups 3 1 6 without it
    ERROR cycle 3260: at offset 0, the next hit waves left from groups 6 1 5 with the refill's last fill write in bank 1, and from groups 6 5 1 with it in bank 2
    ERROR cycle 932: after a wave of bin 7, the FLUSH's waves left from bins 7 8 9 30 31 5 6, expected 7 5 6 8 9 30 31
    ERROR cycle 293: the FLUSH's 100 misses left in waves of 32 6 6 6 6 6 6 6 6 6 6 6 2, expected 32 32 32 4
    ERROR cycle 620: after the victim of group 8: STATUS reads 8 slots in use, expected 9
    ERROR cycle 2098: with the pointer at bin 6 and bins 7, 5 and 8 waiting, hit waves left from bins 6 7 5 8, expected 6 7 8 5
    ERROR cycle 501: the group of the bin given up sent 1 fill reads
    ERROR cycle 1388: idle_empty_half, one-hit group at allocation 31: STATUS reads 30 open bins, expected 31
    ERROR cycle 6966: fill_lost_every_bin try 2: FLUSH not answered within 1056 cycles
    ERROR cycle 9112: 7599 misses taken in 8000 cycles

The two order tests carry the cases of runs/excerpts/tb-survivors.diff into the project's bench, and
``order_beside_queue`` repeats its case in each of the eight banks. The pointer bit of seed 2's
mutant 20 can act only on a bin 1 to 6 modulo 8, or 7 modulo 8 when the pointer stands on that bin,
so its eight other variants change nothing.

Survivors without a test
------------------------

Seed 1, 17. An image's first row may be read four cycles after the last row of the image before,
instead of five. The bank scheduler still holds spill and wave reads to four of any eight cycles,
and the words, their order and the 12 fabric edges per image do not change. A full hit wave that
waits for four cycles without a bank read can wait behind one more image. The documents bound no
wait of a hit wave behind spill reads, since the latency bound holds without contention.

Seed 2, 4. A fill beat that arrives while no beat is outstanding would wrap the count. The endpoint
sends beats only for reads that it has taken, and a fabric reset clears both ends, so such a beat
never arrives at a legal endpoint.

Seed 2, 22. Entry 2 is marked lost again when a second fabric reset finds it lost and still waiting
for its bin's wave. Its bin was already closed and freed from its fill wait by the first notice, so
the second notice changes no state, and ``LOST_RECORDS`` counts held records, not entries.

Seed 2, 28. The ready list keeps in its waiting set a bin whose write from port 0 alone waits in the
allocation stage for bank-queue room. The pick is still refused for a write of the same half, and
the documents do not say whether a bin whose write waits there has a write queued, so they do not
define the order of waves of different bins in those few cycles.

Seed 2, 97. Miss staging record 13 is reloaded from the register file's held output whenever the
staging position is 13 and no read lands. A position at or above the staging position holds nothing
that a beat will carry, and the head wave's second row has left before staging can reach it, so the
value is never launched.

Seed 2, 94 and 95. Both corrupt what the probes see in one bank-queue entry. A spill read can pass a
victim's write only when the write waits three entries deep, as the drain check is registered and
the head entry is already issued when the next entries are probed. ``victim_write_behind`` catches
the inverted compare in entry 3 of the spill probe in seven banks (not bank 2). The ready list's
probe is cleared four cycles without bank reads before a wave read, so there the faults change only
which wave is offered next. ``order_beside_queue`` catches entry 0 of the ready list's probe in seven
banks and entry 1 in bank 5, 15 of the 64 places in all. The fill flag of seed 2's mutant 95 and the
other 49 places would need the ready list's choice predicted cycle by cycle against the queue's
drain, because with two or three writes ahead the unchanged RTL itself changes the order, and no
such check was written. They stay open.

Findings
--------

At 32 bins, a bin whose first wave waits for a slot while its second half holds entries keeps taking
hits after the fifth idle advance, and closes only once its first wave has been read. The Interface
specification (section "Command and return streams", paragraph "Idle age") says that such a bin
launches at the fifth advance and that the launch closes it, but not when it closes while its first
wave still waits. ``idle_empty_half`` checks only the bin whose filling half is empty, which the
paragraph does define.

Runs
----

The tests were built and run in the scratch copy (``-O1``) at 32 and 64 bins while they were
written, and each fault was run there at both bin counts. At 64 bins the faults of seed 2's mutants
19 and 24 and seed 3's mutants 2 and 90 cannot act, because a bin holds one wave, and the tests
written for them pass there with the fault. The commits before the last were not built alone, since
each adds tests to the bench of the last. ``make BENCH_THREADS=2 bench-own`` on the unchanged RTL of
the last commit passed all 28 tests on both builds (``bench-own: 0 failed``).

=======================  =======  =======  ===================================================
Test                     32 bins  64 bins  Figures at 32 bins
=======================  =======  =======  ===================================================
``ready_list_order``     pass     pass     252 hit waves
``ready_list_flush``     pass     pass     17 hit waves
``pair_at_bin_end``      pass     pass     34 bin ends met by a pair (66 at 64 bins)
``idle_empty_half``      pass     pass     126 hit waves
``miss_flush_waves``     pass     pass     100 misses
``miss_rate``            pass     pass     1,000.0 misses per 1,000 cycles
``slots_in_use``         pass     pass     66 hit waves
``empty_victim``         pass     pass     8 hit waves
``victim_write_behind``  pass     pass     144 cases, 3,312 hit waves
``fill_lost_every_bin``  pass     pass     4 rounds, 8,163 cycles (8 rounds at 64 bins)
``order_beside_queue``   pass     pass     64 cases, 960 hit waves
``order_beside_fill``    pass     pass     8 cases, 56 hit waves
=======================  =======  =======  ===================================================

The generated C++ grew from 19.0 MB to 25.8 MB at 32 bins and 28.8 MB at 64 bins. Each ``make``
build took about 20 minutes beside the layout run, against 7 minutes for the bench before these
tests on a less loaded machine, so the bench lane's time in CI is not yet known.
