Physical pass on the frozen RTL
===============================

The RTL of merge commit 5a4b657, which releases empty open halves as victims, was synthesized and
taken through the flow of commit dcfa84f with ``make THREADS=8 final``, each stage started from the
one before, on a machine shared with bench runs throughout and with a CI rehearsal from the global
route on. The figures are the flow's own, at SS for setup and FF for hold, with OCV and
uncertainty, on estimated parasitics until the route.

Stages
------

=========================  ==========  ===================  =================  =========  ==========
Stage                      Ended       Setup core / fab     Hold core / fab    Instances  SLVT
=========================  ==========  ===================  =================  =========  ==========
Synthesis                  15:27       not timed            not timed          86,432     0%
Floorplan                  15:29       n/a                  n/a                n/a        n/a
Global placement           15:38       n/a                  n/a                n/a        n/a
Placement and repair       15:42       +2.9 / +376.0 ps     n/a                87,301     0.03%
Clock trees, func          16:47       +0.5 / +371.8 ps     -0.7 / +5.0 ps     n/a        n/a
Clock trees, shift hold    16:50       n/a                  +10.0 / +13.1 ps   99,612     0.20%
Global route and repair    18:06       +19.2 / +343.0 ps    +3.8 / +1.0 ps     n/a        n/a
=========================  ==========  ===================  =================  =========  ==========

The synthesized netlist has the sha1 ec1497cc. Synthesis took 7 min, the clock-tree stage 64 min
(setup repair from -240.1 ps over 2,658 endpoints, mostly clock-gate enables in the bank
scheduler) and the global route 76 min, of which the setup repair from -72.6 ps over 1,970
endpoints took most. Global routing left no overflow on any layer (1,010,061 um of wire).

Against the pass on commit 2f8b704's netlist, the worst setup slack at global route is 6.0 ps lower
(+19.2 against +25.2 ps), still above the 5 ps margin that the ECO stage repairs to. Hold repair at
the clock tree inserted 5,651 buffers in ``func`` and 112 in ``shift`` (5,213 and 116 before), and
78 more at global route (125 before). The worst ``func`` hold after the clock trees, -0.7 ps at the
write data of bank 1's SRAM, is repaired at global route.

Detailed routing started from the global route at 18:06. Its first pass ended at 19:23 with 31,845
violations, distributed by layer and kind as in the pass before (run record Passes of the detailed
route, section "The frozen-RTL pass"), and the route was stopped at the start of the second pass,
since it could not end in the time available. Neither the ECO stage, fill, the GDS nor the sign-off
command has run on this pass.

Clock trees
-----------

scripts/clock_report.tcl on the database after the trees (placement parasitics, M5 clock wires):

.. code-block:: text

   core_clk  slow   registers   13252    416.8    452.2    491.4     74.6
   core_clk  slow   macros         10    467.1    481.1    503.1     36.0
   core_clk  slow   offset               +28.9  macros' mean less the registers'
   fab_clk   slow   registers    1628    208.1    215.7    227.4     19.4
   core_clk skew at slow 74.6 ps, target 100 ps
   fab_clk skew at slow 19.4 ps, target 60 ps
   FAIL  2 of 14880 register clock pins over 60 ps at typ, worst 90.5 ps at dispatch.launch_valid$_SDFF_PP0_/CLK

The core skew is 74.6 ps against 47.0 ps in the pass before, and two register clock pins are over
the 60 ps slew bound at TT, where none were. Both hang on leaf buffers of the tree that reach a
register far from the rest of their cluster:

.. code-block:: text

   90.53 dispatch.launch_valid$_SDFF_PP0_/CLK at (8.748, 81.810) net clknet_5_10_0_core_clk_regs fanout 14, driver BUFx12 at (65.664, 74.790)
   60.75 raster_in.port_desc[9]$_DFF_P_/CLK at (6.048, 11.070) net clknet_5_0_0_core_clk_regs fanout 19, driver BUFx12 at (43.578, 9.180)

