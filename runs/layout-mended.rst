Layout of the mended 1.1 RTL
============================

The mended RTL (commit a2c17eb, run record Function defects of the 1.1 RTL) was taken from synthesis
toward sign-off in a clean clone of commit 2aacf52, whose RTL and stage scripts equal those of
commit 4ff57ea (the box at 1.4:1, and every BUFx12 below a clock gate made a BUFx4 after the tree is
built), with a build folder that was empty when it started. ``make THREADS=12 global-route`` built
the stages to global route, and ``make THREADS=12 route`` then started the detailed route from its
database. The same session ran three mutant draws (three threads) and directed-bench builds (one or
two threads) beside it, so the stage times are not the run-time figure.

Stages
------

The times are those of the stage logs in the clone's build folder.

=====================================  ==========  ==================================================
Stage                                  Time        Figures
=====================================  ==========  ==================================================
Libraries and synthesis                5 min       63,043 cells, 15,390.8 um2
Floorplan                              1 min       236.250 x 168.750 um, core 31,261.4 um2, 53.2%
Placement, scan stitching              9 min       64,872 logic instances, setup +4.5 / +407.1 ps
Clock trees, chains stitched again     45 min      3,876 buffers below gates made BUFx4, 5,831 hold
                                                   buffers, 80,316 logic instances
Global route and repair                81 min      no overflow, 36.44% of the resources, setup
                                                   -10.5 / +390.8 ps, hold +4.6 / +6.5 ps
=====================================  ==========  ==================================================

Setup is at SS and hold at FF in ``func``, core clock then fabric clock, as the stage scripts
report them.

Clock trees
-----------

The tree stage's setup repair began at -219.5 ps on 3,163 endpoints and ended at +0.3 ps. Hold repair
then inserted 5,831 buffers and left -4.6 ps at bank 1's SRAM write data, with setup at -26.6 ps
from the spill engine's receive pointer to a bank-queue gate's enable. The shift-mode stage left
hold at +3.7 ps (core) and +10.0 ps (fab). The scan enable and the test mode, timed in shift mode as
data inputs, have setup slack of +3,066.5 and +4,575.2 ps and hold slack of +18.0 and +71.9 ps.

``make clock-report`` on the tree database, at SS with placement parasitics:

=====================================  ====================  ====================
Figure                                 Frozen RTL, BUFx4     Mended RTL
=====================================  ====================  ====================
``core_clk`` skew                      69.7 ps               89.9 ps
``fab_clk`` skew                       23.2 ps               29.9 ps
Register clock-pin slew at TT          32.5 ps               41.5 ps
SRAM clock pins against the registers  +21.4 to +43.8 ps     +15.0 to +36.8 ps
=====================================  ====================  ====================

Every figure is within its target (100 ps, 60 ps, 60 ps). The frozen-RTL column is the trial of
run record Physical pass of release 1.1.

``make tile-density`` (scripts/tile_density.tcl, standard-cell area in 10 um tiles of the core)
reads no tile over 80% on the tree database before or after the stage's repair. The fullest tiles
after the stage are 77.3% at (31, 1) um, beside the banks' south edge, and 77.0% and 75.9% in the
north arm. In the east arm, where the frozen RTL's late route markers lay, the tiles read 59.6% to
69.8% (the frozen RTL's worst tile there read 94.0% with the old tree and 85.2% with BUFx4
subtrees, by a scratch script that summed whole cells by their corner, so the figures compare only
roughly).

Global route
------------

No layer overflowed (M2 58.6%, M3 50.4%, M4 43.8% of their resources), with 962,335 um of wire and
870,898 vias. The setup repair began at -143.2 ps on 3,065 endpoints and took 65 of the stage's
81 minutes. It ended with 148 endpoints under its 25 ps margin, the worst at -10.5 ps from the spill
engine's flush select to a binner rotation register, and hold repair then inserted 109 buffers. The
ECO stage swaps flavours on paths under 10 ps of slack after the route.

Detailed route
--------------

