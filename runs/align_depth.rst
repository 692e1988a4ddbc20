=====================================
Alignment depth from the first synthesis
=====================================

The alignment-buffer depth is the partition's sizing parameter, accepted at
4, 6 or 8. Both depths below were synthesized from the same RTL with the
project's synthesis script at the slow corner, registers kept, at 2 threads.

=============  =======  =========  ==========  ===================
ALIGN_DEPTH    Cells    Registers  Area (um2)  Worst slack (est.)
=============  =======  =========  ==========  ===================
4              32,438   8,459      4,756.3     -221 ps
6              33,406   8,979      4,948.6     -171 ps
=============  =======  =========  ==========  ===================

Each step of two adds 968 cells (520 registers), so depth 8 would give
about 34,400. Every depth is above the estimate of 27,000 cells, and depth 4
is the nearest, so the partition is built with ``ALIGN_DEPTH`` = 4. It
absorbs no skew between channels, as the specification's section on the
alignment buffer states.

The worst slack is synthesis's own estimate before placement. The worst path
runs from the pop registers through the alignment read multiplexers into the
syndrome tree of the decoder, which has no input register. It is the first
path to fix in the RTL.
