# atmr extraction and timing with the reserved M7 tracks filled
set script_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(M7_THREADS)] ? $::env(M7_THREADS) : 4}]
suppress_message STA 1212
set fill_name $::env(M7_FILL_NET)

# Time one corner and mode on the nominal and the filled extraction
# M7_CORNER selects this step. One corner's libraries are read, and the
# second read_spef replaces the first one's parasitics net by net.
if {[info exists ::env(M7_CORNER)]} {
    source $script_dir/corner_libs.tcl
    source $script_dir/figures.tcl
    set corner $::env(M7_CORNER)
    set mode $::env(M7_MODE)
    read_corner_libraries $corner
    puts "reading $::env(EXTRACT_DB)"
    read_db $::env(EXTRACT_DB)
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_sdc $script_dir/atmr_$mode.sdc
    if {[[ord::get_db_block] findNet $fill_name] ne "NULL"} {
        error "$::env(EXTRACT_DB) already holds a net $fill_name"
    }

    foreach {label spef} [list nominal $::env(NOMINAL_SPEF) filled $::env(M7_SPEF)] {
        puts "reading $spef"
        read_spef $spef
        set annotation [capture report_parasitic_annotation]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            error "no annotation count after reading $spef:\n$annotation"
        }
        dict set figures unannotated $label $unannotated
        foreach side {max min} check {setup hold} {
            set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
            set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
            dict set figures $check $label [list $worst $total]
        }
        set report [open $::env(M7_REPORT_DIR)/m7_${mode}_${corner}_$label.rpt w]
        puts $report [capture report_checks -path_delay max -group_path_count 5 -format end]
        puts $report [capture report_checks -path_delay min -group_path_count 5 -format end]
        puts $report [capture report_checks -path_delay max -fields {slew capacitance} -digits 1]
        puts $report [capture report_checks -path_delay min -fields {slew capacitance} -digits 1]
        close $report
    }

    # Stop on a driver that only the filled extraction leaves out
    # The nominal SPEF leaves out drivers with no load, such as the clock
    # tree's dummy loads and the unread SRAM outputs.
    set unannotated [dict get $figures unannotated]
    if {[dict get $unannotated filled] != [dict get $unannotated nominal]} {
        error "drivers without parasitics: [dict get $unannotated nominal] nominal, [dict get $unannotated filled] filled"
    }

    # Print each check next to its nominal figure
    set summary [open $::env(M7_REPORT_DIR)/m7_${mode}_$corner.rpt w]
    foreach check {setup hold} {
        lassign [dict get $figures $check nominal] nominal_worst nominal_total
        lassign [dict get $figures $check filled] filled_worst filled_total
        set line [format "m7 %-5s %-2s %-5s WNS %8.1f ps nominal, %8.1f ps filled; TNS %10.1f ps nominal, %10.1f ps filled" \
            $mode $corner $check $nominal_worst $filled_worst $nominal_total $filled_total]
        puts $line
        puts $summary $line
    }
    close $summary
    exit
}

# Read the routed database
# The database is never written back: the obstructions removed below stay
# in the file.
puts "reading $::env(EXTRACT_DB)"
read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set width [$m7 getWidth]
set half [expr {$width / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set first_track [lindex $tracks 0]
set period [expr {3 * [$m7 getPitch]}]

# Lift the obstructions off the reserved tracks
# They are the one-track obstructions that the power grid stage puts on
# every third track from the first.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box getDX] != $width || ($x - $first_track) % $period != 0} {
        error "M7 obstruction ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) is not one reserved track"
    }
    dict set reserved $x [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
set core [$block getCoreArea]
set missing {}
foreach x $tracks {
    if {($x - $first_track) % $period == 0 && $x > [$core xMin] && $x < [$core xMax] && ![dict exists $reserved $x]} {
        lappend missing [expr {$x / double($dbu)}]
    }
}
if {![dict size $reserved] || [llength $missing]} {
    error "[dict size $reserved] reserved M7 tracks obstructed, [llength $missing] in the core without an obstruction ([lrange $missing 0 9])"
}

# Put a wire on every reserved track
# Each wire covers its track's obstruction, at the minimum width. The net
# is an ordinary signal net with no pin, so that the extractor keeps its
# couplings apart; m7_couple.py grounds it afterwards.
if {[$block findNet $fill_name] ne "NULL"} {
    error "the database already holds a net $fill_name"
}
set fill [odb::dbNet_create $block $fill_name]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $fill]
set length 0
dict for {x span} $reserved {
    lassign $span bottom top
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [expr {$bottom + $half}]
    $encoder addPoint $x [expr {$top - $half}]
    incr length [expr {$top - $bottom}]
}
$encoder end
set spans [lsort -unique [dict values $reserved]]
puts [format "fill wires: %d on M7, %.3f um wide, %.1f um in all, y spans %s um" \
    [dict size $reserved] [expr {$width / double($dbu)}] [expr {$length / double($dbu)}] \
    [lmap span $spans {format "%.3f-%.3f" {*}[lmap y $span {expr {$y / double($dbu)}}]}]]

# Extract with the couplings kept apart
# The flow's own extractions ground every coupling under 0.1 fF. Here the
# threshold is 0.001 fF, because at 0.1 fF a sixth of the coupling to the
# fill on r07 was grounded once instead of counted twice. The lower
# threshold alone adds about 1% to the signal nets' capacitance on r07,
# because the extractor grounds a small coupling on one side only.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0.001

# Write the SPEF whole or not at all
set spef $::env(M7_RAW_SPEF)
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "wrote $spef"
