Physical pass of release 1.1
============================

The frozen RTL of release 1.1 (merge commit c21294e) was taken from synthesis toward sign-off by
one ``make THREADS=12 signoff SIGNOFF_FLAGS=--record`` in a clean clone, with a build folder that
was empty when it started. While the detailed route ran, the clone was moved to commit f2fe445,
whose only change to a stage input is the ECO stage's setup swaps (section "Setup swaps" below). The
route did not end in that session, and a second route from the same global-route database was
stopped after 4 h 27 min (section "Detailed route"), so the command did not reach the ECO stage. No
other job of more than three threads shared the machine, apart from the clock tree trials below.

Stages
------

The times are those of the stage logs in the clone's build folder.

=====================================  ==========  =========================================
Stage                                  Ended       Time (1.0, empty-folder build)
=====================================  ==========  =========================================
Libraries and synthesis                19:33       4 min (4 min)
Floorplan, placement, scan stitching   19:39       6 min (10 min)
Clock trees, chains stitched again     20:03       24 min (39 min)
Global route and repair                20:46       43 min (39 min)
Detailed route, first attempt          23:25       ended with its session in the fourth pass
Detailed route, second attempt         04:12       stopped after 4 h 27 min with 29 violations (1.0: 2 h 36 min)
ECO, final database, views, sign-off   not run     no routed database
=====================================  ==========  =========================================

The global route itself took 2 minutes. Its setup repair with a 25 ps margin took 36 minutes for
2,545 endpoints, from -127.0 ps to the margin, at the gates' enables and the binner's and the spill
engine's selects, as in 1.0, and the hold repair 236 buffers.

Placement
---------

=====================================  ====================  ====================
Figure                                 1.0                   1.1
=====================================  ====================  ====================
Outline box                            245.322 x 175.230 um  236.250 x 168.750 um
Box area                               42,987.8 um2          39,867.2 um2
Core, utilization at floorplan         34,348.4 um2, 53.0%   31,261.4 um2, 52.9%
Placed instances                       87,301                64,466
Setup at SS, core / fab                +2.9 / +376.0 ps      +4.4 / +405.6 ps
=====================================  ====================  ====================

The notch is 98.118 x 78.840 um with its inner corner at (138.132, 89.910). The worst placed core
path runs from the binner's new-hit valid register to a spill slot's flag.

Clock trees
-----------

``make clock-report`` on the tree database (4_0_tree.odb), at SS with placement parasitics:

=====================================  ====================  ====================
Figure                                 1.0                   1.1
=====================================  ====================  ====================
``core_clk`` skew                      46.9 ps               73.7 ps
``fab_clk`` skew                       21.9 ps               20.0 ps
Register clock-pin slew at TT          19.8 ps               22.6 ps
SRAM clock pins against the registers  +8.1 to +34.0 ps      +29.0 to +51.5 ps
Setup after repair, core / fab         +0.5 / +371.8 ps      +0.4 / +394.8 ps
Hold at FF after repair, func / shift  +0.9 / +9.8 ps        -2.8 / +10.3 ps
Hold buffers, func / shift             not read              6,291 / 48
Logic instances after the stage        99,612                77,729
=====================================  ====================  ====================

The register skew was read sink by sink, with the clock gate above each register (a scratch script
on the tree database). The 1,805 ungated registers arrive between 436.5 and 482.6 ps, and the 11,589
behind a gate between 409.0 and 475.8 ps. The spread lies inside the gated subtrees: the earliest
are bank 3's write-queue entry 0 and the miss queue's records (409 ps), the latest bank 6's and
bank 2's write-queue entries (476 ps), nine to eleven levels from the port. Gated branches are
balanced only coarsely by the tree builder, and the merged RTL has 123 more gates than 1.0. The
skew stays within its 100 ps target, and no change was made for it.

The SRAM clock pins now hang behind their own gates and arrive 29.0 to 51.5 ps after the registers'
mean at SS, against 8.1 to 34.0 ps through 1.0's leaf buffers. A later SRAM clock costs hold at the
macros' inputs, where the stage left its one miss (-2.8 ps at bank 5's write data), and setup on the
SRAMs' read paths, which met.

Dummy loads
~~~~~~~~~~~

The tree builder inserted 1,231 dummy loads to balance branches. The clock tree stage was run again
on the same placed database with ``-dont_use_dummy_load`` (four threads, a scratch clone), and both
trees were read with ``make clock-report`` and OpenSTA's ``report_power`` at TT with its default
activity:

