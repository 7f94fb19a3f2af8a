Choice of the bin count
=======================

The plan sets ``BINS`` from the first synthesis, to come nearest about 50,000 placed cells. Both ends
of the accepted range were synthesized on commit 7b8967f with the same settings.

======  ==========  ===========  ====================  ===========  ===============
BINS    Instances   Area (um2)   Binner cells          Flip-flops   Core flip-flops
======  ==========  ===========  ====================  ===========  ===============
64      101,510     18,820       38,412                16,362       14,729
32      88,334      17,272       25,991                15,099       13,466
======  ==========  ===========  ====================  ===========  ===============

Halving the bins saves 13% of the instances, so neither value comes near 50,000. The bin count is
not the cause of the excess (see the first synthesis record). At 32 bins each bin holds two waves,
a group count near the watermark spills, and the 32-group rotation of the sustained workload can no
longer run without spills.

Decision
--------

By the plan's rule the block takes 32 bins, which comes nearer 50,000 cells and would also bring the
core domain under the 14,000 flip-flops that 35 chains of 400 can hold. The block stays at 64 bins
for now. At commit c200103 the bench built at 32 bins measured 1,989.9 hits per 1,000 cycles against
the goal of 1,990, and its spill-image checks are still open, so the change waits until that
configuration passes. The item stands open in signoff/pending (``bins_parameter``).
