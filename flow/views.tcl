# atmr netlist and abstract
set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
file mkdir $work_dir
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]

puts "reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the netlist with its scan chains
# Fillers and taps carry no logic and stay out, as in the flow's netlists.
write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/atmr.v.tmp
file rename -force $views_dir/atmr.v.tmp $views_dir/atmr.v
puts "netlist: $views_dir/atmr.v"

# Find the reserved M7 tracks
# Every third track of the grid from its first one, the rule that the power
# grid stage used to place them. A shape is in a track's way when it comes
# within the minimum spacing of a minimum-width wire on it.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [$m7 getPitch]
set period [expr {3 * $pitch}]
set first_track [lindex $tracks 0]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved {}
foreach x $tracks {
    if {($x - $first_track) % $period == 0} { lappend reserved $x }
}
puts [format "reserved M7 tracks: %d, from %.3f um every %.3f um" \
    [llength $reserved] [expr {$first_track / double($dbu)}] [expr {$period / double($dbu)}]]

# Remove the routing obstructions on the reserved tracks
# They kept the block's own router off those tracks, but write_abstract_lef
# would hand them on as metal, which closes every track that the top level
# needs. The database on disk keeps them.
set markers 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - $first_track) % $period == 0 && [$box getDX] <= 2 * $clearance} {
        odb::dbObstruction_destroy $obstruction
        incr markers
    }
}
puts "routing obstructions removed from reserved tracks: $markers"
if {$markers != [llength $reserved]} {
    error "$markers routing obstructions on [llength $reserved] reserved tracks: the database does not follow the rule above"
}

# Read the block's metal on M7 from its GDS
# The router's patches in the database cannot be read from Tcl, so the
# shapes come from the GDS, which holds every one of them as streamed.
set metal_file $::env(VIEWS_M7_METAL)
set channel [open $metal_file]
set metal_lines [split [string trim [read $channel]] \n]
close $channel
if {![regexp {^# (\d+) M7 shapes of (\S+)$} [lindex $metal_lines 0] -> count gds]} {
    error "$metal_file: no header line"
}
set metal {}
foreach line [lrange $metal_lines 1 end] {
    if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2]} {
        error "$metal_file: unreadable line '$line'"
    }
    lappend metal [lmap value [list $x1 $y1 $x2 $y2] { expr {$value * $dbu / 1000} }]
}
if {[llength $metal] != $count || $count == 0} {
    error "$metal_file: [llength $metal] shapes where the header gives $count"
}
puts "M7 shapes read from $gds: $count"

# Keep any M7 metal that reaches a reserved track
# Such metal goes into the abstract as it is, so that the abstract stays
# true of the layout and the free-track check on it fails.
set intruding {}
set last_track [lindex $reserved end]
foreach shape $metal {
    lassign $shape x1 y1 x2 y2
    set index [expr {max(0, int(ceil(double($x1 - $clearance - $first_track) / $period)))}]
    for {set x [expr {$first_track + $index * $period}]} {$x - $clearance < $x2 && $x <= $last_track} {incr x $period} {
        if {$x + $clearance > $x1} {
            if {[llength $intruding] < 20} {
                puts [format "warning: M7 metal at x %.3f to %.3f um, y %.3f to %.3f um, within spacing of the reserved track at %.3f um" \
                    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] [expr {$x / double($dbu)}]]
            }
            lappend intruding $shape
            break
        }
    }
}
puts "M7 shapes within spacing of a reserved track: [llength $intruding]"

# Write the abstract
# Every occupied layer becomes one obstruction over the block, and the M7
# one is replaced below.
set raw $work_dir/atmr.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Cut the abstract's M7 obstruction
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start [expr {$obs_start + 1}] $lines "  END"]
if {$obs_start < 0 || $obs_end < 0 || [llength [lsearch -all -exact $lines "  OBS"]] != 1} {
    error "$raw: no single OBS section"
}
set kept [lrange $lines 0 $obs_start]
set layer ""
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer ne "M7"} { lappend kept $line }
    } elseif {[regexp {^\s*RECT\s} $line]} {
        if {$layer ne "M7"} { lappend kept $line }
    } else {
        error "$raw: unexpected line in OBS: $line"
    }
}

# Obstruct M7 between the reserved tracks
# Each band covers the two tracks that the block keeps, up to the
# clearance of the reserved ones on either side, over the whole height.
set bands {}
set left [$die xMin]
foreach x $reserved {
    if {$x - $clearance > $left} { lappend bands [list $left [expr {$x - $clearance}]] }
    set left [expr {$x + $clearance}]
}
if {$left < [$die xMax]} { lappend bands [list $left [$die xMax]] }
lappend kept "    LAYER M7 ;"
foreach band $bands {
    lassign $band x1 x2
    lappend kept [format "     RECT  %.11g %.11g %.11g %.11g ;" [expr {$x1 / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {$x2 / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
foreach shape $intruding {
    lassign $shape x1 y1 x2 y2
    lappend kept [format "     RECT  %.11g %.11g %.11g %.11g ;" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
lappend kept {*}[lrange $lines $obs_end end]
puts "M7 obstruction: [llength $bands] bands between the reserved tracks, [llength $intruding] shapes on them"

# Check the supply pins
# The M9 straps are the block's supply pins.
foreach net {VDD VSS} {
    set start [lsearch -exact $kept "  PIN $net"]
    set end [lsearch -exact -start [expr {$start + 1}] $kept "  END $net"]
    if {$start < 0 || $end < 0} { error "$raw: no pin $net" }
    set layers {}
    set layer ""
    foreach line [lrange $kept $start $end] {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[regexp {^\s*RECT\s} $line]} { dict incr layers $layer }
    }
    if {[dict keys $layers] ne "M9"} { error "$raw: pin $net has shapes on [dict keys $layers], not on M9 alone" }
    puts "supply pin $net: [dict get $layers M9] straps on M9"
}

# Write the abstract with its generator line
set channel [open $views_dir/atmr.lef.tmp w]
puts $channel "# atmr abstract, generated by flow/views.tcl (write_abstract_lef, M7 obstruction rewritten); do not edit"
puts $channel [join $kept \n]
close $channel
file rename -force $views_dir/atmr.lef.tmp $views_dir/atmr.lef
puts "abstract: $views_dir/atmr.lef"
