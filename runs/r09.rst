r09: placement at a target density of 0.50
===========================================

:RTL: commit 20ee84c (frozen)
:flow: r03's scan-stitched database before placement, ``PLACE_DENSITY``
       0.50, and the clock tree stage of r08; every stage with 2 threads
       (placement repeats exactly only at one thread count, so this
       placement is not r03's at 8 threads with another density alone)
:reached: clock tree; global routing stopped

Why
---

At a target density of 0.60 the standard cells, which fill 46.4% of the
core outside the macros, took about three quarters of that area and left
the corners empty (r03's layout picture). The router's first iteration
ended with 91,149 violations, 78% on M2 and M3 (r03, r05, r07). At 0.50
they should fill nearly the whole free area.

Figures
-------

- Placement (``reports/place.rpt``): SS setup WNS -181.6 ps, TNS
  -12,180.7 ps (r03: -47.7 ps, -2,002.1 ps); the worst paths run from
  ``u_warp.create_step`` to ``u_warp.job_pending``. Global-route estimate:
  1,534,226 um of wire (r03: 1,361,148 um, +12.7%), 24.5% of the
  resources (r03: 21.6%), no overflow. Global placement took 1,486 s.
- Clock tree (``reports/6_cts_func.rpt``, estimated wires): port
  registers -58.8 to +55.8 ps from the mean after the tree and -15.7 to
  +53.9 ps after four rounds (two template clock gates moved up, 157 leaf
  buffers); the reference loader's gate stayed, since one buffer up made
  its worst port flop no nearer. SS setup WNS -135.5 ps, TNS -420.8 ps;
  hold met (SS +9.1 ps, FF +3.6 ps) after 4,952 endpoints were repaired;
  131,354 cells, 60.0% utilization, SLVT 0.57%. Stage time 1,692 s.
- Global routing found overflow after its first pass and was still in its
  33rd extra iteration about 25 minutes later, with 2 threads beside the
  router of r07; it was stopped to give the finishing stage and sign-off
  the machine. r06 and r09 both needed more extra iterations than r03
  (21), with different placements; the cause is not known.

What it decided
---------------

Spreading the whole design costs more setup than repair recovers, so the
default stays at 0.60. The router's violations call for room where the
cells are dense, not for a uniform spread; the next pass tries that
(placement padding on the cells with the most pins, or the placer's
routability mode) and judges it by the router's first iteration.
