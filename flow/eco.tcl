# atmr ECO routing: detailed routing, fill and extraction
# ECO_STAGE names the stage (9_eco, the timing ECO, unless set; 8_hold is
# the hold ECO). One session routes. When the router stops with DRT-1231
# (a pin without an access point), the session gives the nets around that
# pin new wires, writes the stage's _retry.odb and exits with status 3;
# the make recipe then
# starts a new session on that database. A retry in the same session
# began from the stopped router's state: in run r13 it kept 16,173
# violations through 64 iterations.
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/figures.tcl
source $script_dir/eco_common.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

set ::clock_tree_built 1
set stage 9_eco
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
    set stage $::env(ECO_STAGE)
}
set input $flow_dir/${stage}_grt.odb
if {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne ""} {
    set input $::env(ECO_INPUT)
}
read_stage $input
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The repair stage's count of changed nets
set summary_file $flow_dir/${stage}_grt.txt
if {![file exists $summary_file]} {
    error "$summary_file is missing: run the stage's repair session first"
}
set summary [open $summary_file]
set summary_text [read $summary]
close $summary
if {![regexp {^changed_nets (\d+)\s*$} $summary_text -> changed_count]} {
    error "cannot read the count of changed nets in $summary_file"
}

if {$changed_count > 0} {
    set drc_report $report_dir/${stage}_drc.rpt
    file delete -force $drc_report
    set route_iters 64
    if {[info exists ::env(ROUTE_ITERS)] && $::env(ROUTE_ITERS) ne ""} {
        set route_iters $::env(ROUTE_ITERS)
    }
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -droute_end_iter $route_iters \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $output -> pin_inst]} {
            error "detailed routing of the ECO failed: $message"
        }
        # The nets of the named pin's cell and of every cell within 1 um
        # get new wires, clock nets included.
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
        puts "no access point on [$inst getName]; wires destroyed around it: [destroy_wires $block [lsort -unique $names]]"
        write_stage $flow_dir/${stage}_retry.odb
        exit 3
    }
    set violations [router_violations $drc_report]
} else {
    set violations [router_violations $report_dir/7_2_clean_drc.rpt]
}

# Fill the rows again
# The repair sessions take the fillers out before they place new cells.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers == 0} {
    filler_placement $filler_cells
    global_connect
}
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antenna.rpt]

# Write the ECO database, DEF and netlist before extraction
write_stage $flow_dir/${stage}.odb
write_def $flow_dir/${stage}.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/${stage}.v

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/${stage}.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $flow_dir/${stage}.spef
}
report_stage $stage func [list changed_nets $changed_count router_violations $violations antenna_nets $antenna_nets]
