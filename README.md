# Crestline-RDB ray dispatch balancer

`rdb` sits beside the ray traversal unit of one GPU shader engine. Two traversal result ports bin
deferred hits by hit group into eight SRAM banks, and every full bin leaves as a 32-ray wave in four
beats on a 512-bit launch port. Hit, miss, ray-generation and raster waves are arbitrated by weight
for the slot credits of ten compute units. Bins that cannot stay on chip are spilled to memory and
filled back over a credit-based port on a second clock. The block is built for ASAP7 with a
yield-approved cell list at 800 MHz, as one flat level with nine SRAM macros.

![placed rdb](doc/rdb_layout.png)

The design is documented in doc/specification.rst (architecture, floorplan, clocking, budgets),
doc/interface.rst (ports, packets, registers, reset rules) and doc/design_review.rst (the review
table). Run records are in runs/.

**Status: not signed off.** The RTL is frozen at commit 63f0171. Its netlist is placed, has clock
trees, and is globally routed with no overflow. Detailed routing, the GDS and the whole sign-off run
were started on it but had not finished when this README was written, so their figures are not
given. Figures below name the run and commit that made them.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | 1.25 ns, no worse than -62 ps (5%) for the trial netlist | +3.9 ps | placement of commit 63f0171 |
| fab_clk setup at SS, placed, ideal clocks | 1.499 ns, no worse than -75 ps (5%) | +416.0 ps | placement of commit 63f0171 |
| core_clk / fab_clk setup at SS, after the clock trees | met | -0.1 ps / +406.0 ps (flow's estimate, placement parasitics) | clock tree of commit 63f0171 |
| Hold at FF, after the clock trees, func | met | +2.5 ps (core), +2.2 ps (fab) | clock tree of commit 63f0171 |
| Hold at FF, after the clock trees, shift | met | +9.6 ps (core), +7.7 ps (fab) | clock tree of commit 63f0171 |
| Setup at SS on global-route parasitics | met | +0.9 ps (core), +367.9 ps (fab) after repair | global route of commit 63f0171 |
| Hold at FF on global-route parasitics, func | met | -1.5 ps (core, at an input port register), +5.0 ps (fab) | global route of commit 63f0171 |
| Global route overflow | none | 0 on M2 to M7 | global route of commit 63f0171 |
| Hits per 1,000 cycles | at least 1,990 | 2,000 | bench +test=workload, commit 63f0171 |
| Hit waves per 1,000 cycles | at least 62 | 63.88 | bench +test=workload, commit 63f0171 |
| Last hit to first beat | at most 9 cycles | 8 | bench +test=latency, commit 63f0171 |
| Misses per 1,000 cycles (miss-only) | no stall in the miss path | 1,000 | bench +test=miss, commit 63f0171 |
| Line and branch coverage | at least 90% each | 99.87% lines, 98.57% branches | signoff coverage, commit 4c0518d |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | signoff mutants, commit 4c0518d |
| Placed cells | about 50,000 | 102,992 | placement of commit 63f0171 |
| Synthesized cells | at most 1.5 x 100,000 | 100,955 and 9 macros | synthesis of commit 63f0171 |
| Cells outside the approved list | 0 | 0 at synthesis, placement and clock tree | scripts/check_cells.tcl on commit 63f0171 |
| SLVT share of instances | at most 28% | 0% (synthesis), 0.27% (placement), 0.41% (clock tree) | scripts/check_cells.tcl on commit 63f0171 |
| Utilization at floorplan | 53% | 53.05% of a 37,751 um2 L-shaped core | scripts/check_utilization.tcl, floorplan of commit 63f0171 |
| Scan chains | 40, at most 400 flip-flops each | 40 chains, longest 416 (open) | placement of commit 63f0171 |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Outline at RTL freeze

Measured by scripts/check_utilization.tcl on the floorplan of commit 63f0171:

| Item | Value |
|---|---|
| Bounding box | 257.040 x 183.600 um (1.40 : 1), 47,192.5 um2 |
| Notch, northeast corner | 8,494.7 um2 |
| L-shaped outline | 38,697.9 um2 |
| Core inside the L | 37,750.8 um2 |
| Standard cells and macros | 14,129.4 um2 and 5,898.8 um2, 53.05% of the core (taps and fill left out) |

## What is closed and what is open

Closed:
- Specification, interface specification and review table, including the five cases of the second
  review of the plan.
- The whole RTL at full size, frozen at 63f0171, the testbench and reference model. Every bench run
  passes, and CI runs coverage and mutants with the bench.
- The approved-library script, synthesis, constraints for `func` and `shift`, and the own stages from
  floorplan through clock trees and global routing: the L-shaped outline, facing bank pairs, pins by
  edge, power grid to M9, scan swap and stitching, clock trees with the SRAM clock pins on the
  register tree and delay stages that balance ungated registers against gated ones, repair at both
  corners and hold repair in shift.
- The congestion map at global route (doc/rdb_congestion.png) with the bank arrangement's verdict:
  no gcell overflows, so the arrangement stands (runs/routed-first.rst).

Own scripts, each seen to fail on a bad input, for what the sign-off command does not measure:
- cells outside the approved list and the SLVT share in the synthesized, placed, post-CTS and routed
  databases (scripts/check_cells.tcl, `make check-cells-cases`), run at each of those stages; the
  routed database's check has not run yet;
- the floorplan and scan targets (scripts/check_floorplan.tcl, `make check-floorplan-bad`);
- utilization of the L-shaped core (scripts/check_utilization.tcl, `make check-utilization-bad`);
- clock insertion delay and skew at the registers and at the SRAM clock pins, since the command
  counts one level's registers only (scripts/clock_report.tcl, `make clock-report-bad`);
- the four-state check after reset (`make xcheck-bad`) and the scan flush through every chain
  (`make scan-flush-bad`).

Flat timing across a hierarchy does not apply: the block is one flat level, so there is no
flat-timing script.

Open (each miss stands in signoff/pending):
- Detailed routing, fill, the GDS, the hand-off views and the whole `signoff run` have not completed.
  The scripts for them are in flow/ and `make signoff` runs them. The kit has no antenna diode cell,
  so antennas are reported after detailed routing and not repaired.
- Built at 32 bins the block deadlocks on the bench's seed 5 (and seeds 2, 3, 4 and 6) with 40 groups
  on 32 bins: an allocation waits for a free bin while the victim waits for a write that the binner
  counts from a stale prefetch entry. The default seed passes, at 2,000 hits per 1,000 cycles. The
  fault is in the frozen RTL and has not been seen at 64 bins in the runs made, but the same count is
  used there. The block stays at 64 bins although the plan's rule selects 32.
- The design is about twice the plan's cell count, and the core domain's 14,552 flip-flops do not
  fit 35 chains of 400 (longest 416).
- Weaknesses seen in the runs: the clock gates' own subtrees are not balanced against each other
  (164 ps of spread among gated registers at SS), which cost about 9,900 hold buffers at the clock
  tree stage, most of them on scan inputs; the SRAM clock pins arrive 83 ps after the registers' mean
  at SS; a hit waits behind an older miss at the other port, which costs a cycle in mixed traffic.

## Building

Tools this project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, tclsh and Python 3. Nothing is fetched at build
time.

| Command | Result |
|---|---|
| `make libs` | approved libraries in build/kit from the installed kit |
| `make synth` | ORFS synthesis, timing estimate and counts by unit |
| `make place` | floorplan, power grid, scan swap, global placement, stitching, placement and repair |
| `make cts`, `make global-route`, `make route`, `make final` | clock trees, global and detailed routing, fill, GDS |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at SS and FF (one corner a session), netlist, SPEF, SDC |
| `make signoff` | every stage to GDS, the own checks and the whole sign-off run |
| `make congestion-map` | doc/rdb_congestion.png from a global route of the placed design |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make xcheck`, `make scan-flush` | four-state check after reset, scan shift through every chain |
| `signoff run signoff/rdb.toml` | the sign-off run |

`build/` is a scratch folder and is never committed.

Test command: `bash scripts/ci.sh`

It runs `signoff run --only lock,design,bench,coverage,mutants`, the 32-bin bench, the four-state check, synthesis, the flow
through global placement with its floorplan and scan check, the scan flush, `signoff run --early` on
the placed database, and each own check on its bad input.
