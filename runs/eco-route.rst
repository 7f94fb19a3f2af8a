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
taken off every net for that route. The example design's trial scripts were kept outside the
repository.

The slew split alone
--------------------

The last sign-off miss is pin slew on one net (run record Sign-off of the 32-bin block). Commit
b5350d8 added ``ECO_INSERT=slew``: the flavour swaps as before, and ``split_slow_nets 300`` alone,
with no electrical, setup or hold repair, so that the router sees as few new wires as possible. It
ran once on the routed database of commit 8d99a5b, on eight threads, with the double-spacing rule
taken off the 2,226 nets that held it (every one a clock net).

The edits, in the flow's timing on the extracted wires and an estimate for the new ones:

- ``net18950``, the test enable of the west column's 31 split clock gates: 16 of its 31 loads to a
  BUFx12 at (3.3, 118.6) um.
- ``_018418_``, the data input of ``counters.read_value[7]``, between 300 and 320 ps: a BUFx12
  halfway along it, at (170.9, 5.8) um. This split cost that path 10.6 ps of setup: the worst setup
  slack fell from +23.1 to +12.5 ps (``command.counter_queue[2]`` to ``counters.read_value[7]``),
  since the margin of 20 ps under the limit also takes nets that sign-off passes.
- The same 141 flavour swaps as the stage of commit 1db5c77, and hold at FF +1.5 ps (core) and
  +5.4 ps (fab).
- No pin over 0.32 ns with the test controls free (the report of violators after the edits was
  empty).

The route:

.. code-block:: text

   [ERROR DRT-1231] Pin counters.counter\[6\].count\[23\]$_SDFF_PP0_/SE does not have access point
   eco: DRT-1231 on counters.counter\[6\].count\[23\]$_SDFF_PP0_/SE, net net18813 rerouted
   [INFO DRT-0184] Done with 484892 vertical wires in 9 frboxes and 354748 horizontal wires in 7 frboxes.
   [INFO DRT-0199]   Number of violations = 2708.
   [INFO DRT-0199]   Number of violations = 697.
   [INFO DRT-0199]   Number of violations = 578.
   [INFO DRT-0199]   Number of violations = 549.
   ...
   eco: detailed route 2393 s, 549 violations

The first attempt stopped at 40% of the first pass on the same scan-enable pin as both earlier runs
of the stage, on a flop that no edit touched; its net's wire was destroyed and the route ran again.
Track assignment then worked through every guide of the design, not the four touched nets, and the
first pass took 23 minutes (peak 37.6 GB). The count fell to 549 by the fourth pass and stayed
there to the 64th, when the router stopped. With the rule off, the clock-to-supply spacing markers
of the stage's second run were gone. The 549 left:

=====================================  ======
Kind and layer                         Count
=====================================  ======
Short on M3 / M2 / M4 / M5             155 / 90 / 54 / 14
End-of-line keep-out on M2 / M3 / M4   75 / 63 / 22
Metal spacing on M3 / M2 / M4          25 / 12 / 5
Other (cut spacing, cut short, EOL)    34
=====================================  ======

They are spread over the die (no 20 um tile holds more than 38). Only 17 touch a net that an edit
touched. A comparison of the wires of the 470 nets in the markers with the routed database showed
161 with a different number of wire entries, that is, rerouted by the router, and 447 markers lie
between such a net and one whose wire kept its entries. The router thus reworked nets that no edit
had touched, across the whole die, and left shorts against unchanged wires that 60 further passes
did not clear. Why it reroutes them on a database that it had itself left clean was not found.

The run failed as the stage requires, and its database was kept outside the build for inspection.
The default went back to ``ECO_INSERT=0`` in commit a98b55b, and the stage's output is again the
flavour swaps alone. A bound on the length of the scan enable's nets at the placement stage, where
it is buffered, would split this net ahead of the full route; that change and its full route (about
4 h 30 min from synthesis) have not been run.

Why the net was not split before routing
----------------------------------------

The global-route estimate of the routed database's wires (``global_route -start_incremental`` and
``estimate_parasitics -global_routing`` with the flow's layer values, in a session of its own) puts
the far pin of this net, ``dispatch.data_gate.gate_split_31/SE``, at 253.4 ps, and
``counters.read_value[7]/D`` at 252.5 ps. The electrical repair at global route works to the limit
less its 20% margin, 256 ps, so it passed both. Extraction gives 332 ps for the first. The net runs
124 um on M3, 23 um on M4 and 12 um on M2 in the route (its guides 146 um on M3): the estimate reads
such a long run on a lower layer up to 24% fast. A margin of 30% at global route would split it
ahead of the full route; that change was started in a separate working tree and stopped before its
global route ended, so it is not judged.

After the run above, the ECO stage with the default ``ECO_INSERT=0`` ran again on the same routed
database (commit a98b55b): its output was byte for byte the database of the stage of commit
1db5c77, and the final stage gave the same database, DEF, netlist and SPEF; the GDS differed only
in its date records. The sign-off record of the second 32-bin run therefore stands for the
committed flow.
