# Crestline-RDB ray dispatch balancer

`rdb` sits beside the ray traversal unit of one GPU shader engine. Two traversal result ports bin
deferred hits by hit group into eight SRAM banks, and every full bin leaves as a 32-ray wave in four
beats on a 512-bit launch port. Hit, miss, ray-generation and raster waves are arbitrated by weight
for the slot credits of ten compute units. Bins that cannot stay on chip are spilled to memory and
filled back over a credit-based port on a second clock. The block is built for ASAP7 with a
yield-approved cell list at 800 MHz, as one flat level with nine SRAM macros, at 32 bins.

![routed rdb](doc/rdb_layout.png)

The picture is the routed and filled layout of the earlier 64-bin pass (commit 63f0171's netlist
with the flow of commit 3aeb1b8, `make layout-image`): the bank SRAMs on the west side, the miss
queue's register file in the east arm, the M9 supply straps, and the signal wires of M4 to M7. No
32-bin database has reached the GDS yet.

The design is documented in doc/specification.rst (architecture, floorplan, clocking, budgets),
doc/interface.rst (ports, packets, registers, reset rules), doc/design_review.rst (the review table)
and doc/integration.rst (the integration manual). Run records are in runs/.

**Status: not signed off.** The last whole `signoff run` was made on the routed GDS of the 64-bin
pass and ended SIGNOFF OPEN (runs/signoff-first-full.rst, runs/signoff.csv). The block is now built
at 32 bins from the RTL frozen at merge commit 5a4b657. Its physical pass (the flow of commit
dcfa84f, runs/pass-frozen-rtl.rst) has been synthesized, placed, given its clock trees and globally
routed. Its detailed route left 31,845 violations after the first pass and was stopped in the second,
because it could not end in the time available and the clock-tree fix of commit a3f270d means that the
stages from the clock tree on must be run again. Figures below name the
run and commit that made them. "The frozen-RTL pass" is that pass.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | 1.25 ns, no worse than -62 ps (5%) | +2.9 ps | placement of the frozen-RTL pass |
| fab_clk setup at SS, placed, ideal clocks | 1.499 ns, no worse than -75 ps (5%) | +376.0 ps | placement of the frozen-RTL pass |
| Setup at SS after the clock trees, core / fab | met | +0.5 / +371.8 ps (placement parasitics) | clock tree of the frozen-RTL pass |
| Hold at FF after the clock trees, func / shift | met | -0.7 / +10.0 ps (core), +5.0 / +13.1 ps (fab); the core miss is repaired at global route | clock tree of the frozen-RTL pass |
| Setup at SS on global-route parasitics | met | +19.2 ps (core), +343.0 ps (fab), after repair with a 25 ps margin | global route of the frozen-RTL pass |
| Hold at FF on global-route parasitics | met | +3.8 ps (core), +1.0 ps (fab) | global route of the frozen-RTL pass |
| Global route overflow | none | 0 on every layer | global route of the frozen-RTL pass |
| Core skew at SS (own target) | at most 100 ps | 74.6 ps (62.8 at TT, 55.8 at FF), placement parasitics | scripts/clock_report.tcl, clock tree of the frozen-RTL pass |
| fab_clk skew at SS (own target) | at most 60 ps | 19.4 ps | the same |
| Register clock-pin slew at TT | at most 60 ps | 90.5 ps worst, 2 of 14,880 pins over (open), placement parasitics | the same |
| Detailed route | no violation | not finished: 31,845 violations after the first pass (58.0% on M2), stopped in the second | route of the frozen-RTL pass |
| Setup at SS, routed, sign-off | met | -38.95 ps in func (open) | signoff run of the 64-bin pass (commit 3aeb1b8) |
| Hold, routed, sign-off | met | -9.37 ps at FF at one input port register (open) | signoff run of the 64-bin pass |
| Clock-pin slew at TT, sign-off | at most 60 ps | 242.77 ps (open) | signoff run of the 64-bin pass |
| Port-register skew, core_clk, sign-off | within 62.5 ps of the mean | 76.5 ps at SS (open) | signoff run of the 64-bin pass |
| Slew at every pin, sign-off | at most 0.32 ns | 16,406 pins over, nearly all on the unbuffered scan enable (open) | signoff run of the 64-bin pass |
| Static IR drop | 3% per rail | 1.25% (8.7 mV) | signoff run of the 64-bin pass |
| Power on the workload | reported | 78.7 mW, 57.6 mW of it in the SRAM macros (estimate: typical-only SRAM models) | signoff run of the 64-bin pass |
| DRC | clean | 0 in the judged rules on 99 of 494 windows | signoff run of the 64-bin pass |
| Hits per 1,000 cycles | at least 1,990 | 2,000.0 | bench +test=workload at 32 bins, commit 5a4b657's RTL |
| Hit waves per 1,000 cycles | at least 62 | 63.2 | the same |
| Last hit to first beat | at most 9 cycles | 8 | bench +test=latency at 32 bins |
| Spill beats per 1,000 cycles, 40 groups on 32 bins | reported | 285.8 to 294.7 | `make bench-bins32`, test=many_groups seeds 1 to 6 |
| Line and branch coverage | at least 90% each | 99.74% lines, 98.94% branches | CI's function lane on a clean clone of merge commit bf19fed |
| Mutants caught | at least 85% of all, 70% in control | 100% (30 of 30), 100% (20 of 20, one set aside) | CI's function lane on a clean clone of merge commit bf19fed (runs/mutant-tests.rst) |
| Synthesized cells | at most 1.5 x 100,000 | 86,432 with 9 macros | synthesis of the frozen-RTL pass |
| Placed cells | about 50,000 | 87,301 at placement, 99,612 logic instances after the clock trees | the frozen-RTL pass |
| Cells outside the approved list | 0 | 0 at synthesis, placement and clock tree | scripts/check_cells.tcl, frozen-RTL pass |
| SLVT share of instances | at most 28% | 0% (synthesis), 0.03% (placement), 0.20% (clock tree) | the same |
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
- The hand-off view scripts (`make views`): GDS, LEF abstract, netlist, SPEF, SDC of both modes, and
  Liberty models at SS, TT and FF, each corner in a session of its own, with the Liberty check
  (`make check-liberty`, seen to fail on a bad input) and the cell-list and SLVT reports. They were
  last run on the 64-bin database.
