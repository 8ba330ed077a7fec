# Clock tree budgets
source [file join [file dirname [info script]] read_design.tcl]

# CHECK_REPORT=hold_cells counts the hold cells in place of the budgets.
set design $::env(CHECK_DESIGN)
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set corner [expr {$report eq "hold_cells" ? "ss" : $::env(CHECK_CORNER)}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/atmr_func.sdc"}]
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"}]
if {$report eq "hold_cells"} {
    set check "hold cells"
} elseif {$estimate} {
    set check "clock tree estimate"
} else {
    set check "clock tree"
}
set label [string toupper $check]

# Set the budgets in ps by corner
set budgets {
    ss {skew 80.0 insertion 450.0 port 50.0}
    tt {slew 60.0}
}
set streams {
    ref   {ref_valid ref_data[*]} {ref_ready}
    tpl   {tpl_valid tpl_data[*]} {tpl_ready}
    cmd   {cmd_valid cmd_data[*]} {cmd_ready}
    res   {res_ready}             {res_valid res_data[*]}
    reset {rst_n}                 {}
}

proc say {text} {
    puts "$::check: $text"
}

proc stop {reason} {
    puts "$::label FAIL: $reason"
    exit 1
}

if {$report ni {"" hold_cells}} {
    stop "unknown report $report"
}
if {$report eq "" && ![dict exists $budgets $corner]} {
    stop "no clock tree budget at corner $corner (budgets at [join [dict keys $budgets] { and }])"
}

# Find the extracted parasitics
# The kit has one set of extraction rules, so the flow's SPEF beside the
# database serves every corner. CHECK_SPEF names another.
if {$report eq "" && !$estimate} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        set spef $::env(CHECK_SPEF)
    } else {
        set spef [file rootname $design].spef
    }
    if {![file readable $spef]} {
        stop "no extracted parasitics: $spef is missing (ESTIMATE=1 takes placement estimates)"
    }
}

say "reading $design at corner $corner"
if {[catch {read_design $design $corner} block]} {
    stop $block
}

# Require a clock tree
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    stop "$design has no connected clock port clk"
}
set root_loads [llength [[$clock_port getNet] getITerms]]
if {$root_loads > 32} {
    stop "the clock port drives $root_loads pins, so $design has no clock tree"
}

# Count the hold cells
# repair_timing -hold names its cells hold<n> at the clock tree and ECO
# stages. Delay cells (HB*) under another name count as hold cells too.
if {$report eq "hold_cells"} {
    proc is_hold_cell {inst} {
        return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
    }
    set cells 0
    set holds {}
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        incr cells
        if {[is_hold_cell $inst]} {
            lappend holds $inst
            dict incr masters [$master getName]
        }
    }
    if {$cells == 0} {
        stop "no standard cells in $design"
    }
    say [format "%d hold cells of %d standard cells (%.2f %%)" [llength $holds] $cells [expr {100.0 * [llength $holds] / $cells}]]
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
        say [format "  %-24s %6d" $name $count]
    }

    # Sort the hold cells by the paths that they delay
    # A hold cell is on a scan path when the hold cells after it end only on
    # scan inputs (SI) or scan_out ports.
    set paths [dict create scan 0 mixed 0 functional 0]
    foreach inst $holds {
        set scan_ends 0
        set other_ends 0
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue cell]
            set net [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
            if {$net eq "" || $net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[is_hold_cell [$iterm getInst]]} {
                    lappend queue [$iterm getInst]
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    incr scan_ends
                } else {
                    incr other_ends
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { incr scan_ends } else { incr other_ends }
            }
        }
        if {$scan_ends && !$other_ends} {
            dict incr paths scan
        } elseif {$scan_ends} {
            dict incr paths mixed
        } else {
            dict incr paths functional
        }
    }
    say "on scan paths [dict get $paths scan], on paths to scan and functional inputs [dict get $paths mixed], on functional paths [dict get $paths functional]"
    puts "$label REPORTED"
    exit 0
}

