# atmr placed timing and congestion
source [file join [file dirname [info script]] setup.tcl]
read_stage $flow_dir/5_3_placed.odb
set block [ord::get_db_block]
set report [open $report_dir/place.rpt w]

# Report setup at the slow corner
# The clock is still ideal; scan flops, clock gates, derates and
# uncertainty are in.
estimate_parasitics -placement
set slow [sta::find_scene ss]
set tns 0.0
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [$path slack]}]
}
puts $report [format "SS setup: WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui $tns]]

# List the ten worst endpoints
puts $report [format "%-56s %-56s %9s" start end "slack ps"]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} { set start $pin; break }
    }
    puts $report [format "%-56s %-56s %9.1f" [get_full_name $start] [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/place_paths.rpt

# Count cells by flavour
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
puts $report "cells by flavour: $counts"
close $report

# Estimate congestion by a global route
# Nets of over 1000 pins, the unbuilt clock among them, are left out,
# because the tree and its buffers replace them.
global_route -allow_congestion -skip_large_fanout_nets 1000 \
    -congestion_report_file $report_dir/congestion.rpt -verbose
