# atmr hold ECO: delay cells at failing hold endpoints
# The cells go in beside their endpoints, and only the nets that they
# split lose their wires. The routing session (flow/eco.tcl with
# ECO_STAGE=8_hold) routes those nets around the wires that stay.

set design     atmr
set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set script_dir [file dirname [file normalize [info script]]]
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
suppress_message STA 1212
source $script_dir/figures.tcl
source $script_dir/eco_common.tcl
source $script_dir/hold_cells.tcl

set input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "$flow_dir/8_final.odb"}]
set nominal_spef [file rootname $input].spef
set filled_spef [file rootname $input]_m7.spef
foreach file [list $input $nominal_spef $filled_spef] {
    if {![file exists $file]} {
        error "$file is missing: the hold ECO reads the routed database and both of its extractions"
    }
}

# Margins in ps
# The hold target leaves room for the wires that the new nets will get,
# which this session times as pin loads only. A cell that would take an
# endpoint's setup slack below the setup guard gives way to a faster one.
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 8.0}]
set setup_guard 25.0
set max_chain 3
set max_endpoints 5000

# Read both corners once for each extraction
define_corners ss ff ss_m7 ff_m7
foreach {corner tag} {ss SS ff FF ss_m7 SS ff_m7 FF} {
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2?????.lib*]
        }
    }
    foreach group {INVBUF SEQ} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_2?????.lib*]
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

puts "reading $input"
read_db $input
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $script_dir/atmr_func.sdc
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $nominal_spef
    read_spef -corner ${corner}_m7 $filled_spef
}

# Worst setup (scan_en at 0) and hold (scan_en at 0 and at 1)
proc worst {side} {
    set value 1.0
    foreach corner [sta::scenes] {
        set value [expr {min($value, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
    }
    return $value
}
proc print_state {label} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst max]
    set hold [worst min]
    set_case_analysis 1 [get_ports scan_en]
    set hold [expr {min($hold, [worst min])}]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "%s: setup %.1f ps, hold %.1f ps" $label [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    return [list $setup $hold]
}
lassign [print_state "before the hold ECO"] setup_start hold_start
report_stage 8_hold_before func {}

set endpoints [hold_endpoints $hold_target $max_endpoints]
puts "endpoints under the hold target of $hold_target ps: [dict size $endpoints]"

# Open an incremental route over the existing wires
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.10
}
global_route -start_incremental

# Put delay cells in front of each endpoint
lassign [insert_hold_cells $endpoints $hold_target $setup_guard $max_chain hold_eco] new_cells split_nets short
puts "delay cells inserted: [llength $new_cells], endpoints still under the target: [llength $short]"
foreach line $short {
    puts "  $line"
}

# Legalize the new cells around the locked old ones
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize 8_hold
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Give the split and new nets new wires
foreach name $new_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set split_nets [$net getName] 1
        }
    }
}
set destroyed [destroy_wires $block [dict keys $split_nets]]
puts "nets given new wires: [dict size $split_nets], $destroyed of them had wires"
global_route -end_incremental -congestion_report_file $report_dir/8_hold_congestion.rpt
puts "global route overflow markers: [congestion_markers $report_dir/8_hold_congestion.rpt]"

# Time again, new nets as pin loads
lassign [print_state "after the hold ECO, before routing"] setup_end hold_end
set summary [open $report_dir/8_hold_cells.rpt w]
puts $summary "delay cells: [llength $new_cells]"
puts $summary "endpoints under $hold_target ps before: [dict size $endpoints], after: [llength $short]"
foreach line $short {
    puts $summary "  $line"
}
puts $summary [format "before: setup %.1f ps, hold %.1f ps; after, new nets unrouted: setup %.1f ps, hold %.1f ps (worst of SS and FF on both extractions)" \
    [expr {$setup_start * 1e12}] [expr {$hold_start * 1e12}] [expr {$setup_end * 1e12}] [expr {$hold_end * 1e12}]]
close $summary

# Hand the database to the routing session
write_db $flow_dir/8_hold_grt.odb.tmp
file rename -force $flow_dir/8_hold_grt.odb.tmp $flow_dir/8_hold_grt.odb
set changed [open $flow_dir/8_hold_grt.txt.tmp w]
puts $changed "changed_nets [dict size $split_nets]"
close $changed
file rename -force $flow_dir/8_hold_grt.txt.tmp $flow_dir/8_hold_grt.txt
