# atmr clock arrival at the port registers
# Sourced by the clock tree stage once the tree is built, the macros are
# hung on it and the constraints are read again. The port budgets count
# from the mean clock arrival at the registers, and the timing sign-off
# holds every register on a port path to within 30 ps of that mean at every
# corner (the kit's figure; 5% of the period would be 50 ps). After the
# tree of run r03, on placement estimates at SS, the reference loader's 560
# input registers sat 23 to 59 ps after the mean (behind its clock gate)
# and 30 template and 4 reset registers up to 50 ps before it.
#
# Each round measures the port registers at SS and moves them:
# - a clock gate whose port registers are late on average is taken one
#   buffer up the tree, which clocks its whole branch one buffer earlier;
# - registers that are early get a clock buffer of their own on their
#   leaf net, one buffer later.
# The target is held tighter than the limit, for the step from estimated
# to extracted wires and for the fast corner, where delays shrink less
# than evenly.
set port_clock_target_ps 15.0
set port_clock_rounds 4
set port_clock_buffer BUFx4_ASAP7_75t_L

# Latest rising clock arrival at an instance's clock pin at SS, in ps
proc port_clock_arrival {inst} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
    return $arrival
}

# The clock gate above a register's clock pin, across buffers, or NULL
proc port_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return $cell }
        if {![string match BUF* $master]} { return NULL }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# The flops on paths from and to the data ports
# Clock gates are left out: their enables are timed as gating checks, and
# a gate sits one branch above its registers by construction.
proc port_clock_registers {} {
    set inputs {}
    set outputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ne "clk" && ![string match scan_* $name]} { lappend inputs $port }
    }
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
    }
    set pins [concat \
        [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]]
    set block [ord::get_db_block]
    set registers [dict create]
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set db [sta::sta_to_db_inst $inst]
        if {![string match SDFH* [[$db getMaster] getName]]} continue
        dict set registers [$db getName] $db
    }
    return [dict values $registers]
}

# Mean arrival over every flop
proc port_clock_mean {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set arrival [port_clock_arrival $inst]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "no flop has a clock arrival" }
    return [expr {$sum / $count}]
}

proc port_clock_report {label registers mean} {
    set offsets {}
    foreach inst $registers {
        set arrival [port_clock_arrival $inst]
        if {$arrival eq ""} { error "no clock arrival at [$inst getName]/CLK" }
        lappend offsets [expr {$arrival - $mean}]
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts [format "port registers %s: %d flops, %+.1f to %+.1f ps from the mean of %.1f ps (SS)" \
        $label [llength $registers] $low $high $mean]
    return [list $low $high]
}

set block [ord::get_db_block]
sta::worst_slack_scene [sta::find_scene ss] max
set port_registers [port_clock_registers]
if {[llength $port_registers] == 0} { error "no port registers found" }
set mean [port_clock_mean]
port_clock_report "after the tree" $port_registers $mean

set hoisted 0
set inserted 0
for {set round 1} {$round <= $port_clock_rounds} {incr round} {
    set gates [dict create]
    set early_leaves [dict create]
    set worst 0.0
    foreach inst $port_registers {
        set offset [expr {[port_clock_arrival $inst] - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        set gate [port_clock_gate $inst]
        if {$gate ne "NULL"} { dict lappend gates [$gate getName] $offset }
        if {$offset < -$port_clock_target_ps} {
            dict lappend early_leaves [[[$inst findITerm CLK] getNet] getName] [$inst findITerm CLK]
        }
    }
    if {$worst <= $port_clock_target_ps} break
    set changes 0

    # Take a late clock gate one buffer up the tree
    # Only where its port flops are late on average. The move is timed
    # and kept only if the worst port flop below the gate comes closer to
    # the mean; otherwise the gate goes back.
    dict for {name offsets} $gates {
        set gate [$block findInst $name]
        set late [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        if {$late <= $port_clock_target_ps} continue
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set buffer [$driver getInst]
        set upper [[$buffer findITerm A] getNet]
        if {$upper eq "NULL"} continue
        set before [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
        $clock_pin disconnect
        $clock_pin connect $upper
        estimate_parasitics -placement
        sta::worst_slack_scene [sta::find_scene ss] max
        set trial_mean [port_clock_mean]
        set after 0.0
        foreach inst $port_registers {
            if {[port_clock_gate $inst] ne $gate} continue
            set after [expr {max($after, abs([port_clock_arrival $inst] - $trial_mean))}]
        }
        if {$after >= $before} {
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            puts [format "round %d: clock gate %s stays: one buffer up its worst port flop would be %.1f ps from the mean (now %.1f)" \
                $round $name $after $before]
            continue
        }
        incr hoisted
        incr changes
        puts [format "round %d: clock gate %s up to %s: worst port flop %.1f ps from the mean (was %.1f, %d port flops)" \
            $round $name [$upper getName] $after $before [llength $offsets]]
    }

    # Give early flops a clock buffer of their own, placed at their first
    # flop and legalized with the tree; in a round of their own, once no
    # clock gate has moved
    if {$changes > 0} { set early_leaves [dict create] }
    dict for {name pins} $early_leaves {
        set net [$block findNet $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] \
            "port_clock_buf_${round}_$inserted"]
        set below [odb::dbNet_create $block "port_clock_net_${round}_$inserted"]
        $below setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $below
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $below
        }
        lassign [[lindex $pins 0] getInst] first
        $buffer setLocation {*}[$first getLocation]
        $buffer setPlacementStatus PLACED
        incr inserted
        incr changes
    }
    if {$changes == 0} break
    estimate_parasitics -placement
    sta::worst_slack_scene [sta::find_scene ss] max
    set mean [port_clock_mean]
    port_clock_report "after round $round" $port_registers $mean
}
puts "port registers: $hoisted clock gates moved up, $inserted leaf buffers added"

# Remove tree buffers that a moved gate left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "port registers: $removed clock buffers without loads removed"
