r13: a 45% warp limit, routed
==============================

:RTL: commit 2e4f4d2 (``LANES`` = 16, frozen)
:flow: commit 482e47f (``WARP_MAX_DENSITY`` = 45, the calibrated
       global-route estimate); global placement at 8 threads, the clock tree
       and global routing at 7 (``FLOW_THREADS`` = 7, beside run r12),
       detailed routing at 14
:reached: see below

Why
---

At 30% (r11, r12) the warp's area held 3.7 signal pins a square micron,
well below the core's mean of 6.6, and the cells pushed out of it
lengthened the reference loader's paths to the banks. A limit of 45% keeps
the area below the mean and moves fewer cells.

Placement, clock tree and global routing
----------------------------------------

=========================================  ============  ============
figure                                     r12 (30%)     r13 (45%)
=========================================  ============  ============
signal pins a um2, x 100-200, y 86-122     3.71          5.33
densest 20 um tile, pins a um2             13.34         13.25
clock tree stage SS setup WNS              -53.5 ps      -11.7 ps
hold after the clock tree, SS / FF         +13.9 / +5.9  +8.2 / +5.0
register arrivals (SS), estimate, ps       375.0-528.3   387.3-522.9
cells after the clock tree                 83,448        83,415
global route: overflow, extra iterations   0, 6          0, 6
SS setup WNS before repair (calibrated)    -200.3 ps     -198.3 ps
SS setup WNS after repair                  -100.6 ps     -17.8 ps
SS setup TNS after repair                  -1,742.3 ps   -38.1 ps
hold WNS after repair, SS / FF             -73.7 / -92.1 -28.4 / -42.2
cells after repair                         84,008        84,045
=========================================  ============  ============

