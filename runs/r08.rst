r08: scan groups in the direction nearest the last flop
========================================================

:RTL: commit 20ee84c (frozen)
:flow: as r06, with ``flow/scan_order.tcl`` taking each leaf-net group in
       the direction that starts nearest the last flop; clock tree stage
       with 1 thread, global routing with 2
:reached: clock tree; global routing stopped

Why
---

In r06 each group inside a window ran west to east, so every change of
group jumped back across the window, and global routing needed far more
iterations than r03.

Figures (``logs/cts.log``, ``reports/6_cts_func.rpt``, estimated wires)
------------------------------------------------------------------------

- Scan links 88.6 mm in all, 6.1 um a link on average, 621 over 20 um
  (r06: 100.1 mm, 6.8 um, 1,083; stitched order: 56.1 mm, 3.8 um, 174).
- Port registers as in r06: -14.9 to +17.3 ps from the mean at SS after
  two rounds (one clock gate up, 59 leaf buffers).
- Hold endpoints before repair 4,903; after repair SS hold +10.2 ps, FF
  +4.6 ps.
- SS setup WNS -27.7 ps, TNS -27.7 ps, the reference loader's clock gate
  enable alone; FF setup +162.4 ps.
- 130,295 cells, 32,559 um2, 59.0% utilization, SLVT 0.15%. Stage time
  1,145 s with 1 thread.

Global routing was started beside the detailed routing of r07, and was
stopped in its pin access when the machine's memory and swap ran short
(the router held 46 GB); it has not run to an end.

What it decided
---------------

This order is the default of the clock tree stage. Whether it routes
globally as fast as r03 is still open.