# List the clock sinks
# A sink is the clock pin of a flip-flop or a macro. Clock gates are nodes
# of the tree, not sinks.
set sinks {}
set sink_kinds [dict create flop 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set kind flop
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[$iterm getNet] eq "NULL"} {
            stop "clock pin [plain_name $inst]/[[$iterm getMTerm] getName] is not connected"
        }
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] $kind]
        dict incr sink_kinds $kind
    }
}
say "[dict get $sink_kinds flop] flip-flop and [dict get $sink_kinds macro] macro clock pins, clock port drives $root_loads pins"
if {[dict get $sink_kinds flop] == 0} {
    stop "no flip-flop clock pins in $design"
}

# List the nets of the clock network
# Each sink is followed up through its drivers to the clock port.
set clock_nets [dict create]
foreach sink $sinks {
    lassign $sink inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
        dict set clock_nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set input [$cell findITerm CLK]
        } else {
            set input [$cell findITerm A]
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
}
say "[dict size $clock_nets] nets in the clock network"

# Read the functional constraints
# Derates are removed after the SDC, so that the figures are nominal
# arrivals and not widened by the OCV margin.
source $platform/setRC.tcl
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "$sdc could not be read: $message"
}
unset_timing_derate
set_propagated_clock [all_clocks]

# Read the parasitics
if {$estimate} {
    estimate_parasitics -placement
    say "parasitics estimated from placement, not extracted"
} else {
    say "reading $spef"
    if {[catch {read_spef $spef} message]} {
        stop "$spef could not be read: $message"
    }
}

# Require extracted wires on every clock net
# A clock net that the SPEF lacks, for example a buffer added after
# extraction, would be timed as a wire of zero length.
if {!$estimate} {
    set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/clock_tree"}]
    file mkdir $out
    set annotation $out/annotation_$corner.rpt
    report_parasitic_annotation -report_unannotated > $annotation
    set unannotated [dict create]
    set listed 0
    set headings 0
    set channel [open $annotation]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
            incr listed $count
            incr headings
        } elseif {[regexp {^ (\S+)$} $line -> pin]} {
            dict set unannotated $pin 1
        }
    }
    close $channel
    if {$headings != 2 || $listed != [dict size $unannotated]} {
        stop "$annotation could not be parsed"
    }
    set missing {}
    foreach {name net} $clock_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set pin [$net getName]
        } else {
            set pin [get_full_name [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        }
        if {[dict exists $unannotated $pin]} { lappend missing $name }
    }
    say "[dict size $unannotated] drivers in the design have no or partial parasitics, [llength $missing] of them on clock nets"
    if {[llength $missing]} {
        stop "[llength $missing] clock nets lack parasitics in $spef, wholly or in part, first [lrange $missing 0 4]"
    }
}

# Update the arrivals
# Insertion delay counts from the clock edge at the port. It includes the
# port driver that the functional constraints set on every input.
sta::worst_slack_cmd max
set source [get_property [sta::find_pin clk] arrival_max_rise]
set root_iterm [lindex [[$clock_port getNet] getITerms] 0]
set root_pin [sta::find_pin "[[$root_iterm getInst] getName]/[[$root_iterm getMTerm] getName]"]
set root [get_property $root_pin arrival_max_rise]
if {![string is double -strict $source] || ![string is double -strict $root]} {
    stop "no clock arrival at the clock port"
}