Hold cells on the globally routed database (``make report-hold-cells``):
5,799 of 84,302 standard cells, 2,229 of them on scan paths (2.6% of the
cells, against the specification's 2%), 83 on paths to scan and
functional inputs, 3,487 on functional paths.

Pictures: ``r13_units.png`` (cells by unit, no fillers) and
``r13_usage.png`` (global-route guide usage per 5 um tile, with the ten
densest tiles by pins). The densest tiles now lie west and east of the
limited area, at x 50 to 100 um and 195 to 245 um above the bank row.

Detailed routing
----------------

The uncapped router (14 threads) converged in 19 iterations and 2,634 s,
with a peak of 18.7 GB:

=========  ==========  =======  =========  ==========  =======
iteration  violations  minutes  iteration  violations  minutes
=========  ==========  =======  =========  ==========  =======
0          48,928      6.0      10         91          2.0
1          17,368      6.0      11         28          4.4
2          16,387      4.8      12         22          0.7
3          2,699       3.5      13-15      16          0.7
4          1,145       1.7      16         1           3.9
5          751         1.0      17         1           0.5
6          526         1.1      18         0           0.0
7          467         1.0
8          319         1.4
9          120         1.2
=========  ==========  =======  =========  ==========  =======

r10 had 802 violations left after its twelfth iteration. Antenna check:
0 nets. After extraction (OpenRCX, the platform's rules):

=========================================  ============  ============
figure (SS unless named)                   global route  extracted
=========================================  ============  ============
setup WNS                                  -17.8 ps      -86.4 ps
setup TNS                                  -38.1 ps      -5,130.8 ps
hold WNS, SS / FF                          -28.4 / -42.2 -63.2 / -56.4
register arrivals, ps                      423.8-585.3   395.0-554.4
=========================================  ============  ============

The calibrated global-route estimate was 69 ps optimistic on this layout,
where r07's fit gave it 4 ps; the wire model's fit was made on the 32-lane
layout and is due for a fit on this one. With every reserved M7 track
filled (``8_final_m7.spef``), setup at SS was -148.3 ps (TNS -19,970.4)
and hold at SS -59.1 ps: the fill costs 62 ps of setup here against 25 ps
on r07.

ECO
---

The ECO stage repairs on the filled extraction. Its first attempt reached
SS setup +0.0 ps and hold +5.0 ps on that extraction (2,008 cells
resized, 16 cloned, 37 buffers, 44 port buffers and 44 hold buffers; SLVT
1.8%), then stopped in detailed routing with DRT-1231, a pin without an
access point (the SE pin of ``u_warp.sel_sample[0][112]``, an unchanged
flop). The stage now gives new wires to the nets of the cells that abut
new and resized cells, and retries on that error.

That second attempt (commit cf7ba5c) routed the changed nets and their
neighbours, retried once in the same session, and ended with 16,173
router violations that no iteration removed: the retry began from the
stopped router's state. The stage was then split in two (repair and
global routes in ``eco_repair.tcl``, detailed routing in ``eco.tcl``, a
new session for each retry). Its first run there routed the 4,774 changed
nets and 9,510 neighbouring nets to 0 violations in two sessions (the
first stopped on the same DRT-1231), but after extraction SS setup read
-650.5 ps: the incremental global router had detoured the rerouted nets
round the existing wires. The guides of ``net16805`` summed 554 um against
178 um before, its capacitance rose from 41.7 to 92.1 fF, and 125 nets
gained more than 5 fF.

The stage now destroys every signal and clock wire after the repair,
routes globally as the global route stage does, and routes every net in
detail. On r13 (the same repair: 2,778 new or resized cells, 4,774
changed nets) global routing ended with no overflow and detailed routing
with 0 violations in one session (2,917 s at 8 threads for the routing
stage, 781 s for the repair stage). The extracted ECO database:

=========================================  ==============  ============
figure (SS unless named)                   8_final         9_eco
=========================================  ==============  ============
setup WNS                                  -86.4 ps        -83.0 ps
setup TNS                                  -5,130.8 ps     -2,076.4 ps
hold WNS, SS / FF                          -63.2 / -56.4   -12.2 / -33.2
hold TNS at FF                             --              -1,560.0 ps
register arrivals, ps                      395.0-554.4     389.9-563.5
cells                                      84,045          85,760
SLVT share                                 0.68%           1.76%
router violations, antenna nets            0, 0            0, 0
=========================================  ==============  ============

The repair had brought the filled extraction of 8_final to +0.0 ps; the
new routes gave back most of it, since the worst paths again run through
long buffered nets in the warp (``u_warp.head_lane_pick`` to
``u_warp.sel_sample``: one BUFx12f stage of 280 ps into 31 fF). A repair
that is undone by the next route is the same gap as between global-route
estimates and extraction (69 ps on this layout), and it is not closed
here.

Sign-off
--------

``signoff run signoff/atmr.toml -D flow=build/s09 --record`` on the ECO
database (the ECO stages of the commit that follows 575fd73, on r13's
routed database; the clock tree stage of that commit is not the one that
built r13): SIGNOFF FAIL. The record's 13 figures were written and are not
committed, since the run does not pass.

================  ======  ===================================================
class             state   figure
================  ======  ===================================================
routing           pass    0 opens, 0 shorts, 0 rule violations, none above M7
drc               pass    258 rules on 98 of the die's 486 windows, 0 judged
                          markers (47,349 in the 17 rules that stock blocks
                          break too)
lvs               pass    0 shorts, 0 of 87,160 nets open, every port labelled
antenna           pass    the kit has no antenna rules
grid              pass    both supplies fed and connected
ir                pass    2.21% on VDD, 2.59% on VSS (limit 3%)
power             pass    93.73 mW, workload test, TT, 100% of pins annotated
size, structure   pass    67,877 cells besides buffers and ties
equiv             pass    9,724 of 9,724 registers equal to the synthesized
                          netlist (scan_en = 0)
gatesim           pass    all twelve tests on the synthesized and final
                          netlists
crossings         pass    no unlisted crossing
macros, corners,  pass
parasitics
sdc, constrained, pass
exceptions
slack             open    SS setup -83.0 ps (89 endpoints); hold -12.2 ps SS,
                          -24.8 ps TT, -33.2 ps FF (194 endpoints at FF)
electrical        open    slew over 320 ps on 178 pins at SS, worst 666 ps
clocks            open    clock-pin slew 244.8 ps at TT (2,186 pins over 60 ps);
                          port skew 66.6 ps at SS (35 of 1,148 registers)
rtl               open    1,483 of 9,828 registers' next states differ from the
                          RTL; 111 RTL and 77 netlist registers unmatched
================  ======  ===================================================

Own checks (``make checks CHECKS_FLOW=build/s09``) on the same database:
floorplan, four-state (RTL and gates), scan trace and shift, SLVT share
and loops pass. The clock tree check fails: at SS the sinks' insertion
runs from 371.3 to 602.8 ps (flops 371.3 to 536.6 ps), skew 231.5 ps
against 80 ps and insertion against 450 ps; at TT the clock-pin slew
reaches 400.5 ps at bank a3's clock pin and 244.8 ps at the cache slot
registers (2,195 pins over 60 ps); the reference loader's port registers
lie -15.1 to +61.4 ps from the mean at TT. The port skew check fails in
four streams (spreads at SS: ref 88.3, tpl 41.5, res 34.5, reset 44.2 ps
against 30 ps); it times on placement estimates, not on the extracted
wires. Hold cells: 7,417 of 86,017 standard cells, 2,801 of them on scan
paths (3.3%, against the specification's 2%).

With every reserved M7 track filled (``make extract-m7 report-m7`` on the
ECO database), SS setup falls from -83.0 to -157.8 ps (TNS -2,952.2 to
-8,481.3 ps), FF hold from -33.2 to -33.8 ps, and FF hold in shift mode
from -22.3 to -33.4 ps.
