r10: first pass at 16 lanes, to the clock tree
===============================================

:RTL: commit 2e4f4d2 (``LANES`` = 16, frozen)
:flow: commits 2e4f4d2 to 7d66e16, 8 threads in every stage up to global
       routing, 14 in detailed routing
:reached: detailed routing, stopped after 12 iterations

Synthesis and floorplan
-----------------------

The 16-lane netlist has 72,648 cells with the ten macros, 9,724
flip-flops and 88 clock gates (``synth/synth_stat.rpt``, 112 s). The
floorplan derivation gives a core of 257.472 x 170.100 um and a die of
261.792 x 174.420 um (aspect 1.5009, 54.03% starting utilization), and
the floorplan check passes on the placed database.

Placement density
-----------------

At the target density of 0.60 the cells packed into a band over the bank
row and left the west edge, the south-west corner and the north corners
empty, with up to 600 signal pins in a 5 um tile of the warp
(``scripts/layout_maps.tcl``). Global routing of that placement, after the
clock tree, was still in its 62nd extra iteration after 25 minutes and was
stopped. At 0.50 the cells reach the edges.

==============================  ==========  ==========
figure (SS, estimates)          0.60        0.50
==============================  ==========  ==========
placed setup WNS                +8.8 ps     -11.0 ps
global placement time           582 s       about 600 s
==============================  ==========  ==========

Clock gates
-----------

The tree builder put the 88 clock gates on a tree of their own, and their
clock pins were reached through 3 to 7 buffers, at 205 to 322 ps. Each
gate's registers spread by 20 ps or less, but the gates' means ranged from
365 to 504 ps, and register arrivals from 363.4 to 513.7 ps. Hold repair
then added 4,455 buffers. Three ways of balancing the gates were tried on
placement estimates:

======================================  =================================
method                                  gate branch means from the mean
======================================  =================================
none (tree builder alone)               -62.8 to +73.0 ps (0.60)
late gates one buffer up the tree       -42.2 to +91.0 ps after 5 rounds
late gates to the nearest-in-time tap   -73.7 to +76.3 ps, taken back
early gates get one buffer a round      -10.9 to +9.6 ps after 7 rounds
======================================  =================================

Gates moved up the tree loaded the upper nets and made the late branches
later, so only the delay buffers stay (``flow/gate_balance.tcl``).

Clock tree stage at 0.50
------------------------

======================================  ============  ============
figure (estimates)                      scan order 1  scan order 0
======================================  ============  ============
SS setup WNS                            -13.0 ps      -40.8 ps
hold WNS SS / FF                        +9.6 / +4.9   +10.0 / +5.7
register arrivals (SS), ps               418.9-498.2   418.9-498.2
hold endpoints before repair            4,107         8,225
cells after the stage                   81,652        85,363
======================================  ============  ============

With scan order 1 the stage holds 4,771 hold cells (5.82% of cells),
1,881 of them on scan paths (``make report-hold-cells``). The port
registers sit -15.8 to +23.5 ps from the mean after four rounds of
``flow/port_clock.tcl``.

Global routing
--------------

The first attempts ran past 46 extra iterations, took the non-default
rule off the cache-slot clock roots one by one (GRT-0273) and started
over, and were still iterating after 45 minutes. A probe with three extra
iterations stopped on an edge usage of 65535 (GRT-0228), the fault that
an ASAP7 note ties to the tree's non-default rules. Its congestion report
held 10,004 markers with 15,757 units of overflow, all but 12 of them
horizontal: 6,453 over the bank row and 5,884 over the template pair,
where only M6 runs horizontally (capacity 6 in a 0.57 um cell), and
3,420 in the warp between them.

==============================================  ==================
probe (overflow units)                          after iterations
==============================================  ==================
adjustment 0.25, tree with its rule             15,757 after 3
adjustment 0.10 on M2, M4, M6, rule off         175 after 5, 15 after 10
CUGR (``-use_cugr``)                            92,711 wire overflow
==============================================  ==================

