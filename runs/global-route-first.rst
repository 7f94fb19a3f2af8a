First global route
==================

The placed database of commit dd4a3b0 (run record Placement after pipelining) was globally routed on
M2 to M7, clocks on M4 to M7, with a layer adjustment of 0.25 (``make route-report``). Its purpose
was the bank arrangement's verdict (design review DR-12).

The router needed extra iterations to clear its first overflow and then ended with none:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              789888        389295           49.28%             0 /  0 /  0
   M3             1102282        516088           46.82%             0 /  0 /  0
   M4              847053        253263           29.90%             0 /  0 /  0
   M5              873013        161691           18.52%             0 /  0 /  0
   M6              613287        111216           18.13%             0 /  0 /  0
   M7              618680         17506            2.83%             0 /  0 /  0
   Total          4844203       1449059           29.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1027999 um

Verdict. With two rows of facing bank pairs, each pair with its own pin channel, the block routes
globally with no overflow and with M4 to M7 at 30% or less, so the arrangement stands. M2 and M3
carry most of the wire (61%), as expected for the dense standard-cell area around the notch.

Not done. The congestion picture was not made: the run that tried it under a virtual display found
no heat-map data to draw (``GUI-0066``), so the per-layer report above stands in for it. No
detailed routing was run, so the notch edge has not been seen to hold against the detailed router.

The congestion picture was made later without a display, from the router's per-gcell usage
(routed-first.rst).
