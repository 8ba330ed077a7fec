r12: the 30% warp limit with the calibrated global-route estimate
===================================================================

:RTL: commit 2e4f4d2 (``LANES`` = 16, frozen)
:flow: commit 95870d6 with ``WARP_MAX_DENSITY`` = 30 (the default then);
       8 threads a stage
:reached: global routing

Why
---

Run r11 placed with a density limit of 30% over the warp, but removed the
blockage after placement repair; the committed flow removes it right after
global placement. This run takes the committed flow from synthesis, and
from this commit the global-routing stage times and repairs setup with the
layer values fitted to r07's extraction (wire model document), since the
platform's values had put r07's global-route setup 69 ps above its
extraction.

Figures
-------

Placement and the clock tree gave r11's figures to the tenth of a ps (SS
setup -53.5 ps after the tree, hold +13.9 / +5.9 ps at SS / FF, 83,448
cells): the blockage's removal point does not change them.

=========================================  ============
figure (global-route parasitics)           r12
=========================================  ============
overflow, extra iterations                 0, 6
SS setup WNS before repair (calibrated)    -200.3 ps
SS setup WNS after repair                  -100.6 ps
SS setup TNS after repair                  -1,742.3 ps
hold WNS after repair, SS / FF             -73.7 / -92.1 ps
register arrivals (SS), ps                 403.5-595.4
cells after repair                         84,008
stage time                                 669 s
=========================================  ============

The worst path after repair runs from the reference loader's ``wr_buf``
register in the south-west corner to ``addr_in[5]`` of bank a2, 1,576.7 ps
of data arrival. It carries six hold buffers from this stage's hold repair
next to those of the clock tree stage. Hold repair runs on placement
estimates with the platform's values, whose setup guard is about 80 ps
optimistic at SS (wire model document), so it puts hold buffers on paths
that the calibrated global routes show to be setup-critical. That is noted
and left alone: run r13 halves the loader's wire lengths instead.

Not routed in detail: run r13, with a milder limit, was better at every
figure of this stage.
