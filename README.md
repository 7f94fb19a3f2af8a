# Crestline-RDB ray dispatch balancer

`rdb` sits beside the ray traversal unit of one GPU shader engine. Two traversal result ports bin
deferred hits by hit group into eight SRAM banks, and every full bin leaves as a 32-ray wave in four
beats on a 512-bit launch port. Hit, miss, ray-generation and raster waves are arbitrated by weight
for the slot credits of ten compute units. Bins that cannot stay on chip are spilled to memory and
filled back over a credit-based port on a second clock. The block is built for ASAP7 with a
yield-approved cell list at 800 MHz, as one flat level with nine SRAM macros.

![routed rdb](doc/rdb_layout.png)

The picture is the routed and filled layout of commit 63f0171's netlist with the flow of commit
3aeb1b8 (`make layout-image`): the bank SRAMs on the west side, the miss queue's register file in
the east arm, the M9 supply straps, and the signal wires of M4 to M7.

The design is documented in doc/specification.rst (architecture, floorplan, clocking, budgets),
doc/interface.rst (ports, packets, registers, reset rules) and doc/design_review.rst (the review
table). Run records are in runs/.

**Status: not signed off.** The RTL is frozen at commit 63f0171. Its netlist has been taken through
every stage to the GDS, and the whole `signoff run` (both modes, SS, TT and FF, every check) has
run on that GDS (runs/signoff-first-full.rst). The first run failed crossings on a name in the
configuration, since corrected; the second whole run on the same GDS, with the configuration of
commit 573e07d, ended SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical are open,
each miss listed in signoff/pending (its verdict lines: runs/excerpts/signoff-second-full.txt).
Figures below name the run and commit that made them.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | 1.25 ns, no worse than -62 ps (5%) for the trial netlist | +3.9 ps | placement of commit 63f0171 |
| fab_clk setup at SS, placed, ideal clocks | 1.499 ns, no worse than -75 ps (5%) | +416.0 ps | placement of commit 63f0171 |
| core_clk / fab_clk setup at SS, after the clock trees | met | -0.1 ps / +406.0 ps (flow's estimate, placement parasitics) | clock tree of commit 63f0171 |
| Setup at SS on global-route parasitics | met | +0.9 ps (core), +367.9 ps (fab) after repair | global route of commit 63f0171 |
| Setup at SS, routed, sign-off | met | -38.95 ps in func (open; 104 endpoints, -0.841 ns in all), +4,884 ps in shift | signoff run of commit 3aeb1b8 (runs/signoff-first-full.rst) |
| Hold at FF, after the clock trees, func / shift | met | +2.5 / +9.6 ps (core), +2.2 / +7.7 ps (fab) | clock tree of commit 63f0171 |
| Hold, routed, sign-off | met | -9.37 ps at FF, -0.86 ps at TT, +1.41 ps at SS, both modes, at one input port register (open) | signoff run of commit 3aeb1b8 |
| Global route overflow | none | 0 on M2 to M7 | global route of commit 63f0171 |
| Detailed route | no violation | 0 after eight passes; 963,968 um of wire, 1,369,363 vias | route of commit 3aeb1b8 |
| Clock-pin slew at TT | at most 60 ps (sign-off's ASAP7 bound) | 242.77 ps; 103 of 16,158 pins over (open) | signoff run of commit 3aeb1b8 |
| Port-register skew, core_clk | within 5% of the period (62.5 ps) | 76.5 ps at SS, 64.2 ps at TT, 57.1 ps at FF (open) | signoff run of commit 3aeb1b8 |
| Slew at every pin | at most 0.32 ns | 16,406 pins over at SS, nearly all on the unbuffered scan enable (open) | signoff run of commit 3aeb1b8 |
| Static IR drop | 3% per rail | 1.25% (8.7 mV) | signoff run of commit 3aeb1b8 |
| Power on the workload | reported | 78.7 mW, 57.6 mW of it in the SRAM macros | signoff run of commit 3aeb1b8 |
| DRC | clean | 0 violations in the judged rules on 99 of 494 windows (60,002 markers in 16 rules that stock blocks break too are not judged) | signoff run of commit 3aeb1b8 |
| LVS | every pin on its net | 7 of 7 (metal and vias traced to the cells' pins; ASAP7 has no device deck) | signoff run of commit 3aeb1b8 |
| Antennas | clean | not judged: the kit has no antenna rules and no diode cell | signoff run of commit 3aeb1b8 |
| Hits per 1,000 cycles | at least 1,990 | 2,000 | bench +test=workload, commit 63f0171 |
| Hit waves per 1,000 cycles | at least 62 | 63.88 | bench +test=workload, commit 63f0171 |
| Last hit to first beat | at most 9 cycles | 8 | bench +test=latency, commit 63f0171 |
| Misses per 1,000 cycles (miss-only) | no stall in the miss path | 1,000 | bench +test=miss, commit 63f0171 |
| Gate-level bench | passes on the synthesized and final netlists | 22 of 22 | signoff run of commit 3aeb1b8 |
| Line and branch coverage | at least 90% each | 99.87% lines, 98.57% branches | signoff run of commit 3aeb1b8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3% and 75.0% (28 of 30, 15 of 20) | signoff run of commit 3aeb1b8 |
| Placed cells | about 50,000 | 102,992 at placement, 120,088 logic cells routed | placement of commit 63f0171, route of commit 3aeb1b8 |
| Synthesized cells | at most 1.5 x 100,000 | 100,955 and 9 macros | synthesis of commit 63f0171 |
| Cells outside the approved list | 0 | 0 at synthesis, placement, clock tree and routing | scripts/check_cells.tcl on commits 63f0171 and 3aeb1b8 |
| SLVT share of instances | at most 28% | 0% (synthesis), 0.27% (placement), 0.41% (clock tree), 0.66% (routed) | scripts/check_cells.tcl on commits 63f0171 and 3aeb1b8 |
| Utilization at floorplan | 53% | 53.05% of a 37,751 um2 L-shaped core | scripts/check_utilization.tcl, floorplan of commit 63f0171 |
| Scan chains | 40, at most 400 flip-flops each | 40 chains, longest 416 (open) | placement of commit 63f0171 |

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
  floorplan to the GDS: the L-shaped outline, facing bank pairs, pins by edge, power grid to M9, scan
  swap and stitching, clock trees with the SRAM clock pins on the register tree and delay stages that
  balance ungated registers against gated ones, repair at both corners and hold repair in shift,
  global routing with no overflow, detailed routing with no violation, fill of every threshold
  flavor, extraction and the GDS stream.
- The whole `signoff run` on the routed GDS (runs/signoff-first-full.rst): lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
  routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals and record
  pass in the second run.
- The hand-off views (`make views`, build/views) built from the routed database: GDS, LEF abstract,
  netlist, SPEF, SDC, and Liberty timing models at SS and FF, each written in an OpenROAD session of
  its own from constraints/rdb_views.sdc, which has no driving cell on the clock ports.
- The congestion map at global route (doc/rdb_congestion.png) with the bank arrangement's verdict:
  no gcell overflows, so the arrangement stands (runs/routed-first.rst).

Own scripts, each seen to fail on a bad input, for what the sign-off command does not measure; `make
signoff` runs them all on the final database before the command:
- cells outside the approved list and the SLVT share in the synthesized, placed, post-CTS and routed
  databases (scripts/check_cells.tcl, `make check-cells-cases`), run at each of those stages;
- the floorplan and scan targets (scripts/check_floorplan.tcl, `make check-floorplan-bad`);
- utilization of the L-shaped core (scripts/check_utilization.tcl, `make check-utilization-bad`);
- clock insertion delay and skew at the registers and at the SRAM clock pins, since the command
  counts one level's registers only (scripts/clock_report.tcl, `make clock-report-bad`), on the
  clock-tree database and on the final database with its extracted wires (`make clock-report-final`);
- the four-state check after reset (`make xcheck-bad`) and the scan flush through every chain of the
  final netlist (`make scan-flush`, `make scan-flush-bad`).

On the final database of commit 3aeb1b8's flow, `make -k own-checks` gave: the scan flush passes
through all 40 chains (16,158 flip-flops, longest 416 on `core_clk` and 326 on `fab_clk`) and fails
on the broken chain; the routed cell check passes (0 outside the list, 0.66% SLVT); the clock report
on the extracted wires gives `core_clk` registers at 386.7 to 535.2 ps at SS (mean 420.3, skew
148.6 ps), the SRAM clock pins 85.6 ps after the registers' mean, and `fab_clk` registers at 237.8 to
273.1 ps (skew 35.3 ps); the floorplan, utilization and four-state checks pass and fail on their bad
inputs; the 32-bin bench fails on seed 5, as listed.

Flat timing across a hierarchy does not apply: the block is one flat level, so there is no
flat-timing script.

Open (each sign-off miss stands in signoff/pending with its figure):
- Timing on the routed database: setup -38.95 ps at SS in `func` (104 endpoints), hold -9.37 ps at
  FF at one input port register, clock-pin slew 242.77 ps at TT against 60, port-register skew on
  `core_clk` 76.5 ps at SS against 62.5, and slew over 0.32 ns on 16,406 pins.
- The scan enable reaches its 16,355 scan inputs from the port with no buffer: flow/place.tcl
  buffers the ports with the functional constraints loaded, whose case analysis on scan_en makes
  port buffering skip it. The fix belongs in placement and needs the flow run again from there.
- The ECO stage (flow/eco.tcl, `make eco`) builds the scan enable's tree and repairs slew, setup and
  hold on the routed database, but its router pass reported 1,849,370 violations at 30% of the first
  pass and was stopped; it is not in the chain to the GDS, and its cause has not been found.
- Built at 32 bins the block deadlocks on the bench's seed 5 (and seeds 2, 3, 4 and 6) with 40 groups
  on 32 bins: an allocation waits for a free bin while the victim waits for a write that the binner
  counts from a stale prefetch entry. The default seed passes, at 2,000 hits per 1,000 cycles. The
  fault is in the frozen RTL and has not been seen at 64 bins in the runs made, but the same count is
  used there. The block stays at 64 bins although the plan's rule selects 32.
- The design is about twice the plan's cell count, and the core domain's 14,552 flip-flops do not
  fit 35 chains of 400 (longest 416).
- The DRC deck ran on 99 of the die's 494 windows, as sign-off draws them; the other windows were
  not checked in this run.
- Antennas are not judged: the kit has no antenna rules and no diode cell.
- Weaknesses seen in the runs: the clock gates' own subtrees are not balanced against each other
  (164 ps of spread among gated registers at SS), which cost about 9,900 hold buffers at the clock
  tree stage, most of them on scan inputs; the SRAM clock pins arrive 83 ps after the registers' mean
  at SS; extraction after detailed routing reads 40 ps slower than the global-route estimate on the
  worst path; a hit waits behind an older miss at the other port, which costs a cycle in mixed
  traffic.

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
| `make eco` | the ECO stage on the routed database (not in the chain; see above) |
| `make layout-image` | doc/rdb_layout.png from the final DEF |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at SS and FF (one corner a session), netlist, SPEF, SDC |
| `make signoff` | every stage to GDS, the own checks and the whole sign-off run; fails if either does, after both have run |
| `make congestion-map` | doc/rdb_congestion.png from a global route of the placed design |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make xcheck`, `make scan-flush` | four-state check after reset, scan shift through every chain |
| `signoff run signoff/rdb.toml` | the sign-off run |

`build/` is a scratch folder and is never committed.

Test command: `bash scripts/ci.sh`

It runs `signoff run --only lock,design,bench,coverage,mutants`, the 32-bin bench, the four-state check, synthesis, the flow
through global placement with its floorplan and scan check, the scan flush, `signoff run --early` on
the placed database, and each own check on its bad input.
