Area and power recovery plan at 32 bins
=======================================

Release 1.0 synthesizes to 86,432 standard cells at 32 bins against the hand-off request's 50,000,
and draws 76.6 mW at TT on the workload run. Its flip-flops are on plan, so the excess is
combinational. This record finds what the excess cells and the power are in 1.0, before any RTL
change, and plans the changes of release 1.1 with the saving expected from each. Every figure here
is from the 1.0 RTL (merge commit 5a4b657 with the locked bench, commit 1a80273) and the 1.0 final
database.

Mutants of the 1.0 RTL with the locked bench
--------------------------------------------

``signoff run signoff/rdb.toml --only mutants -j 3`` ran on commit 1a80273 with the default draw
and with ``--seed 1``, ``--seed 2`` and ``--seed 3``. The bars are 85% of 30 mutants drawn over all
modules and 70% of 20 in control logic.

=======  =================  ==================  ========  =========
Draw     All                Control             Verdict   Time (s)
=======  =================  ==================  ========  =========
default  30 of 30, 100%     20 of 20, 100%      pass      683
seed 1   27 of 30, 90%      16 of 20, 80%       pass      922
seed 2   21 of 30, 70%      16 of 20, 80%       fail      1,022
seed 3   23 of 30, 76.7%    15 of 20, 75%       fail      1,062
=======  =================  ==================  ========  =========

The release is judged on the default draw, which the 1.0 RTL passes in full. The three further
draws find 32 survivors that the locked bench does not catch in the 1.0 RTL: 12 in the spill
engine, 9 in the binner, 3 in the bank scheduler, 4 in the miss queue, and one each in the fabric
bridge, the counters, the dispatch unit and a clock gate's clock pin. They are weaknesses of the
bench, named with the verdict lines in excerpts/mutants-1.0-seeds.txt, and they stand as the
baseline. Every RTL step is judged on the same four draws against these figures.

Where the cells are
-------------------

Each unit was synthesized alone at ``BINS`` = 32 with the flow's own synthesis settings (the
approved SS libraries, the ABC speed script at 1,250 ps, the same flip-flop restrictions) in a
scratch copy of the repository. A structure was then cut out, by tying off its result or replacing
it with a free input, and synthesized again, and the drop is its cost. In the spill engine and the
command unit each combinational cell was also assigned to the registers in its fan-out cone, a shared
cell split equally. ABC moves a count by up to about 200 cells between runs of equivalent logic, so
smaller differences are not taken as results. A unit alone comes within a few percent of its row in
``make synth-units``, except the bank scheduler (23,962 alone against 27,476).

=================================  ==================================================  ========
Unit (1.0 cells in the unit run)   Structure                                           Cells
=================================  ==================================================  ========
Bank scheduler (27,476)            63 of the 64 record bits of the 32 queue entries,   17,074
                                   2,016 flip-flops with their next-value selects
                                   the ready-list and spill-drain probes, 2 x 33       1,490
                                   compares
Binner (18,346)                    pick and info read-outs by bin number               3,010
                                   per-bin state and events                            2,840
                                   the core reset held in the next state of tag,       1,100
                                   count, rotation, age and idle
                                   tag compares and takes, two ports                   1,020
                                   victim tree, three stages                           885
                                   idle counters and idle close                        733
                                   hold multiplexers of tag and rotation               640
Spill engine (14,735)              directory lookup, both ports                        2,771
                                   fill table, eight entries                           2,343
                                   flush read-out of group, count and rotation by      2,325
                                   slot number
                                   directory flags with their slot decoders            1,783
                                   spill data select, 512 to 256 bits                  849
Command and counters (10,382)      30 counter incrementers, clear and reset            2,916
                                   30-way counter read select                          1,603
                                   ray-generation lanes                                783
                                   register read select                                500
=================================  ==================================================  ========

Three causes account for most of the excess.

* A write assigned to ``entry[slot]`` with a slot number that advances after each source, as the
  bank scheduler's queues are written, becomes a chain of decoded multiplexers in every bit, and
  synthesis buffers the select nets again at each stage. Each record bit of a write queue costs 7.5
  cells beside its flip-flop, where a select of five sources needs two.
* An array of multi-bit fields read by a variable index (``tag[pick_bin]``, ``slot_group
  [flush_select]``) is read by the front end as a shifter by the field width times the index, which
  ABC does not reduce to a select. The same read as an AND-OR over the decoded index costs about
  half.
* The approved list has no flip-flop with an enable or a synchronous reset, so a register held by an
  enable, or by a reset branch that does not assign it, pays a multiplexer per bit. A rarely loaded
  register through a clock gate pays none.

The decoders of bin and slot numbers, which a first reading suggested, are small, because ABC shares
the decode of each number between its uses.

