First placement
===============

The first run of the own stages from floorplan to placement (``make place``) used a netlist
synthesized from the working tree between commits 7b8967f and dd4a3b0, before victim select and
the write check were pipelined. It showed the outline, the bank arrangement and the scan chains on
the real design, and where the RTL had to change.

Outline
-------

OpenROAD takes a polygon die (``initialize_floorplan -die_area`` with the L's six corners), builds
rows only inside it and clips the power grid to it, so the notch needs no blockage. From 14,232 um2
of cells after the scan swap and 5,899 um2 of macros at 53% over the L-shaped core:

=========================  ==========================
Item                       Value
=========================  ==========================
Bounding box               257.796 x 184.140 um (1.40)
Notch                      103.140 x 82.890 um (0.40 W x 0.45 H)
Core (L, 1.08 um inset)    37,971 um2
Utilization at floorplan   53.0%
=========================  ==========================

Results
-------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
Instances after placement              110,628 (SLVT 4,185, 3.8%)
Worst setup slack, core_clk, SS        -555 ps (``group_age`` to ``victim_bin``)
Worst setup slack, fab_clk, SS         +409 ps with the test controls held at 0
Total negative slack                   -1,588 ns
Global route (scratch, not committed)  no overflow; M2 53%, M3 50%, M4 35%, M5 21%
Longest scan chain                     421 flip-flops on core_clk (limit 400)
=====================================  ============================================

The log line from repair was ``RSZ-0062`` (timing repair could not fix every endpoint). The worst
path is the victim select that the synthesis estimate had already shown. With ``scan_en`` left free
in the flow's functional constraints, placement also built and repaired a 16,000-load scan-enable
tree against the 1.25 ns clock, which made the fabric clock's worst path (-557 ps). The functional
constraints now hold ``scan_en`` and ``test_mode`` at 0 as sign-off does, and shift paths are left
to the shift constraints.

DR-12 verdict. The scratch global route had no overflow with the banks in two rows of facing pairs,
so the bank arrangement stands. The congestion picture could not be written (``GUI-0072`` and
``GUI-0078`` without a display), so no map is committed.

Not checked: hold, clock tree, detailed routing. The scan chains are 20 flip-flops over the plan's
limit of 400 because the core domain has 14,729 flip-flops.
