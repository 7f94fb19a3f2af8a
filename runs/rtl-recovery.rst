RTL recovery at 32 bins
=======================

The changes planned in run record Area and power recovery plan at 32 bins were made unit by unit,
each on the 1.0 RTL, and then merged. Each step was judged on its own by the locked bench
(``signoff run --only lock,design,bench``), ``make bench-bins32``, ``make bench-whole-waves``,
``make bench-bins64``, ``make xcheck``, ``make synth-units`` and ``make synth-netlist``, and each
unit's last step also by coverage and by the mutants of the default draw and seeds 1 to 3. Where
a step's behaviour at the unit's ports was meant to be unchanged, a lockstep simulation of the 1.0
module against the new one on random inputs (200,000 cycles on each of four seeds, every output
compared in every cycle, seen to fail on planted faults) ran beside the bench. Those lockstep
benches were scratch work and are not part of the repository.

Steps
-----

Flat cells are ``make synth-netlist`` with the step alone on the 1.0 RTL (1.0: 86,432, nine macros
among them).

==============  ========  ============================================================  ============  ==========
Unit            Commit    Change                                                        Unit cells    Flat cells
==============  ========  ============================================================  ============  ==========
Bank scheduler  1b71634   one-hot select of each queue entry's five sources             27,476 to     77,692
                                                                                        14,599
Binner          2077f41   pick and info read-outs as AND-OR over the decoded bin        18,346 to     85,475
                                                                                        16,962
Binner          294280e   tag, rotation, age, count and idle out of the reset block,    to 15,843     83,626
                          64 per-bin clock gates for tag, rotation and age
Spill engine    b3f02c9   flush read-out through the decoded flush select               14,735 to     84,178
                                                                                        12,623
Spill engine    83dd06b   fill table entries on eight clock gates of their own          to 11,865     83,708
Spill engine    bbfa397   spill data select from registered word halves, refill clear   to 11,277     82,926
                          from the lookup's match vector
Spill engine    dc19b42   the snapshot's capture as the else branch of the refill       not run       not run
                          clear
Command and     63d43ac   counters folded one a cycle through a shared adder            10,382 to     84,126
counters                                                                                7,838
Command and     ebf4b48   slot counts and descriptor fields on clock gates, decoded     to 7,208      83,304
counters                  slot read-back, next ray index from the current one
Fabric bridge   98653b2   FIFO words read through a registered one-hot select and       7,766 to      83,478
                          held inverted                                                 5,780
Miss queue      78ac2e1   staged records read through a registered one-hot beat         not run       80,840
                          select and held inverted
Dispatch        32ecb0d   each pair of free-slot counts compared once, launch data and  see below     79,849
                          raster queue held inverted
==============  ========  ============================================================  ============  ==========

Two causes that the plan did not name were found in the units outside its four. An array of
registers read by a binary pointer maps to a tree of two-input selects with the pointer nets
buffered again at every level, 6 to 8 cells a bit, and decoding the pointer in the RTL does not
help because ABC sees through the decoder. Only a one-hot select that is itself a register does.
The approved flip-flops have only an inverted output, so a register whose value is used as it is
stored gets an inverter behind every bit. The 1.0 netlist has 5,674 inverters driven straight from
a flip-flop. A register held inverted (written with the complement, read as the complement) leaves
the inversion to cancel. The fabric bridge, the miss queue and the dispatch unit use both.

Two steps were measured and not taken.

* The bank scheduler's second step (commit 99ab189) took a queued write's bin from its row and
  removed the stored bin, 621 flat cells. With it, a fill write no longer carried bin 0, and the
  fault of a fill flag stuck at 0 in bank 2, entry 2, which the latency run caught in 1.0 through
  that bin, survived the default draw. The step weakened a test and was dropped.
* The spill engine's count of slots in use, kept up and down, would have saved about 500 cells,
  but must fall by two in one cycle (Design review, DR-22). The population count stays.

