Detailed route, pass by pass
============================

The globally routed database of commit 63f0171's netlist was routed in detail with the flow of
commit 3aeb1b8 (``make route``, twelve threads, signal layers M2 to M7, clocks on M4 to M7). The
router reached no violation at its eighth pass, after 2 h 10 min and with a peak of 41.2 GB. The
first pass left 43,716 violations, and this record says what they were and what the next route
should change.

Passes
------

From the router's log (``5_2_route.log``):

=====  ================  ==========  =======  ==========  =========  ==========
Pass   Kind              Violations  Minutes  Peak (GB)   Wire (um)  Vias
=====  ================  ==========  =======  ==========  =========  ==========
0      initial           43,716      26.5     37.3        967,412    1,393,189
1      optimization      6,791       35.8     41.2        964,239    1,368,743
2      optimization      4,855       25.1     41.2        963,782    1,368,469
3      optimization      178         13.9     41.2        963,960    1,369,360
4      optimization      31          6.1      41.2        963,962    1,369,324
5      guide tiles       10          3.8      41.2        963,961    1,369,332
6      guide tiles       10          3.0      41.2        963,961    1,369,332
7      stubborn tiles    0           9.4      41.2        963,968    1,369,363
=====  ================  ==========  =======  ==========  =========  ==========

Pin access took 2.8 min before the first pass and found an access point for every pin: 416,770
standard-cell pins with none left without access, and all 1,322 macro pins reached by planar access.

The first pass
--------------

The router's table after pass 0, by rule and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    431      0    336      0     46      0     13      0
   EOL                  0   2751      0    460      0    233      0     16      0      7      0      0
   Metal Spacing      140   1064      0   2308      0    655      0    232      0     36      0     14
   Recheck             19   6415      0   4323      0   1054      0    164      0     23      0      2
   Short                0   4103    127    996     24    533     54    158     11     61      1      4
   eolKeepOut           0  14193      0   1555      0   1047      0     60      0     45      0      0

Summed by layer and by rule:

=====================  ==========  =====
Layer                  Violations  Share
=====================  ==========  =====
M1                     159         0.4%
M2                     28,527      65.3%
V2                     127         0.3%
M3                     9,642       22.1%
V3                     455         1.0%
M4                     3,523       8.1%
V4 to V6, M5 to M7     1,283       2.9%
=====================  ==========  =====

=====================  ==========  =====
Rule                   Violations  Share
=====================  ==========  =====
end-of-line keep-out   16,900      38.7%
end of line            3,467       7.9%
recheck                12,000      27.5%
short                  6,072       13.9%
metal spacing          4,449       10.2%
cut spacing            826         1.9%
corner spacing         2           0.0%
=====================  ==========  =====

The recheck markers are the router's own, for shapes whose check it left to the next pass.

Of the first pass's violations 87% are on M2 and M3, and the largest single class is the end-of-line
keep-out on M2 (14,193). In ASAP7 the standard-cell pins are on M1 and every pin is reached by a via
to M2, so M2 carries both the pin-access stubs and, from the global route, the most wire per track
of any layer: its global-route usage was 54.25% against 49.05% on M3 and 36.46% or less on M4 to
M7. The end-of-line keep-out and end-of-line rules of M2 are then broken where the stubs of
neighboring pins end next to each other or next to a passing M2 wire, a pattern that the router's
pin access is prone to under these rules. The macro pins are not the cause (all planar, and
macro-edge violations would show on M4 and above, where there are few). The clock nets are
asked for on M4 to M7, but 35.4 mm of their 59.5 mm of routed wire is on M2 and M3 (from the routed
DEF, see rc-correlation.rst), so their leaf wires add to the crowding there. At 6.5% of the wire on
those layers they cannot be the main cause. The scan enable, unbuffered with 16,355 pins, is one
net and could not account for more than a small part.

Where on the die the violations were is not known. The log gives no coordinates, and the router's
report (``route_drc.rpt``) is written only after the last pass, when it was empty. The count grew
through pass 0 in four steps of 9,527, 8,910, 7,402 and 5,877 violations, and the closing check of
the pass added the 12,000 recheck markers. Steps of that evenness do not point to a single crowded
region, but the notch's inside corner, the bank channels and the crowded south arm below
the miss queue (the fullest gcells of the placement congestion map) cannot be told apart from
this log.

Proposed fix
------------

