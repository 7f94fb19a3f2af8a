Clock tree structure
====================

The first clock trees were built on the placed database of commit c4b8acc (98,876 instances) to
choose the tree's structure before the routed run. The SRAM clock pins were held off the tree and
hung on an ungated register leaf afterwards in every variant. Arrivals are mean rising-edge clock
arrivals at the slow corner with placement parasitics and the M5 clock wire setting.

The tree builder treats the 186 core clock gates as macro sinks and builds the ungated registers a
tree of their own. With its default insertion-delay handling it then put 45 delay buffers ahead of
the register tree, so that the ungated registers were clocked at 549 to 573 ps and the clock gates
at 287 to 355 ps. Every clock gate's enable path lost the difference, and setup before repair was
-183.7 ps over 2,648 endpoints, worst at a bank scheduler write-queue gate:

.. code-block:: text

   Clock core_clk
    549.21 source latency binner.refill_count[0]$_DFF_P_/CLK ^
   -286.92 target latency ingress1.head_gate.gate/CLK ^
    272.84 setup skew

With ``-no_insertion_delay`` the builder adds no delay buffers and hangs the clock gates at the
register leaves, so the registers behind a gate come a gate and a subtree after the ungated ones:

==============================  ==========  ==========  ==========  ==========
core_clk, slow corner           Registers   Min (ps)    Mean (ps)   Max (ps)
==============================  ==========  ==========  ==========  ==========
ungated registers               3,982       407         431         489
registers behind a clock gate   10,466      463         539         627
clock gate clock pins           186         378         429         483
==============================  ==========  ==========  ==========  ==========

The fabric clock showed the same split (150 ps ungated, 279 ps gated). Two corrections were tried.
Moving each clock gate up the tree to an earlier level overloaded the upper nets, and every arrival
grew (ungated mean 525 ps, maximum 727 ps), so it was dropped. Delay stages ahead of the ungated
registers, one ``BUFx2`` per leaf net and stage, added until the two groups' means lie within 20 ps,
brought the ungated registers to 491 to 577 ps (mean 516) against 463 to 627 ps behind the gates,
with four stages on ``core_clk`` and five on ``fab_clk``. That structure is the one in
flow/cts.tcl.

With it, setup repair after the tree started from -134.3 ps over 1,099 endpoints and ended at
+0.1 ps, and hold repair at the fast corner inserted 13,213 buffers, most of them on the scan
inputs of neighboring flip-flops, whose clocks may come from either group. It left -26.4 ps of hold
(RSZ-0064). The shift-mode pass inserted 670 more and left +9.6 ps. These figures are of the older
netlist and are replaced by the routed run's record.

Not done: no variant balanced the clock gates' own subtrees against each other, and the spread of
164 ps inside the gated group stands.