Mutants by unit
---------------

Caught of drawn, overall and in control, with each unit's last step alone on the 1.0 RTL.

==================  ===============  ==============  ==============  ==============
Step                Default          Seed 1          Seed 2          Seed 3
==================  ===============  ==============  ==============  ==============
1.0 RTL             30, 20           27, 16          21, 16          23, 15
Bank scheduler      29, 19           28, 16          21, 15          23, 15
Binner              30, 19           27, 16          21, 17          23, 15
Spill engine        30, 20           27, 14          21, 16          24, 14
Command, counters   30, 20           27, 16          23, 16          23, 15
Other units         30, 20           27, 16          21, 16          not run
SRAM clock gates    30, 20           27, 16          21, 16          23, 15
==================  ===============  ==============  ==============  ==============

The survivors that 1.0 did not have were read one by one.

* Bank scheduler, default draw: bit 0 of a queued write's bin lost when the entry shifts (mutant
  5), and the fill flag lost when an entry shifts into bank 1, entry 0 (mutant 95). Either fault
  moves the ready list's answer or the fill's completion by a few cycles, while the write still
  leaves its queue before the wave is read, so nothing shows at the ports in any locked run. The
  same faults exist in the 1.0 queue, whose draw did not land on them. Catching them needs traffic
  that keeps a write of a wave's bin queued while the wave is read, which the locked bench does
  not make.