ABC's area script was also tried on the whole block (``ABC_AREA=1``): 89,747 cells and 16,908.6 um2
against 86,432 cells and 16,998.1 um2 with the speed script, so it gives no recovery.

Plan by unit
------------

The savings are estimates from the unit synthesized alone, each against the step before it.

==============  ==========================================================================  =========
Unit            Change                                                                      Saving
==============  ==========================================================================  =========
Bank scheduler  one-hot select per queue entry: each entry's next value is the AND-OR of    9,281
                its five sources (the entry above on a pop, the spare, port 0, port 1, the
                fill beat) with selects computed once from the count, the pop and the
                writes ahead of each source
Binner          pick and info read-outs as AND-OR over the decoded bin number               1,353
                tag, rotation, age, count and idle out of the reset block, with a clock     1,829
                gate per bin for tag and rotation (an allocation into the bin) and for age
                (an allocation into the bin, or any allocation below 63)
Spill engine    flush read-out through the decoded flush select                             1,927
                fill table entries written through their own clock gates from one shared    800
                first-writer select
                slots in use counted up and down instead of a population count              584
                spill data select from registered word halves                               450
Command and     counters held as a 32-bit base and a 6-bit pending count, one counter a     2,440
counters        cycle folded through a shared 33-bit adder (the one being read, else the
                next of a sweep)
                slot count registers on clock gates, read back through a decoded select     496
                ray index without its second register                                       104
Total                                                                                       19,264
==============  ==========================================================================  =========

At about 19,300 cells the flat netlist would come to about 67,000, 2,000 over the 65,000 target, so
the other units (dispatch, raster ingress, wave former, fabric bridge, ingress, miss queue, 4,700
cells over their plan together) are searched for the same three causes.

None of the changes moves a register stage or an enable from one cycle to another, and none is in
the match and count loop, the wave path or the last-hit-to-first-beat path, so two hits binned per
cycle, one hit wave every 16 cycles and the 8 cycles from the last hit to the first beat (9
allowed) hold by construction. The arguments for each change are these.

* The bank scheduler's queues are re-encoded, not changed. Every write enters the same entry in the
  same cycle, issues to the same bank in the same cycle and is owed to the same probe for the same
  cycles, so the read rule, the queue depth of four, the spare entry ahead of newer writes and the
  ready list's probe see the same values. The entry's clock gate opens on the same cycles. A
  lockstep simulation of the 1.0 module against the new one on random inputs, with every output
  compared in every cycle, stands beside the locked bench.
* The binner's read-outs are the same combinational functions of ``pick_bin`` and ``info_bin``.
  The registers that leave the reset block have no reset value in 1.0 either and are loaded at
  every allocation, and after a core reset no bin is busy or open, so no output reads them before
  they are loaded. The free list, the ready list and the victim order depend only on values that
  are unchanged in every cycle outside a core reset.
* The spill engine's flush read-out, fill table and data select give the same values in every
  cycle. The count of slots in use follows the flags exactly and is delayed to the same edge as the
  population count. The directory is still compared in the match cycle, because the binner places a
  same-group pair and the entry after a refill with the directory count in that cycle.
