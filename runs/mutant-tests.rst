Tests for five surviving mutants
================================

The function sign-off of commit dcfa84f (``--only lock,design,bench,coverage,mutants``, run by CI)
left five mutants alive, so 28 of 30 were caught over all modules and 17 of 20 in control logic.
Each survivor was followed from its RTL line to the ports. The mutation was then applied by hand to
a copy of the RTL under build/, chosen at run time by a plusarg, and the new case was seen to fail
on the copy and to pass on the RTL. No file under rtl/ was changed.

======  ===========================  =========================================  ===================
Mutant  Place                        Change                                     Caught by
======  ===========================  =========================================  ===================
9       rtl/rdb_bank_sched.sv:249    bit 1 of the bin of bank 7's queue entry   ``+test=latency``
                                     2 forced to 0 when port 1 writes bank 7
28      rtl/rdb_binner.sv:677        bin 5 becomes a FLUSH member whenever it   ``+test=flush``
                                     closes
91      rtl/rdb_binner.sv:819        the ready list's round-robin pointer       ``+test=arbiter``
                                     moves in every cycle without a grant
98      rtl/rdb_bank_sched.sv:289    fill flag of bank 2's queue entry 2 stuck  ``+test=latency``
                                     at 0
101     rtl/rdb_spill.sv:371         port 1's slot compare inverted for slot    ``+test=spill``
                                     22 in the FLUSH snapshot condition
======  ===========================  =========================================  ===================

Snapshot of the spill directory
-------------------------------

With mutant 101, a FLUSH that starts in a cycle in which port 1 refills another slot leaves slot 22
matching instead of moving it into the snapshot, so its records are not launched by the response.
No case had a refill in the cycle of the snapshot. ``+test=spill`` now spills 36 groups at a
watermark of two, then sends the FLUSH together with eight refill hits, four on each port, taken
from the eight highest slots. The snapshot starts during the second refill of each port. By hand::

    ERROR cycle 54214:  hit record 19334 (group 2620), accepted at cycle 51039, had not launched when the FLUSH taken at cycle 51952 answered

Victim after the snapshot
-------------------------

With mutant 28, a bin that closes after the snapshot, here as a victim, holds the FLUSH response
until it is released. The new case at the end of ``+test=flush`` gives the fabric side three request
credits that return after 600 to 700 fabric cycles and gives unit 0 one slot, which a raster wave
then holds. Seven groups fill a wave each, three misses are queued, and a watermark of one gives up
the seven empty second halves. After the FLUSH, five hits of a new group open bin 5, which is taken
as a victim and stops after three spill words. When the slot returns, the misses must launch and the
FLUSH must be answered within 300 cycles. By hand::

    ERROR cycle 8441: FLUSH not answered 300 cycles after its three misses could launch, while a victim taken after it waits to spill

Queued writes and the ready list
--------------------------------

Mutants 9 and 98 corrupt what the ready list and the spill drain see in a bank queue. They cannot
let a wave or a spill read stale data. A write in entry 2 has at most two writes ahead and is issued
within three cycles while the bank is free. A wave read starts two cycles after the probe that
clears it and needs four cycles without bank reads before it, and a write can sit in entry 2 with
nothing issued in the cycle before only after a read in that cycle. A spill read comes later still.
What remains is a one-cycle hold of one bin's wave, which leaves the latency at 9 cycles, inside the
Interface specification's bound.

With mutant 9 the corrupted tag names bin 1 while the write belongs to bin 3. ``+test=latency``
now allocates six groups in turn after a core reset and closes bin 1's first wave while writes of
bins 0, 31 and 3 queue in bank 7. Its latency must equal that of the same wave without those writes.
With mutant 98 the fill write looks like a pending hit write of bin 0, since fill entries carry bin
0. A second case spills a group of one record at rotation 2, so that its fill writes bank 2 alone,
and closes bin 0's first wave while that fill write waits third in bank 2's queue. The fill beat
crosses the asynchronous FIFO, so the hits follow the beat seen at the port by 0 to 3 cycles. Offsets
0 and 1 line up, which covers a shift of one cycle either way. By hand::

    ERROR cycle 2071: a wave launched 9 cycles after its last hit with writes of other bins queued in bank 7, 8 without them
    ERROR cycle 2496: bin 0's wave launched 9 cycles after its last hit beside a fill write queued in bank 2 (offset 0), 8 alone

Order of the ready list
-----------------------

Mutant 91 moves the round-robin pointer of the ready list to the held pick in every cycle without a
grant, instead of to the bin granted. It changes only which of several waiting waves of different
bins is granted next. The one-cycle bubble that it removes after a grant is never used, because the
next hit grant waits four cycles without bank reads. The Interface specification leaves the order of
waves of different bins free, so no check derived from it could catch the mutant. The order that
the RTL gives is now stated in the design specification, section "Waves", and the free-list order
that names the bins in section "Binning".

