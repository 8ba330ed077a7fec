name,figure,value
atmr,bench_cu_cycles,463
atmr,cell_area_um2,18752.9
atmr,core_area_um2,54895.1
atmr,die_area_um2,56981.4
atmr,excepted_endpoints,0
atmr,exceptions,2
atmr,hold_slack_ns,-0.073274
atmr,period_ns,1
atmr,power_mw,102.241
atmr,setup_slack_ns,-0.108783
atmr,synth_cells,119989
atmr,timed_endpoints,61778
atmr,wire_length_um,1.3506e+06