=====================================  ====================  ====================
Figure                                 With dummy loads      Without
=====================================  ====================  ====================
``core_clk`` skew at SS                73.7 ps               78.0 ps
Clock network power, default activity  15.1 mW               13.8 mW
Hold buffers                           6,291                 6,422
Setup after repair, core               +0.4 ps               -0.4 ps
Hold at FF after repair, core          -2.8 ps               -4.8 ps
=====================================  ====================  ====================

The default activity toggles every clock net every cycle, gated ones included, so the saving on
the workload will be smaller. The flow of this pass keeps the dummy loads.

Global route
------------

No layer overflowed (M2 60.2%, M3 50.8%, M4 45.4% of the resources). After the repair and the
incremental route, the worst core setup on global-route parasitics was -16.6 ps (TNS -0.087 ns),
from the spill engine's send pointer through the spill data select into word 3 of the fabric
bridge's request FIFO, a path of 20 stages of which 11 are OR gates of the select's reduction. Hold
at FF was +0.2 ps, and the fab_clk setup +385.1 ps.

Setup swaps
~~~~~~~~~~~

The ECO stage of 1.0 mended hold alone. It now first swaps cells on each path under 10 ps of setup
slack to a faster flavour, RVT to LVT or LVT to SLVT, the slowest stage first, keeping a swap only
where the path gains and the hold slack at the cell's output stays at 5 ps or more. A swap keeps the
cell's place and wires. Tried on the global-route database with its parasitics (scratch script,
two threads), 10 swaps took core setup from -16.6 to +22.9 ps, with hold unchanged at +0.2 ps, in
17 seconds.

Detailed route
--------------

The route of the first attempt ended in its fourth pass with the session that ran it, and no
routed database was written. ``make THREADS=12 views`` then started the route again in the same
clone, from the same global-route database, after the clone had moved to commit b137853, whose
changes from f2fe445 are documents and run records alone. The second route repeated the first pass
for pass (35,931, 7,890 and 5,922), so the route repeats at twelve threads. It ran alone on the
machine apart from short scratch reads and the clock tree trials below, and was stopped in its
ninth pass after 4 h 27 min with 29 violations left (``make route-markers`` and the pass log, kept
in the scratch folder of this pass). Passes by the router's count, on twelve threads:

=====  ==============  ==========  =======  ==========  =========  ==========  ================
Pass   Kind            Violations  Minutes  Peak (GB)   Wire (um)  Vias        1.0 (violations)
=====  ==============  ==========  =======  ==========  =========  ==========  ================
0      initial         35,931      33.2     29.7        807,523    1,034,504   31,488
1      optimization    7,890       59.6     32.5        805,740    1,020,511   5,010
2      optimization    5,922       49.0     32.5        805,390    1,016,865   3,353
3      optimization    645         40.3     32.5        805,632    1,018,482   105
4      optimization    217         21.6     32.5        805,691    1,018,767   2
5      optimization    78          16.6     32.5        805,697    1,018,835   0
6      guide tiles     47          24.8     32.5        805,707    1,018,907
7      guide tiles     29          18.7     32.5        805,707    1,018,893
8      guide tiles     29 at 40%   stopped
=====  ==============  ==========  =======  ==========  =========  ==========  ================

The first three passes took 2 h 22 min, as 1.0's did, and the wire is 2% shorter than 1.0's
(824,295 um) although the block has 22% fewer logic instances, since the outline shrank with the
cells. The passes after the third are what the route lost: 1.0 ended after its sixth pass, while
this route left 645, 217, 78, 47 and 29 and took 20 to 40 minutes for each.

Where the late markers lie
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/route_markers.tcl`` read the first pass's 32,516 markers against the global-route
database. They lie on M2 (53%), M3 (26%) and M4 (12%), and are end-of-line keep-out (31%), recheck
(26%), metal spacing (18%) and shorts (14%). 1,874 are on clock nets and 392 within 2 um of a
macro. The densest tile of 10 um, at (170, 70) um in the east arm, holds 1,208 markers among 1,501
pins at 94.4% cell area, and its neighbours at (190, 70) and (160, 70) hold 913 and 453.

The same script on the markers after the fourth and the seventh pass (``route_drc.rpt-3.rpt`` and
``-6.rpt``):