The tree is now built with ``-apply_ndr none`` and the horizontal layers
keep 0.10 in reserve. Global routing then converged after 13 extra
iterations with no overflow (1,229 s with repair). A placement with
``-routability_driven`` inflated only 1.7 um2 of cells and was not used,
nor a floorplan with the template pair in the north-east corner, which was
stopped before the tree.

=======================================  ===========  ==========
figure (SS unless named)                 before       after
                                         repair       repair
=======================================  ===========  ==========
setup WNS, global-route parasitics       -127.2 ps    -68.9 ps
setup TNS                                -10,671.5    -1,199.3
hold WNS SS / FF                         -44.0/-77.1  -43.8/-77.1
register clock arrivals, ps              429.5-643.5  429.5-643.5
cells                                    81,652       82,019
SLVT share                               0.47%        1.71%
=======================================  ===========  ==========

Hold is repaired on placement estimates in this stage, which do not track
the global routes, so hold misses stay for the ECO stage. The clock
arrivals spread from 79 ps on estimates to 214 ps on global routes; the
wire model derivation (Ubatuba-ATMR wire model) shows the same for r07's
reference loader, whose clock nets detour round the bank macros.
Detailed routing was started at -68.9 ps of setup, outside the guard of
the wire model, because the routed database is needed to judge the router
on this floorplan.

Pictures: ``r10_units.png`` (placed cells by unit after global routing)
and ``r10_usage.png`` (share of tracks that the guides claim, worst layer
per 5 um tile; short nets count as whole cells, so the share reads high).

Detailed routing
----------------

The router ran with 14 threads and no cap on its iterations, at about
17 GB (32-lane r07: 46.5 GB, 32 minutes for the first iteration).
Violations after each iteration:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          61,743      8.3
1          27,530      9.8
2          27,217      6.8
3          8,974       5.7
4          5,636       4.2
5          3,900       3.5
6          3,062       2.9
7          2,592       2.3
8          2,128       2.9
9          1,780       4.8
10         1,187       7.2
11         802         7.9
=========  ==========  =======


Every violation after the ninth iteration lies in the warp above the bank
row, between x 100 and 200 um and y 80 and 120 um (``scripts/drc_map.py``
on ``7_route_drc.rpt-9.rpt``): 486 shorts, 758 end-of-line keep-outs and
224 metal spacings, most on M2 and M3. The 20 um tile at (140, 100) um
alone held 629. It holds 1,347 cells at 46% of its area and 5,427 signal
pins, 13.6 a square micron against 6.6 over the core: the warp's gather
logic and cache slot registers. This is the same spot as r07's at 32
lanes, so the fix is a density limit on that area in placement (a partial
placement blockage) rather than router settings.

From the tenth iteration on, each took 7 to 8 minutes and removed about a
third of what was left, so some 15 more iterations (about two hours)
would have been needed. The run was stopped in its twelfth iteration, at
802 violations, to judge the density limit at global routing instead
(run r11). No fill, final database, ECO stage or sign-off run followed.

Own checks
----------

``make check-scan`` passes on the placed database and fails on the clock
tree and global-route databases: iverilog stops on ``scan_out[8]`` having
two drivers. ``flow/scan_order.tcl`` reconnects each ``scan_out`` port to
the new last flop of its chain, and the old end net, which repair had left
driving functional loads through ``load_slew15946``, kept the port's name,
so the written netlist held a wire and a port of that name. Renamed in a
copy of the clock tree database, the shift simulation passes through all
16 chains. The stage now renames such a net (``scan_link_N``); run again
with that change on r10's placed database, it gives the same figures
(SS setup -13.0 ps, hold +9.6 / +4.9 ps, 81,652 cells) and the shift
simulation passes.

``make check-bad-inputs`` on r10's databases: 9 passed, 3 failed. The three
clock tree cases need a routed database with its SPEF, which r10 does not
have, and fail for that reason. The stuck scan enable case failed, as it
must, but on the same compile error rather than on the shift itself.
