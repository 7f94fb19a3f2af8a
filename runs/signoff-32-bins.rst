Sign-off of the 32-bin block
============================

The final database of the 32-bin block went through the whole sign-off run twice, each time as
``signoff run signoff/rdb.toml --record`` on the sign-off configuration of commit 59aee92, with
``make own-checks`` beside it on four threads. The database is the RTL frozen at merge commit
5a4b657, synthesized, placed and given its clock trees and global route in the leaf-buffer pass
(run record Physical pass on the frozen RTL), routed in detail with the flow of commit 8d99a5b, and
given the ECO stage: in the first run that of commit 07c9fb8 (131 data-side flavour swaps), in the
second that of commit 1db5c77 (10 capture-side swaps added; same record, section "ECO stage"). Fill
and the GDS come from flow/final.tcl of the same commit. No ECO run added a cell or a wire.

Second run (ECO stage of commit 1db5c77, -j 11): ``SIGNOFF OPEN rdb (not signed off)``, with
electrical alone open. Its verdict lines are in excerpts/signoff-32-bins-second.txt and its figures
in runs/signoff.csv. First run (ECO stage of commit 07c9fb8, -j 10, 2,935 s): ``SIGNOFF OPEN rdb (not
signed off): 26 passed; open: slack, electrical``; its verdict lines are in
excerpts/signoff-32-bins.txt and its worst hold paths at FF in excerpts/signoff-32-bins-hold-ff.txt.

A whole run before these two, on the database of commit 07c9fb8, was stopped after 23 minutes, when
its crossings item had failed (7 of 8): the synchroniser entry of the FIFO pointers did not list
``fab_bridge.request_fifo.wr_binary[2]``, the name under which this netlist keeps the merged top bit
of the request FIFO's write pointer (the 64-bin netlist kept the Gray name there). Commit 59aee92
lists it.

Results by check
----------------

The table gives the first run. The second run (2,560 s) gave the same figures in every row but
slack, which passed 36 of 36 items (hold +1.1 ps at FF, +4.7 at TT, +10.2 at SS; setup +23.1 ps),
and clocks, where the core port-register skew read 36.6 ps at SS at ``dispatch.launch_data[124]``;
its verdict was 27 passed, electrical open.

==============  ======  ==========================================================================
Check           Result  Figure
==============  ======  ==========================================================================
lock            pass    2 of 2
design          pass    14 of 14
bench           pass    16 of 16; 2,000 hits and 63.2 waves per 1,000 cycles, latency 8, 289.8
                        spill beats per 1,000 cycles
coverage        pass    99.74% lines (1,533 of 1,537), 98.94% branches (559 of 565)
mutants         pass    100% of all (30 of 30), 100% in control logic (20 of 20, one set aside)
gatesim         pass    24 of 24
size            pass    78,430 cells, buffers and ties aside, against at most 150,000
equiv           pass    6 of 6, compared with scan_en = 0
rtl             pass    6 of 6
structure       pass    7 of 7 with the listed constant outputs and unread inputs
crossings       pass    8 of 8
placement       pass    4 of 4; the farthest cell 12.42 um from a tap (at most 30)
macros          pass    11 of 11
grid            pass    7 of 7
routing         pass    6 of 6; 0 of 99,774 signal nets open, 0 violations, 0 shorts
antenna         n/a     the kit has no antenna rules
power           pass    76.58 mW on the workload at TT, 100% of 354,111 pins annotated
ir              pass    1.46% on VDD (10.2 mV) and 1.48% on VSS (10.4 mV) against 3%, both at the
                        miss queue's register file
drc             pass    0 in the judged rules on 90 of the die's 450 windows; 52,435 markers in 17
                        rules that stock blocks break too, not judged
lvs             pass    7 of 7; no device extraction for ASAP7, the SRAMs as their LEF pins
corners         pass    11 of 11; one set of RC rules serves SS and FF
parasitics      pass    3 of 3
slack           OPEN    setup +23.1 ps at SS in func and met at every corner in both modes; hold
                        -3.6 ps at FF (3 of 31,533 endpoints, -5.4 ps in all) and -1.3 ps at TT
                        (1 endpoint), both modes, worst scan_in[12] into the scan input of
                        dispatch.launch_data[108]
electrical      OPEN    slew: 3 pins over 0.32 ns at SS, 4 at TT and 7 at FF, both modes, worst
                        dispatch.data_gate.gate_split_31/SE at 0.332 ns (FF)
clocks          pass    16 of 16; clock-pin slew 28.4 ps at TT against 60; port-register skew of
                        core_clk 36.6 ps at SS, 26.0 at TT and 21.7 at FF against 62.5; fab_clk 10.8
                        ps at SS against 75
sdc             pass    21 of 21
constrained     pass    19 of 19
exceptions      pass    3 of 3; 18 exceptions, each with its reason, 22,150 of 64,968 timed
                        endpoints excepted