===================  ==========================  ==========================
Tile (x, y um)       After pass 3 (645 in all)   After pass 6 (47 in all)
===================  ==========================  ==========================
170, 70 (94.4%)      261                         37
190, 70 (80.2%)      88                          6
160, 70 (65.1%)      82                          1
190, 60 (70.6%)      39                          0
200, 70 (73.0%)      36                          0
all other tiles      139                         3
===================  ==========================  ==========================

So the spill directory's tiles hold 78% of the markers after the fourth pass and 94% after the
seventh, the one tile at (170, 70) alone 40% and 79%. Tiles of 1,200 to 1,500 pins elsewhere hold
2.2 markers each after the fourth pass. The late passes, and thus most of the route's excess time
over 1.0, are spent in that tile.

Cause
~~~~~

A scratch script summed the cell area in the tile at (170, 70) on the databases of each stage:

=============================  ===========  =================================================
Database                       Cell area    Largest additions
=============================  ===========  =================================================
placed (3_place.odb)           50.7%        28.3 um2 of scan flip-flops of the slot registers
clock trees (4_cts.odb)        94.0%        33.6 um2 of clock buffers, 15.0 um2 of clock gates
global route (5_1_grt.odb)     94.0%        unchanged
=============================  ===========  =================================================

The placer left the tile at half its area. The clock tree stage added 43 um2 to it: the split
copies of the slot gates, placed at their registers' centroid, and below each of them a subtree of
its own whose root and branches are all BUFx12, since the builder gives every gated net the root
buffer and its branch buffer. The tile holds 160 clock buffers and dummy loads, 115 of them BUFx12,
many of them with a fanout of three or fewer. Across the block, the subtrees below the spill slots' gates
hold 609 BUFx12 and 177 dummy loads, and the subtrees below all clock gates 3,762 BUFx12 (the count of the stage's new
swap, below; 3,102 of them carry a gate's net name). Hold
buffers are not the cause (0.4 um2 in the tile).

Trials on the tree
~~~~~~~~~~~~~~~~~~

Each trial ran the clock tree stage's script up to its tree database on the same placed database
(scratch copies of flow/cts.tcl, two or three threads), and was read with the cell-area script and,
where named, ``scripts/clock_report.tcl``. Cell areas are before the stage's legalization, where the
tile reads 100.6% on the flow's tree.

==============================================  ============  ============  ==========
Trial                                           Tile 170, 70  Tile 190, 70  Core skew
==============================================  ============  ============  ==========
flow's tree (4_0_tree.odb)                      100.6%        80.6%         73.7 ps
``-tree_buf BUFx4``                             99.9%         80.6%         not read
BUFx12 left out of ``-buf_list``                100.5%        80.6%         not read
that, and ``-root_buf BUFx4``                   85.0%         70.2%         96.2 ps
BUFx12 named after a gate's net made BUFx4      85.0%         70.7%         74.0 ps
==============================================  ============  ============  ==========

The first two options leave the subtrees' buffers as they are, which shows that they are the root
buffer of each gated net. A BUFx4 root serves the gated subtrees but also the root of each clock,
which widens the core skew to 96.2 ps. Swapping only the buffers below the clock gates to BUFx4 in
their places, after the tree is built, frees the same area and keeps the core skew (74.0 ps, fab
24.4 ps against 20.0, worst register clock-pin slew at TT 34.0 ps against 22.6, all within their
targets). Two further trials padded the cells of the tiles over 70% by one and by three sites on
each side and legalized again after the flow's tree: the tile fell from 92.9% to 88.2% and to 83.2%
(corner-based sum, as in the trial of the swap), so padding after the tree moves little.

flow/cts.tcl now makes every BUFx12 below a clock gate a BUFx4 right after the tree is built, before
the macro pins are joined and the tree is repaired. The whole clock tree stage with that script
(and the shift-mode stage after it) ran on the same placed database in a scratch folder, on eight
threads beside the stopped route's last minutes, so its figures are a trial and not yet those of
the flow at twelve threads. It swapped 3,762 buffers. Read as above, with ``make clock-report``'s
script on its tree and OpenSTA's ``report_power`` at TT with its default activity:

=====================================  ====================  ====================
Figure                                 Flow's tree           BUFx4 below the gates
=====================================  ====================  ====================
Tile 170, 70, after the stage          94.0%                 85.5%
Tile 190, 70, after the stage          80.9%                 71.3%
``core_clk`` / ``fab_clk`` skew at SS  73.7 / 20.0 ps        69.7 / 23.2 ps
Register clock-pin slew at TT          22.6 ps               32.5 ps
SRAM clock pins against the registers  +29.0 to +51.5 ps     +21.4 to +43.8 ps
Setup after repair, core / fab         +0.4 / +394.8 ps      +0.5 / +392.6 ps
Hold at FF after repair, core          -2.8 ps               -1.8 ps
Hold buffers, func                     6,291                 6,184
Clock network power, default activity  15.1 mW               11.4 mW
=====================================  ====================  ====================

Every figure is within its target, the tile is 8.5 points lower and the clock network at OpenSTA's
default activity 3.7 mW lower. Whether the route's late passes shrink is judged only by a route.
The trial's global route (flow/global_route.tcl, twelve threads, in the same scratch folder) found no
overflow, with 36.68% of the resources used (flow's database: 36.81%) and 966,399 um of wire
(971,419 um). Its setup repair began at -140.9 ps on 2,431 endpoints (flow's: -127.0 ps on 2,545)
and had not ended after 30 minutes when it was stopped, so its slack after repair was not read.

Run with the changed clock tree stage
-------------------------------------

The flow of commit 3fa4f6f (the RTL of c21294e, with every BUFx12 below a clock gate made a BUFx4
after the tree is built) ran ``make THREADS=12 final`` in a clean clone from an empty build folder.
The directed-test and RTL work of the same session shared the machine (Verilator builds and
mutant runs on up to six cores), so the stage times below are longer than on a free machine and
are not the run-time figure.

=====================================  ==========  ======================================
Stage                                  Time        Figures
=====================================  ==========  ======================================
Libraries and synthesis                4 min       63,159 cells
Floorplan, placement, scan stitching   10 min      64,466 instances, setup +4.4 / +405.6 ps
Clock trees, chains stitched again     38 min      3,762 buffers below gates made BUFx4
Global route and repair                56 min      no overflow, 36.68% of the resources
Detailed route, pass 1                 48.8 min    36,481 violations (old stage: 35,931)
Detailed route, pass 2                 72.4 min    8,329 violations (old stage: 7,890)
=====================================  ==========  ======================================

The tree database read 85.2% cell area in the spill directory's worst tile at (170, 70) um
(94.0% with the old stage, 85.5% in the trial). After repair the clock tree stage gave setup
+0.5 ps (core) and +392.6 ps (fab), hold at FF -1.8 ps (core, bank 1's SRAM write data) and
+5.0 ps (fab), with 6,184 hold buffers, and shift hold +10.1 ps (core) and +15.4 ps (fab). The
global route's setup repair ran from -140.9 ps on 2,431 endpoints to its 25 ps margin (worst
+23.8 ps at a binner tag gate's enable), and hold repair left +4.9 ps (core) and +5.1 ps (fab).

The route was stopped in its third pass, because the session had to end and the RTL had changed
(run record Function defects of the 1.1 RTL). Its first two passes did not show fewer violations
than the old tree's; whether its late passes are shorter was not reached.

Outline ratio
-------------

With the arms scaled in 1.0's proportion and the width rounded up for area, the box's ratio drifted
with the cell area: the mended RTL's synthesis (63,043 cells) gave 237.114 x 168.750 um, 1.4051:1,
which the floorplan check, holding the ratio within one row of width, fails. flow/floorplan.tcl now
solves for the box height at 53% with the width at 1.4 times the height, rounds the height to the
2.160 um step of the traversal pins and the width to the 0.432 um step nearest 1.4 times it. On the
same netlist ``make floorplan`` then gives 236.250 x 168.750 um (1.4000:1) at 53.2% utilization,
with the notch at 41.53% x 46.72% of the box (listed as ``outline_notch``).

Open
----

* No routed database of this pass exists. The run with the changed clock tree stage reached the
  router's third pass, and the RTL then changed with the function mends, so the next layout starts
  from their synthesis. The ECO stage, the final database, the views, ``make release-views`` and the
  sign-off run with ``--record`` follow on that build. The committed views stay release 1.0's until
  then.
* Power on the workload needs the sign-off run's power item on a final database, so the logic share
  is not yet judged against 15.3 mW. The smaller gated-subtree buffers also cut clock power, which
  is not yet measured.
* Run time: the stages to global route took 77 minutes on a free machine (1.0: 92), the global
  route's setup repair 36 of them, and the old tree's detailed route more than 4 h 27 min. Whether
  the changed tree shortens the route's late passes is not yet known, so the four-hour target is
  not met.
