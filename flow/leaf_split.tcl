# atmr clock leaf split
# Sourced by the clock tree stage right after the tree is built. The tree
# builder clusters sinks only on nets with many of them: below each of the
# warp's 36 cache slot gates (90 registers over about 160 by 65 um) it built
# a three-level H-tree whose leaf buffers each drove 12 to 19 registers
# spread over up to 48 by 35 um. On run r13's final extraction those leaves
# gave 2,211 register clock pins up to 241 ps of slew at TT, against the
# specification's 60 ps.
#
# Any clock net that a buffer drives and that reaches register clock pins
# is looked at; the tree builder and its wire repair also hang registers
# on nets that carry buffers further down. Where the net's pins span more
# than leaf_split_span_um (half perimeter of their box, driver included),
# its registers are split by recursive halving, across the longer side of
# their box, into groups of at most leaf_split_sinks within
# leaf_split_group_um, and each group gets a buffer of its own at its
# centre, driven from the leaf net. The new buffers are legalized with the
# rest of the tree.
set leaf_split_span_um 40.0
set leaf_split_sinks 8
set leaf_split_group_um 40.0
set leaf_split_buffer BUFx4_ASAP7_75t_L

# Half perimeter of a list of {iterm x y}, in database units
proc leaf_split_span {pins} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split a list of {iterm x y} into groups by recursive halving
proc leaf_split_groups {pins max_sinks max_span} {
    if {[llength $pins] <= $max_sinks && [leaf_split_span $pins] <= $max_span} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [leaf_split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [leaf_split_groups [lrange $sorted $half end] $max_sinks $max_span]]
}

# A dummy load: a cell that the tree builder adds to even out a net's
# load, whose outputs drive nothing. It stays on the leaf net.
proc leaf_split_dummy {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc leaf_split {} {
    global leaf_split_span_um leaf_split_sinks leaf_split_group_um leaf_split_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $leaf_split_buffer]
    if {$master eq "NULL"} {
        error "leaf split: no master $leaf_split_buffer"
    }
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]

    # Find the nets first, then change them
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set pins {}
        set all {}
        set others 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set entry [list $iterm [expr {int($x)}] [expr {int($y)}]]
            lappend all $entry
            if {[leaf_split_dummy [$iterm getInst]]} continue
            set load [[$iterm getInst] getMaster]
            if {[$load isSequential] && ![$load isBlock] && ![string match ICG* [$load getName]]} {
                lappend pins $entry
            } else {
                incr others
            }
        }
        if {[llength $pins] == 0} continue
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [[$driver getInst] getLocation] x y
        }
        set span [leaf_split_span [concat $all [list [list $driver [expr {int($x)}] [expr {int($y)}]]]]]
        if {$span > $leaf_split_span_um * $dbu} {
            lappend leaves [list $net $pins $others]
        }
    }

    set buffers 0
    set moved 0
    foreach entry $leaves {
        lassign $entry net pins others
        set groups [leaf_split_groups $pins $leaf_split_sinks [expr {int($leaf_split_group_um * $dbu)}]]
        if {[llength $groups] < 2 && $others == 0} continue
        foreach group $groups {
            set name leafbuf_$buffers
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block leafnet_$buffers]
            $group_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $group_net
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin iterm x y
                $iterm disconnect
                $iterm connect $group_net
                incr sum_x $x
                incr sum_y $y
                incr moved
            }
            set count [llength $group]
            $buffer setLocation [expr {$sum_x / $count - $half_width}] [expr {$sum_y / $count - $half_height}]
            $buffer setPlacementStatus PLACED
            incr buffers
        }
    }
    puts "leaf split: [llength $leaves] clock nets with registers span more than $leaf_split_span_um um; $buffers buffers now drive $moved registers"
    return $buffers
}

leaf_split
