# Crestline-RDB ray dispatch balancer

`rdb` sits beside the ray traversal unit of one GPU shader engine. Two traversal result ports bin
deferred hits by hit group into eight SRAM banks, and every full bin leaves as a 32-ray wave in four
beats on a 512-bit launch port. Hit, miss, ray-generation and raster waves are arbitrated by weight
for the slot credits of ten compute units. Bins that cannot stay on chip are spilled to memory and
filled back over a credit-based port on a second clock. The block is built for ASAP7 with a
yield-approved cell list at 800 MHz, as one flat level with nine SRAM macros, at 32 bins.

![routed rdb](doc/rdb_layout.png)

The picture is the final layout of the 32-bin block (the RTL of merge commit 5a4b657 with the
clock-tree stage of commit a3f270d, the detailed route of commit 8d99a5b and the ECO stage of commit
1db5c77, `make layout-image`): the eight bank SRAMs in the west, the miss queue's register file in
the east arm, the M9 supply straps, and the signal wires of M2 to M7. The ECO stage swapped
threshold flavours alone, which the picture does not show.

The design is documented in doc/specification.rst (architecture, floorplan, clocking, budgets),
doc/interface.rst (ports, packets, registers, reset rules), doc/design_review.rst (the review table)
and doc/integration.rst (the integration manual). Run records are in runs/.

