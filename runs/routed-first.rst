First pass through clock trees and global routing
=================================================

The RTL of commit 63f0171 (frozen) was synthesized, placed, given its clock trees and globally
routed with ``make final`` on eight threads. The figures are the flow's own, at SS for setup and FF
for hold, with OCV and uncertainty and estimated parasitics. Detailed routing, fill, the GDS and the
whole sign-off run were started from this database and had not finished when this record was
written.

Flip-flops by unit and domain (DR-11)
-------------------------------------

From ``make synth-units`` on commit 63f0171, a synthesis that keeps every module:

=================================  ==========  =======  ===========  ========
Unit                               Flip-flops  Plan     Cells        Plan
=================================  ==========  =======  ===========  ========
ingress (two)                      674         570      2,424        1,300
binner                             2,944       2,300    32,224       9,000
bank scheduler and write queues    2,723       2,500    25,143       7,000
wave former with miss staging      2,180       2,400    7,113        5,500
dispatch and raster ingress        1,060       1,000    6,085        3,600
spill engine                       1,879       1,600    14,726       5,000
fabric bridge                      2,854       2,700    7,766        6,500
command and counters               1,867       1,600    10,354       7,000
total                              16,185      14,670   105,894      44,900
=================================  ==========  =======  ===========  ========

By domain, ``core_clk`` has 14,552 flip-flops and ``fab_clk`` 1,633. The fabric domain fits its five
chains (longest 327). The core domain exceeds the 14,000 that 35 chains of 400 hold, and the
longest core chain has 416 flip-flops, which stands open in signoff/pending. The cells are more than
twice the plan's in the binner, the bank scheduler and the spill engine, whose match, queue and
directory compares synthesize to wide multiplexers.

Clock trees
-----------

The structure chosen in clock-tree-first.rst was used. The delay stages brought the ungated
registers' mean arrival from 401 to 487 ps on ``core_clk`` (gated 505 ps, four stages) and from 145
to 272 ps on ``fab_clk`` (gated 277 ps, six stages). scripts/clock_report.tcl on the database after
the tree (placement parasitics, M5 clock wires):

.. code-block:: text

   clock     corner sinks        pins      min     mean      max     skew
   core_clk  slow   registers   14530    436.4    470.6    576.3    139.8
   core_clk  slow   macros         10    518.3    553.8    603.4     85.1
   core_clk  slow   offset               +83.1  macros' mean less the registers'
   core_clk  fast   registers   14530    249.5    271.1    324.2     74.8
   fab_clk   slow   registers    1628    251.1    259.8    278.4     27.3

Setup before repair was -201.1 ps over 4,552 endpoints, worst at the clock gates' enables in the
bank scheduler, whose gates are clocked before the ungated registers that compute the enables. Repair
ended at -0.1 ps. Hold repair at FF inserted 9,261 buffers in ``func`` and 974 more in ``shift``,
most of them on the scan inputs of flip-flops whose neighbors in the chain hang on the other group
of the tree:

======================  ==============  ==============  ==============
After the clock trees   Setup SS        Hold FF func    Hold FF shift
======================  ==============  ==============  ==============
core_clk                -0.1 ps         +2.5 ps         +9.6 ps
fab_clk                 +406.0 ps       +2.2 ps         +7.7 ps
======================  ==============  ==============  ==============

The database then held 125,125 instances, 119,406 of them logic, none outside the approved list and
0.41% SLVT.

Global route and the congestion map (DR-12)
-------------------------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              810250        439542           54.25%             0 /  0 /  0
   M3             1133740        556099           49.05%             0 /  0 /  0
   M4              868240        316545           36.46%             0 /  0 /  0
   M5              895256        188284           21.03%             0 /  0 /  0
   M6              627787        136728           21.78%             0 /  0 /  0
   M7              635366         22666            3.57%             0 /  0 /  0
   Total          4970639       1659864           33.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1175115 um

On global-route parasitics setup read -124.0 ps over 2,966 endpoints, and repair brought it to
+0.9 ps. Hold repair inserted 657 buffers. At the end of the stage:

======================  ==============  ==============
After global routing    Setup SS        Hold FF func
======================  ==============  ==============
core_clk                +0.9 ps         -1.5 ps
fab_clk                 +367.9 ps       +5.0 ps
======================  ==============  ==============

The hold miss is at an input port register (``trv0_record[52]`` to ``ingress0.hit_record[52]``),
whose minimum input delay is 0 against a clock that arrives later than the port's mean.

doc/rdb_congestion.png is the map of ``make congestion-map`` on the placed database of this commit:
wire demand over free tracks per gcell, M2 to M7, the larger of the two directions. Its summary:

======================================  =====  =====  ========  ========
Region                                  Peak   Mean   Mean H    Mean V
======================================  =====  =====  ========  ========
pin channel, banks 0 and 1              90%    62%    12%       62%
pin channel, banks 2 and 3              83%    44%    13%       43%
pin channel, banks 4 and 5              85%    67%    14%       67%
pin channel, banks 6 and 7              83%    52%    15%       52%
write bus between the bank rows         94%    51%    49%       29%
notch inside corner (20 um around)      80%    35%    27%       26%
whole block                             100%   40%    34%       26%
======================================  =====  =====  ========  ========

Verdict. No gcell overflows, the pin channels peak at 83 to 90% and the inside corner at 80%, so the
bank arrangement stands. The plan's condition for changing it, an overflowing channel at the inside
corner, is not met. The fullest gcells (402 at 90% or more) lie in the south arm below the miss
queue, around x 150 to 170 um and y 17 to 27 um, outside every bank channel. They are the place to
watch at detailed routing.

Failed and changed
------------------

The first detailed-routing start stopped at once with DRT-0509: the router no longer takes its
layer range as arguments, and set_routing_layers alone gives it. The first global-route stage ran ``repair_antennas`` and ``check_antennas`` on the global routes.
The kit has no antenna diode cell (GRT-0246), and the check had not ended after 45 minutes on one
thread, so the stage was stopped and both were taken out of it. Antennas are checked after detailed
routing instead.
