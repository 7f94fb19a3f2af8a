Make signoff from an empty build
================================

``make THREADS=12 signoff`` ran as one command in a fresh clone of commit 978e029, with a build
folder that was empty when it started and nothing copied into it. It built every stage from the
approved libraries to the GDS, the ECO stage included, then the views, and ran the own checks beside
the whole sign-off run. It ended with ``SIGNOFF PASS rdb: 30 passed; not applicable: frozen,
antenna, levels, faults`` and ``own checks: all passed``, and make returned 0 after 5 h 12 min 14 s
(excerpts/make-signoff-empty.txt). Commit 978e029 differs from the release commit 61e1388 only in
records, documents and views/MANIFEST.sha256, so no stage input differs from release 1.0.

Stages
------

The times are those of the stage logs in the clone's build folder. Bench simulations of the change
in the run record Tests for five surviving mutants, on at most three threads, shared the machine
with the stages up to the first pass of the detailed route, and the gate-level runs of that change
shared it with the ECO stage, the views and the first 19 minutes of the sign-off run.

=====================================  ==========  ===============================================
Stage                                  Ended       Time
=====================================  ==========  ===============================================
Libraries and synthesis                02:39       4 min
Floorplan, placement, scan stitching   02:49       10 min
Clock trees, chains stitched again     03:28       39 min
Global route and repair                04:07       39 min
Detailed route                         06:43       2 h 36 min, 2 h 31 min 54 s by the router
ECO stage                              06:51       7 min (160 flavour swaps, no net rerouted)
Fill, final database and GDS           06:55       4 min
Views                                  07:01       6 min
Sign-off run and own checks            07:47       46 min; the sign-off command's last item at 2,784 s
=====================================  ==========  ===============================================

The detailed route gave the violation counts of the signed-off route pass for pass (31,488, 5,010,
3,353, 105, 2 and 0), with a peak of 35.7 GB. It took 18 minutes less than in the release build,
which shared the machine with another sign-off run.

Against the signed-off build
----------------------------

=======================  ==================================================================
File                     Against the signed-off build
=======================  ==================================================================
6_final.def, 6_final.v   equal
6_final.spef             equal apart from its ``*DATE`` line
6_final.gds              equal apart from the time stamps of the library record and of 228
                         structure records (compared record by record)
views (text)             equal: the sign-off command's rebuilt item, 10 of 10
5_2_route.odb            same size, 369 bytes differ
5_3_eco.odb              same size, 369 bytes differ
6_final.odb              same size, 369 bytes differ
5_1_grt.odb              16 bytes shorter
=======================  ==================================================================

The databases of this build differ from the signed-off ones in a few hundred bytes near the start
of the file. At the first difference of the global-route databases, the one place read, two runs of
the same numbers are stored in another order. The DEF and netlist written from them are equal, so the order
is internal to the database. Its cause was not found. The release build's databases had matched the
signed-off ones byte for byte, so this order is not fixed by the flow's inputs.

Sign-off run
------------

Every check passed or had nothing to judge, rebuilt (10 of 10 committed views equal to the build)
and record (23 of 23 figures equal to runs/signoff.csv) among them. Some of its verdict
lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 1035 s
    PASS  electrical   13 of 13 items passed, 1033 s
    PASS  gatesim      24 of 24 items passed, 1712 s
    PASS  mutants      2 of 2 items passed, 1873 s
    PASS  clocks       16 of 16 items passed, 2783 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS rdb: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: all passed (build/rdb/logs/own_checks.log)

Every verdict line of the command is in excerpts/make-signoff-empty.txt. Its figures line equals the
release run's character for character.

The figures equal those of the release run: setup +19.8 ps at SS in func, hold +5.0 ps at FF, +7.1
at TT and +11.1 at SS in both modes, pin slew 0.312 ns at worst, IR drop 1.46% on VDD and 1.48% on
VSS (estimate), power 76.6 mW at TT on the workload (estimate), coverage 99.74% of lines and 98.94%
of branches, and every mutant caught (30 of 30, 20 of 20 in control).

Own checks
----------

The own checks (``make -k own-checks``) ran beside the sign-off command on the final database and
passed, each on its good input and on its bad input: the cell list and SLVT share at synthesis,
clock tree, route, ECO and final (SLVT 0.50% of logic instances, 503 of 99,844), the floorplan and
scan targets, utilization, the clock report (core_clk skew 76.2 ps at SS against 100, fab_clk 18.2
ps against 60, register clock-pin slew 27.7 ps at TT against 60), the four-state check, the scan
flush through all 40 chains of the final netlist, the Liberty models against the block (within
4.2, 2.9 and 2.3 ps at SS, TT and FF) and the pin table against the abstract.

What was not run
----------------

runs/signoff.csv was not renewed, since its 23 figures passed the record item unchanged. The
release bars (``--release``) were not applied to this build. The release run of release 1.0
applied them to a build whose final DEF, netlist and views are the same.
