Runs
====

Each row is one run of the flow that decided something. Slack is at the SS
corner in ps: on estimated wires up to placement, on global-route
parasitics after repair for a run that ended at global routing, and on
extracted wires after detailed routing. Hold is the worst of the SS and FF
corners. Area is what ``report_design_area`` gives, the macros' 14,348 um2
included. A dash means the run did not
reach the stage that gives the figure. The record of each run is in the
file named in the first column. Runs r01 to r09 are at 32 lanes, and r10
and later at 16.

========================  ========  ===============  ========  ==========  =======  ========  ========  =========
run                       RTL       stage reached    WNS ps    TNS ps      hold ps  overflow  DRC       area um2
========================  ========  ===============  ========  ==========  =======  ========  ========  =========
`r01 <r01.rst>`_          55e4725   placement        -99.0     -7,950.8    --       0         --        --
`r02 <r02.rst>`_          20ee84c   placement        -47.7     -1,805.0    --       0         --        --
`r03 <r03.rst>`_          20ee84c   global route     -39.7     -372.5      -94.6    0         --        33,322
`r04 <r04.rst>`_          20ee84c   clock tree       -122.1    -3,056.7    +4.6     --        --        32,376
`r05 <r05.rst>`_          20ee84c   detailed route   --        --          --       --        91,149 *  --
`r06 <r06.rst>`_          20ee84c   clock tree       -27.7     -35.1       +4.6     --        --        32,502
`r07 <r07.rst>`_          20ee84c   GDS, sign-off    -108.8    -11,596.7   -79.1    0         1,558 **  33,322
`r08 <r08.rst>`_          20ee84c   clock tree       -27.7     -27.7       +4.6     --        --        32,559
`r09 <r09.rst>`_          20ee84c   clock tree       -135.5    -420.8      +3.6     --        --        32,682
`r10 <r10.rst>`_          2e4f4d2   detailed route   -68.9 +   -1,199.3 +  -77.1 +  0         802 #     25,907
`r11 <r11.rst>`_          2e4f4d2   global route     -125.5    -1,185.8    -113.3   0         --        26,109
`r12 <r12.rst>`_          2e4f4d2   global route     -100.6    -1,742.3    -92.1    0         --        26,110
`r13 <r13.rst>`_          2e4f4d2   finishing        -86.4     -5,130.8    -63.2    0         0         26,114
`r13 ECO <r13.rst>`_      2e4f4d2   ECO, sign-off    -83.0     -2,076.4    -33.2    0         0         26,262
`r14 <r14.rst>`_          2e4f4d2   final, sign-off  -91.9     -3,997.9    -44.7    0         0         26,100
`r15 <r15.rst>`_          2e4f4d2   detailed route   -91.9     -3,997.9    -44.7    0         0         26,100
`r15 Vt <r15.rst>`_       2e4f4d2   Vt ECO, signoff  +0.2 x    0.0 x       -44.7 x  0         0         26,100
`r15 Vt 2 <r15.rst>`_     2e4f4d2   Vt ECO, 2nd      +0.8 y    0.0 y       -80.0 y  0         0         26,100
`r16 <r16.rst>`_          2e4f4d2   global route     -39.7 +   -72.5 +     -61.0 +  0         4 ##      26,340
`r15 ECO 2 <r15.rst>`_    2e4f4d2   routed ECO       -150.4    -3,646.4    -0.7     0         0         26,166
`r16 route 2 <r16.rst>`_  2e4f4d2   detailed route   -120.0    -10,582.8   -63.2    0         21 ###    26,340
`r17 <r17.rst>`_          2e4f4d2   global route     -10.4 +   -24.8 +     -59.6 +  0         70 ####   26,318
`r18 <r18.rst>`_          2e4f4d2   detailed route   -111.3    -9,817.1    -42.1     0         10 ###    26,196
`r18 Vt <r18.rst>`_       2e4f4d2   Vt ECO, signoff  -4.6 x    -10.7 x     -42.1 x  0         10 ###    26,196
`r18 hold Vt <r18.rst>`_  2e4f4d2   hold + Vt ECO    -64.4 x   -739.6 x    -7.5 x   0         58        26,303
`r19 <r19.rst>`_          2e4f4d2   route clean-up   -111.1    -9,787.9    -42.1    0         0         26,196
`r19 Vt <r19.rst>`_       2e4f4d2   Vt ECO, signoff  -4.5 x    -8.9 x      -42.1 x  0         0         26,196
========================  ========  ===============  ========  ==========  =======  ========  ========  =========

``*`` router violations after its first iteration; the run was stopped.
``**`` router violations after five iterations, the cap that the run set;
sign-off's deck found 70 markers in 9 rules and LVS 125 shorts.
``+`` on global-route parasitics after repair, before detailed routing.
``#`` router violations after the twelfth iteration of an uncapped router,
which was then stopped. r15 rebuilds r14 on a new build machine and
gives the same figures through detailed routing. r16 is the first run of
the synthesis that keeps register names. ``x`` on the nominal extraction
alone (with the M7 tracks filled, setup -67.6 ps). ``y`` worst of the
nominal and the filled extraction, after the Vt ECO's second pass.
``##`` router violations from iteration 40 of a detailed routing
stopped in iteration 46 (r16 record). r15 ECO 2 is the routed-database
ECO on the second Vt pass, on its own extraction in function mode.
``###`` router violations after the routing stage's cap of 22
iterations (flow of commit e468503); the clean-up stage takes them on.
``####`` the router's count after its fifteenth iteration, when a session
stop ended r17's capped routing (r17 record). r18 Vt is the Vt ECO on
r18's finishing database, which kept the router's 10 violations
(``CLEAN_SESSIONS=0``); its figures are the whole sign-off run's
(``runs/r18_vt_signoff.txt``), with the M7 tracks filled setup -33.5 ps
and FF hold -54.8 ps. r18 hold Vt is the hold ECO on the finishing
database, its routing capped at 7 iterations by hand, with a Vt ECO
after it; figures from ``signoff --only slack,electrical,clocks``
(``runs/r18_hold_signoff.txt``), with the M7 tracks filled setup
-109.8 ps and FF hold -9.2 ps.
r18 and r18 Vt were built again on a new build machine from a clean
checkout at commit aaa65d1 and gave the same figures in every stage
report and in a second whole sign-off run (r18 record, Rebuild, hand-off
views and sign-off again).
r19 is the routing clean-up stage of commit c0d12aa on r18's routed
database, built again at commit a542760 with r18's figures; its slack is
the finishing stage's report. r19 Vt is the Vt ECO on it, figures from
the whole sign-off run (``runs/r19_vt_signoff.txt``), with the M7 tracks
filled setup -33.4 ps and FF hold -54.8 ps.