Both nets are branch nets of the tree's fifth level, whose other loads are leaf buffers, and the
builder attached one register straight to each. A search of the database after the trees finds three
registers on branch nets (``dispatch.launch_valid``, ``raster_in.port_desc[9]`` and
``fab_bridge.fab_reset_seen``) and none in the pass before. The launch-valid register sits at the
west edge beside its port, 57 um from the branch buffer, and its clock arrives one buffer level
early, 414.8 ps at SS against the registers' mean of 452.2 ps. The flow's clock-net repair does not
split a branch net, so the fix belongs in the clock-tree stage.

Leaf buffers for stranded registers
-----------------------------------

flow/cts.tcl now gives each register on a net whose loads are mostly buffers a BUFx4 leaf of its
own, placed at the register, before the chains are stitched again. The stage was run up to its tree
(``TREE_ONLY=1``, the database before repair) from this pass's placed database, with and without the
change, and scripts/clock_report.tcl read both on placement parasitics:

=====================================  ==============  ==============
After the tree, before repair          Without         With
=====================================  ==============  ==============
Registers on branch nets               3               0
Core skew at SS / TT / FF              74.6 / 62.8 /   72.3 / 51.6 /
                                       55.7 ps         40.4 ps
SRAM clock-pin spread at SS            34.9 ps         22.0 ps
Worst register clock-pin slew at TT    86.9 ps         26.8 ps
Pins over 60 ps at TT                  1               0
=====================================  ==============  ==============

The step took exactly the three registers above. The whole clock-tree stage (``flow/cts.tcl`` and
``flow/cts_shift.tcl`` on eight threads) was then run with the change from the same placed database:

=====================================  ==============  ==============
After the clock trees and repair       Without         With
=====================================  ==============  ==============
Setup at SS, core / fab                +0.5 / +371.8   +0.5 / +371.8
Hold at FF in func, core / fab         -0.7 / +5.0     +0.9 / +5.0
Hold at FF in shift, core / fab        +10.0 / +13.1   +9.8 / +13.1
Hold buffers in func / shift           5,651 / 112     5,449 / 257
Core skew at SS / TT / FF              74.6 / 62.8 /   73.5 / 51.1 /
                                       55.8 ps         39.2 ps
Worst register clock-pin slew at TT    90.5 ps         25.1 ps
Pins over 60 ps at TT                  2               0
=====================================  ==============  ==============

The clock report passes on the database with the change. The core skew at SS is still set by
registers other than the three, 417.5 to 491.0 ps. The routed database of this pass was built before
the change, so global and detailed routing have to be run again from the new clock-tree database.

The pass with leaf buffers
--------------------------

The same RTL was then taken through the flow again from synthesis on a fresh build folder, with
``make THREADS=8 global-route`` at commit 9247d05 (whose flow/cts.tcl gives stranded registers
their leaf buffers) and ``make THREADS=8 final`` from commit 8d99a5b on, on an otherwise idle
machine except for a CI rehearsal during the global route. Synthesis gave the same netlist (sha1
ec1497cc), and placement and the clock trees repeated the figures above exactly.

=========================  ==========  ===================  =================  =========  ==========
Stage                      Ended       Setup core / fab     Hold core / fab    Instances  SLVT
=========================  ==========  ===================  =================  =========  ==========
Synthesis                  21:15       not timed            not timed          86,432     0%
Placement and repair       21:23       +2.9 / +376.0 ps     n/a                87,301     0.03%
Clock trees, func          21:58       +0.5 / +371.8 ps     +0.9 / +5.0 ps     n/a        n/a
Clock trees, shift hold    22:00       n/a                  +9.8 / +13.1 ps    99,558     0.20%
Global route and repair    22:39       +25.1 / +341.6 ps    -1.6 / +5.2 ps     n/a        n/a
=========================  ==========  ===================  =================  =========  ==========

Unloaded, the clock-tree stage took 37 min and the global route 39 min, against 64 and 76 min on
the shared machine of the first pass. Global routing left no overflow (1,010,822 um, M2 at 59.7% of
its resource). Its repair added 27 slew buffers, 13 setup buffers and 146 hold buffers, and left
the write data of bank 5's SRAM 1.6 ps short of hold at FF
(``bank_sched.bank[5].entry[0].data[56]`` to ``wd_in[56]``), which the ECO stage repairs on
extracted wires.