The route started at 23:07 on twelve threads from the global-route database. Its first pass took
58 min (peak 30.5 GB) and left 37,838 violations, against 36,481 after 48.8 min with the BUFx4
subtrees on the frozen RTL and 35,931 after 33.2 min with the old tree, on a machine that here also
ran the directed-bench builds on two threads:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    544      0    515      0     66      0     11      0
   EOL                  0   1696      0    411      0    290      0     39      0      9      0      2
   Metal Spacing      243    857      0   3633      0   1294      0    407      0     64      0     11
   Recheck             24   4522      0   3038      0   1052      0    270      0     47      0      5
   Short                0   2344    108   1166     32    861     84    333      8    111      2      5
   eolKeepOut           0  10641      0   1405      0   1421      0    219      0     42      0      6

``make route-markers MARKER_PASS=0`` read 34,104 of the pass's markers against the global-route
database: M2 51.3%, M3 26.9%, M4 12.7%, end-of-line keep-out 29.3%, recheck 26.3%, 1,642 on clock
nets and 398 within 2 um of a macro. The tile with the most markers is again in the east arm, at
(210, 70) um, with 1,014 markers among 1,581 pins at 72.4% cell area, and its neighbours at (190,
70) and (180, 70) hold 462 and 407. On the frozen RTL's old tree the worst tile held 1,208 markers
at 94.4%. Tiles of 1,200 to 1,500 pins hold 143.8 markers on average (114.2 on the frozen RTL).

The second pass had reached half the die with 29,091 violations after 46.5 minutes when the route
was stopped at 00:57, because it could not end in the time left and the machine was needed for the
test command's rehearsal. No routed database was written.

The route on fourteen threads
-----------------------------

The router was then pinned to fourteen threads of the machine's fifteen (commit 2d36aab), and the
route started again from the same global-route database with no other work on the machine. Its
passes, by the router's log:

=====  ==========  =======  ==========
Pass   Violations  Minutes  Peak (GB)
=====  ==========  =======  ==========
0      37,838      47.5     31.0
1      8,417       93.3     34.8
2      6,636       69       not read
=====  ==========  =======  ==========

The first pass left the same count as on twelve threads, in 47.5 minutes against 58. The second
pass took twice the first's time, where the 64-bin route's took 1.35 times it (run record Detailed
route, pass by pass), and left 8,417 violations against release 1.0's 5,010. The third pass had reached 90% of the die
with 6,636 left after 69 minutes when the machine was shut down, so no routed database was written
and the pass's own count was not read. Its three passes had then taken 3 h 30 min, against release 1.0's
2 h 50 min for the whole route.

Global route with more of M2 to M4 kept free
--------------------------------------------

M2 and M3 held 78% of the first pass's markers, while the global route used 25% to 30% of the
resources of M5 and M6 and 6% of M7. Commit 004a2c5 raises the global route's layer adjustments to
0.6 on M2, 0.45 on M3 and 0.35 on M4, keeping 0.25 on M5 to M7, so that the router's guides leave
more of the lower tracks free and take the longer wires up. This session rebuilt the mended RTL
from an empty build folder at that commit: synthesis, placement and the clock trees repeated the
figures above exactly (63,043 cells, 64,872 placed instances, setup +4.5 ps at placement, -26.6 ps
and 5,831 hold buffers after the tree).

=====================================  ====================  ====================
Global route                           Adjustments 0.25      0.6 / 0.45 / 0.35
=====================================  ====================  ====================
M2, M3, M4 usage of their resources    58.6%, 50.4%, 43.8%   62.7%, 59.7%, 55.2%
M5, M6, M7 usage                       not read              38.2%, 40.1%, 15.2%
Wire                                   962,335 um            1,002,690 um
Electrical repair                      not read              342 buffers on 171 nets
Setup before its repair                -143.2 ps, 3,065      -160.1 ps, 3,756
                                       endpoints             endpoints