The wave offered after a grant is chosen two cycles before it is offered, while the pointer still
names the bin granted before that grant. The order is therefore not simply the first waiting bin
after the bin granted last. That simpler rule gives exactly the mutant's order in the case below,
so a check built on it would have failed on the RTL and passed on the mutant.

``+test=arbiter`` now allocates six groups in turn after a core reset, which take bins 0, the top
bin, 1, the next to top, 2 and 3. With no slot count written, bin 2 fills first and is offered
alone, and bins 0, next to top, 3, 1 and top fill behind it. Once ``SLOTS_0`` is written the waves
must leave from bins 2, 0, 3, 1, 30 and 31 (62 and 63 at 64 bins), which the bench reads from
``launch_group``. With the mutant the pointer names bin 2 while bin 2 is held, and the waves follow
the plain rotation from bin 2. By hand, at 32 and 64 bins::

    ERROR cycle 10674: hit waves left from bins 2 3 30 31 0 1 after a slot count was written, the ready list's order is 2 0 3 1 30 31
    ERROR cycle 10674: hit waves left from bins 2 3 62 63 0 1 after a slot count was written, the ready list's order is 2 0 3 1 62 63

The check is made at the launch port. A check that reads the binner's pointer through the
hierarchy was not used, because the sign-off bench may not reach inside ``dut`` and also runs on
the netlists.

Results
-------

The function sign-off was run in the working tree of the last bench commit with
``-j 3 --out build/signoff/function``::

    PASS  bench        16 of 16 items passed, 1409 s
    PASS  coverage     3 of 3 items passed, 1410 s
    PASS  mutants      2 of 2 items passed, 2425 s
            note: survivor 91 (control): rtl/rdb_binner.sv:819: dispatch.grant_q[0] inverted as the condition of 'last_pick <= pick_bin;', in the logic of binner.last_pick
    SIGNOFF PARTIAL rdb (not signed off): 5 passed; not run: gatesim, size, equiv, ...

===================================  ========================  ========================
Figure                               Commit dcfa84f            With the new cases
===================================  ========================  ========================
Mutants, all                         28 of 30                  30 of 30
Mutants, control                     17 of 20                  19 of 20 (90 set aside)
Lines, branches                      99.74%, 98.94%            99.74%, 98.94%
Bench runs, sign-off's own build     4.40 s                    4.86 s
Bench runs, ``make`` build           11.2 s                    12.1 s
``+test=latency`` cycles             1,896                     4,154
``+test=flush`` cycles               8,090                     9,423
``+test=spill`` cycles               51,455                    54,744
===================================  ========================  ========================

