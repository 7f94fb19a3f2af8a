Pin slew repaired with margin at global route
=============================================

The second sign-off run of the 32-bin block left one check open: seven pins over the 0.32 ns slew
limit, up to 0.332 ns at FF, on the test enable of 31 split clock gates in the dispatch unit (run
record Sign-off of the 32-bin block). The ECO stage could not add the buffer that the net needs
without the router reworking the whole die (run record ECO route on the routed database). The
cause lies at global route, so the fix was made there and the block routed again from its clock
tree.

Cause
-----

The global-route estimate put the far pin of the net, ``dispatch.data_gate.gate_split_31/SE``, at
253.4 ps, against 332 ps from extraction (run record ECO route on the routed database, section "Why
the net was not split before routing"). The electrical repair at global route worked to the limit
less a 20% margin, 256 ps, so it left the net as it was. The net runs 124 um on M3 in the route,
and the estimate reads such a run on a lower layer up to 24% fast.

Change
------

Commit 26b12cc repairs slew at global route with a 30% margin (flow/global_route.tcl,
``repair_design -slew_margin 30 -cap_margin 10``). Nothing else changed: the run started from the
clock-tree database of the leaf-buffer pass (run record Physical pass on the frozen RTL), and the
detailed route, the ECO stage (``ECO_INSERT=0``) and the final stage are those of the second
sign-off run, on twelve threads for global and detailed routing and eight for the ECO and final
stages.

Global route
------------

``make THREADS=12 global-route`` at commit 26b12cc, 41 minutes:

================================================  ====================  ====================
Figure                                            20% margin (before)   30% margin
================================================  ====================  ====================
Slew violations found by the electrical repair    22                    85
Buffers inserted, nets repaired                   27 in 22 nets         127 in 79 nets
Instances resized by the electrical repair        0                     7
Worst setup, core_clk / fab_clk, SS               +25.1 / +341.6 ps     +24.2 / +341.6 ps
Worst hold, core_clk, FF                          -1.6 ps               -1.1 ps
Hold buffers                                      146                   146
Overflow                                          0 on every layer      0 on every layer
Wire length                                       1,010,822 um          1,010,822 um
Cells in the detailed placement                   99,744                99,844
================================================  ====================  ====================

The wire length is the first global route, ahead of the repair. The estimate now gives
``dispatch.data_gate.gate_split_31/SE`` 236.3 ps, on a net of its own (``net24916``) from a new
repeater, against 253.4 ps before; at the 24% misreading found on the last route that would be about
310 ps extracted, under the limit with 10 ps to spare. The other net that the ECO stage split,
``_018418_`` into ``counters.read_value[7]/D`` (252.5 ps estimated before), now ends on a new
repeater, and the register's data pin reads 30.6 ps. The ten highest estimates are the test enables
of ``gate_split_23`` to ``gate_split_31`` (224.3 to 236.3 ps) and the clock root's input (227.6 ps);
every other input pin reads 223.5 ps or less. These figures come from the global-route database in
a session of its own (the flow's corners, its layer values and ``estimate_parasitics
-global_routing``, the test controls free).

The flow through global route was also run from a clean clone of commit e06ed2a (whose flow equals
commit 26b12cc's), niced beside the detailed route below. Its synthesized netlist and its
floorplan, global placement, clock-tree and scan-chain files were byte for byte those that this run
started from, except the placed database ``3_place.odb``, which differed in 12 bytes while the next
stage's database was the same. Its global-route log matched this run's line for line, timing and
cell counts included, but its ``5_1_grt.odb`` was 40 bytes shorter and differed from this run's;
the cause was not found, and its detailed route was not run.

Detailed route
--------------

``make THREADS=12 build/rdb/5_2_route.odb`` (the router pinned to twelve threads), 2 h 49 min:
31,488 violations after the first pass (31,785 in the route of the second sign-off run), then
5,010, 3,353, 105, 2 and 0, six passes in all against eight before. The peak memory was 36.0 GB.
The second and third passes shared the machine with the clean-clone run above, niced.

ECO stage
---------

The ECO stage (``ECO_INSERT=0``) read the routed database with its SPEF from a session of its own,
in 9 minutes. The flow's timing on extracted wires before its swaps: setup +19.8 ps on core_clk
(``spill.flush_select[0]`` to ``binner.count[79]``) and +345.0 ps on fab_clk at SS, hold -5.6 ps at
FF on core_clk (bank 5's SRAM write data) and +4.9 ps on fab_clk. It swapped 151 cells on the data
side and 9 on the capture side to slower flavours (4 capturing flip-flops from LVT to RVT and 5
clock buffers to SLVT), after which hold read +5.0 ps on core_clk and +5.9 ps on fab_clk at FF and
setup was unchanged. No cell was added, resized or moved and no net was touched, so the router did
not run. The cell check on its database passed: 99,844 logic instances, none outside the approved
list, 503 SLVT (0.50%).

Final stage, own checks and views
---------------------------------

``make THREADS=8 build/rdb/6_final.gds`` gave fill, the GDS and the final database in 4 minutes.
``make -k THREADS=4 own-checks`` passed, every check and every bad case: the clock report gives
core_clk skew 76.2 ps at SS (56.7 at TT, 46.6 at FF), fab_clk 18.2 ps, register clock-pin slew
27.7 ps at TT; the Liberty models agree with the block within 4.2, 2.9 and 2.3 ps at SS, TT and FF
on 106 figures; the scan flush passes through all 40 chains of the final netlist. ``make THREADS=4
views`` built every view; its cell reports are in excerpts/cells-slew-margin.txt (no instance
outside the approved list at any stage, SLVT 0.50%). ``make release-views`` copied the text views
into views/, and ``signoff run signoff/rdb.toml --only rebuilt`` found all 10 equal to the build.
scripts/trace_port.py counts 16,001 pins on ``scan_en`` through 440 buffers in the final netlist
(434 before).

Sign-off
--------

A first whole run with ``--record`` (``-j 11``) reported electrical failing only because the
pending row of pin slew no longer covered a miss (``nothing fails under the pending row
rdb:electrical:slew/*: remove the row``); every other check it had finished by then passed. It was
stopped, the row was removed, and the whole run started again: ``signoff run signoff/rdb.toml -j 14
--record``, 2,864 s, ``SIGNOFF PASS rdb: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Its output is in excerpts/signoff-slew-margin.txt and its figures in
runs/signoff.csv. The configuration had no [[rebuilt]] entry then; those were added after it and
checked alone, as above.

=============  ======  ==========================================================================
Check          Result  Figures
=============  ======  ==========================================================================
slack          pass    36 of 36; setup +19.8 ps at SS in func (``spill.flush_select[0]`` to
                       ``binner.count[79]``); hold +5.0 ps at FF, +7.1 at TT, +11.1 at SS
electrical     pass    13 of 13; worst pin slew 0.312 ns at FF, 0.305 at SS and TT, at
                       ``dispatch.data_gate.gate_split_31/SE`` (0.332 ns before)
clocks         pass    16 of 16; clock-pin slew 27.7 ps at TT; core_clk port-register skew 36.3,
                       26.3 and 22.2 ps at SS, TT and FF against 62.5; fab_clk 11.0 ps at SS
ir             pass    1.46% on VDD (10.2 mV), 1.48% on VSS (10.4 mV), estimate
power          pass    76.6 mW on the workload at TT, estimate
drc            pass    0 in the judged rules on 90 of 450 windows; 52,403 markers in 17 rules not
                       judged
exceptions     pass    18 exceptions, 22,150 of 64,968 timed endpoints excepted, as before
coverage       pass    99.74% lines, 98.94% branches
mutants        pass    30 of 30, 20 of 20 in control (one set aside)
=============  ======  ==========================================================================

Every other check passed as listed in the excerpt. The release run followed on a clean clone's
build of the same flow, whose routed and final databases equal this run's (run record Release
1.0).
