r01: first placement of the full design
=======================================

:RTL: commit 55e4725 (compute core with the warp's control path split into
      two stages)
:flow: the project's Tcl flow through detailed placement, 8 threads
:reached: detailed placement

Figures
-------

- 109,163 cells placed on the floorplan of the specification's physical
  plan, with 16 scan chains stitched after global placement.
- SS setup: WNS -99.0 ps, TNS -7,950.8 ps, on estimated wires with the
  constraints of mode ``func``.
- Global routing estimate: no overflow, 16.4% of the routing resources used.

What it decided
---------------

The worst paths ran from the warp's sample selection and the search
controller's round start into wide multiplexers of the gather. They were
fixed in the RTL (commit 20ee84c) rather than by the flow, since the
target for placed timing is -50 ps and the paths missed it by about 50 ps.
