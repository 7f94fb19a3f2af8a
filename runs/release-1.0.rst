Release 1.0
===========

The release run of the 32-bin block: the sign-off command with its release bars, on a final database
built in a clean clone by the committed make targets. It gave ``SIGNOFF PASS rdb: 30 passed; not
applicable: frozen, antenna, levels, faults`` at commit 61e1388, on a database equal to the one
signed off in the run record Pin slew repaired with margin at global route.

How the clone was built
-----------------------

The build was not one command from an empty folder. It ran in four steps in one clean clone, with
its own build folder and nothing copied into it:

1. At commit e06ed2a, ``make cts`` and then ``make THREADS=12 global-route`` built synthesis, the
   floorplan, placement, the clock trees and global route (run record Pin slew repaired with margin
   at global route, last paragraph of "Global route").
2. The clone was brought to commit 61e1388. The commits between change the views in views/, the
   sign-off configuration, the documents, the records and the ``signoff`` target of
   flow/stages.mk; none changes a file that a stage reads (``rtl/``, ``constraints/``, ``flow/*.tcl``,
   ``flow/config.mk``, ``scripts/``), so make rebuilt nothing that step 1 had built.
3. ``make THREADS=12 signoff SIGNOFF_FLAGS='--release --record'`` built the detailed route, the ECO
   stage, the final stage and the views, and started the own checks beside the sign-off command.
   The command refused the two options together: ``SIGNOFF ERROR: CI and releases compare figures
   with the record; write it in a run of your own``. The own checks ran to the end and passed, and
   the target failed because of the refused run (excerpts/make-signoff-release-1.0.txt). The
   signoff target's comment and the README now say so.
4. ``signoff run signoff/rdb.toml -j 12 --release`` then ran alone on that build, 2,921 s
   (excerpts/signoff-release-1.0.txt). The own checks shared the machine with its first 27
   minutes.

So the stages to global route were built at commit e06ed2a, whose stage inputs equal those of
61e1388, and the later stages at 61e1388. A ``make signoff`` from an empty build folder in one
command has not been run.

The build against the signed-off database
-----------------------------------------

The detailed route gave the same violation counts pass for pass as the signed-off route (31,488,
5,010, 3,353, 105, 2, 0), in 2 h 49 min 38 s by the router's count on twelve threads, with a peak
of 36.6 GB. The files were compared byte for byte with the signed-off build:

=======================  ==================================================================
File                     Against the signed-off build
=======================  ==================================================================
5_2_route.odb            equal
5_3_eco.odb              equal (160 flavour swaps, no cell added, no net rerouted)
6_final.odb, .def, .v    equal
6_final.spef             equal apart from its ``*DATE`` line
6_final.gds              equal apart from the time stamps of the library record and of 228
                         structure records
views (text)             equal: the SHA-256 of the abstract, the six Liberty files, the two SDC
                         files and the pin table in the run's inputs match views/
=======================  ==================================================================

``5_1_grt.odb`` of the clone was 40 bytes shorter than the signed-off build's, for a cause not
found; the detailed route from it was the same. ``make release-views`` in the clone changed only
the two lines of views/MANIFEST.sha256 for the GDS and the SPEF, whose time stamps differ, and
``make release-package`` checked the views against the new manifest and packed
``build/release/rdb-1.0.tar.gz``. The committed manifest is the clone's.

Release run
-----------

Every check passed or had nothing to judge; rebuilt (10 of 10) and record (23 of 23 figures
against runs/signoff.csv) are judged in a release run and passed. The figures equal those of the
signed-off run:

=============  ======  ==========================================================================
Check          Result  Figures
=============  ======  ==========================================================================
slack          pass    36 of 36; setup +19.8 ps at SS in func; hold +5.0 ps at FF, +7.1 at TT,
                       +11.1 at SS, in both modes
electrical     pass    13 of 13; worst pin slew 0.312 ns at FF
clocks         pass    16 of 16; clock-pin slew 27.7 ps at TT; core_clk port-register skew 36.3 ps
                       at SS; core skew 76.2 ps
ir             pass    1.48% (10.4 mV) at worst, estimate
power          pass    76.6 mW on the workload at TT, estimate
drc            pass    0 in the judged rules on 90 of 450 windows; 52,403 markers in 17 rules not
                       judged
exceptions     pass    18 exceptions, 22,150 of 64,968 timed endpoints excepted
coverage       pass    99.74% lines, 98.94% branches
mutants        pass    100%, 100% in control
rebuilt        pass    10 of 10 committed views equal to the build
record         pass    23 of 23 figures against runs/signoff.csv
=============  ======  ==========================================================================

The own checks of the same build (``make -k own-checks`` inside the target) passed, every check and
every bad case: core_clk skew 76.2 ps at SS, fab_clk 18.2 ps, the scan flush through all 40 chains
of the final netlist, and the Liberty models within 4.2, 2.9 and 2.3 ps of the block at SS, TT and FF on 106
figures each (tolerance 10 ps). The cell reports: no instance outside the approved list at synthesis, clock tree,
routing, ECO or final, SLVT 0.50% of logic instances (503 of 99,844).

Before the clean build, the release bars were also applied to the signed-off build of the working
copy (``signoff run signoff/rdb.toml -j 6 --release --out`` elsewhere, beside the clone's detailed
route): ``SIGNOFF PASS rdb: 30 passed``, the same checks.

Commit 61e1388 is tagged ``1.0``.
