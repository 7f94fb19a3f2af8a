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
