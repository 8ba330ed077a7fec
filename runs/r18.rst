r18: scan order along the clock tree, clock nets routed again
=============================================================

:RTL: commit 2e4f4d2 (``LANES`` = 16, frozen)
:flow: commit 8e21b65 (r17's flow with the scan order of commit 8bd7429
       and the clock nets routed again at global routing); placement,
       clock tree and global routing at 8 threads, detailed routing at 12
:reached: detailed routing, 10 violations after the stage's cap of 22
          iterations

Why
---

r17's detailed routing stalled above banks b0 and a1, where 80 delay
cells of the clock tree stage's hold repair sat among the warp's cache
slot flops and multiplexers, every one of them on a scan hop
(``runs/r17.rst``, What lies under the spot). The scan order along the
clock tree (commit 8bd7429) had taken most scan hold cells out on trials
with r16's placement but had not been laid out. r18 builds r17's netlist
with it, from global placement on.

Placement
---------

The flow's placement did not change from r17 except for the setting that
CI uses, and r18's global placement database is the same file as r17's,
byte for byte (``cmp`` of the two ``5_1_global.odb``). Placed SS setup
is +5.2 ps.

Clock tree
----------

The clock tree stage took 1,667 s.

=================================================  ==========  ==========
figure                                             r17         r18
=================================================  ==========  ==========
SS setup WNS, TNS                                  -102.1,     -102.0,
                                                   -1,168.8    -1,156.2
hold WNS, SS / FF                                  +6.6/+0.1   -6.3/-5.8
skew at SS, estimates                              317.0 ps    317.0 ps
cells                                              85,654      84,419
HB delay cells on scan inputs                      2,855       1,573
HB delay cells in x 66 to 82, y 90 to 104 um       80          27
=================================================  ==========  ==========

The scan chains are 61,911 um long from flop to flop, against 33,152 um
in the stitched order.

Global routing
--------------

The stage now routes every clock net again once the congestion passes
have settled (commit 8e21b65). Read on r17's repaired global routes, the
reference loader's row gate branch, which clocks the 576 reference port
registers, had 2,502 um of global routes against 1,642 um Steiner: the
congestion passes had sent its nets around the crowded band above the
bank row and over the banks on M6 and M7, and never brought them back.
Its registers' mean arrival rose by 112 ps from the tree stage's
estimates, against 39 ps for the ungated flops. The router takes a net
again only when its pins change, so each clock net's driver is
disconnected in one incremental session and connected again in the
next. On r17's database the 2,940 clock nets then took 99.8 mm of wire
against 108.2 mm, with no overflow.

=========================================  ===============  ===============
figure                                     r17              r18
=========================================  ===============  ===============
skew at SS / FF (stage report)             395.0 / 262.4    341.7 / 215.7
                                                            (417.9 / 280.3
                                                            without the
                                                            second route)
register arrivals at SS (least / mean /    452.5 / 542.4 /  451.0 / 536.8 /
greatest), after repair                    693.0            627.3
SS setup WNS before repair                 -192.4 ps        -201.7 ps
SS setup WNS, TNS after repair             -10.4, -24.8     -12.3, -14.9
hold WNS after repair, SS / FF             -36.6 / -59.6    -36.7 / -51.9
FF hold TNS after repair                   -9,297.4 ps      -3,325.2 ps
cells after repair                         86,028           84,820
global route overflow                      0                0
=========================================  ===============  ===============

The first run of r18's global route stage, without the second clock
route, was lost to an edit of the stage's script while it ran; its
figures before repair are the ones in parentheses. The global-route
usage above the bank row did not change: 54 of the 70 tiles of 5 um over
banks a0 to a1 (x 30 to 100 um, y 86 to 115 um) use more than their
tracks in both runs, and 42 of 60 above b3 (45 in r17).
``runs/r18_units.png`` and ``runs/r18_usage.png`` show the placed cells
by unit and the global-route usage.

Placement trials
----------------

Two changes to global placement aimed at the band above the bank row
were run beside r18 through global routing, each from r17's scan
database in a build folder of its own, and neither is in the flow.