# Measure every sink
# Insertion delay counts from the clock port. Slew is the worse of the
# rising and falling edges.
set times {}
set slews {}
set unclocked {}
foreach sink $sinks {
    lassign $sink inst_name pin_name kind
    set pin [sta::find_pin "$inst_name/$pin_name"]
    set arrival [get_property $pin arrival_max_rise]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $arrival] || ![string is double -strict $rise] || ![string is double -strict $fall]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set name [get_full_name $pin]
    dict set arrival_of $inst_name [expr {$arrival - $source}]
    lappend times [list [expr {$arrival - $source}] $name $kind]
    lappend slews [list [expr {max($rise, $fall)}] $name $kind]
}
if {[llength $unclocked]} {
    stop "[llength $unclocked] clock pins have no clock arrival, first [lrange $unclocked 0 4]"
}
set times [lsort -real -index 0 $times]
set slews [lsort -real -decreasing -index 0 $slews]
set early [lindex $times 0]
set late [lindex $times end]
set skew [expr {[lindex $late 0] - [lindex $early 0]}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
say [format "clock reaches %s %.1f ps after the port" [get_full_name $root_pin] [expr {$root - $source}]]
say [format "insertion delay %.1f to %.1f ps, mean %.1f ps over %d sinks" [lindex $early 0] [lindex $late 0] $mean [llength $times]]
say "earliest [lindex $early 1] ([lindex $early 2]), latest [lindex $late 1] ([lindex $late 2])"
say [format "skew %.1f ps" $skew]
foreach kind {flop macro} {
    set own [lmap entry $times {expr {[lindex $entry 2] eq $kind ? [lindex $entry 0] : [continue]}}]
    if {[llength $own]} {
        say [format "%-5s %6d sinks, insertion %.1f to %.1f ps" $kind [llength $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
    }
}

# Find the port registers of each stream
# A port register takes its D from an input port or drives an output
# port, through logic. Clock gate enables are left out.
set port_rows {}
set port_failures {}
foreach {stream inputs outputs} $streams {
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from [get_ports $inputs] -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat]
    }
    set registers [dict create]
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[dict exists $arrival_of $name]} {
            dict set registers $name [dict get $arrival_of $name]
        }
    }
    if {[dict size $registers] == 0} {
        lappend port_failures "$stream: no port registers found"
        continue
    }
    set offsets [lsort -real -index 1 [lmap {name time} $registers {list $name [expr {$time - $mean}]}]]
    set low [lindex $offsets 0]
    set high [lindex $offsets end]
    set worst [expr {max(-[lindex $low 1], [lindex $high 1])}]
    set outside [llength [lmap entry $offsets {expr {abs([lindex $entry 1]) > [dict get $budgets ss port] ? 1 : [continue]}}]]
    lappend port_rows [list $stream [dict size $registers] [lindex $low 1] [lindex $high 1] [expr {[lindex $high 1] - [lindex $low 1]}] $worst $outside [lindex $low 0] [lindex $high 0]]
}
say [format "port registers against the mean arrival of %.1f ps:" $mean]
say [format "  %-6s %9s %9s %9s %9s %9s %9s" stream registers earliest latest spread worst outside]
foreach row $port_rows {
    lassign $row stream count low high spread worst outside
    say [format "  %-6s %9d %+9.1f %+9.1f %9.1f %9.1f %9d" $stream $count $low $high $spread $worst $outside]
}
foreach row $port_rows {
    lassign $row stream count low high spread worst outside first last
    say "  $stream: earliest [plain_name [$block findInst $first]], latest [plain_name [$block findInst $last]]"
}

# Count slow clock edges
set slew_limit 60.0
if {[dict exists $budgets $corner slew]} {
    set slew_limit [dict get $budgets $corner slew]
}
set over [lmap entry $slews {expr {[lindex $entry 0] > $slew_limit ? $entry : [break]}}]
say [format "clock pin slew up to %.1f ps, %d pins over %.0f ps" [lindex $slews 0 0] [llength $over] $slew_limit]
foreach entry [lrange $slews 0 4] {
    say [format "  %6.1f ps  %s (%s)" {*}$entry]
}

# Judge the budgets of this corner
set failures $port_failures
set judged {}
dict for {item limit} [dict get $budgets $corner] {
    lappend judged $item
    switch $item {
        skew {
            set figure $skew
        }
        insertion {
            set figure [lindex $late 0]
        }
        port {
            set figure [tcl::mathfunc::max {*}[lmap row $port_rows {lindex $row 5}]]
        }
        slew {
            set figure [lindex $slews 0 0]
        }
    }
    say [format "%s %.1f ps against %.0f ps at %s" $item $figure $limit $corner]
    if {$figure > $limit} {
        lappend failures [format "%s %.1f ps is above %.0f ps at %s" $item $figure $limit $corner]
    }
}
say "judged at $corner: [join $judged {, }]"
finish $check $failures
