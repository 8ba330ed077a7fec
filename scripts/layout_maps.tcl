# Layout maps of atmr
# Writes the placed cells with their unit, and per-tile pin counts and
# global-route guide usage, as CSV for scripts/layout_maps.py.
set db_file $::env(MAP_DB)
set out_dir $::env(MAP_DIR)
set tile [expr {[info exists ::env(MAP_TILE)] ? $::env(MAP_TILE) : 5.0}]
file mkdir $out_dir
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / $dbu / $tile))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $tile))}]

# Write the cells and macros by unit
# Fillers, taps and cells without a unit prefix are left out of the unit
# picture; clock and repair buffers carry their own prefixes.
set cells [open $out_dir/cells.csv w]
puts $cells "x0,y0,x1,y1,unit,kind,nets"
set pins [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set unit other
    if {[regexp {^(u_[a-z_]+)[./]} $name -> prefix]} {
        set unit $prefix
    } elseif {[regexp {^(clkbuf|clkload|cts)} $name]} {
        set unit clock
    } elseif {[regexp {^(hold|rebuffer|split|sizeup|input|output|place|wire|max_cap|max_length|repair)} $name]} {
        set unit repair
    }
    set kind [expr {[$master isBlock] ? "macro" : ([$master isSequential] ? "flop" : "logic")}]

    # List the signal nets of few pins, by which flat cells take a unit
    set net_ids {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        lappend net_ids [$net getId]
    }
    puts $cells [format "%.3f,%.3f,%.3f,%.3f,%s,%s,%s" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $unit $kind $net_ids]
    incr cell_count

    # Count signal pins per tile
    if {[$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set key [expr {int($x / double($dbu) / $tile)}],[expr {int($y / double($dbu) / $tile)}]
        dict incr pins $key
    }
}
close $cells
puts "layout maps: $cell_count cells and macros"

# Write pin counts per tile
set out [open $out_dir/pins.csv w]
puts $out "column,row,pins"
dict for {key count} $pins {
    puts $out "$key,$count"
}
close $out

# Sum the guides' length per tile and layer
# A guide covers whole global-route cells, so its length over a tile,
# divided by the tile's track length on that layer, is the share of that
# layer's tracks that global routing claimed there.
set usage [dict create]
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        incr guides
        for {set column [expr {int($x0 / $tile)}]} {$column <= int(($x1 - 1e-6) / $tile)} {incr column} {
            for {set row [expr {int($y0 / $tile)}]} {$row <= int(($y1 - 1e-6) / $tile)} {incr row} {
                set overlap_x [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
                set overlap_y [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
                set key $column,$row,$layer
                set length [expr {[dict exists $usage $key] ? [dict get $usage $key] : 0.0}]
                dict set usage $key [expr {$length + max($overlap_x, $overlap_y)}]
            }
        }
    }
}
set out [open $out_dir/guides.csv w]
puts $out "column,row,layer,length"
dict for {key length} $usage {
    puts $out "$key,[format %.2f $length]"
}
close $out
puts "layout maps: $guides guides, $columns x $rows tiles of $tile um"

# Write the mean track pitch per layer
# M2 has several track patterns, so the pitch is the extent over the count.
set out [open $out_dir/tracks.csv w]
puts $out "layer,direction,pitch"
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set direction [$layer getDirection]
    if {$direction eq "HORIZONTAL"} {
        set pitch [expr {([$die yMax] - [$die yMin]) / double($dbu) / [llength [$grid getGridY]]}]
    } else {
        set pitch [expr {([$die xMax] - [$die xMin]) / double($dbu) / [llength [$grid getGridX]]}]
    }
    puts $out "[$layer getName],$direction,$pitch"
}
close $out
puts "layout maps: written to $out_dir"