The placer's routability mode (``-routability_driven``, 6 threads): its
own congestion estimate found 2.4% of its tiles over capacity, with the
worst 0.5% at 1.10, and in five rounds it inflated 1.6 to 5.2 um2 of
cells, which left the estimate at 1.08; it then reverted to its least
congested round and reported that it could not reach its target. The
placement still differs from r17's, since the mode restarts from a
snapshot, and after the clock tree stage it read SS setup -6.3 ps and
skew 249.1 ps. On global routes after repair, without the second clock
route, it read SS setup -33.3 ps, hold -63.2 ps at SS and -111.4 ps at
FF (TNS -21,782 ps), worse than r17 on every hold figure.

``make report-hold-cells`` on the global-route databases: r18 has 4,847
hold cells of 85,077 (5.70%), 1,579 of them on scan paths (1.86%, within
the specification's 2%); r17 had 6,086 of 86,285 (7.05%), 2,834 on scan
paths (3.28%).

The placer's density limit of 45% over the whole band above the bank
row (x 30 to 257 um, y 86.4 to 122 um, in place of x 100 to 200 um; 6
threads): after the clock tree stage it read SS setup -21.5 ps and skew
261.2 ps, but the pushed-out cells made the global routes long. Before
repair it read SS setup -514.0 ps (TNS -151,574 ps) and FF hold
-113.5 ps (r18: -201.7 and -51.9 ps), and the incremental route after
the repair needed over 23 extra iterations (r17 and r18: 7). The run was
stopped during its setup repair.

Neither trial gave global routes as good as r18's, and the band's usage
under the second was not measured, since it never reached its repaired
database.

Clock tree trial: feeds from the root
-------------------------------------

On r17's global routes the row gate hung on the gate tree by a path of
169 um through two channels between the banks, against 71 um direct. A
trial on r18's placed database, outside the flow at 2 threads, gave
every clock gate whose path from the root is at least 1.7 times and
60 um longer than the direct distance a ``BUFx12`` of its own on the
root net, after the leaf split and ahead of the gate balancing (13 of 88
gates), with the balancing's rounds raised from 8 to 16.

==========================================  ================  ================
figure, global routes after repair          r18               trial
==========================================  ================  ================
skew at SS / FF                             341.7 / 215.7 ps  316.6 / 193.4 ps
register arrivals at SS (least / mean /     451.0 / 536.8 /   452.2 / 539.3 /
greatest)                                   627.3 ps          631.9 ps
port registers from the mean at SS          -34.8 to +90.5    -30.3 to +92.5
SS setup WNS, TNS                           -12.3, -14.9 ps   -34.1, -200.3 ps
hold WNS SS / FF, FF TNS                    -36.7 / -51.9,    -12.1 / -38.3,
                                            -3,325.2 ps       -899.1 ps
hold buffers at global routing              68                383
cells                                       84,820            85,040
==========================================  ================  ================

The row gate's clock pin grew 25.0 ps from the estimates to the global
routes, against 54.3 ps in r18, and its worst reference port register
came from +90.5 to +62.3 ps of the mean. The latest port registers are
then the search unit's ``res_data`` bits under the result gate (+92.5
ps; +89.9 ps in r18), whose spread lies below the gate, where a feed
from the root does not reach. With setup 22 ps worse after repair and
the port band no narrower, the trial is not in the flow. Feeding the row
gate alone was not tried.

The port registers on r18's own global routes spread from -34.8 to
+90.5 ps of the mean at SS, against sign-off's band of 50 ps.

Detailed routing
----------------

``make route`` at 12 threads (``ROUTE_THREADS=12``), flow of commit
8e21b65, from 07:07 to 10:16 (11,300 s with extraction), with a placement
trial, a CI run and a clock tree trial beside it for its first 2.5 hours. Peak memory was
19.1 GB. Violations after each iteration, against r17:

