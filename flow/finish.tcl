# atmr finishing
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/figures.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set slvt_limit 28.0

set ::clock_tree_built 1
read_stage $flow_dir/7_2_clean.odb
set block [ord::get_db_block]

# Fill every row
# Plain fillers of each flavour (setup.tcl). The taps stay where the
# floorplan put them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Count fillers and taps
set fillers 0
set taps 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getType] {
        CORE_SPACER { incr fillers }
        CORE_WELLTAP { incr taps }
    }
}
puts "fillers $fillers, taps $taps"

# Check the supply connections
# Every supply pin must be on VDD or VSS once the fillers are in.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins are not connected after global_connect"
}

# Write the final database, DEF and netlist before extraction
# Extraction drops the router's patches, so nothing is written after it.
write_stage $flow_dir/8_final.odb
write_def $flow_dir/8_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/8_final.v

# Time on extracted wires
# The kit has one set of extraction rules, so both corners read the same
# SPEF, each by its own read_spef.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/8_final.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $flow_dir/8_final.spef
}
report_stage 8_final func [list fillers $fillers taps $taps]
