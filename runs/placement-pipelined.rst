Placement after pipelining
==========================

``make place`` on commit dd4a3b0 (with the synthesized netlist made from it) after victim select, the
ready check and the bank inputs were pipelined, and with ``scan_en`` and ``test_mode`` held at 0 in
the functional constraints.

Synthesis gave 96,447 instances (16,076 flip-flops, 195 clock gates), none outside the approved list
and none SLVT. The outline follows the smaller area: a box of 254.016 x 181.440 um, a notch of
101.628 x 81.540 um and an L-shaped core of 36,866 um2 at 53.0%.

Results
-------

==========================================  ===================  ====================
Figure                                      First placement      This run
==========================================  ===================  ====================
Instances after placement                   110,628              97,973
SLVT share                                  3.8%                 0.2% (165)
Worst setup slack, core_clk, SS             -555 ps              +6.9 ps
Worst setup slack, fab_clk, SS              -557 ps (scan_en)    +368.6 ps
Total negative slack                        -1,588 ns            0
Longest scan chain (limit 400)              421                  413
==========================================  ===================  ====================

The worst core path now runs from ``binner.rotation[0]`` to ``bank_sched.queue_count[2]``, the
rotation that picks a hit's bank feeding the write queue's room count. The fabric clock's worst path
is the request FIFO's read pointer into the port register.

``make check-floorplan`` passed every item but the chain length, which stands open in
signoff/pending (``floorplan_chain_length``). The layout picture in doc/rdb_layout.png is from this
run.

Not run: global and detailed routing, clock tree, hold. Timing is at SS with 5% OCV (10% on the
macros), uncertainty and placement parasitics, with ideal clocks.
