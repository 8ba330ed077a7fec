# Faulty designs for the checks
source [file join [file dirname [info script]] .. .. .. checks read_design.tcl]

set kind $::env(BAD_KIND)
set source $::env(BAD_SOURCE)
set target $::env(BAD_TARGET)
puts "bad input: $kind from $source"
set block [read_design $source]
set db [ord::get_db]

# Find a register by name
proc find_register {block pattern} {
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} { return $inst }
    }
    error "no register matches $pattern"
}

# Find a port's register
proc port_register {block port} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "$port has no driving register" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
}

# Find a flop on a chain
proc chain_flop {block chain steps} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set count 0
    while 1 {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {[[$inst getMaster] isSequential]} {
            incr count
            if {$count == $steps} { return $inst }
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}

# Create a named net
proc new_net {block name} {
    return [odb::dbNet_create $block "bad_net_$name"]
}

switch $kind {
    open_ready_d {
        # Open D of ref_ready
        set inst [port_register $block ref_ready]
        [$inst findITerm D] disconnect
        puts "bad input: opened D of [plain_name $inst]"
    }
    open_scan_link {
        # Break chain 5
        set inst [chain_flop $block 5 100]
        [$inst findITerm SI] disconnect
        puts "bad input: opened SI of [plain_name $inst]"
    }
    stuck_scan_enable {
        # Tie one scan enable low
        # The trace still passes, so only the shift run can find it.
        set inst [chain_flop $block 9 40]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] bad_input_tie]
        set net [new_net $block tie]
        [$tie findITerm L] connect $net
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $net
        puts "bad input: tied SE of [plain_name $inst] low"
    }
    slvt_heavy {
        # Move cells to SLVT
        set index 0
        set moved 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [[$inst getMaster] getType] ne "CORE"} continue
            if {[incr index] % 5 < 2} {
                $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
                incr moved
            }
        }
        puts "bad input: $moved cells moved to SLVT"
    }
    register_in_loop {
        # Cut the accumulator loop
        # A flop goes between the adder and bit 5 of entry 0.
        set inst [find_register $block {^u_cost\.ring\[0\]\[5\]}]
        set data [$inst findITerm D]
        set old [$data getNet]
        set cut [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] bad_input_cut]
        set net [new_net $block cut]
        [$cut findITerm CLK] connect [[$inst findITerm CLK] getNet]
        [$cut findITerm D] connect $old
        [$cut findITerm QN] connect $net
        $data disconnect
        $data connect $net
        puts "bad input: flop inserted before D of [plain_name $inst]"
    }
    late_clock {
        # Delay one port clock
        # Eight buffers go before the clock pin of the cmd_ready register.
        set inst [port_register $block cmd_ready]
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < 8} {incr stage} {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] bad_input_delay_$stage]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [new_net $block delay_$stage]
            [$buffer findITerm Y] connect $net
        }
        $clock disconnect
        $clock connect $net
        puts "bad input: eight buffers before the clock of [plain_name $inst]"
    }
    turned_macro {
        # Turn one reference bank so that its pins face away from its pair
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { break }
        }
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {$orient eq "R0" ? "MY" : "R0"}]
        $inst setPlacementStatus $status
        puts "bad input: [plain_name $inst] turned from $orient to [$inst getOrient]"
    }
    default {
        error "unknown kind $kind"
    }
}

# Write the faulty design
if {[file extension $target] eq ".v"} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $target
} else {
    write_db $target
}
puts "bad input: wrote $target"