Detailed route
~~~~~~~~~~~~~~

Detailed routing started at 22:48 and reached no violation at its eighth pass at 01:55, after
3 h 4 min on twelve threads, with 824,295 um of wire (run record Passes of the detailed route,
section "The route to the end", which also locates the first passes' violations). The flow's own
timing of the routed database on extracted wires, at the start of the ECO stage:

.. code-block:: text

   before: worst setup slack core_clk at slow: 23.1 ps (spill.flush_select[0]$_SDFF_PP1_/QN to binner.count[79]$_DFFE_PN_/D)
   before: worst setup slack fab_clk at slow: 357.5 ps (fab_bridge.request_fifo.rd_binary[1]$_SDFF_PP0_/QN to fab_bridge.fab_req_data[3]$_DFF_P_/D)
   before: worst hold slack core_clk at fast: -7.7 ps (bank_sched.bank[5].entry[0].data[37]$_DFF_P_/QN to bank[5].ram.ram/wd_in[37])
   before: worst hold slack fab_clk at fast: 4.8 ps (fab_bridge.fill_fifo.word[2].value[215]$_DFF_P_/QN to fab_bridge.fill_fifo.word[3].value[214]$_DFF_P_/SI)

Setup on extracted wires is 2 ps below the global-route estimate (+23.1 against +25.1 ps), where
the 64-bin pass lost 40 ps, so the calibration of runs/rc-correlation.rst holds at this size.

ECO stage
~~~~~~~~~

The ECO stage ran five times on the routed database, each from its own SPEF (flow/eco_extract.tcl).
All five read the same figures before their edits (above).

=====  ===============  ==============================================  ===========================
Run    Flow             Edits                                           End
=====  ===============  ==============================================  ===========================
1      8d99a5b          2 slew nets (1 buffer), 141 hold buffers,       stopped at the session's
                        282 nets rerouted                               end, in the router's first
                                                                        pass
2      working tree     the same hold buffers, the test-enable net of   stopped in the router's
       of 07c9fb8       31 clock gates split by a buffer, a free site   second pass
                        beside each new cell; 284 nets rerouted
3      working tree     131 launch flops swapped from LVT to RVT, no    written; the SDC was read
       of 07c9fb8       cell added, no net rerouted                     before the SPEF
4      07c9fb8          the same 131 swaps, with the SDC read again     written, 6 min; read by the
                        after the SPEF                                  first whole sign-off run
5      1db5c77          the same 131 swaps, then 10 capture-side        written, 7 min; the stage's
                        swaps: 5 capturing flops to RVT, 5 clock leaf   output since
                        buffers to SLVT
=====  ===============  ==============================================  ===========================

The first run's repair found 2 slew violations (1 buffer), no setup violation and 142 hold
endpoints (141 hold buffers), and reported ``eco: 142 cells new or resized, 0 removed, 282 nets
rerouted``. Its detailed route found no violation in the first 20% of its first pass and 2,235 at
30%, and was at 40% of that pass when the session ended.

The second run added what the first run and the sign-off run before ECO (below) had shown: its
electrical repair passes over the scan enables of the split clock gates, because it has no wire
estimate of its own on a routed database, so a net with a pin over 300 ps on the extracted wires
is split by a buffer at the centroid of its farther half of loads (``eco: net net18950 split, 16 of
31 loads to a buffer at (3.3, 118.6) um``); new cells keep a free site on either side; and the
router writes its markers after its first pass. The router's lines:

.. code-block:: text

   Completing 30% with 2256 violations.
   [ERROR DRT-1231] Pin counters.counter\[6\].count\[23\]$_SDFF_PP0_/SE does not have access point
   eco: DRT-1231 on counters.counter\[6\].count\[23\]$_SDFF_PP0_/SE, net net18813 rerouted
   Completing 100% with 8196 violations.
   [INFO DRT-0199]   Number of violations = 8232.
   [INFO DRT-0267] cpu time = 07:22:54, elapsed time = 00:57:33, memory = 35558.77 (MB), peak = 38030.19 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 8232 violations.
       elapsed time = 00:06:00, memory = 37183.14 (MB).

The same unchanged flop's scan-enable pin lost its access point in both runs, with or without free
sites beside the new cells, and the second round of the route, with that net's wire destroyed,
started from the first round's markers. Of the 8,232 markers after the first pass (read from the
router's report of that pass), 6,561 are spacing between a clock net and a supply rail on M1 and
M2 (7,758 spacing markers on those two layers in all), 698 between a clock net and a cell, 419
between a clock net and a signal net, and 310 between two signal nets. The clock nets are the
tree's, which carry a double-spacing rule: read back from the database, their wires at the cells'
pins break that rule, on nets that no edit touched, as the example design's clock root did in the
record ECO route on the routed database. Each pass of the router worked through the whole die at
about 6 min for each 10%, the second pass as well, so at the full route's eight passes the ECO
route would have taken about 8 h. The run was stopped at 05:06.

The third and fourth runs leave the router out. The standard cells' three threshold flavours share
one layout but for their implant layers (the kit's LEF macros of a cell differ only in those two
layers), so a cell swapped to a slower flavour keeps its place and its wires. The stage now swaps,
before any buffer, the cells of each path under the 5 ps hold margin from SLVT to LVT or from LVT
to RVT, where the setup slack at the cell stays above 50 ps and a register's own inputs keep the
margin; buffers, slew splits and their route run only with ``ECO_INSERT=1``. Every path under the
margin had one cell of a faster flavour on it, its launch flop. The fourth run's lines:

.. code-block:: text

   before: worst setup slack core_clk at slow: 23.1 ps (spill.flush_select[0]$_SDFF_PP1_/QN to binner.count[79]$_DFFE_PN_/D)
   before: worst hold slack core_clk at fast: -7.7 ps (bank_sched.bank[5].entry[0].data[37]$_DFF_P_/QN to bank[5].ram.ram/wd_in[37])
   eco: 131 cells swapped to a slower flavour for hold, 0 refused for setup or for their own inputs
   swapped: worst setup slack core_clk at slow: 23.1 ps (spill.flush_select[0]$_SDFF_PP1_/QN to binner.count[79]$_DFFE_PN_/D)
   swapped: worst hold slack core_clk at fast: -3.5 ps (scan_in[12] to dispatch.launch_data[108]$_DFF_P_/SI)
   after: worst hold slack fab_clk at fast: 5.4 ps (fab_bridge.fill_fifo.word[1].value[189]$_DFF_P_/QN to fab_bridge.fill_fifo.word[1].value[239]$_DFF_P_/SI)
   eco: 0 cells new or resized, 131 swapped in flavour alone, 0 removed, 0 nets rerouted
   eco: no net was touched, so the router does not run

The swaps took bank 5's write data from -7.7 to -1.2 ps at FF (third run) and left setup where it
was. The worst hold path left, from ``scan_in[12]``, runs through two RVT buffers into the scan
input of an LVT flop that no swap touched; it has no slower flavour to take, and only a buffer,
with the router, would mend it. The third run had read the SDC before the SPEF, so that the port
budgets counted from a clock arrival without wires and this path read -1.1 ps; the flow reads the
SDC again after the SPEF since (the ECO and final stages). The slew of the test-enable net is not
mended without the split's buffer. The fourth run's database was filled, streamed and read by the first whole sign-off run of the
run record Sign-off of the 32-bin block, which left hold 3.6 ps short at FF at three endpoints.

The fifth run adds swaps at the capture side of the paths left, which the first whole run and a
trial after it pointed to: the capturing scan flip-flop to RVT, whose hold time at the scan input is
a few ps smaller, and the leaf buffer that clocks the endpoint to a faster flavour, so that it
clocks earlier. A swap stands only where no endpoint newly falls under the 5 ps margin, the sum of
the shortfalls under it falls, and setup stays. Its lines:

.. code-block:: text

   eco: dispatch.launch_data[108]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, 10 to 10 endpoints and 54.8 to 41.8 ps under the hold margin, setup 23.1 ps
   eco: clkbuf_macro_5_core_clk from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, 9 to 5 endpoints and 28.9 to 11.3 ps under the hold margin, setup 23.1 ps
   eco: 10 capture-side cells swapped for hold
   after: worst setup slack core_clk at slow: 23.1 ps (spill.flush_select[0]$_SDFF_PP1_/QN to binner.count[79]$_DFFE_PN_/D)
   after: worst hold slack core_clk at fast: 1.5 ps (scan_in[12] to dispatch.launch_data[108]$_DFF_P_/SI)
   after: worst hold slack fab_clk at fast: 5.4 ps (fab_bridge.fill_fifo.word[1].value[189]$_DFF_P_/QN to fab_bridge.fill_fifo.word[1].value[239]$_DFF_P_/SI)
   eco: 0 cells new or resized, 141 swapped in flavour alone, 0 removed, 0 nets rerouted

The five flops swapped are ``dispatch.launch_data[108]``, ``[64]`` and ``[83]``,
``raster_in.slot[0].value[8]`` and ``fab_bridge.fill_in_valid``; the leaf buffers clock bank 5's
SRAM, two leaves of the dispatch unit's split data clock, one of the raster slot's and one of the
fabric registers. The fifth run's database is the one that fill and the GDS are built from since,
and the second whole sign-off run read it. Its cell check: 0 instances outside the approved list,
491 SLVT (0.49%). The cell check on it: 0 instances
outside the approved list, 486 SLVT (0.49%).

Sign-off of the routed database before ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To judge the route meanwhile, the routed database was given fill and streamed with flow/final.tcl
in a separate working tree, as if it were the ECO stage's output (``make -o
build/rdb/5_3_eco.odb``), and the sign-off command ran the timing items alone on it
(``signoff run signoff/rdb.toml --only slack,clocks,electrical -j 5``). The layout picture
doc/rdb_layout.png is that database. The command's lines:

