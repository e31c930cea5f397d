.. ============================================================================
.. combiner_trial.rst
.. Trial synthesis of the bank at three combiner sizes
.. ============================================================================

Combiner size at trial synthesis
================================

The bank was synthesized by the project's own synthesis script at 8, 16 and 24
combiner entries, with everything else unchanged, to choose the entry count
that brings the bank nearest to the specification's estimate of 26,000
instances as placed. The runs were made with ``scripts/trial_combiner.sh 8 24``
and the flow's ``make synth`` (16 entries) on commit 82faabf.

The counts are given in the following table.

=======  ==============  =====  =======================
Entries  Cells (mapped)  Flops  Cell area incl. macros
=======  ==============  =====  =======================
8        10,661          1,284  4,316 um2
16       14,069          1,692  4,780 um2
24       16,060          2,100  5,078 um2
=======  ==============  =====  =======================

Each entry costs about 250 cells and 51 flops. Placement buffering, the clock
tree, scan and the SRAM input hold buffers add several thousand instances on
top, but even at 24 entries the bank stays well below 26,000 instances. The
count was therefore set to 24, the end of the accepted range that lies
nearest the estimate. Peak throughput does not depend on it; a larger
combiner only raises the hit rate.
