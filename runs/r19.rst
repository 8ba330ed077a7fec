r19: routing clean-up on r18's routed database
==============================================

:RTL: commit 2e4f4d2 (``LANES`` = 16, frozen)
:flow: commit c0d12aa: r18's flow to detailed routing (``make place`` and
       ``make backend`` at commit a542760 on a new build machine), then
       the routing clean-up stage with its new defaults, finishing and
       the Vt ECO
:reached: Vt ECO, GDS, whole sign-off run

Why
---

r18's detailed routing stopped at its cap of 22 iterations with 10
violations in two spots, above banks a1 and b3. One of them is a Metal
Spacing violation on M3 between net14963 and a VDD via stack at x 207.378
to 207.395, y 95.866 to 95.867 um: a router patch of net14963, 15 nm below
its V2, runs 1 nm beside the stack's M3 pad at 17 nm. Sign-off's routing
check listed it (``rules/Metal_Spacing/M3``, ``runs/r18_vt_signoff.txt``),
but its drc check did not: the flow's KLayout deck sorts each M1 to M3 gap
by the lengths of the two edges that face each other, and each of its
spacing rules drops a gap that touches both an edge of 36 nm or more and a
shorter one, so such a gap passes at any size. ``make
check-metal-spacing`` (commit 61d3245, ``checks/README.rst``) measures
every gap on M1 to M3 over the whole layout against 18 nm, whatever the
edges' lengths.

Rebuild of r18
--------------

The build machine was replaced again, and ``make place`` and ``make
backend`` at commit a542760 built r18's layout from a clean checkout.
Every stage figure equals r18's: global-route repair -12.3 ps and 84,820
cells, the router's count in every iteration and its 10 violations at the
same places, finishing -111.3 ps, Vt ECO -4.6 ps (-33.5 ps with the M7
tracks filled) and FF hold -42.1 ps. Stage times: synthesis 111 s, global
placement 560 s, clock tree 545 s, global routing 800 s, detailed routing
4,934 s, finishing 146 s, Vt ECO 705 s.

On that layout (``9_vt.gds``) ``make check-metal-spacing`` fails on one
gap, the one above: 17.0 nm on M3 at (207.387, 95.867) um, 0 on M1 and
M2. It took 80 s.

Taking out the patch
--------------------

A script outside the flow wrote net14963's wire again without that patch
(a path of one point and one rectangle, last in the wire, so no other
point refers to it) and ran the router's checker on the written database
in a new session. The Metal Spacing violation was gone, and the checker
found a Corner Spacing violation against the same pad in its place: the
wire's end, the V2's enclosure at y 95.881 um, stands 17 nm across and
14 nm up from the pad's corner, where the technology LEF's corner rule
wants 20 nm in one of the two. The V2 sits on the last M3 track before the
pad and the track to its left is taken, so the wire cannot be mended on
its own. The script was not kept. (A second run of the router's checker in
the session that wrote the change read the database as it was before the
change, so such a check needs a session of its own.)

Clean-up trials
---------------

``flow/route_clean.tcl`` gives the nets around each violation new wires in
a new router session. On r18 its sessions, with margins of 2 and 4 um and
the router's own pin access step, stopped on DRT-1231 at
``u_ref_loader.kept[12]``'s D pin and then rerouted far more of the
design without converging (``runs/r18.rst``). The trials here took margin
0 (the nets named in each violation and those of the 7 cells that touch
its box, 36 nets) and the access points that the routing stage stored in
the database (``detailed_route -no_pin_access``), at 6 threads:

- as it was: the router stopped again on DRT-1231 at the same pin, in its
  first iteration, at 90% of it with 595 violations. Skipping the pin
  access step does not give that pin an access point.
- with the nets of every cell within 1 um of that cell rerouted up front
  (84 more nets, 120 in all), as the stage's retry does after such a stop:
  the router went 1,309, 272, 164, 50, 23, 23, 2 and 0 violations. The
  run ended with a Tcl error once its router had finished, before it wrote
  its database, since the copy of the script that it read was edited while
  it ran; commit c0d12aa's stage below repeats it.
- with only the violations' own nets and the 84 (94 nets): stopped in its
  first iteration, to free memory for the stage run.

Routing clean-up stage
----------------------

Commit c0d12aa makes the second trial the stage's defaults: one session,
``CLEAN_MARGIN=0``, ``CLEAN_ITERS=12``, 6 threads, the stored access
points, and ``CLEAN_PIN_CELLS`` naming ``u_ref_loader.kept[12]``. ``make
route-clean`` on r18's routed database: 7 cells near the violations, 120
nets without wires; 1,290 s, 17.7 GB at most; no antenna violation.

=========  ==========  ===============  ===========  ======================
iteration  violations  above a1 and b0  above b3     around kept[12] / else
=========  ==========  ===============  ===========  ======================
0          1,309       --               --           --
1          272         177              59           28 / 8
2          164         87               34           35 / 8
3          50          24               26           0 / 0
4          23          11               12           0 / 0
5          23          11               12           0 / 0
6          2           2                0            0 / 0
7          0           0                0            0 / 0
=========  ==========  ===============  ===========  ======================

