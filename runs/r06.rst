r06: port registers at the mean clock arrival, scan order by window
=====================================================================

:RTL: commit 20ee84c (frozen)
:flow: r03's placed database; clock tree stage with ``flow/port_clock.tcl``
       and the windowed ``flow/scan_order.tcl``, 6 threads; global routing
       with 4 threads
:reached: clock tree; global routing stopped

Why
---

Two findings of r03 and r04. The registers on port paths lay far from the
mean clock arrival that the port budgets count from, and which sign-off
holds them to: the reference loader's 560 input registers, behind their
clock gate, 23 to 59 ps after it, and template and reset registers up to
50 ps before it (r03's database, placement estimates, SS, no derates).
And the scan chains, stitched by location before the tree, cost about
10,600 hold buffers, while r04's order over the whole band cost 120 ps of
setup.

What changed
------------

- ``port_clock.tcl``, after the tree: in rounds, a clock gate whose port
  flops are late on average goes one buffer up the tree, kept only if its
  worst port flop comes nearer the mean; early port flops get a clock
  buffer of their own. Target 15 ps.
- ``scan_order.tcl``: each chain keeps its band, ports and direction;
  inside windows 30 um wide, leaf-net groups run from the latest arrival
  to the earliest.

Figures (``logs/cts.log``, ``reports/6_cts_func.rpt``, estimated wires)
------------------------------------------------------------------------

- Port registers, measured by the stage at SS with derates: -26.2 to
  +35.2 ps from the mean after the tree; the reference loader's gate went
  one buffer up (worst port flop 35.2 to 28.5 ps), and 59 early port flop
  groups got a buffer: -14.9 to +17.2 ps.
- The own check after the whole stage (``make check-port-skew``, no
  derates): spread of the ref registers 65.9 ps at SS (r03: 83.4), tpl
  51.6 (63.7), res 28.1 (44.1), reset 38.2 (54.1), cmd 9.3; the ref
  registers' mean +27.4 ps from the mean of all registers. Setup and hold
  repair and the final legalization moved them again after the balancing.
- Scan: 8 to 10 windows and 134 to 467 leaf-net groups a chain. Scan
  links 100.1 mm in all, 6.8 um a link on average (stitched: 56.1 mm,
  3.8 um); 1,083 links over 20 um (stitched: 174).
- The scan shift simulation passes on the reordered chains
  (``make check-scan`` on ``6_cts.odb``: 16 chains, 0 wrong, 0 unknown).
- Hold endpoints before hold repair 4,312 (r03: 10,834; r04: 2,735);
  after repair SS hold +10.2 ps, FF +4.6 ps.
- SS setup WNS -27.7 ps, TNS -35.1 ps, all at the reference loader's
  clock gate enable, which the gate's move made 54 ps earlier; FF setup
  +162.4 ps.
- 129,735 cells (r03: 135,734), 32,502 um2, 59.0% utilization, SLVT
  0.15%. Stage time 634 s.

Global routing
--------------

Global routing found overflow after its first pass, as in r03, but
needed more than 36 extra iterations (r03: 21, 9 minutes in all) and
slowed to about 2.5 minutes an iteration; it was stopped after 45
minutes without a report. The groups inside a window each run west to
east, so every change of group jumps back across the window; those jumps
run along the band and add horizontal demand where the chains lie. That
is the suspect, not yet confirmed by a congestion map.

What it decided
---------------

Both changes stay in the clock tree stage. The balancing has to hold
through repair and legalization, and the move between estimated and
routed clock wires (r03: up to 100 ps) is larger than the target, so it
will be repeated on global-route or extracted parasitics. The scan order
now picks each group's direction to start near the last flop (run r08).