The likely cause is M2 demand at pin access, so the fix is to leave M2 more free tracks at global
route.
The next global route should raise the layer adjustment of M2 alone from 0.25 to 0.5, keeping 0.25
on M3 to M7, so that the global router moves wire from M2 to M3 and M4, where usage is 49% and
36%. At 0.5, M2's demand of 439,542 stays below its reduced resource (about 540,000), so the
change creates no overflow by itself. The detailed router should write its violations after every
pass (``detailed_route -drc_report_iter_step 1``) so that the locations of the first pass's
violations are recorded for the next record. Placement padding around the densest cells would be
the next step if M2 still dominates, since it spaces pins apart, but it costs area and was not
sized.

Not run
-------

Neither change has been run. No detailed route was repeated for this record, because a route of
this database takes about two hours and 41 GB with twelve threads. The first pass's violations were
therefore not located, and the counts above come from the log alone.

The 32-bin pass
---------------

The globally routed database of the 32-bin pass (netlist of commit 2f8b704, flow of commit 55111dd
run at commit 8936e74, M2's layer adjustment raised to 0.5 and ``-drc_report_iter_step 1`` set) was
routed with the same twelve threads. Its first pass ended with 33,964 violations after 69 min, on a
machine shared with CI and bench runs, against 43,716 after 26.5 min in the 64-bin route:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    418      0    365      0     48      0     14      0
   EOL                  0   1614      0    363      0    220      0     38      0      4      0      1
   Metal Spacing      142    842      0   2954      0    866      0    295      0     28      0      2
   Recheck             30   4765      0   2982      0    833      0    168      0     24      0      2
   Short                0   2267    113    909     37    601     69    220      7     92      4      3
   eolKeepOut           0  10179      0   1250      0   1018      0    159      0     15      0      3

==================================  ==============  ==============
First pass                          64-bin route    32-bin route
==================================  ==============  ==============
Violations                          43,716          33,964
On M2                               28,527 (65.3%)  19,667 (57.9%)
On M3                               9,642 (22.1%)   8,458 (24.9%)
End-of-line keep-out on M2          14,193          10,179
Wire after the pass                 967,412 um      837,850 um
Vias after the pass                 1,393,189       1,164,726
==================================  ==============  ==============

The M2 adjustment moved wire off M2 (154,134 um after the first pass against 208,871 um routed in
the 64-bin database), and M2's share of the violations fell by 7 points. The design is smaller too,
so the counts are not a measure of the change alone. No per-pass violation report appeared in the
reports folder after the first pass, so the violations were again not located.

The route was stopped at 50% of the second pass, with 26,022 violations counted there, because it
could not finish in the time available; the database was not written. The next route starts again from the globally routed database.

The frozen-RTL pass
-------------------

The globally routed database of the pass on the RTL of merge commit 5a4b657 (flow of commit
dcfa84f) was routed with the same settings. Its first pass ended with 31,845 violations after
77 min, on a machine shared with a CI rehearsal, bench runs and clock-tree runs, at a peak of
33.2 GB:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    403      0    342      0     47      0      8      0
   EOL                  0      0   1484      0    317      0    195      0     21      0      4      0      1
   Metal Spacing      109      0    769      0   2705      0    819      0    258      0     14      0      3
   Recheck             19      0   4804      0   2945      0    779      0    185      0     41      0      6
   Short                0      1   2131     81    864     39    563     46    211      9    100      5      2
   eolKeepOut           0      0   9276      0   1122      0    976      0    126      0     12      0      3

==================================  ===============  ==============
First pass                          2f8b704 netlist  Frozen RTL
==================================  ===============  ==============
Violations                          33,964           31,845
On M2                               19,667 (57.9%)   18,464 (58.0%)
On M3                               8,458 (24.9%)    7,953 (25.0%)
End-of-line keep-out on M2          10,179           9,276
Wire after the pass                 837,850 um       826,113 um
Vias after the pass                 1,164,726        1,158,917
==================================  ===============  ==============

The distribution by layer and kind is that of the pass before, so the netlist change moved nothing
in the router's picture. Again no per-pass violation report appeared in the reports folder, so the
violations were not located. The route was stopped at the start of the second pass, because it
could not end in the time available and the clock-tree change of commit a3f270d means the stages from
the clock tree on must be run again in any case. The database was not written.

Where the first pass's violations lie
-------------------------------------

The router writes its markers after a pass only from the second pass on
(``-drc_report_iter_step``), which is why no report followed the first pass in the routes above.
flow/detail_route.tcl now also sets the router's ``report`` debug switch, which writes
``route_drc.rpt-0.rpt`` after the first pass. The route of the frozen-RTL pass with leaf buffers for
stranded registers (clock tree of commit a3f270d, global route of commit 9247d05, detailed route of
commit 8d99a5b, on an otherwise idle machine) left 31,785 violations after a first pass of 33.7 min,
by layer and kind as before.

``make route-markers`` (scripts/route_markers.tcl) reads that report against the globally routed
database. It counts 30,348 markers, which is 1,437 fewer than the router's own total for the pass:

.. code-block:: text

   layer  M2                         17549   57.8%
   layer  M3                          7851   25.9%
   type   Lef58EolKeepOut            10000   33.0%
   type   Recheck                     8743   28.8%
   within 2 um of a macro: 143 (0.5%)
   net kind clock           1878
   net kind power           2404
   net kind signal         26066

   pins in a tile    tiles   markers per tile
       0 to 600        66       33.4
     600 to 900        47       66.1
     900 to 1200       23       97.6
    1200 to 1500      183      114.2
    1500 to 1800       11      171.4

The macros are not the cause (0.5% of the markers lie within 2 um of one), nor the scan enable
(none). The markers follow the pin density of the 10 um tiles, about five times as many per tile
at 1,500 pins as below 600. The five worst tiles lie together in the east arm, in the area x = 200 to 240 um,
y = 60 to 80 um, and hold 1,668 markers (5.5%) on 1.5% of the core:

.. code-block:: text

   tile (x, y um)       markers   pins   cell area
      210     70           540   1583    71.8%
      220     70           368   1489    72.3%
      200     70           297   1476    62.4%
      210     60           241   1391    68.3%
      230     70           222   1424    58.5%

The area's cells are mostly the spill directory's (541 of them named in ``spill``), with 486 scan
flip-flops (SDFHx1), 85 clock gates (ICGx4) and 284 of the die's 4,105 clock buffers, 263 of them
BUFx12. Each of the directory slots' split clock gates (``spill.slot[n].gate.gclk_split_m``) has a
subtree of two or three BUFx12 of its own, and 22 leaf buffers of the core tree sit among them.
Local cell area reaches 72% there, against 53% over the core.

After the second pass (53.5 min, 4,878 violations, ``make route-markers MARKER_PASS=1``) the same
five tiles hold 696 markers, 14.3% of those left, and the tile at x = 210 um, y = 70 um alone 291:

.. code-block:: text

   tile (x, y um)       markers   pins   cell area
      210     70           291   1583    71.8%
      220     70           150   1489    72.3%
      200     70           116   1476    62.4%
      230     70            76   1424    58.5%
      210     60            63   1391    68.3%

   pins in a tile    tiles   markers per tile
       0 to 600        66        4.8
    1200 to 1500      183       17.7
    1500 to 1800       11       51.1

Cause and proposed fix
~~~~~~~~~~~~~~~~~~~~~~

The first pass's work is set by pin density, and its worst cluster by the clock buffers that the
tree builder gives each small gated net of the spill directory, placed at BUFx12 among the slots'
registers. Two changes follow for the next pass, both judged at placement and clock tree before a
route: a smaller buffer list for gated nets of few sinks (BUFx4 and BUFx8), and a placement density
limit or padding where the pin count of a tile passes about 1,200. Neither has been run.

The route to the end
--------------------

The route of the pass with leaf buffers ran to its end on twelve threads. Pin access took 2.7 min:

=====  ================  ==========  =======  ==========  =========  ==========
Pass   Kind              Violations  Minutes  Peak (GB)   Wire (um)  Vias
=====  ================  ==========  =======  ==========  =========  ==========
0      initial           31,785      33.7     32.7        827,055    1,159,021
1      optimization      4,878       53.5     36.4        824,462    1,139,408
2      optimization      3,415       37.6     36.4        824,171    1,137,555
3      optimization      208         22.3     36.4        824,284    1,138,094
4      optimization      36          8.4      36.4        824,292    1,138,201
5      guide tiles       6           6.2      36.4        824,293    1,138,205
6      guide tiles       6           4.9      36.4        824,293    1,138,205
7      stubborn tiles    0           16.9     36.4        824,295    1,138,205
=====  ================  ==========  =======  ==========  =========  ==========

The router reached no violation at its eighth pass, after 3 h 4 min (against 2 h 10 min for the
64-bin route, whose passes 1 and 2 took 36 and 25 min). The second and third passes took most of
the time, as they did there, and the spill directory's tiles held the largest share of what they
left.