.. code-block:: text

   FAIL  slack        32 of 37 items passed, 320 s
           fail pending/setup/func/SS: nothing fails under the pending row rdb:slack:setup/func/SS: remove the row
           fail hold/func/TT: -0.001261 ns (at least 0), scan_in[12] to dispatch.launch_data[108]$_DFF_P_/SI; 1 of 31533 endpoints miss
           fail hold/func/FF: -0.00773 ns (at least 0), bank_sched.bank[5].entry[0].data[37]$_DFF_P_/QN to bank[5].ram.ram/wd_in[37]; 18 of 31533 endpoints miss, by 0.04448 ns in all
   OPEN  electrical   7 of 13 items passed, 320 s
           fail slew/func/SS: 3 pins over; worst dispatch.data_gate.gate_split_31/SE 0.3214 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst dispatch.data_gate.gate_split_31/SE 0.332 ns (at most 0.32)

The shift mode reads the same hold and slew figures. Setup is met at every corner in both modes
(worst +23.1 ps at SS, in ``func``), so the pending row of setup was taken out. Hold misses at FF
by 7.7 ps at most, at 18 endpoints on the write data of bank 5's SRAM, and at TT by 1.3 ps at one
scan input, which is what the ECO stage's 141 hold buffers are for. The slew misses are the scan
enables of split clock gates in the dispatch unit, 12 ps over at most, against 16,406 pins over
in the 64-bin database. The clocks item ended after 1,837 s:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 1837 s
           fail pending/slew/*: nothing fails under the pending row rdb:clocks:slew/*: remove the row
           fail pending/port_skew/func/*/core_clk: nothing fails under the pending row rdb:clocks:port_skew/func/*/core_clk: remove the row

Clock-pin slew and port-register skew are met at every corner, so both pending rows were taken
out. The leaf buffers of commit a3f270d and the split clock gates close the clock rows that the
64-bin database missed by 182.8 ps of slew and 14 ps of skew.