**Status: not signed off (SIGNOFF OPEN), one check open.** The block is built at 32 bins from the
RTL frozen at merge commit 5a4b657. Its final database, with the ECO stage of commit 1db5c77, went
through the whole sign-off run (runs/signoff-32-bins.rst, runs/signoff.csv, sign-off configuration
of commit 59aee92): every check passes but electrical, among them slack (setup +23.1 ps, hold
+1.1 ps at FF, in both modes at every corner) and clocks. Electrical is open in signoff/pending:
seven pins are up to 12 ps over the 0.32 ns slew limit, on the test enable of 31 split clock gates.
That needs a buffer, and the ECO stage's route of new buffers did not end clean at this size: with
the split alone (`ECO_INSERT=slew`, runs/eco-route.rst) the router reworked nets across the die and
left 549 violations after 64 passes. The stage therefore swaps threshold flavours alone by default;
its swaps took hold from 18 endpoints and -7.7 ps to met. Every own script passes on the final database
(`make own-checks`). `make signoff` from a clean checkout has not been run end to end (its detailed
route alone takes 3 h 4 min). Figures below name the run and commit that made them.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | 1.25 ns, no worse than -62 ps (5%) | +2.9 ps | placement of the frozen-RTL pass |
| fab_clk setup at SS, placed, ideal clocks | 1.499 ns, no worse than -75 ps (5%) | +376.0 ps | placement of the frozen-RTL pass |
| Setup at SS after the clock trees, core / fab | met | +0.5 / +371.8 ps (placement parasitics) | clock tree of the leaf-buffer pass |
| Hold at FF after the clock trees, func / shift | met | +0.9 / +9.8 ps (core), +5.0 / +13.1 ps (fab) | clock tree of the leaf-buffer pass |
| Setup at SS on global-route parasitics | met | +25.1 ps (core), +341.6 ps (fab), after repair with a 25 ps margin | global route of the leaf-buffer pass |
| Hold at FF on global-route parasitics | met | -1.6 ps (core, bank 5's SRAM write data), +5.2 ps (fab) | global route of the leaf-buffer pass |
| Global route overflow | none | 0 on every layer | global route of the leaf-buffer pass |
| Core skew at SS (own target) | at most 100 ps | 77.0 ps (56.6 at TT, 46.5 at FF) on extracted wires | scripts/clock_report.tcl on the final database (`make own-checks`) |
| fab_clk skew at SS (own target) | at most 60 ps | 17.9 ps on extracted wires | the same |
| Register clock-pin slew at TT | at most 60 ps | 28.4 ps worst, none over, extracted wires | the same |
| Detailed route | no violation | 0 after eight passes, 3 h 4 min on twelve threads (31,785 after the first) | route of the leaf-buffer pass (runs/detail-route-passes.rst) |
| Setup at SS, routed, sign-off | met | +23.1 ps in func, met at every corner in both modes | second whole signoff run of the final 32-bin database (runs/signoff-32-bins.rst) |
| Hold, routed, sign-off | met | +1.1 ps at FF, +4.7 at TT, +10.2 at SS, both modes (-7.7 ps at 18 endpoints before the ECO stage's swaps, -3.6 ps at 3 after its data-side swaps alone) | the same |
| Clock-pin slew at TT, sign-off | at most 60 ps | 28.4 ps worst, none of 14,880 pins over | the same |
| Port-register skew, core_clk and fab_clk, sign-off | within 62.5 ps (core) and 74.95 ps (fab) of the mean | core 36.6 / 26.0 / 21.7 ps at SS / TT / FF, fab 10.8 ps at SS | the same |
| Slew at every pin, sign-off | at most 0.32 ns | 3 pins over at SS, 4 at TT, 7 at FF, worst 0.332 ns at the test enable of a split clock gate in the dispatch unit (open) | the same |
| Static IR drop | 3% per rail | 1.46% (10.2 mV) VDD, 1.48% (10.4 mV) VSS, estimate (stated SRAM power) | whole signoff run at 32 bins |
| Power on the workload | reported | 76.6 mW at TT, 57.5 mW of it in the SRAM macros (estimate: typical-only SRAM models and stated macro power) | whole signoff run at 32 bins |
| DRC | clean | 0 in the judged rules on 90 of 450 windows | whole signoff run at 32 bins |
| Hits per 1,000 cycles | at least 1,990 | 2,000.0 | bench +test=workload at 32 bins, commit 5a4b657's RTL |
| Hit waves per 1,000 cycles | at least 62 | 63.2 | the same |
| Last hit to first beat | at most 9 cycles | 8 | bench +test=latency at 32 bins |
| Spill beats per 1,000 cycles, 40 groups on 32 bins | reported | 285.8 to 294.7 | `make bench-bins32`, test=many_groups seeds 1 to 6 |
| Line and branch coverage | at least 90% each | 99.74% lines, 98.94% branches | whole signoff run at 32 bins (and CI's function lane on merge commit bf19fed) |
| Mutants caught | at least 85% of all, 70% in control | 100% (30 of 30), 100% (20 of 20, one set aside) | whole signoff run at 32 bins (runs/mutant-tests.rst) |
| Synthesized cells | at most 1.5 x 100,000 | 86,432 with 9 macros | synthesis of the frozen-RTL pass |
| Placed cells | about 50,000 | 87,301 at placement, 99,744 logic instances in the final database | the frozen-RTL and leaf-buffer passes |
| Cells outside the approved list | 0 | 0 at synthesis, placement, clock tree, routing and ECO | scripts/check_cells.tcl, frozen-RTL and leaf-buffer passes |
| SLVT share of instances | at most 28% | 0% (synthesis), 0.03% (placement), 0.20% (clock tree), 0.49% (ECO, 491 of 99,744) | the same |
| Utilization at floorplan | 53% | 53.01% of a 34,348.4 um2 L-shaped core | scripts/check_utilization.tcl, floorplan of the frozen-RTL pass |
| Scan chains | 40, at most 400 flip-flops each, no chain mixing clocks | 40, longest 379 (core) and 326 (fab) | clock tree of the frozen-RTL pass |
| Die area (goal) | at most 47,193 um2 | 42,987.8 um2 | floorplan of the frozen-RTL pass |

## Outline

The limit is the outline at RTL freeze of the 64-bin build, measured by scripts/check_utilization.tcl
on the floorplan of commit 63f0171: a bounding box of 257.040 x 183.600 um (47,192.5 um2). The
32-bin build's floorplan (the frozen-RTL pass) is smaller:

| Item | Value |
|---|---|
| Bounding box | 245.322 x 175.230 um, 42,987.8 um2 |
| Notch, northeast corner | 98.118 x 78.840 um, 7,735.6 um2 |
| L-shaped outline | 35,252.2 um2 |
| Core inside the L | 34,348.4 um2 |
| Utilization | 53.01% of the core (taps and fill left out) |

## What is closed and what is open

Closed:
- Specification, interface specification, review table and integration manual.
- The RTL at 32 bins with the allocation fix of commit 2f8b704 (runs/deadlock-32-bins.rst) and the
  release of empty open halves as victims of merge commit 5a4b657 (runs/whole-waves.rst). Every bench
  run passes at 32 bins (`make bench-bins32`, `make bench-whole-waves`) and at 64 bins (`make
  bench-bins64`), and CI runs coverage and mutants with the bench. The RTL is frozen again at merge
  commit 5a4b657.
- The flow from synthesis to global route at 32 bins: the scan enable buffered at placement with the
  case analysis lifted, clock trees on split clock gates with the builder's own insertion delay and
  the SRAM clock pins on leaves of their own (runs/clock-tree-split.rst), the chains stitched again
  by clock leaf after the tree (112 hold buffers in shift in the frozen-RTL pass, against 974 in the
  64-bin pass), and the global-route estimate calibrated against extraction (runs/rc-correlation.rst).
- The hand-off views (`make views`): GDS, LEF abstract, netlist, SPEF, SDC of both modes, and
  Liberty models at SS, TT and FF, each corner in a session of its own, with the Liberty check
  (`make check-liberty`, seen to fail on a bad input) and the cell-list and SLVT reports, built from
  the final 32-bin database. The models agree with the block within 4.2 ps at SS, 2.9 at TT and 2.3
  at FF on 106 sampled figures (runs/signoff-32-bins.rst).
- The clock structure: the sign-off command's clocks item passes (16 of 16) on the final 32-bin
  database, with the leaf buffers for registers left on branch nets of the tree (commit a3f270d).
- The whole sign-off run of the final 32-bin database (runs/signoff-32-bins.rst): every check but
  electrical passes, among them slack at every corner, clocks, crossings, equivalence, gate-level
  simulation, routing, LVS, DRC on the sampled windows, IR drop and power.
- Hold at every corner in both modes, by the ECO stage on the routed block (runs/pass-frozen-rtl.rst,
  section "ECO stage"): it reads a SPEF written in a session of its own and the SDC again after it,
  swaps the cells of each hold path under its margin to a slower threshold flavour (131 launch
  flops), then the capture side of the paths left (5 capturing flops to RVT, 5 clock leaf buffers to
  SLVT), with no new cell or wire, and runs the router only when a net was touched. Its cell check
  passes on its netlist.
- The 22,150 excepted endpoints (of 64,968 timed) of the second 32-bin sign-off run, accounted by
  exception in the specification's section "Timing exceptions" (18 exceptions, none on a path that
  starts and ends on one clock).

Own scripts, each seen to fail on a bad input, for what the sign-off command does not measure; `make
signoff` runs them all on the final database before the command:
- cells outside the approved list and the SLVT share at each stage (scripts/check_cells.tcl, `make
  check-cells-cases`);
- the floorplan and scan targets (scripts/check_floorplan.tcl, `make check-floorplan-bad`);
- utilization of the L-shaped core (scripts/check_utilization.tcl, `make check-utilization-bad`);
- clock insertion, skew against each domain's target and clock-pin slew, at the registers and at
  the SRAM clock pins (scripts/clock_report.tcl, `make clock-report-bad`, `make clock-report-late`);
- the four-state check after reset (`make xcheck-bad`) and the scan flush through every chain
  (`make scan-flush`, `make scan-flush-bad`);
- the Liberty models against the block's own timing (`make check-liberty-bad`) and the pin table
  against the abstract (`make pin-table-bad`).

The block is one flat level, so there is no flat-timing script.

Open (each sign-off miss stands in signoff/pending with its figure):
- Pin slew: 3 pins over 0.32 ns at SS, 4 at TT and 7 at FF, up to 0.332 ns, on the test enable of 31
  split clock gates in the dispatch unit, a 120 um column from one BUFx24. Three attempts failed: a
  faster driver flavour (1.5 ps, a trial) and the ECO stage's two routes below. The global-route
  estimate reads that net at 253 ps, under the electrical repair's target of 256 ps (a 20% margin),
  against 332 ps extracted (runs/eco-route.rst); a 30% margin at global route and a full route have
  not been run.
- The ECO stage's route of new cells: with 141 hold buffers (`ECO_INSERT=1`) it ran twice on the
  block and did not end; 6,561 of the 8,232 markers after its first pass were the clock nets'
  double-spacing rule read back against the supply rails. With that rule taken off and the slew
  split alone (`ECO_INSERT=slew`, two buffers, four nets), the first pass took 23 minutes and the
  router stopped after 64 passes with 549 violations, nearly all between nets that no edit touched
  and that it had rerouted. A scan-enable pin of an unchanged flop lost its access point (DRT-1231)
  in all three runs. Why the router reworks untouched nets on its own clean database was not found.
- `make signoff` from a clean checkout has not been run end to end; the final database was built
  stage by stage from the committed scripts (runs/signoff-32-bins.rst, section "Not run").
- Detailed routing takes 3 h 4 min. The router's violations follow pin density, and the worst
  cluster is the spill directory's, where each split clock gate of a directory slot has its own
  BUFx12 subtree and local cell area reaches 72% (runs/detail-route-passes.rst). A smaller buffer
  list for small gated nets and a density limit there are proposed and have not been run.
- The cases that catch mutants 9, 28 and 98 aim at them only at 32 bins, since they rely on the
  order in which bins leave the free list (runs/mutant-tests.rst).
- The DRC deck ran on 90 of the die's 450 windows in the 32-bin sign-off run; the other windows
  were not checked.
- Antennas are not judged: the kit has no antenna rules and no diode cell.
- A hit waits behind an older miss at the other port, which costs a cycle in mixed traffic.

## Building

Tools this project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, tclsh and Python 3. Nothing is fetched at build
time. Every stage is pinned to its thread count, so a run repeats exactly.

| Command | Result |
|---|---|
| `make libs` | approved libraries in build/kit from the installed kit |
| `make synth` | ORFS synthesis, timing estimate and counts by unit |
| `make place` | floorplan, power grid, scan swap, global placement, stitching, placement and repair |
| `make cts`, `make global-route`, `make route`, `make final` | clock trees, global and detailed routing, fill, GDS |
| `make eco` | the ECO stage on the routed database, whose output fill and the GDS are built from: threshold-flavour swaps for hold; `ECO_INSERT=1` also inserts buffers and routes their nets |
| `make layout-image` | doc/rdb_layout.png from the final DEF |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, cell reports |
| `make check-liberty`, `make pin-table` | the Liberty models against the block's timing, the pin table from the abstract |
| `make signoff` | every stage to GDS, the own checks and the whole sign-off run; fails if either does, after both have run |
| `make congestion-map` | doc/rdb_congestion.png from a global route of the placed design |
| `make check-floorplan`, `make clock-report` | the placed design against the floorplan and scan targets, the clock report |
| `make xcheck`, `make scan-flush` | four-state check after reset, scan shift through every chain |
| `make bench-bins32`, `make bench-whole-waves`, `make bench-bins64` | the bench's further runs at 32 bins and the 64-bin build |
| `signoff run signoff/rdb.toml` | the sign-off run |

`build/` is a scratch folder and is never committed.

Test command: `bash scripts/ci.sh`

It runs three lanes side by side: `signoff run --only lock,design,bench,coverage,mutants`; the
four-state check and the further bench runs at 32 and at 64 bins; and synthesis, the flow through
global placement with its floorplan and scan check, the scan flush, `signoff run --early` on the
placed database, and each own check on its bad input. `THREADS` defaults to the machine's core
count: half of it goes to the function lane, two to the bench lane, whose 32-bin and 64-bin builds
run side by side, and the rest to the physical lane. A clean clone of merge commit bf19fed ran it in
1,046 s with 13 steps passed, with `THREADS=10` on 15 cores shared with a global route of eight
threads; the function lane is the longest.