(Places from the stage's report after each iteration; the router writes
none for iteration 0. The bands: x 60 to 100, y 85 to 110 um; x 195 to
215, y 85 to 105 um; x 10 to 30, y 30 to 65 um.) Wire length went from
1,053,271 to 1,053,247 um and vias from 1,166,856 to 1,166,729.

Finishing and Vt ECO
--------------------

``make backend`` then ran finishing (144 s) and the Vt ECO (664 s) on the
clean-up's database:

========================================  ==============  ==============
figure                                    r18 Vt          r19 Vt
========================================  ==============  ==============
router violations                         10              0
finishing SS setup WNS                    -111.3 ps       -111.1 ps
Vt ECO SS setup WNS, TNS                  -4.6, -8.0 ps   -4.5, -7.4 ps
same, M7 tracks filled                    -33.5 ps        -33.4 ps
Vt ECO hold WNS SS / FF                   -25.0 / -42.1   -24.9 / -42.1
same, FF with M7 tracks filled            -54.8 ps        -54.8 ps
cells, SLVT share (stage report)          84,820, 4.36%   84,820, 4.36%
========================================  ==============  ==============

``make check-metal-spacing`` passes on the new ``9_vt.gds``: 0 gaps under
18 nm on M1, M2 and M3 (counted, not judged: 11,512 gaps under 25 nm
between a long and a short edge on M1 and 2,967 on M3).

Whole sign-off run
------------------

``signoff run signoff/atmr.toml`` on r19's Vt ECO database (signoff
1.6d, its last check done at 1,072 s, ``runs/r19_vt_signoff.txt``):
SIGNOFF FAIL, 22 classes pass. Slack, clocks and electrical are open,
every failing item under its row of ``signoff/pending``. Routing, drc and
lvs pass every item of their own: no router violation (wire length
1,053,247 um, 1,166,729 vias), drc 0 judged markers on 98 of the die's
486 windows, lvs with no short or open. They failed only on the rows for
r18's router violations that ``signoff/pending`` still held, which have
nothing under them now and were taken out after the run; record fails,
since ``runs/signoff.csv`` has a row only once a run passes. The figures:

==================================  ==========================  ==========================
item                                r18 Vt                      r19 Vt
==================================  ==========================  ==========================
setup at SS                         -4.6 ps, 5 endpoints        -4.5 ps, 5 endpoints
hold at SS / TT / FF                -25.0 / -33.8 / -42.1 ps    -24.9 / -33.7 / -42.1 ps
hold endpoints at SS / TT / FF      13 / 56 / 175               13 / 55 / 175
port skew at SS / TT / FF           81.3 / 64.4 / 58.0 ps       81.3 / 64.4 / 58.0 ps
slew over 320 ps at SS / TT / FF    44 / 30 / 39 pins           44 / 30 / 39 pins
ports without a buffer              24                          24
router violations                   10                          0
drc (judged), lvs shorts            2 V4 spacings, 2 shorts     0, 0
IR drop VDD / VSS                   1.40% / 1.29%               1.40% / 1.29%
power on the workload at TT         93.67 mW                    93.67 mW
==================================  ==========================  ==========================

Own checks
----------

``make -k checks`` on r19's Vt ECO database: the outline, four-state on
RTL and gates, scan trace and shift, the SLVT share (4.34%), loops and
metal spacing pass. Port skew at SS (ref 98.3, tpl 95.8, cmd 36.9, res
112.6, reset 33.8 ps) and the clock tree (insertion 403.5 to 596.5 ps at
SS, skew 193.0 ps, port registers up to 82.3 ps from the mean, TT clock
pin slew 60.5 ps) fail as on r18. ``make report-hold-cells``: 4,847 hold
cells of 85,077 (5.70%), 1,579 on scan paths (1.86%).

With ``signoff/pending`` then rid of the rows for r18's router violations,
``signoff run --only routing,lvs,drc`` passes all three
(``runs/r19_layout_signoff.txt``: routing 6 of 6, lvs 7 of 7, drc 3 of 3
items). Sign-off's drc reads 98 of the die's 486 windows; ``--only drc``
with ``--seed 1``, ``2`` and ``3``, each its own output folder, drew 98
others each and passed, 0 judged markers (291, 317 and 312 s).
Which windows a draw took was not read out.

``make check-bad-inputs`` on r19 (15 passed, 0 failed, 1,161 s) has
every own check fail on its faulty input, the new metal spacing case
among them: on a copy of ``9_vt.gds`` with a bar and two stubs in a free
spot at x 126.5, y 82.9 um it fails on the 16 nm gap alone (``M3 floor
16.0 nm at (126.557, 82.954) um``).

``runs/r19_layout.png`` is r19's Vt ECO database (``9_vt.def``) as
``scripts/layout_picture.py`` renders it at 900 pixels: the macros and
their grid, the rows filled. Its placement is r18's, coloured by unit in
``runs/r18_units.png``.

Not done
--------

The hand-off views (``make views``) were not written again from r19's
database; those of ``runs/r18.rst`` are r18's, whose wires differ from
r19's in the 120 rerouted nets. The loop path report was not run again.
