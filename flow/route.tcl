# atmr detailed routing
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/figures.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set slvt_limit 28.0

set ::clock_tree_built 1
read_stage $flow_dir/7_1_grt.odb
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    error "the database has no global routes"
}

# Route in detail
# The violation report is written after every iteration, so that a run
# that does not converge shows its kinds of violation while it runs. In
# r03 the first iteration ended with 78,429 violations and the second
# rose above 91,000, with no report to read.
# ROUTE_ITERS caps the router's iterations (64 unless set), so that a
# first pass can end with its violations left in and be read whole; a
# capped run says so in its record and its violations stay in the DRC
# report.
set route_iters 64
if {[info exists ::env(ROUTE_ITERS)] && $::env(ROUTE_ITERS) ne ""} {
    set route_iters $::env(ROUTE_ITERS)
}
puts "detailed routing: at most $route_iters iterations"
set drc_report $report_dir/7_route_drc.rpt
file delete -force $drc_report
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 1 \
    -droute_end_iter $route_iters \
    -verbose 1
set violations [router_violations $drc_report]
set antenna_nets [check_antennas -report_file $report_dir/7_route_antenna.rpt]
puts "router violations: $violations, antenna nets: $antenna_nets"

# Save the routed database before extraction
write_stage $flow_dir/7_route.odb

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/7_route.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $flow_dir/7_route.spef
}
report_stage 7_route func [list router_violations $violations antenna_nets $antenna_nets]
