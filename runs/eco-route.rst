ECO route on the routed database
================================

The ECO stage of the 64-bin pass (flow/eco.tcl on commit 63f0171's routed database) made its edits
and then stopped in the router's first pass with 1,849,370 violations at 30%. This record gives the
cause, found on a small design, and the stage that replaced it.

Reproduction on a small design
------------------------------

The flow's own example design for the ASAP7 platform (430 cells) was routed to its detailed-route
database, which the router had left with no violation. The old stage's steps were then run on it
with three buffers inserted:

.. code-block:: text

   Completing 50% with 1910 violations.
   Completing 100% with 5661 violations.
   Error: _009_ 2 pin not visited #guides = 9
   Error: checkConnectivity break, net req_msg[1]

About 13 violations a cell is the same scale as the block's. The old stage extracted the routed
database in the same session, ahead of the edits, to time them on extracted wires.
``extract_parasitics`` rewrites each net's stored wire in place: in a DEF written after it the
example's wiring is regrouped from 5,647 path statements into 805, and the router's patch shapes
fall from 566 to 59. The router then sees the held nets with their patches gone and with breaks, and
marks them everywhere.

With the SPEF written by a separate session that exits without writing the database, and read into
the ECO session with ``read_spef``, no stored wire changed (0 of 441 nets differ), and the same three
buffers routed with no violation:

==================================  =================  ==================
Trial on the example design         First pass         End
==================================  =================  ==================
extraction in the ECO session       5,661 violations   stopped, nets open
SPEF from a separate session        4 violations       0 at pass 3, 56 s
==================================  =================  ==================

The four violations of the first pass appear with no edit at all, as M1 spacing on the clock root
net, whose double-spacing rule the re-read database does not hold at two buffer pins; the router
clears them in its later passes, and six untouched nets near the clock root get new wires on the
way. Clearing the guides of held nets, which an earlier rewrite of the stage proposed, made matters
worse: the router mends a held net only along its guides, and such a trial still had 47 violations
at pass 32 when it was stopped.

The stage
---------

flow/eco_extract.tcl writes the SPEF of the routed database in a session of its own. flow/eco.tcl
reads it at every corner, holds every placed cell, starts an incremental global route, repairs
slew, setup and hold on the extracted wires, legalises the new and resized cells alone, destroys the
wires of every net on a new, resized or moved cell, ends the incremental global route and routes. A
pin left with no access point (DRT-1231) has its net's wire destroyed, and the route runs again; this
branch did not fire on the example design. The stage fails if the router ends with any violation.

On the block
------------

The stage ran on the 32-bin routed database five times (run record Physical pass on the frozen RTL,
section "ECO stage"). With the SPEF from a session of its own, the router's first pass ended with
8,232 markers, not the 64-bin pass's 1.8 million, but 6,561 of them were spacing between the tree's
clock nets, which carry a double-spacing rule, and the supply rails on M1 and M2, and every
pass of the router worked through the whole die in about an hour, so that a route of the block's
141 hold buffers could not end in a session. A scan-enable pin of an unchanged flop lost its access
point (DRT-1231) in both runs that routed. The stage was therefore split: by default it swaps
threshold flavours alone, which keep every cell's place and wires, and the router does not run;
with ``ECO_INSERT=1`` it also inserts buffers and routes their nets, with the double-spacing rule
taken off every net for that route. That path has not run in its present form on the block, and
whether its route ends clean there is not known. The example design's trial scripts were kept
outside the repository.
