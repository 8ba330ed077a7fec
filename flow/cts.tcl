# atmr clock tree
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/figures.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set slvt_limit 28.0

read_stage $flow_dir/5_3_placed.odb
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um suits M2 and M3. The tree's
# trunks run on M5 and above, which have about 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets
# Left on, the tree builder gives the macros a tree of their own, which
# does not track the registers that talk to them. They are hung on the
# register tree below once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "disconnected [llength $macro_clocks] macro clock pins"

# Build the tree from LVT buffers
# The tree's branch points are placed over the macros and legalized
# afterwards. Kept off the macros, the branch points for the south-west
# corner landed in the first bank channel and reached the loader's
# registers by 100 um leaf wires, 50 ps later than the rest.
#
# The tree's root nets get no non-default rule. At 16 lanes the 36 cache
# slot roots lay side by side with double spacing; global routing took the
# rule off them one by one (GRT-0273) and started over, and once stopped
# on an edge usage of 65535 (GRT-0228).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -balance_levels \
    -no_obstruction_aware \
    -apply_ndr none \
    -repair_clock_nets

# Split the wide leaf nets (flow/leaf_split.tcl)
source $script_dir/leaf_split.tcl

# List the leaf nets of the ungated tree below a clock net
# A leaf net is driven by a buffer and drives register clock pins. A
# register's clock is followed up through buffers alone: it belongs to the
# ungated tree of the root when that walk ends on the root net, and to a
# gated branch when it meets a clock gate or anything else on the way.
proc leaf_nets {root} {
    set leaves {}
    set verdict [dict create [$root getName] 1]
    foreach iterm [[ord::get_db_block] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential]} continue
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set leaf [$iterm getNet]
        if {$leaf eq "NULL" || [dict exists $verdict [$leaf getName]]} continue
        # Walk up from the register's clock net
        set walked {}
        set net $leaf
        set ungated 0
        while 1 {
            if {[dict exists $verdict [$net getName]]} {
                set ungated [dict get $verdict [$net getName]]
                break
            }
            lappend walked [$net getName]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
            if {$net eq "NULL"} break
        }
        foreach name $walked {
            dict set verdict $name $ungated
        }
        if {$ungated && $leaf ne $root} {
            lappend leaves $leaf
        }
    }
    return $leaves
}

# Give each SRAM a leaf buffer of its own
# The nearest leaf buffer sits among the registers that face the macro's
# pin edge. A copy of it, driven from the same net, is placed beside the
# macro's clock pin and drives that pin alone, so the macro is clocked
# with those registers. In run r13 the macros hung on the leaf nets
# themselves, and their clock pins read up to 306 ps of slew at TT and
# arrived up to 30 ps after the latest register.
set macro_buffer_count 0
foreach entry $macro_clocks {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set original [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [[$inst getBBox] xMin] pin_x
        set pin_y [[$inst getBBox] yMin]
    }
    set best $original
    set best_distance -1
    if {![info exists leaves_of($net_name)]} {
        set leaves_of($net_name) [leaf_nets $original]
        puts "[llength $leaves_of($net_name)] leaf nets in the ungated tree below $net_name"
    }
    foreach leaf $leaves_of($net_name) {
        set driver [[$leaf getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq $original} {
        error "no leaf of the ungated tree below $net_name for $inst_name/$pin_name"
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] macro_clkbuf_$macro_buffer_count]
    set pin_net [odb::dbNet_create $block macro_clk_$macro_buffer_count]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    # Beside the pin, outside the macro's edge that holds it
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + $dbu}]
    }
    $buffer setLocation $x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr macro_buffer_count
    puts [format "%s/%s: macro_clkbuf_%d from %s, whose driver is %.1f um away" $inst_name $pin_name \
        [expr {$macro_buffer_count - 1}] [$feed getName] \
        [expr {$best_distance < 0 ? 0.0 : $best_distance / double($dbu)}]]
}

# Legalize the tree buffers
legalize 6_cts_tree
estimate_parasitics -placement

# Read the constraints again with the tree in place
# The port budgets now count from a register clock pin near the mean
# arrival, which the SDC finds only once the clock is propagated.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
report_stage 6_cts_tree func {}

# Balance the clock gates' branches (flow/gate_balance.tcl)
source $script_dir/gate_balance.tcl
estimate_parasitics -placement

# Bring the port registers to the mean clock arrival
# (flow/port_clock.tcl); the new clock buffers are legalized with the rest
# after hold repair.
source $script_dir/port_clock.tcl
estimate_parasitics -placement

# Order each scan chain by clock arrival, window by window
# (flow/scan_order.tcl). SCAN_ORDER=0 keeps the order of the stitching
# after global placement, as in runs r03 and earlier.
if {![info exists ::env(SCAN_ORDER)] || $::env(SCAN_ORDER) ne "0"} {
    source $script_dir/scan_order.tcl
    estimate_parasitics -placement
}

# Allow SLVT for setup repair
set lvt_only [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
unset_dont_use *_ASAP7_75t_SL
set_dont_use $lvt_only

# Repair setup
repair_timing -setup -setup_margin 20 -repair_tns 100
if {[print_slvt_share "setup repair"] > $slvt_limit - 0.5} {
    limit_slvt [expr {$slvt_limit - 0.5}]
    set_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_vt_swap
    print_slvt_share "setup repair in LVT"
}

# Free scan_en for hold repair
# Setup is repaired with scan_en held at 0, as the functional mode holds
# it: freed, its port paths to 14,745 SE and TE pins missed the 1 ns
# period by up to 1.5 ns and took the whole setup repair. With it free,
# hold is repaired on the shift paths as well, and sign-off's shift mode
# holds it at 1 again.
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners
# The margin covers the step from estimated to extracted wires. The
# fakeram inputs need 50 ps of hold, which BUFx2 pays for with five cells
# a pin at FF. The HB delay cells, barred with the other weak cells, give
# about 28 ps each, so they are freed here.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
print_slvt_share "hold repair"

# Legalize
legalize 6_cts
check_placement -verbose
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
print_slvt_share "placement"

report_stage 6_cts func {}
write_stage $flow_dir/6_cts.odb
