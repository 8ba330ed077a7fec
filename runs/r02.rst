r02: placement after the warp's timing fixes
============================================

:RTL: commit 20ee84c
:flow: the project's Tcl flow through detailed placement, 8 threads, at
       commit 20ee84c
:reached: detailed placement

Figures
-------

- Synthesis: 119,999 cells, 14,620 flip-flops, 15,278.6 um2 of standard
  cells. The outline at 54% starting utilization is 287.982 x 190.620 um of
  core and 292.302 x 194.940 um of die.
- 121,416 cells placed (128,987 with taps).
- SS setup: WNS -47.7 ps, TNS -1,805.0 ps. The worst endpoints are the
  warp's ``sel_sample`` from the head gate and the search controller's
  ``job_pending`` from ``round_start``.
- Global routing estimate: no overflow, 21.6% of the routing resources used,
  0.15% on M7.

What it decided
---------------

Placed SS timing is within 5% of the 1.0 ns period (WNS no worse than
-50 ps), which is the target for the trial netlist. The remaining paths are
left to repair after the clock tree. The cell count is 2.4 times the plan's
50,000 and above the specification's ceiling of 100,000; most of the growth
is the 32 bilinear lanes and their pipeline registers.