Setup after it, core / fab             -10.5 / +390.8 ps     +21.5 / +383.4 ps
Endpoints left under its 25 ps margin  148                   2
Hold buffers, hold after them (core)   109, +4.6 ps          105, +4.4 ps
Stage time                             81 min                81 min
=====================================  ====================  ====================

The usage of M2 to M4 is of their reduced resources, so the higher shares say that the lower
layers carry about as much wire as before while the upper ones take the added 4.2%. Setup started
its repair 17 ps worse and ended it 32 ps better, with two endpoints under the margin in place of
148, in the same stage time. The worst path left is from a binner load register to a bin's open
flag. The detailed route started from this database at 09:49 (section "Route with the
adjustments").

Route with the adjustments
--------------------------

The router (fourteen threads, commit 2d36aab's settings) started from the global-route database of
commit 004a2c5 at 09:49 with no other work on the machine. Its first pass left 30,544 violations in
45.4 minutes (peak 31.0 GB), against 37,838 in 47.5 minutes from the database with 0.25 on every
layer and 31,488 on release 1.0:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    419      0    506      0    102      0     28      0
   EOL                  0   1171      0    166      0    239      0     38      0      9      0      0
   Metal Spacing      244    563      0   1916      0    871      0    427      0     59      0     11
   Recheck             16   4404      0   3213      0   1374      0    468      0     94      0     24
   Short                0   1415     54    453     34    566     95    473     14    185      4      9
   eolKeepOut           0   8871      0    630      0   1113      0    224      0     42      0      0

M3's spacing markers fell from 3,633 to 1,916 and M2's shorts from 2,344 to 1,415; M5's and M6's
rose a little, as they now carry more of the wire. ``make route-markers MARKER_PASS=0`` read 29,664
markers against the global-route database: M2 53.9%, M3 21.2%, M4 13.1%, end-of-line keep-out
33.7%, recheck 32.3%, 1,425 on clock nets and 394 within 2 um of a macro. The worst tile is still
the east arm's at (210, 70) um, with 588 markers among 1,583 pins at 72.5% cell area (1,014
before), and its neighbours at (190, 70) and (180, 70) hold 360 and 336 (462 and 407 before).
Tiles of 1,200 to 1,500 pins hold 126.5 markers on average (143.8 before).

=====  ==========================  ==========================  ==============
Pass   Adjustments 0.25            0.6 / 0.45 / 0.35           Release 1.0
=====  ==========================  ==========================  ==============
0      37,838 in 47.5 min          30,544 in 45.4 min          31,488
1      8,417 in 93.3 min           4,666 in 83.6 min           5,010
=====  ==========================  ==========================  ==============

The second pass left 4,666 violations, 45% fewer than with the old adjustments and fewer than
release 1.0's, after 2 h 9 min of passes (peak 33.8 GB). Of them 1,584 are M2 end-of-line keep-outs
and 696 M3 spacing markers. ``make route-markers MARKER_PASS=1`` puts 252 of them (5.4%) in the
east arm's tile at (210, 70) um and no more than 98 in any other. A scratch script that listed the
instances whose lower left corner lies in that tile on the global-route database found the spill
unit's directory there: 67 scan flip-flops, 33 ICGx4 clock gates, 86 BUFx4 and 10 BUFx8 buffers,
83 of the buffers on the spill unit's clock subtrees. The tile holds more clock buffers than
flip-flops, and the clock nets keep to M4 and above. The third pass started at 12:04. The route had to be stopped before
the end of the working session, so the passes after it, the routed database and the stages after
the route were not reached in this build; the section "Open" gives the time that a whole build
from an empty folder now needs.

A lower placement density
-------------------------

The tree and the hold buffers raise the fullest tiles by about 15 points over placement, so a
clone of the same commit was placed at a target density of 0.58 in place of 0.62, from the same
floorplan database, beside the build above:

=====================================  ====================  ====================
Figure                                 Density 0.62          Density 0.58
=====================================  ====================  ====================
Placed instances, setup (core)         64,872, +4.5 ps       65,412, +2.5 ps
Fullest 10 um tile after placement     62.4%                 60.0%
Clock tree stage with shift repair     56 min                46 min
Setup, hold after the tree (core)      -26.6 ps, -4.6 ps     -0.1 ps, +2.7 ps
Hold buffers                           5,831                 5,959
Fullest 10 um tile after the tree      77.3%                 82.6% at (71, 161) um
Core skew, register clock-pin slew     89.9 ps, 41.5 ps      80.8 ps, 37.9 ps
Global-route wire                      1,002,690 um          1,024,799 um
Setup before global-route repair       -160.1 ps, 3,756      -292.3 ps, 4,436
                                       endpoints             endpoints
=====================================  ====================  ====================

The lower density spread the cells and lengthened the wires, so setup on global-route parasitics
started 132 ps worse, and its fullest tile after the tree was fuller, on the north edge. The run was
stopped in the global route's setup repair and the density stays at 0.62.

Open
----

The detailed route is what keeps one build of the block over the time of one working session. The
build from an empty folder at commit 004a2c5 took 2 h 35 min to the global-route database
(synthesis and floorplan 7 min, placement 11, clock trees 56, global route 81), beside the density
trial and the test command's rehearsal until its global route, and the route's first two passes
2 h 9 min on a machine of its own. Release 1.0's ECO stage, fill, views and sign-off run took about
an hour after its route. The build was stopped in the route, so the ECO stage, the final database,
the views, power, the sign-off run and the release run did not run on the mended RTL. The figures
of the record check (``runs/signoff.csv``) and the committed views stay those of release 1.0.

Of the changes named for a shorter route, the raised layer adjustments were taken through the
route's second pass (above), the box at the specification's notch fractions to the clock tree
stage (below), and a lower placement density to global route (above). The list of changes as it
was named before this build, of which the strap pitch and the padding have not been tried:

* The box at the specification's notch fractions. With the notch kept at the traversal unit's
  98.118 x 78.840 um, a box of 1.4:1 whose notch is 40% x 45% of it is release 1.0's 245.322 x
  175.230 um, which holds the mended RTL at 48.4% utilization against the specification's starting
  53%. It would also close ``outline_notch``, at the cost of the smaller outline.
* The standard-cell grid's M5 and M6 straps stand 5.4 um apart. Each M2 rail is joined to every M5
  strap of its net by a via stack through M3 and M4, 16,868 stacks in all (one for every 1.9 um2 of
  core), which take M3 and M4 tracks where the pins are densest. The platform's own grid for these
  layers uses the same pitch. The drop of release 1.0 was 1.46%
  of the 3% limit, so a wider pitch has room, but it must be judged by the drop run.
* Padding the cells of the east arm's fullest tiles, where the late markers of the frozen RTL lay
  and where the worst tile of this build's first pass lies.

Each is judged by its global route and the router's first passes against the figures here.

The box was taken to placement in a scratch clone of commit 8ac253c, whose floorplan script was
changed to put the notch's inner corner at release 1.0's (147.204, 96.390) um, from the same
synthesis, on four threads:

=====================================  ====================  ====================
Figure                                 Flow's box            Release 1.0's box
=====================================  ====================  ====================
Box                                    236.250 x 168.750 um  245.322 x 175.230 um
Notch share of the box                 41.53% x 46.72%       40.00% x 44.99%
Core, utilization                      31,261.4 um2, 53.2%   34,348.4 um2, 48.4%
Logic instances after placement        64,872                64,483
Setup after placement, core / fab      +4.5 / +407.1 ps      +11.0 / +394.2 ps
Fullest 10 um tile after placement     62.4%                 60.6%
=====================================  ====================  ====================

The placer holds its target density of 0.62 in both, so the larger core spreads the cells but
lowers the fullest tile by less than two points. On the tree database (before the stage's repair)
the fullest tile reads 76.1% against 77.0% in the flow's box, and setup starts the repair at
-221.9 ps on 2,503 endpoints against -219.5 ps on 3,163. The stage was stopped in its setup repair
at the end of the session, so its repaired figures, its global route and its route were not
reached.