=========  ======  ======  =========  ======  ======
iteration  r18     r17     iteration  r18     r17
=========  ======  ======  =========  ======  ======
0          53,814  53,317  12         207     179
1          20,458  19,518  13         134     134
2          19,343  17,572  14         77      99
3          4,464   3,412   15         49      70
4          2,561   --      16         45      --
5          1,683   1,022   17         45      --
6          1,370   --      18         39      --
7          1,029   --      19         33      --
8          812     --      20         33      --
9          655     471     21         11      --
10         454     288     22         10      --
11         300     214
=========  ======  ======  =========  ======  ======

r18 converged faster than r17 from iteration 14 on and ended at the cap,
in iteration 22, with 10 violations in two spots: 6 in x 80 to 100, y 100 to 120 um,
above bank a1, and 4 in x 200 to 220, y 80 to 100 um, above bank b3
(``scripts/drc_map.py``: 3 end-of-line keep-outs, 2 cut spacings on V4,
2 metal spacings, 2 shorts, 1 end-of-line spacing). After iteration 9
the 454 violations lay in x 60 to 100, y 80 to 120 um, the first 5 to
15 um above the tops of banks b0 and a1, the band of r16's and r17's
spots, with 32 above b3. The scan order took two thirds of the hold
cells out of r17's spot but did not move it.

