# atmr scan chain order by clock arrival, window by window
# Sourced by the clock tree stage once the tree is built and the
# parasitics are estimated. Each chain keeps its flops, its band and its
# direction, from scan_in on the west edge to scan_out on the east edge.
# The band is cut into windows of equal width. Inside a window, flops are
# grouped by the leaf net that clocks them, groups run from the latest mean
# clock arrival to the earliest, and each group runs west to east or east
# to west, whichever starts nearer the last flop before it. A shift
# inside a window then goes from a flop to one clocked no later than
# itself, so its QN to SI hop needs no hold buffer; only the hop from one
# window to the next may need one. Stitched by location alone before the
# tree, run r03 added about 10,600 hold buffers, most on scan paths.
# Ordered over the whole band (run r04), the hold endpoints fell from
# 10,834 to 2,735, but the links between groups crossed the band and the
# chain ends left the ports: setup fell from -2.3 to -122.1 ps.
set block [ord::get_db_block]
set chains 16
set window_um 30.0
set window [expr {round($window_um * [$block getDbUnitsPerMicron])}]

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

# Find synchroniser first stages
# As in the stitching after global placement: only an input without an
# input delay is asynchronous, and a flop that samples it straight off the
# port is a first stage, which must not end a chain.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set unconstrained [sta::redirect_string_end]
set async_nets [dict create]
foreach line [split $unconstrained "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> port]} continue
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { dict set async_nets [[$bterm getNet] getName] 1 }
}
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [dict exists $async_nets [$data getName]]} {
        dict set first_stages [$inst getName] 1
    }
}
puts "synchroniser first stages: [dict size $first_stages]"

# Build the timing graph, so that arrivals can be read
sta::worst_slack_scene [sta::find_scene ss] max

set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [chain_members $block $chain]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {![llength $members] || [driving_flop [$output_port getNet]] ne [lindex $members end]} {
        error "chain $chain does not run from scan_in to scan_out ([llength $members] flops traced)"
    }

    # Cut the band into windows, west to east
    set x0 [lindex [[lindex $members 0] getLocation] 0]
    set windows [dict create]
    foreach inst $members {
        set x [lindex [$inst getLocation] 0]
        dict lappend windows [expr {max(0, ($x - $x0) / $window)}] $inst
    }

    # Order each window by leaf net, latest mean arrival first
    set order {}
    set group_count 0
    foreach index [lsort -integer [dict keys $windows]] {
        set groups [dict create]
        foreach inst [dict get $windows $index] {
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
        foreach group [lsort -real -decreasing -index 0 $ranked] {
            set entries [lindex $group 1]
            if {[llength $order] > 0} {
                set last_x [lindex [[lindex $order end] getLocation] 0]
                if {abs([lindex $entries end 1] - $last_x) < abs([lindex $entries 0 1] - $last_x)} {
                    set entries [lreverse $entries]
                }
            }
            foreach entry $entries { lappend order [lindex $entry 0] }
        }
        incr group_count [dict size $groups]
    }

    # Keep a synchroniser's first stage off the end of the chain
    if {[dict exists $first_stages [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    # Link the chain again in the new order
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set old_net [$output_port getNet]
    $output_port disconnect
    $output_port connect $net

    # Rename the old end net if it keeps the port's name
    # Repair can leave it driving functional loads, and written out under
    # the port's name it gave scan_out a second driver in the netlist.
    if {$old_net ne "NULL" && $old_net ne $net && [$old_net getName] eq [$output_port getName]} {
        $old_net rename "scan_link_$chain"
    }
    incr total [llength $order]
    puts "chain $chain: [llength $order] flops in [dict size $windows] windows and $group_count clock groups"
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
