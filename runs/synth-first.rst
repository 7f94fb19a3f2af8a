First synthesis
===============

The first flat synthesis of the whole block ran through OpenROAD-flow-scripts at ``BINS`` = 64 on
commit 7b8967f, with the approved libraries (LVT and RVT logic, LVT flip-flops and clock gates,
``SYNTH_ARGS = -noabc``, no adder map). It was read for size against the plan's budget table
(design review DR-11) and for an unplaced timing estimate at SS.

Size
----

The netlist has 101,510 instances: 16,335 flip-flops, 195 clock gates, 9 macros and 9,667 buffers.
No instance lies outside the approved list and none is SLVT. A second run that keeps every module
gave the counts below (``make synth-units``).

=================================  ===========  ===========  ==========  ==========
Unit                               Flip-flops   Plan         Cells       Plan
=================================  ===========  ===========  ==========  ==========
Ingress (two)                      674          570          2,396       1,300
Binner                             3,289        2,300        38,412      9,000
Bank scheduler and write queues    2,559        2,500        19,317      7,000
Miss staging (in the miss queue)   2,170        2,400        7,081       5,500
Dispatch and raster ingress        1,060        1,000        6,060       3,600
Spill engine                       1,885        1,600        14,948      5,000
Fabric bridge                      2,854        2,700        7,774       6,500
Command and counters               1,867        1,600        10,041      7,000
Total                              16,362       14,670       106,088     44,900
=================================  ===========  ===========  ==========  ==========

By domain, ``core_clk`` has 14,729 flip-flops and ``fab_clk`` 1,633 (plan about 1,700). Flip-flops
are 11.5% over the plan and cells 2.4 times it. The binner, the bank scheduler and the spill engine
hold most of the excess: per-bin write counters with eight decrements a cycle, a 64-way age
comparison for victim select, and the spill directory's compare of 64 groups against two hits.

DR-11 verdict. The 14,729 core flip-flops do not fit 35 chains of 400 (14,000). The plan's chain
count stands, so the core flip-flop count must fall below 14,000.

Timing estimate
---------------

``make synth-estimate`` (SS, 5% OCV, no wires, ideal clocks) gave these worst setup slacks.

=========================================================  ==========
Path                                                       Slack (ps)
=========================================================  ==========
binner ``group_age`` to ``victim_bin`` (victim select)     -903
binner ``in_flight`` write counters                        -810
bank scheduler, 2,552 endpoints                            -421
spill engine                                               -495
fab_clk, fabric bridge                                     +34
=========================================================  ==========

Total negative slack was -1,427 ns. The victim select and the write counters were taken out of
single cycles in the RTL that followed.

Comparison run
--------------

A run with ABC's default script in place of ``-noabc`` (``FLOW_VARIANT=abc``) on the same commit
gave 97,071 instances and 18,505 um2, 4% fewer. The size is in the RTL, not in the mapping, so
``-noabc`` was kept.
