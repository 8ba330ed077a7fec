r11: a density limit over the warp above the bank row
======================================================

:RTL: commit 2e4f4d2 (``LANES`` = 16, frozen)
:flow: r10's scan-stitched database before placement, and the flow of
       commit 49b4b82 with one difference: the blockage was removed after
       placement repair rather than right after global placement; 8 threads
:reached: global routing (see below)

Why
---

Every one of the detailed router's last 802 violations in r10 lay in the
warp between x 100 and 200 um and y 86 and 122 um, where the worst 20 um
tile held 13.6 signal pins a square micron against 6.6 over the core. The
fix is at the cause: fewer cells there. A partial placement blockage with
a maximum density of 30% over that area steers global placement. The
detailed placer reads it as a full blockage and fails the taps inside it
(DPL-0033, 274 cells not in rows), so it is removed before legalization.

Figures
-------

=========================================  ============  ============
figure                                     r10           r11
=========================================  ============  ============
signal pins a um2, x 100-200, y 90-120     13.5          3.7
cell area share there                      49%           14%
5 um tiles over 400 signal pins            44            45
placed SS setup WNS                        -11.0 ps      -14.9 ps
clock tree stage SS setup WNS              -13.0 ps      -53.5 ps
hold after the clock tree, SS / FF         +9.6 / +4.9   +13.9 / +5.9
register arrivals (SS), ps                 418.9-498.2   375.0-528.3
gate branch means from the flop mean       -10.9/+9.6    -8.7/+30.9
hold cells                                 4,771         5,760
hold cells on scan paths                   1,881         2,206
cells after the clock tree                 81,652        83,448
=========================================  ============  ============

The area emptied far more than the 30% that the blockage names, and the
cells it held went to its edges and to the corners, which r10 had left
empty: the reference loader now sits in the south-west corner beside its
pins, as the floorplan plan has it (``r11_units.png``). The densest 5 um
tiles elsewhere, in the bank channels, are as dense as before.

Global routing
--------------

Global routing converged after 10 extra iterations with no overflow (r10:
13). Timing on the global routes is worse than r10's:

=========================================  ============  ============
figure (global-route parasitics, SS)       r10           r11
=========================================  ============  ============
setup WNS before repair                    -127.2 ps     -266.8 ps
setup WNS after repair                     -68.9 ps      -125.5 ps
setup TNS after repair                     -1,199.3      -1,185.8
hold WNS after repair, SS                  -43.8 ps      -60.6 ps
hold WNS after repair, FF                  -77.1 ps      -113.3 ps
register arrivals, ps                      429.5-643.5   385.2-575.2
cells after repair                         82,019        83,984
=========================================  ============  ============

The worst path after repair runs from the reference loader's
``wr_buf`` register, now in the south-west corner, to the write pins of
bank a2 (``u_ref_store.u_bank_a2``), 1,605.2 ps of data arrival; in r10 the
loader sat in the bank channels. The limit removes the router's hot spot
at placement, but its effect on detailed routing has not been seen, and
it costs 57 ps of setup on the global routes. It is the flow's default
from commit 49b4b82; the next run routes it in detail, and a milder limit
and buffering of the loader's write nets are the first things to judge if
the router converges.