goals           pass    4 of 4, die area 42,988 um2 against at most 47,193
frozen          n/a     nothing is frozen
rebuilt         n/a     no view is listed
levels          n/a     one flat level
faults          n/a     no fault is listed
record          n/a     21 figures written to runs/signoff.csv
==============  ======  ==========================================================================

The power and IR figures rest on the SRAMs' typical-only views and on the macro power that the
configuration states (4.0 mW a bank, 2.5 mW for the miss queue), and are estimates: of the 76.58 mW,
the instances' own figures sum to 42.1 mW, 23.0 mW of it in the SRAMs, and the stated macro power
adds 34.5 mW (read from the command's power/instances.tsv).

Hold, from the first run to the second
--------------------------------------

In the first run three endpoints at FF and one at TT missed by 0.6 to 3.6 ps: ``scan_in[12]`` into
the scan input of ``dispatch.launch_data[108]`` (-3.6 ps at FF, -1.3 ps at TT), the write data of
bank 5's SRAM from ``bank_sched.bank[5].entry[0].data[37]`` (-1.2 ps) and ``scan_in[2]`` into
``raster_in.slot[0].value[8]`` (-0.6 ps). Before the ECO stage the routed database missed at 18
endpoints by up to 7.7 ps. On the paths left every data cell was already RVT, the slowest flavour
of the approved list.

A trial after the run, in the flow's own timing of the final database on its extracted wires,
found two further swaps that keep every cell's place and wires. Swapping the three leaf buffers
that clock the missing endpoints (two BUFx12 and bank 5's BUFx8) from LVT to SLVT clocks them
earlier: the endpoints read -2.6, +0.2 and +3.9 ps at FF, every hold path at TT was met, setup
stayed at +23.1 ps, and the paths launched from those leaves stood at +7.3 ps or more. The RVT scan
flip-flop has a smaller hold time at its scan input than the LVT one: with
``dispatch.launch_data[108]`` swapped to RVT as well, its scan input went from -2.6 to +1.5 ps at
FF (+4.7 ps at TT, setup through it +387 ps). The ECO stage of commit 1db5c77 makes such swaps
itself, each kept only where the shortfall under its 5 ps margin falls and setup holds: 5 flops and
5 leaf buffers, after which the flow read +1.5 ps at FF. In the second run the slack item passed
36 of 36 items: hold +1.1 ps at FF (``scan_in[12]`` into ``dispatch.launch_data[108]``), +4.7 ps at
TT and +10.2 ps at SS in both modes, and setup +23.1 ps.

What stays open
---------------

Pin slew. The test enable of 31 split clock gates in the dispatch unit runs in one column of 120 um
at the west edge from one BUFx24. Its far pins see up to 0.332 ns at FF on the extracted wire. The
ECO stage splits such a net with a buffer at the centroid of its farther loads when ``ECO_INSERT=1``
or ``ECO_INSERT=slew`` is given. The first ran in the stage's second run, whose route did not end;
the second met the limit in the flow's timing, but its route left 549 violations after 64 passes
(run record ECO route on the routed database, section "The slew split alone"). With a faster
flavour of the driver (a trial) the pins gained 1.5 ps. The miss stays open after these three
attempts.

Own checks
----------

``make own-checks`` passed on both final databases (THREADS=4): the cell list's cases the
synthesis estimate and the counts by unit (the ECO stage's own cell check: 0 instances outside the
approved list, 486 SLVT, 0.49% of 99,744 logic instances), the floorplan and scan targets and their
bad input, utilization (53.01%, limit 53.5%) and its bad input, the clock report on the final
database and extracted wires (core_clk skew 77.0 ps at SS against the own target of 100 ps, fab_clk
17.9 ps against 60, register clock-pin slew 28.4 ps at TT) and its two bad inputs, the four-state
check and its bad input, the scan flush through all 40 chains of the final netlist (14,880
flip-flops, longest 379 on core_clk and 326 on fab_clk) and its bad input, the bench runs at 32
bins, for whole waves and at 64 bins, and the Liberty check: each of the 106 sampled figures of 53
ports of the SS, TT and FF models agreed with the block's timing within 4.2, 2.9 and 2.3 ps
(tolerance 10 ps), and the SS model with the setup arc of trv0_valid moved by 50 ps failed (+52.2
ps).

Views
-----

``make views`` (THREADS=4) then built every hand-off view from the final database: the GDS, the LEF
abstract, the netlist, the SPEF, the SDC of both modes, the Liberty models at SS, TT and FF (each
corner in a session of its own, checked above), the pin table (the same as doc/integration_pins.rst)
and the cell-list and SLVT reports of the synthesized, clock-tree, routed, ECO and final netlists:
0 instances outside the approved list at each, and at most 491 SLVT instances, 0.49% of the logic
instances (excerpts/cells-32-bins.txt, built again for the second run's database; the own checks
and the views gave the same figures on both databases).

Not run
-------

``make signoff`` from a clean checkout was not run end to end at this commit: it rebuilds every
stage, of which the detailed route alone took 3 h 4 min. The database above was built stage by
stage from the same committed scripts, with the ECO stage and fill run again from the routed
database after commits 07c9fb8 and 59aee92.
