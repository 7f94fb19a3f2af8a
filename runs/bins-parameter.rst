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
