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
