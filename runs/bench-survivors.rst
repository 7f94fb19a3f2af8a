Testbench cases for the recovery survivors
==========================================

Three mutants of the default draw survive on the RTL of release 1.1 and did not on release 1.0's
(run record RTL recovery at 32 bins): the bank scheduler's mutants 5 and 93 and the binner's
mutant 107. The testbench and the reference model are locked, so the cases that catch them are
kept here as a change to ``tb/rdb_tb.sv`` (excerpts/tb-survivors.diff, 188 added lines, no line
changed or removed) for the lock to be renewed with. The project's own copy of the testbench is
unchanged, and every figure of release 1.1 comes from the locked testbench.

The faults
----------

Mutant 5 holds bit 0 of a queued write's bin at 0 when bank 5's entry 0 is loaded from the entry
behind it. The bin of a queued write is read only by the check for writes still owed to a bin that
the ready list offers, so after the shift an owed write of an odd bin b looks like a write of bin
b - 1. Bin b is then not dropped from the choice during the held wave's read although its last
write is still queued, and the next hit waves leave in another order. No launched data changes,
since the write still reaches its bank before the next bank read can start.

Mutant 93 drops the fill flag of a fill write that moves up bank 1's queue without being issued.
The fill is reported complete about four cycles early, so the refilled bin joins the ready list
early, and for three cycles the write also counts as a hit write of bin 0.

Mutant 107 holds bit 4 of bin 23's age at 0. The age then wraps every 16 allocations and never
reaches 63. The victim is the strictly older open bin, ties to the lower bin number, so bin 23 can
look younger than a bin opened after it. The fault shows only with a second open bin whose age lies
between the wrapped age and the true one; past 63 both ages saturate and the bin number decides.

The cases
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Case
     - Run from
     - What it checks
   * - ``order_beside_queue``
     - ``test=arbiter``
     - A held wave is granted by a credit pulse as bin 3's last hit arrives in bank 5, with and
       without a hit of bin 1 written to bank 5 a cycle ahead of it, at credit steps 1 to 4. The
       order of the next three hit waves must be the same.
   * - ``order_beside_fill``
     - ``test=arbiter``
     - A refill of 25 records ends with one fill write in bank 1 while a held wave is read. The
       order of the next waves is compared with a case that moves both writes to bank 2 by
       swapping two pairs of groups in allocation order.
   * - ``oldest_after_many``
     - ``test=spill``
     - The oldest bin stays open through 21 allocations, with a second bin opened right after it
       and 1, 9, 17 or 25 full bins held before it, so that the oldest lands on bins 31, 7, 15 and
       23. The first victim must be the oldest group.

The fill case needs a reference case because the testbench cannot see when a fill write reaches its
bank: fill beats cross from the fabric clock. Each refill of the two cases starts at the same phase
of the two clocks (1,499 core cycles are 1,250 fabric cycles) with fixed memory delays, so the beats
arrive in the same cycles, and the two cases agree at all four offsets without the fault.

Runs
----

Each fault was forced by hand on its line in a scratch copy of the RTL and run with the changed
testbench. Each failed its case::

    ERROR cycle 12831: hit waves left from bins 30 3 31 with a write of bin 1 queued ahead of bin 3's last write in bank 5 (credit at step 3), from bins 30 31 3 without it
    ERROR cycle 16725: hit waves left from groups 6 1 5 with the last fill write in bank 1, from groups 6 5 1 with it in bank 2 (offset 0)
    ERROR cycle 32428: with group 3180 the oldest open bin through 21 allocations and 25 full bins before it, the victim was group 3181

With the changed testbench, on the merged RTL of commit be99be3 and again on the frozen RTL of
commit c21294e (the lock item left out, since a changed testbench fails it by design):

=============================================  ==========================  ==========================
Run                                            be99be3                     c21294e
=============================================  ==========================  ==========================
``signoff run --only design,bench``            pass, 14 and 16 items       pass, 14 and 16 items
The three further bench targets                0 failed                    0 failed
``signoff run --only mutants``, default draw   30 of 30, 20 of 20          30 of 30, 20 of 20
=============================================  ==========================  ==========================

The arbiter run grows from 15,978 to 38,556 cycles and the spill run from 54,744 to 61,890 at 32
bins, under the testbench's watchdog of 90,000 cycles. The changed testbench was not run for
coverage or on seeds 1 to 3.