* Binner, default draw: bit 4 of bin 23's age stuck at 0 (mutant 104). The draw moved onto the
  age register because its line changed. The same kind of fault survived in 1.0 (seed 3, bit 3 of
  bin 28's age). No locked run keeps a bin open for 16 or more allocations and then needs it as the
  victim.
* Spill engine, seeds 1 and 3: four mutants in the refill term that the flush capture repeated.
  Commit dc19b42 removes the repetition, and the merged RTL is judged again below.
* SRAM clock gates: the register file's write enable stuck high at the macro pin survived seed 1
  while that pin still carried the write enable. The enables are now tied high (Design review,
  DR-20), and the four draws equal 1.0's.

None of these can be caught by a change of the RTL. They are weaknesses of the locked bench, and
the bench changes that would catch them are listed under "Open" below.

Weaknesses found by reading
---------------------------

* A counter fold sweep lengthened by a fault of one constant bit (36, 40 or 42 cycles) keeps every
  6-bit pending count from wrapping at the locked bench's read rate, so such a fault changes no
  value that a run reads (Design review, DR-21). No mutant of the eight draws on the counters lay in
  the sweep.
* In the 1.0 spill engine, unchanged here: a refill allocated in the cycle in which a fabric reset
  is seen gets a fill table entry that is neither marked lost nor sent, so its bin may wait for a
  fill that never comes, and a refill taken in that cycle may send its fill read after the reset
  and be filled from an image whose records were already counted in ``LOST_RECORDS``. These were
  found by reading the code and were not simulated.

Merged RTL
----------

The unit branches were merged in the order bank scheduler (its first step alone), binner, spill
engine, other units, SRAM clock gates, command and counters, with the outline of release 1.0's
notch (commit 5ae30be), and the lines of its runs are in excerpts/rtl-recovery.txt. The decoded read-outs of the binner and the spill engine were rewritten
beside the merge as ANDs with a replicated compare, so that an unknown number reads as unknown
(Design review, DR-24). The merged RTL was then judged as a whole.

==========================================  ====================  ====================
Check                                       1.0                   Merged RTL
==========================================  ====================  ====================
Lock, design and bench (16 items)           pass                  pass
Hits, waves per 1,000 cycles, latency       2,000.0, 63.2, 8      2,000.0, 63.2, 8
The three further bench targets             pass                  pass
``make xcheck``                             pass                  pass
Coverage, lines and branches                99.74%, 98.94%        99.75%, 98.77%
Mutants, default draw                       30 and 20             29 and 18
Mutants, seed 1                             27 and 16             29 and 18
Mutants, seed 2 (fails the 85% bar)         21 and 16             23 and 16
Mutants, seed 3                             23 and 15 (fail)      26 and 17 (pass)
Flat cells (``make synth-netlist``)         86,432                61,995
Cell area, um2                              16,998.1              15,233.8
Cells by unit (``make synth-units``)        94,149                67,377
Flip-flops, clock gates                     14,905, 196           15,073, 319
==========================================  ====================  ====================

The flat count is under the 65,000 target by 3,005. Coverage's one new branch not reached is the
saturation arm of the counters' fold, which no short run reaches. The default draw's survivors are
the bank scheduler's mutants 5 and 93 and the binner's age bit (mutant 107), read above. Seed 2's
two that 1.0 did not have are the bank scheduler's fill flag stuck at 1 in bank 0, entry 2, and the
fill table's lost flag kept when an entry is written again, which needs a second fabric reset
after the table has wrapped. The 1.0 spill engine has the same gap.

Counter sweep
~~~~~~~~~~~~~

Design review finding DR-21 left the counters' fold open: a sweep whose queue and kind counters a
read holds can be lengthened by a fault of one constant bit to 36, 40 or 42 cycles, and the 6-bit
pending counts still do not wrap at the locked bench's read rate. Two replacements were built on
the merged RTL and judged by the same checks.

The first swept the 30 counters in exactly 30 cycles whatever was read, with 5-bit pending counts
and a second 30-way select and adder for reads. It passed every run, but the default draw and seed 1
each gained a survivor in its read path (a pending bit of the read select stuck at 0, and a read
select's queue compare inverted), and seed 3 one in a 5-bit pending count. The bench reads the port
counters while they count, but the internal counters only once traffic has stopped, when every
pending count has been folded to zero, so the read path's pending half is seen only for the port
counters. The change made a test weaker and was not taken.

The second, commit 579fd73, keeps the single fold and replaces the sweep's counters with a one-hot
token of 30 flip-flops, which a read holds as before. The token has no constant, so a fault can only
lose it or double it. The command unit registers the counter select one-hot, so the decoder leaves
the fold's path. Planted by hand in a scratch copy, a token lost at the end of its ring and a token
doubled at bit 5 each fail the command test (``BENCH FAIL (16 errors)`` and ``BENCH FAIL (33
errors)``, wrong counter values at the port counters' reads). The merge of this commit, c21294e, is
the frozen RTL of release 1.1.

==========================================  ====================  ====================  ====================
Check                                       Merged RTL            30-cycle sweep        Token, c21294e
==========================================  ====================  ====================  ====================
Lock, design, bench; further runs; xcheck   pass                  pass                  pass
Coverage, lines and branches                99.75%, 98.77%        99.75%, 98.75%        99.75%, 98.76%
Mutants, default draw                       29 and 18             28 and 18             29 and 18
Mutants, seed 1                             29 and 18             28 and 17             29 and 18
Mutants, seed 2 (fails the 85% bar)         23 and 16             23 and 16             23 and 16
Mutants, seed 3                             26 and 17             26 and 16             27 and 17
Flat cells                                  61,995                not run               63,159
Cells by unit, command and counters         7,208                 not run               8,260
==========================================  ====================  ====================  ====================

The token's draws have no survivor that the merged RTL's draws did not have. It costs 1,164 flat
cells: 52 flip-flops with the inverters behind them, and a fold select that the one-hot visits turn
into an AND-OR of 30 inputs in each of 38 bits, where the binary sweep let synthesis build a tree of
two-input selects. The flat count stays 1,841 under the target of 65,000.

Placement
~~~~~~~~~

``make THREADS=4 place`` on the merged RTL, and on the bank scheduler's change alone (commit
f2980f5, with 1.0's outline rule), at SS with ideal clocks:

================================  ===============  ===============  ===============
Figure                            1.0              Bank scheduler   Merged RTL
================================  ===============  ===============  ===============
Outline box, um                   245.322 x        240.408 x        234.954 x
                                  175.230          171.720          168.750
Box area, um2                     42,987.8         41,282.9         39,648.5
Core, um2                         34,348.4         32,970.8         31,045.5
Utilization at floorplan          53.0%            53.0%            53.0%
Placed instances                  87,301           78,735           63,493
Setup, core_clk                   +2.9 ps          +4.1 ps          +1.4 ps
Setup, fab_clk                    +376.0 ps        +355.2 ps        +406.2 ps
Longest scan chain                379              not read         384
================================  ===============  ===============  ===============

The merged RTL's worst core path runs from the command unit's counter address register into a
counter's base through the fold's select and adder, which the synthesis estimate had already
shown as the tightest new path (167 ps there against 313 ps for the old counters' read). It meets
at placement with 1.4 ps. The fab_clk paths gained, since the fabric bridge's FIFO reads now start
from registered one-hot selects. The notch stays 98.118 x 78.840 um with the arms at 136.836 x
89.910 um, and the floorplan check holds the 160 traversal pins to release 1.0's layer, edge and
offset (``make check-floorplan``, with ``make check-floorplan-bad`` failing on a turned bank, a
notch widened by 20 um and a traversal pin moved by one track).

Clock trees
~~~~~~~~~~~

``make THREADS=8 build/rdb/4_cts.odb`` on the merged RTL's placed database tried the clock tree
script with the SRAM gates (Design review, DR-19), and ``make clock-report`` read the tree database
(4_0_tree.odb) and the stage's output (4_cts.odb). The script split the 319 gates into 1,357 copies,
held the ten SRAM gates' clock pins off the tree and joined each to the net of an ungated leaf 2.9
to 22.9 um away. Figures at SS with placement parasitics, the 1.0 column from run record Clock
trees with split clock gates:

=====================================  ====================  ====================
Figure                                 1.0                   Merged RTL
=====================================  ====================  ====================
``core_clk`` skew, tree database       46.9 ps               72.5 ps
``fab_clk`` skew, tree database        21.9 ps               26.3 ps
Register clock-pin slew at TT          19.8 ps               24.6 ps
SRAM clock pins against the registers  +8.1 to +34.0 ps      +15.3 to +35.9 ps
Setup after repair, core / fab         +0.5 / +371.8 ps      +0.4 / +385.3 ps
Hold at FF after repair, func / shift  +0.9 / +9.8 ps        +3.3 / +10.1 ps
Logic instances after the stage        99,612                76,507
=====================================  ====================  ====================

The SRAM pins arrive at most 1.9 ps later than in 1.0, with the gate's delay in place of a leaf
buffer's. The register skew is within its 100 ps target but 25.6 ps wider than 1.0's at the same
stage, and its cause has not been read yet; the merged RTL has 123 more gates than 1.0, 64 of them
the binner's per-bin gates. The stage inserted 5,735 hold buffers in ``func`` and 69 in ``shift``.
Global and detailed routing have not been run on the merged RTL.

Open
----

* New survivors on the default draw that only a change of the locked bench can catch: the bank
  scheduler's mutants 5 (bit 0 of a shifting entry's bin stuck at 0) and 93 (a shifting entry's
  fill flag stuck at 0), and the binner's mutant 107 (bit 4 of bin 23's age stuck at 0). The
  testbench change that catches all three, and its runs, are in run record Testbench cases for the
  recovery survivors. The locked testbench is unchanged.
* The register skew after the tree is wider than 1.0's, within its target. It was read sink by sink
  on the frozen RTL's tree (run record Physical pass of release 1.1).
* Power has not been measured on the new RTL. It needs a routed database and the sign-off power run.
* The fabric-reset corners of the spill engine found by reading were not simulated.
