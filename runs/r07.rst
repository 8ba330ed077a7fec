r07: first pass to GDS, routing capped at five iterations
==========================================================

:RTL: commit 20ee84c (frozen)
:flow: r03's globally routed database (flow of commit 43ff0e5 to global
       routing); ``flow/route.tcl`` of commit aa6d043 with 14 threads and
       ``ROUTE_ITERS=4`` (iterations 0 to 4), then ``flow/finish.tcl``
       with 6 threads and ``flow/stream_gds.py``
:reached: GDS and a whole sign-off run

Why
---

A routed database, however dirty, lets every check of the sign-off run
once, so that every miss is known. r05 showed that the router takes about
45 GB whatever its thread count, and r03 that a run to convergence takes
hours; the iterations were capped so that the pass ends within reach.

Detailed routing (``logs/route.log``)
-------------------------------------

========== ============ ========== =========
iteration  violations   minutes    peak GB
========== ============ ========== =========
0          91,149       32         45.9
1          31,631       45         46.5
2          28,782       35         46.5
3          4,537        32         46.5
4          1,558        20         46.5
========== ============ ========== =========

The whole stage took 2 h 56 min (2 h 47 min in the router), with a
resident peak of 47.6 GB and swap in use. The violations fell by kind and
layer as in r05; the 1,558 left (``reports/7_route_drc.rpt``, read by
``scripts/drc_map.py``) are 565 end-of-line keep-out, 443 metal spacing,
296 shorts, 131 end of line, 89 cut spacing, 18 recheck and 16 cut
shorts, and they lie in a few 20 um tiles: 419 at (200, 80), 385 at
(120, 100), 195 at (200, 60), 179 at (80, 100) and 94 at (60, 100) um,
where the warp's cache-slot clock gates and their registers sit; the rest
of the die has almost none. Antenna check: 0 nets (the kit's LEF has no
antenna rules).

On extracted wires (``reports/7_route_func.rpt``): SS setup WNS -108.8
ps, TNS -11,596.7 ps; hold -78.8 ps at SS, -79.1 ps at FF; insertion
delay 414.8 to 605.3 ps at SS; report_clock_skew 370.2 ps; 137,037 cells,
61.0% utilization, SLVT 0.53%.

Finishing and GDS
-----------------

The first finishing run stopped at once: the filler placer found no
filler for the SLVT cells (DPL-0050). The fillers of all three flavours
are now listed (``flow/setup.tcl``). Then: 710,756 fillers, 7,571 taps,
every supply pin connected, 303 s with 6 threads. GDS streamed in 25 s;
the fakeram macros stay empty cells.

The project's own checks on the final database (``make checks
CHECKS_FLOW=build/r07``, 991 s): floorplan, four-state after reset (RTL
and final netlist), scan trace and shift (16 chains), SLVT share, loops
PASS; port skew FAIL (ref 83.4, tpl 63.7, res 44.1, reset 54.1 ps at SS,
as in r03, whose tree this is).

Sign-off (``signoff run signoff/atmr.toml --record``)
-----------------------------------------------------

The run started at 00:57 with 12 cores (``-j 12``, ``patience = 3``).
Its lines, in the order they ended (the run's log):

- PASS: lock, size, design, bench, coverage, mutants, crossings,
  exceptions, constrained, sdc. N/A: frozen, rebuilt (nothing listed).
- Passed every item of their own, and were reported failed only because
  their pending rows of r03 had nothing left to cover: antenna, structure
  (8 listed unread inputs), equiv, grid, placement, rtl, gatesim (22
  runs), parasitics, corners, macros, power, ir. Power 102 mW on the
  workload (macros by their Liberty only); static drop 1.82% on VDD and
  2.17% on VSS (worst), within 3%.
- Open, each with its row in ``signoff/pending``: lvs (125 shorts, VDD to
  VSS among them), drc (70 markers in 9 rules, 120 of 600 windows run),
  electrical (940 pins over the slew limit at SS, 41 ref_data ports
  without a buffer), slack (SS setup -108.8 ps; hold -73.3 ps at SS,
  -71.4 ps at FF, both modes), clocks (port registers up to 103.4 ps from
  the mean against 50 ps; clock pin slew 179.7 ps at TT against 60).
- routing (4 of 35 items): the router's leftovers, open. record: the
  first 13 figures written to ``runs/signoff.csv`` (setup -0.10878 ns,
  hold -0.073274 ns, power 102.24 mW, wire 1.3506e6 um, cell area
  18,753 um2), not yet compared. Not applicable: levels, faults.
- Verdict: SIGNOFF FAIL, 4,330 s. The failures are the stale pending rows
  above and the first record; the open items are routing, drc, lvs,
  slack, clocks and electrical.

What it decided
---------------

Every check has now run once on a routed design, and what fails is
known: the capped router's leftovers (routing, LVS, DRC), timing and slew
that the ECO stage has not repaired, and the port registers' clock. The
next pass routes the clock tree stage of r08 (port balancing and scan
order by window) to convergence, runs the ECO stage, and judges again.
