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

**Status: not signed off.** The block is placed and globally routed, not detail-routed. The RTL is
not frozen. Figures below name the run and commit that made them.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | 1.25 ns, no worse than -62 ps (5%) for the trial netlist | +6.9 ps | Placement after pipelining, commit dd4a3b0 |
| fab_clk setup at SS, placed, ideal clocks | 1.499 ns, no worse than -75 ps (5%) | +368.6 ps | Placement after pipelining, commit dd4a3b0 |
| Hold at SS and FF | met | not run (no clock tree yet) | |
| Hits per 1,000 cycles | at least 1,990 | 1,990.1 | bench +test=workload, commit 609561e |
| Hit waves per 1,000 cycles | at least 62 | 63.3 | bench +test=workload, commit 609561e |
| Last hit to first beat | at most 9 cycles | 8 | bench +test=latency, commit 609561e |
| Misses per 1,000 cycles (miss-only) | no stall in the miss path | 1,000 | bench +test=miss, commit 609561e |
| Placed cells | about 50,000 | 97,973 | Placement after pipelining, commit dd4a3b0 |
| Synthesized cells | at most 1.5 x 100,000 | 96,447 | synthesis of commit dd4a3b0 |
| Cells outside the approved list | 0 | 0 (synthesis), 0 (placement) | synthesis and placement of commit dd4a3b0 (scripts/check_cells.tcl) |
| SLVT share of instances | at most 28% | 0% (synthesis), 0.17% (placement) | synthesis and placement of commit dd4a3b0 (scripts/check_cells.tcl) |
| Utilization at floorplan | 53% | 53.0% of a 36,866 um2 L-shaped core | Placement after pipelining, commit dd4a3b0 |
| Scan chains | 40, at most 400 flip-flops each | 40 chains, longest 413 (open) | Placement after pipelining, commit dd4a3b0 |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed:
- Specification, interface specification and review table, including the five cases of the second
  review of the plan.
- The whole RTL at full size, the testbench and reference model, the approved-library script,
  synthesis, constraints for `func` and `shift`, and the own stages from floorplan to placement with
  the L-shaped outline, facing bank pairs, pins by edge, power grid to M9, scan swap and stitching.
- Own checks, each seen to fail on a bad input: cells outside the approved list and SLVT share
  (`make check-cells-cases`), the floorplan and scan targets (`make check-floorplan-bad`), the
  four-state check after reset (`make xcheck-bad`) and the scan flush through every chain
  (`make scan-flush-bad`).

Open (the first three stand in signoff/pending):
- Every bench run passes at 64 bins. Built at 32 bins, the bench measures 1,989.9 hits per 1,000
  cycles against 1,990, so the block stays at 64 bins although the plan's rule for the bin count
  selects 32 (runs/bins-parameter.rst).
- The design is about twice the plan's cell count, and the core domain has more flip-flops than
  35 chains of 400 can hold.
- Clock trees, detailed routing, GDS, the whole sign-off run, gate-level simulation, coverage and
  hand-off views are not done yet. The mutant check runs in CI: 14 of 20 control mutants are caught
  (bar 14), and 25 of 30 over all modules (bar 26) stands open.
- Weaknesses seen in the runs: in the sustained workload ready still falls for about 58 cycles per
  port, inside the goal; a hit waits behind an older miss at the other port, which costs a cycle
  in mixed traffic.
- Flat timing across a hierarchy does not apply: the block is one flat level.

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
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make xcheck`, `make scan-flush` | four-state check after reset, scan shift through every chain |
| `signoff run signoff/rdb.toml` | the sign-off run |

`build/` is a scratch folder and is never committed.

Test command: `bash scripts/ci.sh`

It runs `signoff run --only lock,design,bench,mutants`, the 32-bin bench, the four-state check, synthesis, the flow
through global placement with its floorplan and scan check, the scan flush, `signoff run --early` on
the placed database, and each own check on its bad input.
