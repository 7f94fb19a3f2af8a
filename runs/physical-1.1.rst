Physical pass of release 1.1
============================

The frozen RTL of release 1.1 (merge commit c21294e) was taken from synthesis to sign-off by one
``make THREADS=12 signoff SIGNOFF_FLAGS=--record`` in a clean clone, with a build folder that was
empty when it started. While the detailed route ran, the clone was moved to commit f2fe445, whose
only change to a stage input is the ECO stage's setup swaps (section "Setup swaps" below), so the
ECO stage and everything after it ran with that script. No other job of more than three threads
shared the machine, apart from the clock tree trial below on four threads during the global route.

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
Detailed route, passes 1 to 3          23:09       2 h 23 min with pass 4 running (1.0: 2 h 36 min, six passes)
ECO, final database, views, sign-off   not run     the build was left in the detailed route's fourth pass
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

The router's first pass left 35,931 violations (1.0: 31,488) in 35 minutes, with a peak of 31 GB in
its second pass. The second pass left 7,890 (1.0: 5,010) in 57
minutes and the third 5,922 (1.0: 3,353) in 48 minutes. The fourth pass had begun when this record
was written, and the route had not ended.

``scripts/route_markers.tcl`` read the first pass's 32,516 markers against the global-route
database. They lie on M2 (53%), M3 (26%) and M4 (12%), and are end-of-line keep-out (31%), recheck
(26%), metal spacing (18%) and shorts (14%). 1,874 are on clock nets and 392 within 2 um of a
macro. The densest tile of 10 um, at (170, 70) um in the east arm, holds 1,208 markers among 1,501
pins at 94.4% cell area, and its neighbours at (190, 70) and (160, 70) hold 913 and 453. The cells
there are the spill directory's slot registers (count, rotation and group of the 64 slots), their
33 split clock gates and the slot match, which the placer packs around the directory's compare. The
cluster that 1.0 had at the spill directory is thus still there on the recovered spill engine, and
its cause is not fixed in this pass.

Open
----

* The detailed route had not ended when this record was written. The ECO stage, the final database,
  the views, ``make release-views`` and the sign-off run with ``--record`` remain, in the same
  build. The committed views are release 1.0's until then, so the record run must follow
  ``make release-views`` for its rebuilt check to pass.
* Power on the workload needs the sign-off run's power item on the final database, and the logic
  share is judged against 15.3 mW only then.
* The run time of the whole command is not known. The stages to global route took 77 minutes
  (1.0: 92), the global route's setup repair 36 of them.
