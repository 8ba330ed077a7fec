r14: wide clock leaves split, a clock buffer for each SRAM
==========================================================

:RTL: commit 2e4f4d2 (``LANES`` = 16, frozen)
:flow: commit b24bec6; placement at 8 threads (the same placed database
       as r13, byte for byte), the clock tree and global routing at 7
       (``FLOW_THREADS`` = 7), detailed routing at 7 (``ROUTE_THREADS`` =
       7, beside r13's ECO), the finishing and ECO stages at 8
:reached: see below

Why
---

On r13's final extraction 2,211 register clock pins read up to 241 ps of
slew at TT, against the specification's 60 ps, all on the leaves below the
warp's 36 cache slot gates: the tree builder clusters sinks only on nets
with many of them, and under each gate (90 registers over about 160 by
65 um) its three-level H-tree left leaves of 12 to 19 registers over up to
48 by 35 um. The banks' clock pins, hung on leaf nets, read up to 306 ps.
The clock tree stage now splits every clock net whose registers span more
than 40 um into groups of at most 8 within 40 um, each behind a BUFx4
(``flow/leaf_split.tcl``), and gives each SRAM a copy of its nearest leaf
buffer beside its clock pin.

Clock tree and global routing
-----------------------------

=========================================  ============  ============
figure                                     r13           r14
=========================================  ============  ============
leaf split: nets, buffers, registers       --            314, 1,179, 3,399
clock tree stage SS setup WNS              -11.7 ps      -14.9 ps
hold after the clock tree, SS / FF         +8.2 / +5.0   +13.0 / +4.5
register arrivals (SS), estimate, ps       387.3-522.9   394.8-522.5
cells after the clock tree                 83,415        83,382
SS setup WNS before repair (calibrated)    -198.3 ps     -191.7 ps
SS setup WNS after repair                  -17.8 ps      -16.9 ps
hold WNS after repair, SS / FF             -28.4 / -42.2 -28.0 / -51.9
cells after repair                         84,045        83,798
=========================================  ============  ============

Global routing ended with no overflow. The clock tree stage inserted 3
hold buffers and the global route stage 110.

Detailed routing
----------------

The uncapped router (7 threads) reached 0 violations after 42
iterations (52,425 after the first) in 1 h 47 min, with a peak of
17.6 GB. After the finishing stage's extraction:

=========================================  ============  ============
figure (SS unless named)                   r13 8_final   r14 8_final
=========================================  ============  ============
setup WNS                                  -86.4 ps      -91.9 ps
setup TNS                                  -5,130.8 ps   -3,997.9 ps
hold WNS, SS / FF                          -63.2 / -56.4 -26.5 / -44.7
register arrivals, ps                      395.0-554.4   393.1-605.3
=========================================  ============  ============

The clock tree check on that extraction (``make check-clock-tree``):

=========================================  ============  ============
figure                                     r13 ECO       r14 8_final
=========================================  ============  ============
clock-pin slew at TT, worst                400.5 ps      75.8 ps
pins over 60 ps at TT                      2,195         7
insertion at SS, all sinks                 371.3-602.8   374.4-576.5
skew at SS                                 231.5 ps      202.1 ps
macro clock pins, insertion at SS          --            421.3-523.6
reference port registers from the mean     -15.1/+61.4   -13.5/+80.2
=========================================  ============  ============

The r13 column is its ECO database (r13's clock tree stage), the r14
column its finishing database; the r13 port figures are at TT, the r14
ones at SS. The worst clock pins left are in one cache slot's leaf and at
banks a3 and b3.

Sign-off of the finishing database
----------------------------------

The ECO stage was still routing when this record was written (after its
repair: 1,447 new or resized cells, 2,697 changed nets, 36 port buffers,
684 hold buffers; global routing with no overflow; 18,222 router
violations after the third iteration), so the whole sign-off run judged
the finishing database: ``signoff run signoff/atmr.toml -D flow=build/s10
-D stage=8_final -j 6`` (not recorded). SIGNOFF FAIL, 23 classes passed.

================  ======  ===================================================
class             state   figure
================  ======  ===================================================
clocks            open    clock-pin slew passes at TT in both modes; port
                          skew 79.7 ps at SS (``u_ref_loader.wr_data[156]``,
                          54 of 1,152 port registers over 50 ps)
ir                fail    VSS 3.0004% (limit 3%), worst at
                          ``clkbuf_3_7_0_clk_regs``; VDD passes
slack             open    SS setup -91.9 ps (166 endpoints); hold -25.0 ps
                          SS (``ref_data[48]``), -44.7 ps FF (160 endpoints)
electrical        open    slew over 320 ps on 155 pins at SS, worst 466 ps at
                          a cache slot gate's enable
rtl               open    5,497 of 9,666 registers and 37 of 1,642 macro
                          inputs differ from the RTL
other classes     pass    routing, drc (98 windows), lvs, grid, power,
                          gatesim, equiv, crossings, size, structure,
                          macros, corners, parasitics, sdc, constrained,
                          exceptions, bench, coverage, mutants
================  ======  ===================================================

The rtl check read 1,483 differing registers on r13's ECO database and
5,497 here, though equiv proves both final netlists equal to the same
synthesized netlist; its verdict on this design moves from run to run.

ECO
---

The ECO stage finished after this sign-off run: 0 router violations in
one session, 0 antenna nets. Extracted, SS setup -105.7 ps (TNS -4,742.3
ps), hold -39.8 ps at SS and -44.9 ps at FF, 84,566 cells, SLVT 1.59%:
worse than the finishing database it repaired (-91.9 ps). The full
reroute after the repair undoes it here as on r13. This database has no
sign-off run.