``make bench-bins32`` (12 runs), ``make bench-bins64`` (19 runs), ``make bench-whole-waves`` and
``make xcheck`` pass. The watchdog stays at 90,000 cycles. The cases of mutants 9, 28 and 98 depend
on the order in which bins leave the free list after a core reset. They now take their bins from
that order at either bin count and catch their mutants at 32 and at 64 bins (section "The same bins
at 64 bins" below). The commits before the last were not built alone, since each adds one case to
the bench of the last.

With the case of mutant 91, ``make bench-bins32`` (12 runs), ``make bench-whole-waves`` and ``make
bench-bins64`` (19 runs) pass, and so do the twelve sign-off runs on the 32-bin ``make`` build. Of
those twelve runs on the mutated copy at 32 bins, only ``+test=arbiter`` fails, and it fails at 64
bins too. ``+test=arbiter`` now takes 15,978 cycles, against 15,496 before.

CI's function lane then ran the sign-off command on a clean clone of merge commit bf19fed
(``--only lock,design,bench,coverage,mutants -j 5``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 499 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 1044 s

Its mutants item reads "100 % (at least 85), 30 of 30 caught" over all modules and "100 % (at least
70), 20 of 20 caught (0 others proved equivalent, 1 set aside)" in control logic, with mutant 91
caught by ``+test=arbiter``. No mutant survives.

The same bins at 64 bins
------------------------

At 64 bins a full bin closes and returns to the free list once its wave has been read, while at 32
bins it stays open with an empty second half. The cases of mutants 28 and 98 wrote their slot counts
before binning, so at 64 bins the first waves launched while later groups were still being
allocated, and their bins were taken again early. In the case of mutant 98 the eight groups took
bins 0, 63, 1, 62, 2, 3, 0 and 1, so the wave that had to be bin 0's was bin 1's. In the case of
mutant 28 the seven groups took bins 0, 63, 1, 62, 2, 3 and 0, and the victim after the FLUSH was
bin 4 instead of bin 5. Both cases passed on their mutated copies at 64 bins.

The case of mutant 9 was not affected. Its six groups stay below a full wave, so no bin returns,
and the third and sixth groups take bins 1 and 3 at either bin count. The unchanged bench already
failed on the mutated 64-bin copy with the line of the 32-bin copy, so the statement above that it
caught its mutant at 32 bins only was wrong for mutant 9.

The bench now models the free list as the design specification states it in section "Binning":
four prefetched bins taken in order, refilled with the lowest free bin and also with the highest
when two entries are empty. The three cases take the bins that they aim at from this model, which
uses ``BINS`` for the top bins, and name them in their error lines. The cases of mutants 28 and 98
now write their slot counts only after the bins that they depend on are allocated, and wait until
those waves have launched (a wave that never launches is an error). Every bin then returns while
the prefetch is full, so the next allocations take the lowest bins returned. The wave of mutant
98's case is again bin 0's, and the victim of mutant 28's case is bin 5, at both bin counts. A first
version did not wait for the seven waves of mutant 28's case, and the clean RTL failed at both bin
counts, because unit 0's one slot was taken before those waves had started. At 64 bins::

    ERROR cycle 8469: FLUSH not answered 300 cycles after its three misses could launch, while a victim taken after it (bin 5) waits to spill

Each mutant was applied by hand to a copy of rtl/ under build/ and built with the bench at 32 and
at 64 bins.

======  =======================================================================================
Mutant  Change in the copy
======  =======================================================================================
9       when port 1 writes bank 7, bit 1 of the bin loaded into that bank's queue entry 2 is 0
28      ``flush_member[b]`` is set whenever bin 5 closes, not only at a FLUSH
98      the fill flag of bank 2's queue entry 2 reads 0
======  =======================================================================================

By hand, at 32 bins and then at 64 bins::

    mutant 9, +test=latency
    ERROR cycle 2071: bin 1's wave launched 9 cycles after its last hit with writes of bins 0, 31 and 3 queued in bank 7, 8 without them
    ERROR cycle 2071: bin 1's wave launched 9 cycles after its last hit with writes of bins 0, 63 and 3 queued in bank 7, 8 without them

    mutant 28, +test=flush
    ERROR cycle 8538: FLUSH not answered 300 cycles after its three misses could launch, while a victim taken after it (bin 5) waits to spill
    ERROR cycle 8650: FLUSH not answered 300 cycles after its three misses could launch, while a victim taken after it (bin 5) waits to spill

    mutant 98, +test=latency
    ERROR cycle 2472: bin 0's wave launched 9 cycles after its last hit beside a fill write queued in bank 2 (offset 0), 8 alone
    ERROR cycle 2884: bin 0's wave launched 9 cycles after its last hit beside a fill write queued in bank 2 (offset 1), 8 alone
    ERROR cycle 2461: bin 0's wave launched 9 cycles after its last hit beside a fill write queued in bank 2 (offset 0), 8 alone
    ERROR cycle 2863: bin 0's wave launched 9 cycles after its last hit beside a fill write queued in bank 2 (offset 1), 8 alone

On the clean RTL, ``make bench-bins32`` (12 runs), ``make bench-bins64`` (19 runs), ``make
bench-whole-waves`` and the twelve sign-off runs on the 32-bin ``make`` build pass. The function
sign-off was run in the worktree of this change with ``-j 3``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 1504 s
    PASS  coverage     3 of 3 items passed, 1507 s
    PASS  mutants      2 of 2 items passed, 1701 s
            note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    SIGNOFF PARTIAL rdb (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Its mutants item reads "100 % (at least 85), 30 of 30 caught (0 others proved equivalent)" over all
modules and "100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)" in
control logic. Mutants 9 and 98 are caught by ``+test=latency`` and mutant 28 by ``+test=flush``.

====================================  ========================  ========================
Figure                                Release 1.0               Bins from the free list
====================================  ========================  ========================
Mutants, all                          30 of 30                  30 of 30
Mutants, control                      20 of 20 (90 set aside)   20 of 20 (90 set aside)
Lines, branches                       99.74%, 98.94%            99.74%, 98.94%
Mutants 9, 28, 98 caught at 64 bins   9                         9, 28 and 98
``+test=latency`` cycles, 32 bins     4,154                     4,055
``+test=latency`` cycles, 64 bins     4,114                     4,016
``+test=flush`` cycles, 32 bins       9,423                     9,519
``+test=flush`` cycles, 64 bins       9,514                     9,611
====================================  ========================  ========================

The hand runs on the mutated copies cover only the test that each case belongs to. ``make xcheck``,
whose testbench is its own and unchanged, passes on this commit. The gate-level runs of the changed
bench were made on the synthesized and final netlists of the signed-off build, whose final DEF and
netlist equal those of the empty-folder build of the run record Make signoff from an empty build
(``signoff run signoff/rdb.toml --only gatesim -j 3``, 1,136 s)::

    PASS  gatesim      24 of 24 items passed, 1136 s
