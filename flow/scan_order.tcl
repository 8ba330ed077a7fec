# atmr scan chain order by clock arrival
# Sourced by the clock tree stage once the tree is built and the
# parasitics are estimated. Each chain keeps its flops, and its order is
# set again: flops are grouped by the leaf net that clocks them, groups
# run from the latest clock arrival to the earliest, and each group runs
# west to east. A shift then always goes from a flop to one clocked no
# later than itself, so a Q to SI hop needs no hold buffer. Stitched by
# location alone before the tree, the clock tree stage of run r03 added
# about 10,600 hold buffers, most on scan paths.
set block [ord::get_db_block]
set chains 16

# Find the next SI below a net, across the buffers and inverters that
# repair may have put on the way
proc next_si {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} { return [$iterm getInst] }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
        foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [next_si [$out getNet] [expr {$depth - 1}]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}

# The flop that drives a net, across buffers and inverters
proc driving_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} { return $cell }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Follow a chain from its scan_in port through SI and QN
proc chain_members {block chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set seen [dict create]
    while {$net ne "NULL"} {
        set next [next_si $net 4]
        if {$next eq "" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] 1
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return $members
}

# Latest clock arrival at a flop's clock pin at the slow corner
proc clock_arrival {inst} {
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [$inst getName]/CLK"
    }
    return $arrival
}

# Build the timing graph, so that arrivals can be read
sta::worst_slack_scene [sta::find_scene ss] max

set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [chain_members $block $chain]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {![llength $members] || [driving_flop [$output_port getNet]] ne [lindex $members end]} {
        error "chain $chain does not run from scan_in to scan_out ([llength $members] flops traced)"
    }

    # Group by leaf net, with each group's mean arrival
    set groups [dict create]
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf insts} $groups {
        set sum 0.0
        set placed {}
        foreach inst $insts {
            set sum [expr {$sum + [clock_arrival $inst]}]
            lappend placed [list $inst [lindex [$inst getLocation] 0]]
        }
        lappend ranked [list [expr {$sum / [llength $insts]}] [lsort -integer -index 1 $placed]]
    }
    set order {}
    foreach group [lsort -real -decreasing -index 0 $ranked] {
        foreach entry [lindex $group 1] { lappend order [lindex $entry 0] }
    }

    # Link the chain again in the new order
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $output_port disconnect
    $output_port connect $net
    incr total [llength $order]
    puts "chain $chain: [llength $order] flops in [dict size $groups] clock groups"
}
puts "scan chains ordered by clock arrival: $total flops"

# Remove buffers and inverters that drive nothing now
# Repair had put some on the old scan links; with those links gone they
# are dead.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
    }
}
puts "dead buffers and inverters removed: $removed"
