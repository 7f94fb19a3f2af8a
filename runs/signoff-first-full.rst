First whole sign-off run on the routed GDS
==========================================

``signoff run signoff/rdb.toml -j 8 --record`` (signoff 1.6d), every check, both modes (``func``
and ``shift``) at SS, TT and FF, on the GDS, database and netlists that ``make final`` built from the
frozen RTL of commit 63f0171 with the flow of commit 3aeb1b8. It took 2,870 s on eight jobs. The
verdict was SIGNOFF FAIL: 24 checks passed, 4 failed (crossings, slack, clocks, electrical), and 6
had nothing to judge.

Flow to the GDS
---------------

From the global-route database of routed-first.rst:

- Detailed routing (``flow/detail_route.tcl``, twelve threads, signal M2 to M7, clocks M4 to M7):
  43,716 violations after the first pass, 6,791, 4,855, 178, 31, 10, 10, and 0 after the eighth
  (a stubborn-tiles pass), in 2 h 10 min with a peak of 41.2 GB. 963,968 um of wire and 1,369,363
  vias; M2 208,871 um, M3 333,868, M4 222,147, M5 105,804, M6 80,248, M7 13,019.
- Cell check of the routed database (``scripts/check_cells.tcl``): 120,088 logic instances, none
  outside the approved list, 792 SLVT (0.66%).
- Fill (``flow/final.tcl``): 144,237 filler and decap cells. The flow's own timing on the extracted
  wires: setup -39.0 ps on ``core_clk`` (ingress1.order_stamp[2] to binner.stage_entry[8]) and
  +374.0 ps on ``fab_clk`` at SS; hold -12.1 ps on ``core_clk`` (port trv0_record[52] to
  ingress0.hit_record[52]) and +1.0 ps on ``fab_clk`` at FF. Setup is 40 ps worse than at global
  route (+0.9 ps).
- GDS by KLayout from the DEF, with the standard cells' layouts merged and the two SRAM masters
  left as empty cells.

Results by check
----------------

==============  ======  ==========================================================================
Check           Result  Figure
==============  ======  ==========================================================================
lock            pass    2 of 2
design          pass    14 of 14
bench           pass    15 of 15; 2,000 hits and 63.88 waves per 1,000 cycles, latency 8
coverage        pass    99.87% lines, 98.57% branches
mutants         pass    93.3% of all, 75.0% in control logic
gatesim         pass    22 of 22, synthesized and final netlists
size            pass    100,955 synthesized cells against at most 150,000
equiv           pass    6 of 6
rtl             pass    6 of 6
structure       pass    7 of 7 with the listed constant outputs and unread inputs
crossings       FAIL    7 of 8; the synchroniser entry names fab_bridge.request_fifo.wr_binary[2],
                        which matches no register: synthesis kept the Gray name on that pointer
placement       pass    4 of 4; 120,088 placed cells
macros          pass    11 of 11
grid            pass    7 of 7
routing         pass    6 of 6; 0 router violations
antenna         n/a     the kit has no antenna rules
power           pass    78.7 mW on the workload, 57.6 mW of it in the macros
ir              pass    1.25% (8.7 mV) against 3%
drc             pass    0 violations on 99 of 494 windows; 60,002 markers in 16 rules that stock
                        blocks break too, not judged
lvs             pass    7 of 7; no device extraction for ASAP7, the SRAMs as their LEF pins
corners         pass    11 of 11; one set of RC rules serves SS and FF
parasitics      pass    3 of 3
slack           FAIL    setup -38.95 ps at SS in func (104 of 33,186 endpoints, -0.841 ns in all);
                        hold -9.37 ps at FF and -0.86 ps at TT, both modes, at the port
                        trv0_record[52] into ingress0.hit_record[52] (6 endpoints at FF)
clocks          FAIL    clock-pin slew 242.77 ps at TT against 60 (103 of 16,158 pins over, worst
                        behind the delay stage clkdly_3_17); port-register skew on core_clk
                        76.5 ps at SS and 64.2 ps at TT against 62.5 (115 and 5 of 1,477 port
                        registers over, worst dispatch.launch_data[503]); fab_clk within its bound
electrical      FAIL    slew: 16,406 pins over at SS, almost all scan inputs (SE) on the scan
                        enable, which reached its 16,355 loads from the port with no buffer; 51
                        more pins up to 0.399 ns against 0.32 ns
sdc             pass    21 of 21
constrained     pass    19 of 19
exceptions      pass    3 of 3
goals           pass    3 of 3
frozen          n/a     nothing is frozen
rebuilt         n/a     no view is listed
levels          n/a     one flat level
faults          n/a     no fault is listed
record          n/a     20 figures written to runs/signoff.csv
==============  ======  ==========================================================================

Causes found
------------

- Scan enable: ``flow/place.tcl`` buffers the ports with the functional SDC loaded, which holds
  scan_en at 0 by case analysis, and port buffering skips an input under case analysis. The
  electrical repair then left the port's net alone. This is a flow fault, not a sign-off one.
- Clock-pin slew: the delay stages that balance ungated against gated registers are BUFx2 cells
  (flow/cts.tcl), and the flow loads no typical corner, so the 60 ps bound at TT was never seen by
  the flow's repair.
- Port-register skew: the gated registers arrive later than the ungated ones behind the delay
  stages; the launch data registers are gated and sit 76 ps after the mean at SS.
- Setup and hold: extraction after detailed routing is 40 ps slower than the global-route estimate
  on the worst paths, and the port-input hold miss seen at global route (-1.5 ps) grew to -12.1 ps.

- Crossings: the synchroniser entry of signoff/rdb.toml named fab_bridge.request_fifo.wr_binary[2],
  but synthesis merged that bit with the Gray bit under the Gray name, so the entry matched nothing.
  The name was taken out of the entry.

Second whole run
----------------

The same command without ``--record``, on the same GDS and database, with the crossing entry
corrected (commit 573e07d) and the misses above in signoff/pending (build/signoff/second-full, six
jobs, about 3,100 s beside other work). Verdict SIGNOFF OPEN: 26 checks passed, among them crossings
(8 of 8) and record (22 of 22 figures within 2% of runs/signoff.csv); slack, clocks and electrical
are open with the figures of the first run; frozen, antenna, rebuilt, levels and faults had nothing
to judge.

ECO stage
---------

``flow/eco.tcl`` (``make eco``, eight threads) was written to take up the scan enable's tree, the
slew and the timing misses on the routed database. On this database it extracted the wires
(before: setup -39.0 ps, hold -12.1 ps, as above), put a BUFx12f on the scan enable port, and the
electrical repair inserted 251 buffers in 20 nets. Its clock-slew step found 11 register clock pins
over and upsized two delay stages (clkdly_3_17 and clkdly_3_273, BUFx2 to BUFx4): the 85 ps
clock-path limit that it sets did not reach the violators report, so only pins over the cells' own
320 ps were taken, and the 60 ps bound at TT is not addressed by it. Timing repair resized 74
cells for setup (132 endpoints) and inserted 116 hold buffers (117 endpoints); 444 cells were new or
resized and 748 nets lost their wires. The router's first pass then reported 1,849,370 violations at
30% of its work, and the run was stopped about 20 minutes into routing. The cause has not been found, so
the stage stays out of the chain to the GDS and the misses above stand.
