Runs
====

Each row is one run of the flow that decided something. Slack is at the SS
corner in ps: on estimated wires up to placement, on global-route
parasitics after repair for a run that ended at global routing, and on
extracted wires after detailed routing. Hold is the worst of the SS and FF
corners. Area is what ``report_design_area`` gives, the macros' 14,348 um2
included. A dash means the run did not
reach the stage that gives the figure. The record of each run is in the
file named in the first column.

========================  ========  ===============  ========  ==========  =======  ========  ========  =========
run                       RTL       stage reached    WNS ps    TNS ps      hold ps  overflow  DRC       area um2
========================  ========  ===============  ========  ==========  =======  ========  ========  =========
`r01 <r01.rst>`_          55e4725   placement        -99.0     -7,950.8    --       0         --        --
`r02 <r02.rst>`_          20ee84c   placement        -47.7     -1,805.0    --       0         --        --
`r03 <r03.rst>`_          20ee84c   global route     -39.7     -372.5      -94.6    0         --        33,322
`r04 <r04.rst>`_          20ee84c   clock tree       -122.1    -3,056.7    +4.6     --        --        32,376
========================  ========  ===============  ========  ==========  =======  ========  ========  =========
