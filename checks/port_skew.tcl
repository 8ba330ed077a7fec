# Clock arrival at the port registers
source [file join [file dirname [info script]] read_design.tcl]

# The spread of one stream is held to the setup uncertainty, because every
# register of a stream is timed against one budget at the boundary.
set spread_limit_ps 30.0
set corner $::env(CHECK_CORNER)
set design $::env(CHECK_DESIGN)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/atmr_func.sdc"}]
set streams {
    ref   {ref_valid ref_data[*]} {ref_ready}
    tpl   {tpl_valid tpl_data[*]} {tpl_ready}
    cmd   {cmd_valid cmd_data[*]} {cmd_ready}
    res   {res_ready}             {res_valid res_data[*]}
    reset {rst_n}                 {}
}

puts "port skew: reading $design at corner $corner"
if {[catch {read_design $design $corner} block]} {
    puts "PORT SKEW FAIL: $block"
    exit 1
}

# Require a clock tree
# The clock port drives a few tree buffers after clock tree synthesis and
# every register before it.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    puts "PORT SKEW FAIL: $design has no connected clock port clk"
    exit 1
}
set root_loads [llength [[$clock_port getNet] getITerms]]
puts "port skew: the clock port drives $root_loads pins"
if {$root_loads > 32} {
    puts "PORT SKEW FAIL: the clock port drives $root_loads pins, so $design has no clock tree"
    exit 1
}

# Read the functional constraints
# Derates are removed after the SDC, so that the figures are nominal
# arrivals and not widened by the OCV margin.
source $platform/setRC.tcl
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    puts "PORT SKEW FAIL: $sdc could not be read: $message"
    exit 1
}
unset_timing_derate
set_propagated_clock [all_clocks]

# Read the extracted wires of a routed database
# A routed stage (7_ to 9_) has its SPEF beside it, and a missing one
# stops the check; an earlier stage is timed on placement estimates.
# CHECK_SPEF names another extraction.
set spef [file rootname $design].spef
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    set routed 1
} else {
    set routed [regexp {^[789]_} [file tail $design]]
}
if {$routed} {
    if {![file readable $spef]} {
        puts "PORT SKEW FAIL: $design is routed and its extraction $spef is missing"
        exit 1
    }
    if {[catch {read_spef $spef} message]} {
        puts "PORT SKEW FAIL: $spef could not be read: $message"
        exit 1
    }
    set parasitics "extracted wires ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Update the arrivals
sta::worst_slack_cmd max
puts "port skew: parasitics from $parasitics, nominal delays, corner $corner"

# Find clock arrival in ps
proc arrival_ps {inst} {
    set pins [get_pins -of_objects $inst -filter "is_clock==1"]
    if {[llength $pins] != 1} { return "" }
    set vertex [lindex [[lindex $pins 0] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} { return "" }
    return [expr {[$path arrival] * 1e12}]
}

# Find a pin's register
# Flops and macros count, clock gates do not.
proc register_of {pin counts_name} {
    upvar $counts_name counts
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} { return "" }
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} { return $inst }
    if {![$master isSequential]} { return "" }
    if {[string match ICG* [$master getName]]} {
        dict incr counts clock_gates
        return ""
    }
    return $inst
}

# Measure every register
set all {}
foreach inst [get_cells -hierarchical *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set time [arrival_ps $inst]
        if {$time ne ""} { lappend all $time }
    }
}
if {[llength $all] == 0} {
    puts "PORT SKEW FAIL: no register has a clock arrival"
    exit 1
}
set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "port skew: all %d registers: %.1f to %.1f ps, mean %.1f ps" \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $all_mean]

# Measure each stream
set failures {}
puts [format "port skew: %-6s %5s %5s %9s %9s %9s %9s %9s" stream in out min max mean spread "vs all"]
foreach {stream inputs outputs} $streams {
    set counts [dict create clock_gates 0]
    set registers [dict create]
    set directions [dict create in 0 out 0]
    foreach {direction ports} [list in $inputs out $outputs] {
        if {[llength $ports] == 0} continue
        if {$direction eq "in"} {
            set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
        } else {
            set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
        }
        set seen [dict create]
        foreach pin $pins {
            set inst [register_of $pin counts]
            if {$inst eq "" || [dict exists $seen [get_full_name $inst]]} continue
            dict set seen [get_full_name $inst] 1
            dict set registers [get_full_name $inst] $inst
            dict incr directions $direction
        }
    }
    if {[dict size $registers] == 0} {
        lappend failures "$stream: no port registers found"
        continue
    }

    set times {}
    foreach {name inst} $registers {
        set time [arrival_ps $inst]
        if {$time eq ""} {
            lappend failures "$stream: no clock arrival at $name"
            continue
        }
        lappend times [list $time $name]
    }
    if {[llength $times] == 0} continue
    set times [lsort -real -index 0 $times]
    set low [lindex $times 0 0]
    set high [lindex $times end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
    set spread [expr {$high - $low}]
    puts [format "port skew: %-6s %5d %5d %9.1f %9.1f %9.1f %9.1f %+9.1f" \
        $stream [dict get $directions in] [dict get $directions out] $low $high $mean $spread [expr {$mean - $all_mean}]]
    puts "port skew: $stream: earliest [lindex $times 0 1], latest [lindex $times end 1], [dict get $counts clock_gates] clock gate enables left out"
    if {$spread > $spread_limit_ps} {
        lappend failures [format "%s: spread %.1f ps is above %.0f ps at corner %s" $stream $spread $spread_limit_ps $corner]
    }
}
finish "port skew" $failures
