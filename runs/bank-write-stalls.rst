Ready drops in the sustained workload
=====================================

At commit c4b8acc the sustained workload (``+test=workload``, 64 bins) took 1,990.1 hits per 1,000
cycles against the goal of 1,990, with ``ready`` low for 58 cycles on each port in a window of about
12,000 cycles. The 32-bin build (``make bench-bins32``) took 1,989.9. Other seeds of the same
workload, run outside the sign-off bench with ``+seed=N``, gave 1,992.0, 1,989.4, 1,986.5 and 1,989.6
hits per 1,000 cycles, so the goal was met on the default seed only.

Cause
-----

A monitor bound into a copy of the bench recorded, for each cycle in which the binner had a hit and
did not advance, which term held it. Every stall at both bin counts came from ``write_room_ok``:

=========================  ============  ==================  ==========  =========  ============
Workload                   Stall cycles  Bank queue full     Free list   Fill room  Victim hold
=========================  ============  ==================  ==========  =========  ============
workload, 64 bins          59            59                  0           0          0
bins32, 32 bins            19            19                  0           0          0
=========================  ============  ==================  ==========  =========  ============

In every stalled cycle exactly one bank's queue was short, while the eight queues held only 4 to 13
writes together. Each stall fell during a wave read or in the four cycles after it. A wave read holds
all banks for four cycles, about eight hit writes arrive meanwhile at banks that follow the groups'
rotations, and the chance that one bank receives four or more is about 0.08 per read. Over the 740
reads of the window that predicts about 59 stalls, as measured. With both ports valid in every cycle
a lost cycle is never made up.

Fix
---

One spare write entry is shared by the eight banks (``rtl/rdb_bank_sched.sv``). A hit write that finds
its bank's queue full waits there, and moves into its queue ahead of newer writes as soon as the
queue has room. The match stops only when both writes of a cycle are short, or when the spare is
taken and cannot drain in that cycle. A bin with its write in the spare counts as having a write
queued, so it is neither launched nor spilled before the write lands. The entry adds 82 flip-flops
and one clock gate. A fifth entry in every queue would have cost about 630 flip-flops. Holding wave
reads back until the queues were low was also tried in the copy: it brought the ready-low count from
58 to 39 at best, and waiting for empty queues starved the workload (866 hits per 1,000 cycles).

=========================================  ==========================  ==========================
Run (copy of c4b8acc, Verilator)           Before                      With the spare entry
=========================================  ==========================  ==========================
workload, 64 bins, default seed            1,990.1, ready low 58 / 58  2,000.0, ready low 0 / 0
workload, 64 bins, seeds 2 to 5            1,986.5 to 1,992.0          1,998.6 to 1,999.1
bins32, default seed                       1,989.9, ready low 18 / 18  2,000.0, ready low 0 / 0
bins32, seeds 2 to 6                       1,988.2 to 1,996.6          1,998.9 to 2,000.0
=========================================  ==========================  ==========================

Every run of the bench passes at 64 bins with the change, and the latency stays at 8 cycles.

Not fixed
---------

The 32-bin bench still fails after its throughput window. In its part with 40 groups on 32 bins,
hit records are still unlaunched when the FLUSH answers, and partial waves launch with no flush,
idle age or victim to cut them. The unchanged RTL fails the same way on seeds 2 to 6 (7 to 12 errors,
and on seed 3 the ports stop and the watchdog ends the run). With the spare entry the default seed
reaches the same failure. This stands open in signoff/pending under ``bench_bins32``.

Later finding at 32 bins
------------------------

The failure after the throughput window had two causes. The bench expected records held at an
ingress during a FLUSH to be in its snapshot, which the interface specification does not require;
the bench was corrected, and the default seed then passes. Seeds 2 to 6 still stop: with no free bin,
two allocations wait on one prefetched bin, and the victim chosen to free one waits in its drain state
for a write that ``staged()`` in rtl/rdb_binner.sv counts from the unfilled second prefetch entry.
That write can only move once an allocation proceeds, so no bin frees and the ports stop. ``make
bench-bins32`` runs seed 5 as well, which fails, and the item stays open under ``bench_bins32``.