On the extraction of the routed database (the stage's report):

===========================================  ====================
figure                                       r18, detailed route
===========================================  ====================
SS setup WNS, TNS                            -111.3, -9,817.1 ps
hold WNS SS / FF, FF TNS                     -25.0 / -42.1,
                                             -3,204.8 ps
skew at SS / FF                              351.2 / 226.2 ps
register arrivals at SS (least / mean /      423.7 / 498.7 /
greatest)                                    585.2 ps
antenna nets                                 0
===========================================  ====================

Setup fell from -12.3 ps on the global routes to -111.3 ps extracted, as
in r16 (-39.7 to -120.0 ps). The worst endpoints are the warp's
``sel_sample[0][*]`` registers.

Setup from global route to extraction
-------------------------------------

One OpenROAD session each read ``7_1_grt.odb`` with the stage's
global-route parasitics (flow/wire_model.tcl) and ``7_route.odb`` with its
extraction, both in function mode, and listed the SS setup slack at the
D pin of each of the 9,710 registers (a script outside the flow). Over
all registers the extraction reads 13.5 ps better than the global routes
(mean and median). 239 D pins fail on the extraction against 2 on the
global routes; 229 of them are ``u_warp.sel_sample[*][*]``, 7
``u_warp.pred_data[*]`` and 3 ``u_warp.mid_sample[*][*]``. Those 239 lose
77.7 ps on average (3.2 to 130.1 ps); the global routes gave every
``sel_sample`` D pin at least +9.5 ps.

The worst path, ``u_warp.head_lane_pick[0][42]`` to
``sel_sample[0][77]`` (rising data), reads +20.2 ps on the global routes
and -111.3 ps extracted:

==============================================  ==========  ==========
item                                            global      extracted
                                                route
==============================================  ==========  ==========
launch clock at the register                    561.7 ps    537.1 ps
capture clock at the register                   483.5 ps    438.5 ps
net of ``place14276`` (BUFx5, 19 loads over     32.4 fF,    38.9 fF,
x 41 to 90, y 84 to 112 um): wire capacitance,  78.7 ps,    120.0 ps,
wire delay and slew at ``_110382_/A1``          242.8 ps    366.6 ps
==============================================  ==========  ==========

The capture register is clocked 20 ps earlier against its launch
register on the extraction, and the data path is 92 ps longer, most of it
on a few long multi-load nets that cross the band above banks b0 and a1
where the router's violations stood. On the net above, the routed wire
has 20% more capacitance and 52% more delay than its global route, so it
is longer and more resistive than the estimate; its layers were not
read. The rest of the design, outside that band, gains on the
extraction.

Clean-up and finishing
----------------------

``make route-clean`` (flow of commit 6f244f2, 14 threads) started on the
10 violations with a margin of 2 um: 249 cells, 631 nets without wires.
Its first session stopped in the router's first iteration on DRT-1231 at
``u_ref_loader.kept[12]/D``, a pin far from both spots that no session
touched, destroyed the wires of 84 nets around it and handed over. The
second session (margin 4 um, 1,521 nets without wires) rerouted about a
third of the design: its first iteration took 1 h 45 min of processor
time (the full routing's took 3 h 50 min). The router's progress lines
at 90% of iterations 0 to 4 and 8 read 17,475, 9,551, 4,523, 2,892,
1,900 and 830 violations, about the full routing's pace, when it was
stopped; the sessions' logs went when the stage ran again with
``CLEAN_SESSIONS=0``, so their end-of-iteration counts are not kept. A
trial outside the flow with no margin (7 cells, 36 nets;
``flow/route_clean.tcl`` with ``CLEAN_MARGIN=0``) stopped on DRT-1231 at
the same pin, its first iteration's progress line at 595 violations, and
its second session was stopped in pin access to free memory for the
hold ECO.

Around the two spots (a script outside the flow on ``7_route.odb``):
the window x 81 to 87, y 100 to 106 um above bank a1 holds 153 cells
with 622 signal pins (17.3 pins/um2; 29 AO221, 22 AO22, 17 scan flops,
4 HB delay cells), and x 205 to 211, y 93 to 100 um above b3 holds 184
cells with 684 pins (16.3 pins/um2). Both lie under one M5 strap and
M6 straps of each supply, with about 50 vias of each supply in each window. The
bank channels reached 18.4 pins/um2 in r17 and routed clean, so pin
density alone does not explain the spots; their cause is not known.

The finishing stage then ran on the routed database as it was
(``make route-clean finish CLEAN_SESSIONS=0``, commit 8d78dab, which adds
that setting): its stage report repeats the routing stage's timing.

Vt ECO and whole sign-off run
-----------------------------

``make vt vt-gds`` (``VT_INPUT`` the finishing database, 8 threads) took
two setup rounds, undid a third that gained nothing, and stepped up 46
drivers of pins over their slew limit: 2,847 swaps from LVT to SLVT,
SLVT 4.36%. Its report, both extractions:

===========================  =============  =============
figure                       before         after
===========================  =============  =============
SS setup, nominal            -111.3 ps      -4.6 ps
                             (TNS -9,817)   (TNS -8.0)
SS setup, M7 tracks filled   -196.3 ps      -33.5 ps
FF hold, nominal / filled    -42.1 /        -42.1 /
                             -54.8 ps       -54.8 ps
===========================  =============  =============

``signoff run signoff/atmr.toml -D flow=build/s13`` on the Vt ECO's
database (signoff 1.6d, 2,930 s, ``runs/r18_vt_signoff.txt``): SIGNOFF
FAIL, 21 classes pass. Failed: routing (the router's 10 violations), drc
(2 V4 spacings at the two spots, 98 of 486 windows), lvs (2 shorts at the
spot above b3), ir (only because nothing fails under its pending row: VDD
1.40%, VSS 1.29%), record (no recorded row). Open: slack (setup -4.6 ps
at SS on 5 endpoints; hold -25.0 / -33.8 / -42.1 ps at SS / TT / FF with
13 / 56 / 175 endpoints), clocks (port skew 81.3 / 64.4 / 58.0 ps),
electrical (slew over 320 ps on 44 pins at SS, 24 ports without a
buffer). rtl passes, as do equivalence, gate-level simulation, grid,
power (93.67 mW) and parasitics.

Own checks on the same database (``make`` with each check's design
variable set to ``build/s13/9_vt``): floorplan, scan trace and shift, and
the SLVT share (4.34%) pass. Clock tree: insertion 403.5 to 596.5 ps at
SS (skew 193.0 ps), clock-pin slew at TT up to 60.5 ps at
``u_tpl_loader.u_left.u_macro/clk``, port registers up to 82.3 ps from
the mean. Port skew at SS: ref 98.9, tpl 95.8, cmd 36.9, res 112.6,
reset 33.8 ps. Hold cells: 4,847 of 85,077 cells (5.70%), 1,579 on scan
paths (1.86%). The loop check failed: it expected the accumulator ring
as one flat vector, as netlists before the synthesis of commit f85a431
had it; with the ring read as ``ring[entry][bit]`` (commit 7500db4) it
passes on this netlist and fails on the same netlist with a flop cut
into bit 5 of entry 0. The loop path report (``make loop-report`` on
this netlist and extraction) gives the accumulator +347.9 ps, the new
SAD into the running best +121.6 ps and the running best into itself
+180.4 ps at SS, each a single-cycle check with no exception on it.
``make check-bad-inputs`` with every design variable on the same
database: 14 passed, 0 failed, 1,491 s.

Hold ECO on the routed database
-------------------------------

``make hold`` (``flow/eco_hold.tcl`` and ``flow/eco.tcl``, commit
d1d3b62, 8 threads) on the finishing database, with the router's 10
violations in it. The repair session inserted 25 port buffers, split 58
long nets and ran ``repair_design`` (187 slew, capacitance and fanout
violations over all scenes before, 13 after), moved 110 clock buffers
above late port flops to SLVT (the 1,123 port flops went from -64.0 to
+105.0 ps of the mean clock arrival to -62.0 to +68.2 ps on its timing),
and put 884 delay cells in front of the 866 endpoints under the hold
target of 8 ps on both extractions (26 left under it). It gave 2,007
nets new wires, 980 of which had wires, with no global-route overflow,
and estimated setup -137.8 ps and hold -33.3 ps before routing, worst
over its scenes.

Its routing session, started by ``make hold``, stood at 58 violations
in the router's progress lines of iteration 8, with iterations 7 and 8
on one core at 10 minutes each; at that pace the stage's cap of 22
iterations would have ended after the session's time, so it was
stopped. The same session was then run by
hand, the recipe's commands with ``ROUTE_ITERS=7`` for this session
alone, since ``make`` would also have restamped the routing stage, whose
stamp shares that setting. A first attempt through ``make`` with that
setting did start the routing stage again and was stopped within a
minute; it overwrote the routing stage's log, while its database,
extraction and violation reports stayed as they were, and its stamp was
written back as it was. The hand-run stages' stamps were removed so that
``make`` runs them again. It took 47 minutes, with no DRT-1231 stop and 17.7 GB
peak; the router counted 10,832 / 1,415 / 890 / 340 / 177 / 110 / 74
violations after iterations 0 to 6 and 58 in its final check: 37 of them in x 60 to 80,
y 80 to 100 um and 18 in x 80 to 100, y 80 to 120 um, the band of the
routing stage's spots, and 3 in x 200 to 220, y 80 to 100 um; 25 shorts
among them. Its own extraction, function mode:

========================  ================  ================
figure                    finishing         hold ECO
========================  ================  ================
SS setup WNS, TNS         -111.3, -9,817    -166.3, -12,585
SS hold WNS               -25.0             +14.7
FF hold WNS, TNS          -42.1, -3,205     -7.5, -12.8
FF hold, M7 tracks        -54.8             -9.2
filled
cells, SLVT share         84,820, 1.00%     85,847, 1.11%
router violations         10                58
========================  ================  ================

The worst setup endpoints are again ``u_warp.sel_sample[0][*]``.

The Vt ECO then ran on the hold ECO's database by hand (``eco_vt.tcl``
with ``VT_INPUT`` set to it, after ``make extract-m7`` on it, 8
threads), and its GDS was streamed with the recipe's command: two setup
rounds and a third undone, 2,843 swaps (2,830 LVT to SLVT), SLVT 4.41%.

========================  ================  ================
figure                    Vt ECO on the     Vt ECO on the
                          finishing         hold ECO's
                          database          database
========================  ================  ================
SS setup WNS, TNS         -4.6, -8.0        -64.4, -633.0
SS setup, M7 tracks       -33.5             -109.8
filled
SS hold WNS               -25.0             +14.7
FF hold WNS, TNS          -42.1, -3,209     -7.5, -12.8
FF hold, M7 tracks        -54.8             -9.2
filled
router violations         10                58
========================  ================  ================

The hold ECO all but closes hold in function mode (FF -7.5 ps, TNS of
-12.8 ps) and costs about 60 ps of setup that the Vt swaps do not win
back.
The worst setup path, ``u_warp.head_lane_pick[0][162]`` to
``sel_sample[0][225]``, runs through ``wire24842``, a buffer that the
ECO's ``repair_design`` put on the net that fed ``place13950``: the wire
from it to ``place13950`` and that buffer's delay take 254.2 ps, and
the next net 141.6 ps, all within the band above banks b0 and a1.

``signoff run signoff/atmr.toml -D flow=build/s13 --only
slack,electrical,clocks`` on that database (1,421 s,
``runs/r18_hold_signoff.txt``): hold passes at SS and TT in both modes
and misses by 7.5 ps at FF on 2 endpoints,
``u_tpl_loader.g_slot[0].data[52]`` into the template macro's write
data; setup -64.4 ps at SS on 34 endpoints; no port without a buffer;
slew over 320 ps on 50 pins at SS (worst 505.4 ps at ``place13950/A``,
the input of the path above); port skew 53.3 ps at SS (6 of 1,154 port
registers over 50 ps), 51.2 ps at TT and 51.6 ps at FF (1 over each),
against 81.3 / 64.4 / 58.0 ps without the hold ECO. The other classes
were not run on it, and its 58 router violations fail routing. The
database is ``build/s13/9_vt.odb``; the Vt ECO on the finishing
database, which the whole run judged, is kept beside it in
``build/s13/keep_vt``.
``make report-hold-cells`` on it: 5,731 hold cells of 86,104 (6.66%),
1,826 on scan paths (2.12%, over the specification's 2%).

Rebuild, hand-off views and sign-off again
------------------------------------------

The build machine was replaced, and r18's Vt ECO database was built
again from a clean checkout by ``make place`` and ``make backend`` at
commit aaa65d1, whose defaults are r18's settings (detailed routing at
12 threads, ``CLEAN_SESSIONS=0``). Its commits after 8e21b65 change
comments and documents only, so the stages ran r18's flow. Times on
the new machine, with a CI run beside it for the first 13 minutes of
detailed routing: synthesis 105 s, global placement 524 s, clock tree
682 s, global routing 918 s, detailed routing 5,453 s (18.8 GB at most),
finishing 197 s, Vt ECO 1,094 s. Every figure that the stages report
equals r18's: placed SS setup +5.2 ps, the clock tree stage's and the
global route stage's tables above, the router's counts in every
iteration, its 10 violations at the same places, SS setup -111.3 ps and
FF hold -42.1 ps routed, and after the Vt ECO -4.6 ps (-33.5 ps with the
M7 tracks filled) and SLVT 4.36%. The routing table above now lists
iteration 11 (300 violations), which the first record left out, so that
its later rows each moved up one.

``make backend`` had ended without ``9_vt.gds``, since its target named
the GDS by a variable set further down ``flow/backend.mk``; commit
75f6ad0 names it by its path, and ``make backend`` then streamed it.

``signoff run signoff/atmr.toml`` on that database (signoff 1.6d, 1,971
s, ``runs/r18_vt_signoff.txt``): SIGNOFF FAIL, 22 classes pass, ir and
rtl among them, and record fails, since ``runs/signoff.csv`` has a row
only once a run passes. Every item that fails stands under its own
row of ``signoff/pending`` (routing, drc, lvs, slack, clocks and
electrical are open), and the figures equal the first run's: setup
-4.6 ps at SS, hold -25.0 / -33.8 / -42.1 ps at SS / TT / FF, port skew
81.3 / 64.4 / 58.0 ps, slew on 44 pins at SS, 24 ports without a buffer,
the 10 router violations (2 V4 spacings in drc, 2 shorts in lvs), VDD
1.40% and VSS 1.29%. Sign-off's extraction equals the flow's
``9_vt.spef`` apart from its date line.

Own checks on it (``make checks``, then ``make -k check-clock-tree
report-hold-cells`` after the port-skew check stopped the first): the
outline, four-state on RTL and gates, scan trace and shift, the SLVT
share (4.34%) and loops pass. Port skew at SS (ref 98.9, tpl 95.8, cmd
36.9, res 112.6, reset 33.8 ps) and the clock tree (insertion 403.5 to
596.5 ps at SS, skew 193.0 ps) fail as before. ``make loop-report``
gives the accumulator +347.9 ps at SS, as before.

``make views`` wrote the hand-off views from this database (12 OpenROAD
sessions at 2 threads each, ``-j4``, under 2 minutes each). The
abstract: 1,365 reserved M7 tracks, each with its routing obstruction
removed, 0 M7 shapes within spacing of one, 12 straps of each supply on
M9; ``make check-free-tracks`` passes on it (1,365 tracks, 0 blocked)
and ``make check-bad-lef`` gives 4 passed, 0 failed. The timing models:
latest output ``res_data[14]``, flat 859.3 ps and model 858.5 ps at SS,
flat 532.9 ps and model 532.4 ps at FF.

The constraints are written by ``flow/views_sdc.tcl``, one session a
mode and corner. A first version read the flow's constraints as they
are and picked, in shift mode, registers other than sign-off's, because
OpenSTA with the kit's Liberty stops the clock at the warp's cache-slot
gates while SE is held at 1 and sign-off times them as passing it (its
sessions read a copy of the kit's sequential Liberty). The reference is
now found with the case analysis left out, and all six registers equal
those in sign-off's own constraints (``timing/MODE/CORNER/effective.sdc``
of its output):

======  ========  ======================================================================
corner  mean, ps  register (both modes)
======  ========  ======================================================================
SS      467.5     ``u_cmd.g_desc[4].word[96]``
TT      346.2     ``u_warp.g_cache_entry[1].g_cache_group[0].g_cache_slot[10].stored[64]``
FF      278.3     ``u_warp.g_cache_entry[0].g_cache_group[0].g_cache_slot[2].stored[52]``
======  ========  ======================================================================

Each hand-off file was read in a plain OpenSTA session (``sta``, 3.1.0)
with the kit's libraries of its corner, ``atmr.v`` and ``atmr.spef`` of
the views, then timed for the worst setup and hold slack from the inputs
and to the outputs of each stream (ref, tpl, cmd, res, reset and scan),
20 figures a file:

.. code-block:: tcl

   read_liberty ...            ;# the corner's LVT, SLVT and RVT cells, both SRAMs
   read_verilog atmr.v
   link_design atmr
   read_spef atmr.spef
   read_sdc atmr_func_ss.sdc
   find_timing_paths -from [get_ports {ref_valid ref_data[*]}] -path_delay max -group_path_count 1

Every file read without an error or warning, and in each of the six the
20 figures equal those of the same session with sign-off's
``effective.sdc`` of that mode and corner (read in its units, ns and fF).
In function mode they are sign-off's own port paths:

======  =====================================  ===============  ===========
corner  sign-off's worst port path, setup      sign-off         hand-off
======  =====================================  ===============  ===========
SS      ``ref_data[49]`` to ``wr_data[409]``   -2.7 ps          -2.68 ps
TT      ``ref_valid`` to the row gate's ENA    +123.7 ps        +123.70 ps
FF      ``ref_valid`` to the row gate's ENA    +190.1 ps        +190.13 ps
======  =====================================  ===============  ===========

In shift mode the stock Liberty makes the plain session differ from
sign-off: at TT and FF the reference register is behind a cache-slot
gate, gets no clock there, and no port path is timed; at SS the port
paths read 52.0 ps above sign-off's (``tpl_valid`` into ``tpl_ready``
+5,469.6 against +5,417.6 ps, ``res_ready`` into the result gate's ENA
+5,482.4 against +5,430.4 ps). The integration notes say so.