- The 23,520 excepted endpoints of the last sign-off run, accounted by exception in the
  specification's section "Timing exceptions".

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
- No 32-bin database has been routed in detail to the end, streamed or judged by the sign-off
  command. The detailed route of the frozen-RTL pass was stopped in its second pass. The timing,
  electrical and clock rows of signoff/pending still hold the 64-bin database's sign-off figures,
  with the frozen-RTL pass's figure for each.
- The router's first pass leaves about 32,000 violations, 58% of them on M2, in both 32-bin passes.
  No per-pass report was written, so they have not been located, and the cause in the floorplan or
  placement has not been found (runs/detail-route-passes.rst).
- Three registers hang straight on branch nets of the core clock tree in the frozen-RTL pass, beside
  the leaf buffers. Two of their clock pins are over the 60 ps slew bound at TT (90.5 ps worst at
  `dispatch.launch_valid`, placement parasitics), and they arrive a buffer level early. Commit
  a3f270d gives each such register a leaf buffer of its own in flow/cts.tcl, which brings the worst
  clock-pin slew at TT to 25.1 ps and the core skew at TT from 62.8 to 51.1 ps after the whole
  clock-tree stage, run again from the frozen-RTL pass's placement, with the clock report passing
  and hold at FF +0.9 ps (runs/pass-frozen-rtl.rst). Global and detailed routing have not been run
  from that database.
- The ECO stage (flow/eco_extract.tcl and flow/eco.tcl, `make eco`) was rebuilt after its cause was
  found on the flow's small example design (runs/eco-route.rst): extraction in the ECO session had
  rewritten the stored wires. It has not run on this block's routed database. Fill, the GDS and the
  views are now built from its output, so a failing ECO stage stops `make final`.
- The cases that catch mutants 9, 28 and 98 aim at them only at 32 bins, since they rely on the
  order in which bins leave the free list (runs/mutant-tests.rst).
- The DRC deck ran on 99 of the die's 494 windows in the last sign-off run; the other windows were
  not checked.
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
| `make eco` | the ECO stage on the routed database, whose output fill and the GDS are built from |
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
