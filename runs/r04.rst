r04: scan chains ordered by clock arrival
=========================================

:RTL: commit 20ee84c (frozen)
:flow: as r03, with ``flow/scan_order.tcl`` sourced in the clock tree
       stage (``SCAN_ORDER=1``), 8 threads
:reached: clock tree

Why
---

In r03 the clock tree stage added about 10,600 hold buffers, most on scan
paths. The chains are stitched by location after global placement, before
the tree exists, so a shift often goes from a flop to one clocked later
than itself by more than the Q to SI delay.

What changed
------------

Once the tree is built, each chain keeps its flops and is linked again in
a new order: flops grouped by the leaf net that clocks them, groups from
the latest mean arrival at SS to the earliest, each group west to east.
Dead buffers left on the old links (3) are removed.

Figures (``reports/6_cts_func.rpt``, estimated wires)
-----------------------------------------------------

- Hold endpoints before repair: 2,735 (r03: 10,834). After repair hold is
  met at both corners: SS +9.9 ps, FF +4.6 ps (r03: FF -21.9 ps).
- 128,444 cells (r03: 135,734), 59.0% utilization, SLVT 1.31%.
- SS setup WNS -122.1 ps, TNS -3,056.7 ps (r03: -2.3 ps). The worst
  endpoints are ``scan_out[7]``, ``scan_out[5]`` and ``scan_out[4]`` (the
  last flop of a chain is no longer the one beside its port), then
  functional paths such as ``u_warp.tag_offset[0][2]`` (-78.2 ps), whose
  flops now drive a link across the band as well as their functional
  loads. Each chain has 20 to 116 clock groups, and each change of group
  is such a link.

What it decided
---------------

Ordering by arrival alone trades the hold buffers for setup. The script
stays in the repository, off by default, until the order also keeps each
chain's first and last flop beside its ports and links groups only between
neighbours. Run r03's database stays the reference for the global routing
figures.
