# atmr clock gate branch balance
# Sourced by the clock tree stage once the tree is built and the macros
# are hung on it. The tree builder puts the clock gates on a tree of their
# own, and after the 16-lane tree (placement estimates, SS) their clock
# pins were reached through 3 to 7 buffers, at 205 to 322 ps. The mean
# arrival of a gate's registers then ranged from 365 to 504 ps, while each
# branch spread by 20 ps or less. The warp's cache slot gates were the
# latest.
#
# Each round measures the mean arrival below every clock gate against the
# band round the mean of all flops, and gives each early gate one more
# clock buffer in front of its clock pin. A round that widens the spread
# is taken back, and balancing stops. Late gates stay: moved up to earlier
# tree nets, several gates loaded one net and came out later still (up to
# 76 ps after the mean at a placement density of 0.50).
set gate_balance_band_ps 10.0
set gate_balance_rounds 8
set gate_balance_buffer BUFx2_ASAP7_75t_L

# Latest rising clock arrival at a pin, in ps
proc gate_balance_arrival {inst pin_name} {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
    return $arrival
}

# Group the flops by the clock gate above them, across buffers
proc gate_balance_groups {} {
    set groups [dict create]
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set arrival [gate_balance_arrival $inst CLK]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
        set net [[$inst findITerm CLK] getNet]
        set gate ""
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match ICG* $master]} {
                set gate [$cell getName]
                break
            }
            if {![string match BUF* $master]} break
            set net [[$cell findITerm A] getNet]
        }
        if {$gate ne ""} { dict lappend groups $gate $arrival }
    }
    if {$count == 0} { error "no flop has a clock arrival" }
    return [list [expr {$sum / $count}] $groups]
}

# Print the spread of the gates' means and return it
proc gate_balance_report {label mean groups} {
    set means {}
    dict for {name arrivals} $groups {
        lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set low [expr {[tcl::mathfunc::min {*}$means] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$means] - $mean}]
    puts [format "clock gates %s: %d gates, branch means %+.1f to %+.1f ps from the flop mean of %.1f ps (SS)" \
        $label [llength $means] $low $high $mean]
    return [expr {$high - $low}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_scene [sta::find_scene ss] max
lassign [gate_balance_groups] mean groups
set spread [gate_balance_report "after the tree" $mean $groups]
set delayed 0
for {set round 1} {$round <= $gate_balance_rounds} {incr round} {
    set changes 0
    set undo {}
    dict for {name arrivals} $groups {
        set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        if {abs($offset) <= $gate_balance_band_ps} continue
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        lassign [$gate getLocation] gate_x gate_y

        # Give an early gate a buffer in front of its clock pin
        if {$offset > 0} continue
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $gate_balance_buffer] \
            "gate_balance_buf_${round}_$delayed"]
        set below [odb::dbNet_create $block "gate_balance_net_${round}_$delayed"]
        $below setSigType CLOCK
        $clock_pin disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $below
        $clock_pin connect $below
        $delay setLocation $gate_x $gate_y
        $delay setPlacementStatus PLACED
        lappend undo [list $clock_pin $net $delay]
        incr delayed
        incr changes
    }
    if {$changes == 0} break
    estimate_parasitics -placement
    sta::worst_slack_scene [sta::find_scene ss] max
    lassign [gate_balance_groups] mean groups
    set after [gate_balance_report "after round $round" $mean $groups]

    # Take back a round that widened the spread
    if {$after >= $spread} {
        foreach entry $undo {
            lassign $entry pin net delay
            $pin disconnect
            $pin connect $net
            if {$delay ne ""} {
                set below [[$delay findITerm Y] getNet]
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $below
            }
        }
        estimate_parasitics -placement
        sta::worst_slack_scene [sta::find_scene ss] max
        lassign [gate_balance_groups] mean groups
        gate_balance_report "round $round taken back" $mean $groups
        break
    }
    set spread $after
}
puts "clock gates: $delayed delay buffers added"