* A counter's value is the saturated sum of its base and pending count, and a fold writes that sum
  into the base in the cycle's own fold, so a read and a clear see what the plain counter held. A
  read takes the adder at most every other cycle (the command stream's own rate), so the sweep
  reaches every counter within 60 cycles and the 6-bit pending count cannot overflow. The counters
  are off the data path. This change puts new control logic (the sweep) where a fault shows only
  after more than 63 events between reads, and its mutants are read at each run.

Power of the 1.0 workload
-------------------------

The sign-off power run of release 1.0 (the final database of the empty-folder build of commit
978e029, equal to the release build's) reports 76.6 mW at TT on the workload run. Of that, 34.5 mW
is the stated macro power that the run adds for the nine SRAMs, and 42.1 mW is the instances'
power from their Liberty models and the workload's activity. ``make power-split`` runs
scripts/power_split.py on the run's power folder, which splits the instances' power by kind and the
SRAMs' power by pin. ``make power-split-bad`` sees it fail on an activity file without the banks'
chip enables. Its output is in excerpts/power-split-1.0.txt.

=========================  =========  ========
Kind                       Instances  mW
=========================  =========  ========
SRAM macros                9          23.02
Clock buffers              4,105      7.55
Flip-flops                 14,880     5.10
Logic cells                63,355     2.18
Repair buffers             9,136      1.61
Clock dummy loads          1,214      0.74
Hold buffers               5,852      0.69
Clock delay buffers        96         0.64
Clock gates                1,121      0.56
All but the nine SRAMs                19.07
=========================  =========  ========

=====================================  ======
SRAM power by pin, nine macros         mW
=====================================  ======
Clock pins (ten)                       21.52
Data, address and control pins         0.04
Output nets                            0.30
Leakage                                1.16
=====================================  ======

Both macro models charge 1.345 pJ on each edge of each clock pin whatever the enables do, so every
clock pin costs 2.15 mW at 800 MHz and the ten pins make 21.5 of the 23.0 mW. The banks' chip
enables are high in 46.6% to 46.7% of the workload's cycles (writes and wave reads), and the miss
queue's read and write enables never rise, since the workload carries no miss. Fewer accesses alone
therefore save almost nothing.

Gating the SRAM clocks
----------------------

Each SRAM clock pin hangs on an ungated leaf in 1.0, so every pin sees every edge. A clock gate in
front of each pin, enabled by the access that the coming edge performs, leaves the function as it is
and cuts the pin's edges to the accessed cycles. With the workload's enables the ten pins would
draw 8.03 mW instead of 21.52 mW (``make power-split``, column "gated mW"), a saving of 13.5 mW, or
23% of the block's 76.6 mW. That is well over 5 mW, so the change is planned in full.

* Enable. A bank's gate is enabled by the bank scheduler's registered chip enable, the same register
  output that drives the macro's ``ce_in`` at that edge. The miss queue's register file gets two
  gates, ``rclk`` enabled by the read enable and ``wclk`` by the write enable, each the signal that
  drives the macro's own enable pin. The gate's enable therefore has the timing of the macro's own
  enable, less the gate's setup, which at SS is smaller than the macro's 55 ps.
* Behaviour. A macro that is not accessed sees no edge. A bank then keeps its last read data where
  it kept it before (``ce_in`` low), and the register file keeps its last word where its model
  drove unknowns before; no logic uses read data in a cycle after no read, which the bench, the
  four-state check and the gate-level runs confirm.
* Test. The gate's test enable is ``scan_en``, like every other gate, so in ``shift`` the macros are
  clocked as in 1.0.
* Clock tree. flow/cts.tcl holds the macro clock pins off the tree and joins each to a leaf buffer
  of its own. With the gates, the pins stay on their gates' outputs and the gates' clock pins are
  the sinks that are held off and joined. The gate adds its clock-to-output delay between the leaf
  and the macro pin. The builder counts a gate's delay as insertion delay for gates it places on the
  tree, but the macro leaves are joined after the tree is built, so their leaf must start earlier by
  the gate's delay. The clock report measures the SRAM pins against the registers, as in 1.0
  (+8.1 to +34.0 ps at SS on the tree database), and the same window is the target.
* Read path. A later SRAM clock takes its delay from the read path budget (section "SRAM read
  path"), which has 800 ps left, and adds it to the setup of the write path into the macro. Hold at
  the macro inputs loses the same delay, so the hold margin in the bank channels is checked after
  the tree and at global route, and the ECO stage's hold swaps are renewed on the new database.
* Checks. The gate's enable stuck high changes only the macro's clock while it is idle, which the
  mutant analysis sets aside; stuck low stops every access and is caught by every run.

Logic power
-----------

The logic's 19.07 mW must fall to 15.3 mW. Its largest part is the clock: 7.55 mW of clock buffers,
0.74 mW of dummy loads and 0.64 mW of delay buffers, 8.93 mW in all, against 5.10 mW in the
flip-flops and 4.48 mW in logic, repair and hold cells. The ungated core tree alone (the
``core_clk`` and ``core_clk_regs`` buffers and the delay buffers) draws about 5.7 mW. It drives
the 2,612 core flip-flops that no clock gate covers, the clock pins of the 1,121 gate copies into
which flow/cts.tcl splits the RTL's 196 gates, and the ten SRAM leaves. The binner's tag, count,
rotation, age and idle registers are among those 2,612, and the binner's flip-flops draw 1.87 mW,
the most of any unit.

==========================================================================  ===========
Change                                                                      Expected mW
==========================================================================  ===========
Combinational cells removed, in proportion to the logic and repair cells    -1.0
Binner tag, rotation and age clocked only at an allocation                  -1.0
Counter bases clocked once per sweep instead of at each event               -0.15
Tree built without dummy loads, if the clock report keeps its skew targets  -0.74
Total                                                                       -2.9
==========================================================================  ===========

The first row assumes that the power of the logic and repair cells (3.79 mW) falls with their
number, about 19,000 of 71,000. The second takes 672 flip-flops off the ungated tree, their own
0.65 mW of clock power and their share of the tree. The last is the tree builder's
``-dont_use_dummy_load``.

The plan comes to about 16.2 mW, 0.9 mW over the 15.3 mW target. The clock buffers are the one
part large enough to close the gap, and their share is measured again after the clock tree stage
of the new netlist, with the delay buffers and the gate copies of the new gates, before anything
further is planned. Together with the SRAM gates the block would draw about 60 mW instead of 76.6.
