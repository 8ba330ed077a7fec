r03: first full pass, clock tree to GDS
=======================================

:RTL: commit 20ee84c (frozen)
:flow: the project's Tcl flow, 8 threads, from synthesis to GDS
:reached: global routing with repair; detailed routing did not finish

Placement
---------

Synthesis gave the same netlist as r02 (119,999 cells, 156 s), and global
placement repeated r02's placement. ``scan_en`` is now buffered in the
placement repair (771 buffers in 56 nets, with the case analysis lifted
for ``repair_design``). Placed SS setup: WNS -47.7 ps, TNS -2,002.1 ps;
global routing estimate: no overflow, 21.8% of the resources used.

Clock tree
----------

Three attempts, each stopped or rerun for a cause found in its log:

1. The macros' clock pins were hung back on the root net: the walk that
   looked for leaf nets found none, so every macro would have been clocked
   at the port, about 450 ps before its registers. The walk now goes up
   from each register's clock net through buffers to the root, and the
   stage stops if a macro finds no leaf. Stopped before repair.
2. Setup repair with ``scan_en`` free met a 64 ns path from the unbuffered
   ``scan_en`` port to 14,745 SE and TE pins, and then one of -1.56 ns once
   it was buffered; the repair spent itself there and left the functional
   paths at -121 ps. Setup is now repaired with ``scan_en`` held at 0, as
   mode ``func`` holds it.
3. Kept. The macros hang on leaves 1.5 to 53 um from their clock pins.

After repair (``reports/6_cts_func.rpt``, estimated wires):

- SS setup WNS -2.3 ps, TNS -5.3 ps; FF setup +184.8 ps.
- Hold: SS +2.2 ps; FF -21.9 ps, TNS -410.5 ps.
- Insertion delay at the 14,620 registers: 424.2 to 537.1 ps at SS (mean
  481.8), 224.0 to 286.8 ps at FF. report_clock_skew, which counts the
  clock gates and macros too: 298.8 ps at SS, 191.4 ps at FF.
- 135,734 cells, 33,115 um2, 60.0% utilization, SLVT 0.18%. Hold repair
  added about 10,600 buffers, most of them on scan paths: the chains are
  stitched by location before the tree exists, so a chain's neighbours
  often sit on branches whose arrivals differ by more than the Q to SI
  delay.

Global routing
--------------

Global routing converged with no overflow (extra iterations removed the
first overflow). Demand against the derated resources: M2 48.4%, M3 48.1%,
M4 39.0%, M5 28.8%, M6 30.1%, M7 6.7%.

On the global routes before repair: SS setup WNS -393.0 ps, TNS
-161,356 ps, mostly slew on long nets of the gather. ``repair_design``
inserted 669 buffers in 448 nets, and setup repair (1,068 endpoints)
resized 707 cells, inserted 214 buffers and swapped to 720 SLVT cells
(0.53%). Its last violation was the clock gating check at
``u_ref_loader.u_row_gate`` (-22.3 ps).

The first run of this stage was stopped after 45 minutes: hold repair on
global-route parasitics reroutes each new buffer's nets and rescans the
whole routing grid for every buffer. Hold is now repaired on placement
estimates inside an incremental route (358 endpoints, 423 buffers). The
stage took 1,928 s.

After repair (``reports/7_route_repair_func.rpt``, global-route
parasitics):

- SS setup WNS -39.7 ps, TNS -372.5 ps; FF setup +95.9 ps.
- Hold: SS -94.6 ps, TNS -3,409 ps; FF -78.9 ps, TNS -10,001 ps. The
  worst are ``ref_data`` inputs into ``u_ref_loader.wr_data``, whose clock
  arrives at 629.9 ps at SS, 183 ps after the mean arrival that the port
  budgets count from. Hold met on placement estimates; the clock tree's
  arrivals move by up to 100 ps between placement estimates and global
  routes, so hold has to be repaired on extracted wires.
- Insertion delay at the registers: 447.8 to 631.8 ps at SS (mean 517.4),
  240.7 to 350.1 ps at FF; report_clock_skew 369.0 ps at SS.
- 137,037 cells, 33,322 um2, 61.0% utilization, SLVT 0.53%.

Detailed routing and after
--------------------------

Detailed routing ran with 14 threads from ``7_1_grt.odb``. The first
iteration took 30 minutes and ended with 78,429 violations; memory peaked
at 47.8 GB of the machine's 48 GB, and a swap file was added to keep the
run alive. The second iteration rose past 91,000 violations. The router
wrote no violation report before its end, so their kinds were not read;
the stage now writes one after every iteration.

The run was stopped after 56 minutes of detailed routing, since it could
not end in the session's time: fill, the final netlist, the GDS, the ECO
stage and the whole sign-off run did not run.

The layout picture (``runs/layout.png``, clock tree stage) shows the
cells packed into the band between the macro rows and the channels, with
the north-east and south-west corners nearly empty, so the local density
there is well above the 61% average. That, the 10,600 hold buffers and the
reserved M7 tracks are the first suspects for the router's violations;
the per-iteration report will tell.

Own checks on this run
----------------------

On ``7_1_grt.odb`` (and the synthesized netlist for the four-state run):
outline and floorplan check PASS, scan shift PASS (16 chains, 14,620
flops), SLVT 0.52% PASS, loops PASS, four-state run on the synthesized
netlist PASS, port skew FAIL (ref 83.4, tpl 63.7, res 44.1, reset 54.1 ps
at SS against 30 ps). ``make check-bad-inputs`` on ``7_1_grt.odb`` and the
synthesized netlist: every check failed on its faulty copy, 8 passed,
0 failed. A gatesim-only
sign-off run on the clock tree stage's netlist passed all 22 runs, and a
partial run on ``7_1_grt.odb`` passed size, equiv, rtl, crossings,
placement and macros and failed structure (8 unread ``ref_data`` bits,
now listed under ``[[allow]]``) and grid (cells added after the grid
without supply nets, which the finishing stage connects).

Report excerpts are in ``runs/r03_reports.txt``.
