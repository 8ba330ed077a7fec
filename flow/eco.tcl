# atmr timing ECO
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/figures.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set slvt_limit 28.0

set ::clock_tree_built 1
read_stage $flow_dir/8_final.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Time on the final extraction
foreach corner [sta::scenes] {
    read_spef -corner $corner $flow_dir/8_final.spef
}
report_stage 9_eco_before func {}

# Repair on the extraction with the reserved M7 tracks filled
# The specification's routing section closes timing on both extractions.
# On run r07 the filled one was the worse for both checks (SS setup
# -134.0 against -108.8 ps, FF hold -87.0 against -79.1 ps), so the ECO
# finds and repairs its misses there; its second read replaces the
# parasitics net by net. The finishing stage's filled extraction comes
# from flow/m7_fill.mk.
set filled_spef $flow_dir/8_final_m7.spef
if {![file exists $filled_spef]} {
    error "$filled_spef is missing: the ECO stage repairs on the filled extraction"
}
foreach corner [sta::scenes] {
    read_spef -corner $corner $filled_spef
}
report_stage 9_eco_before_filled func {}

# Record each net's pins and each cell's master and place
# Nets whose record changes get new wires below.
proc net_records {block} {
    set records {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

# Find what needs repair
# Setup is judged with scan_en held at 0, as the functional mode holds it,
# and hold with scan_en at 0 and at 1, as sign-off's two modes hold it.
set worst_setup 1.0
set worst_hold 1.0
foreach corner [sta::scenes] {
    set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene [sta::find_scene $corner] max])}]
}
foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach corner [sta::scenes] {
        set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
    }
}
set_case_analysis 0 [get_ports scan_en]
set electrical [capture report_check_types -max_slew -max_capacitance -max_fanout -violators]
set electrical_violations [regexp -all -line {\(VIOLATED\)} $electrical]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}] $electrical_violations]


# List the switching ports that meet logic with no buffer between
# A port passes when every cell on its net besides the driver is a
# buffer, an inverter or a hold buffer, and an output when one of those
# drives it. Unread inputs and the clock are left alone.
proc buffer_like {iterm} {
    return [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
}
set dbu [$block getDbUnitsPerMicron]
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set logic [lsearch -all -inline -not [lmap iterm $iterms {buffer_like $iterm}] 1]
        if {[llength $logic] == 0} continue
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [buffer_like $driver]} continue
    }
    lappend unbuffered $bterm
}
puts "ports without a buffer: [llength $unbuffered]"
set before [net_records $block]
if {$worst_setup < 0 || $worst_hold < 0 || $electrical_violations > 0 || [llength $unbuffered] > 0} {
    # Open an incremental route over the existing wires
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    global_route -start_incremental

    # Buffer those ports beside their pins
    set port_count 0
    foreach bterm $unbuffered {
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_port_buf_$port_count -net_name eco_port_net_$port_count
        incr port_count
    }
    puts "port buffers inserted: $port_count"

    # Repair with LVT, and SLVT while the share allows
    set lvt_only [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $lvt_only
    if {[lindex [slvt_share] 2] > $slvt_limit - 0.5} {
        set_dont_use *_ASAP7_75t_SL
    }
    repair_design
    if {$worst_setup < 0} {
        repair_timing -setup -repair_tns 100
        if {[print_slvt_share "setup repair"] > $slvt_limit - 0.5} {
            limit_slvt [expr {$slvt_limit - 0.5}]
            set_dont_use *_ASAP7_75t_SL
            repair_timing -setup -repair_tns 100 -skip_vt_swap
        }
    }
    repair_timing -hold -hold_margin 5
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin 5
    set_case_analysis 0 [get_ports scan_en]
    print_slvt_share "hold repair"

    # Move only new and resized cells
    # Unchanged cells are locked around legalization so that the routes
    # between them stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Find the wires next to new and resized cells
# In run r13 the router stopped with DRT-1231 on the SE pin of an unchanged
# flop: its old wire met the pin at a place that a new neighbour had taken.
# The nets of every cell that abuts a new or resized cell in its row get
# new wires as well, except clock nets.
proc neighbour_nets {block moved halo} {
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {2 * $dbu}]
    set halo [expr {int($halo * $dbu)}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
            dict lappend bins "[$box yMin],$column" $inst
        }
    }
    set nets [dict create]
    foreach inst $moved {
        set box [$inst getBBox]
        set low [expr {[$box xMin] - $halo}]
        set high [expr {[$box xMax] + $halo}]
        for {set column [expr {$low / $bin}]} {$column <= $high / $bin} {incr column} {
            if {![dict exists $bins "[$box yMin],$column"]} continue
            foreach other [dict get $bins "[$box yMin],$column"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $low || [$other_box xMin] > $high} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return [dict keys $nets]
}
set moved {}
if {[info exists locked]} {
    set locked_names [dict create]
    foreach inst $locked {
        dict set locked_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $locked_names [$inst getName]]} {
            lappend moved $inst
        }
    }
}
set neighbours [neighbour_nets $block $moved 0.3]
puts "new or resized cells: [llength $moved], nets of their row neighbours: [llength $neighbours]"

# Give every changed net new wires
set after [net_records $block]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
puts "nets changed by the ECO: [llength $changed]"

# Destroy the wires of some nets
proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

if {[llength $changed] > 0} {
    destroy_wires $block $changed
    puts "wires destroyed beside new and resized cells: [destroy_wires $block $neighbours]"
    global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
    set drc_report $report_dir/9_eco_drc.rpt
    file delete -force $drc_report
    set route_iters 64
    if {[info exists ::env(ROUTE_ITERS)] && $::env(ROUTE_ITERS) ne ""} {
        set route_iters $::env(ROUTE_ITERS)
    }

    # Route, and retry on a pin without an access point
    # The nets of the named pin's cell and of every cell within 1 um get new
    # wires before the next attempt, clock nets included.
    set attempt 1
    while {1} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $drc_report \
                -droute_end_iter $route_iters \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $output -> pin_inst] || $attempt >= 8} {
            error "detailed routing of the ECO failed on attempt $attempt: $message"
        }
        set inst [$block findInst $pin_inst]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $pin_inst]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin_inst, which is not in the design"
        }
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set names {}
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $dbu || [$other_box xMin] > [$box xMax] + $dbu} continue
            if {[$other_box yMax] < [$box yMin] - $dbu || [$other_box yMin] > [$box yMax] + $dbu} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    lappend names [$net getName]
                }
            }
        }
        puts "attempt $attempt: no access point on [$inst getName]; wires destroyed around it: [destroy_wires $block [lsort -unique $names]]"
        incr attempt
    }
    set violations [router_violations $drc_report]
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
} else {
    set violations [router_violations $report_dir/7_route_drc.rpt]
}
set antenna_nets [check_antennas -report_file $report_dir/9_eco_antenna.rpt]

# Write the ECO database, DEF and netlist before extraction
write_stage $flow_dir/9_eco.odb
write_def $flow_dir/9_eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/9_eco.v

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/9_eco.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $flow_dir/9_eco.spef
}
report_stage 9_eco func [list changed_nets [llength $changed] router_violations $violations antenna_nets $antenna_nets]
