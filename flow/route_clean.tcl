# atmr routing clean-up: new wires around the router's last violations
# The routing stage caps the router's iterations (ROUTE_ITERS). When it
# ends with violations left, each session here reads the last violation
# report, destroys the wires of the nets named in each violation and of
# every net with a pin on a cell within the margin of its box, and routes
# those nets again in a new router session. The router then starts them
# from its first pass, with the wires around them fixed, instead of
# searching and repairing the same spot. In run r16 the router kept four
# shorts and one cut spacing violation in a spot of 3 by 1 um among the
# warp's cache slot registers from iteration 40 to 46, at 10 to 20
# minutes an iteration on one core.
#
# CLEAN_INPUT and CLEAN_REPORT name the database and its violation
# report; CLEAN_SESSION (1, 2, ...) widens the margin, CLEAN_MARGIN um a
# session; CLEAN_ITERS caps each session's iterations. A session that
# ends with violations, and is not the last (CLEAN_LAST), writes
# 7_2_retry.odb with its report and exits with status 4, and the make
# recipe starts the next one. CLEAN_PIN_CELLS names cells whose
# neighbours' nets lose their wires up front (below). The router takes the
# access points that the routing stage stored in the database and runs no
# pin access step of its own, unless CLEAN_PIN_ACCESS is 1.
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/figures.tcl
source $script_dir/eco_common.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

proc clean_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::clock_tree_built 1
set input   [clean_env CLEAN_INPUT $flow_dir/7_route.odb]
set report  [clean_env CLEAN_REPORT $report_dir/7_route_drc.rpt]
set session [clean_env CLEAN_SESSION 1]
set margin  [expr {[clean_env CLEAN_MARGIN 2.0] * $session}]
set iters   [clean_env CLEAN_ITERS 16]
set last    [clean_env CLEAN_LAST 0]
set pin_access [clean_env CLEAN_PIN_ACCESS 0]

# Read the violations
# Each entry of the router's report is a 'violation type:' line, a
# 'srcs:' line and a 'bbox = (x0, y0) - (x1, y1) on Layer L' line. An
# entry that does not parse stops the session.
proc read_violations {path} {
    if {![file exists $path]} {
        error "no violation report at $path"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set violations {}
    set srcs {}
    set open 0
    foreach line $lines {
        if {[regexp {^\s*violation type:} $line]} {
            if {$open} {
                error "violation without a bbox line in $path"
            }
            set open 1
            set srcs {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
            foreach word $text {
                if {[regexp {^net:(.+)$} $word -> name]} {
                    lappend srcs $name
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {!$open} {
                error "bbox line outside a violation in $path"
            }
            lappend violations [list $srcs $x0 $y0 $x1 $y1]
            set open 0
        } elseif {[string trim $line] ne ""} {
            error "cannot read this line of $path: $line"
        }
    }
    if {$open} {
        error "violation without a bbox line in $path"
    }
    return $violations
}

# Signal and clock nets of the cells within 1 um of a cell
proc nets_near_cell {block inst dbu} {
    set box [$inst getBBox]
    set around {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $dbu || [$other_box xMin] > [$box xMax] + $dbu} continue
        if {[$other_box yMax] < [$box yMin] - $dbu || [$other_box yMin] > [$box yMax] + $dbu} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend around [$net getName]
            }
        }
    }
    return $around
}

# Find a cell by the name that the router prints
proc find_cell {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    return $inst
}

read_stage $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

set violations [read_violations $report]
puts "routing clean-up session $session: [llength $violations] violations in $report, margin $margin um"
if {[llength $violations] == 0} {
    error "the report has no violation: the stage should not have started a session"
}

# Nets around each violation
set names {}
set boxes {}
foreach violation $violations {
    lassign $violation srcs x0 y0 x1 y1
    foreach name $srcs {
        lappend names $name
    }
    lappend boxes [list \
        [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
}
set cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP BLOCK}} continue
    set box [$inst getBBox]
    set near 0
    foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {[$box xMax] < $bx0 || [$box xMin] > $bx1} continue
        if {[$box yMax] < $by0 || [$box yMin] > $by1} continue
        set near 1
        break
    }
    if {!$near} continue
    incr cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend names [$net getName]
        }
    }
}
# Keep the signal and clock nets
# A violation against a supply rail names VSS or VDD, whose wires stay.
# The router routes a net with no wires inside its global route guides,
# which the database keeps after detailed routing.
set signal_names {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the violation report names net $name, which is not in the design"
    }
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getGuides]] == 0} {
        error "net $name has no global route guides to route it again"
    }
    lappend signal_names $name
}
set names $signal_names

# Free the pins that stop a new router session
# A new router session on the routed database stops in its first
# iteration on DRT-1231, a pin without an access point, at a pin that the
# routing stage routed and no violation is near: on this design the D pin
# of u_ref_loader.kept[12] in every session since run r18, with or without
# the router's own pin access step. CLEAN_PIN_CELLS names such cells, and
# the nets of every cell within 1 um of each lose their wires up front, as
# they do after a stop below, which saves a session.
foreach name [split [string trim [clean_env CLEAN_PIN_CELLS {}]]] {
    set inst [find_cell $block $name]
    if {$inst eq "NULL"} {
        error "CLEAN_PIN_CELLS names $name, which is not in the design"
    }
    set names [lsort -unique [concat $names [nets_near_cell $block $inst $dbu]]]
}
set destroyed [destroy_wires $block $names]
set unrouted 0
foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "routing clean-up session $session: $cells cells near the violations, [llength $names] nets, $destroyed wires destroyed, $unrouted nets without wires"
if {$unrouted == 0} {
    error "no net around the violations is left without wires"
}

# Route the destroyed nets again
# A pin without an access point (DRT-1231) stops the router in its first
# iteration, as it did in r16's first clean-up session on a cache slot
# register's D pin. The nets of that pin's cell and of every cell within
# 1 um then lose their wires too, and the next session routes them with
# the same violation report.
set drc_report $report_dir/7_2_clean_drc.rpt
file delete -force $drc_report
set route_args {}
if {!$pin_access} {
    lappend route_args -no_pin_access
}
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 1 \
        -droute_end_iter $iters \
        -verbose 1 \
        {*}$route_args
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {$last || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $output -> pin_inst]} {
        error "detailed routing of the clean-up failed: $message"
    }
    set inst [find_cell $block $pin_inst]
    if {$inst eq "NULL"} {
        error "DRT-1231 names $pin_inst, which is not in the design"
    }
    set around [nets_near_cell $block $inst $dbu]
    puts "routing clean-up session $session: no access point on [$inst getName]; wires destroyed around it: [destroy_wires $block [lsort -unique $around]]"
    if {[file normalize $report] ne [file normalize $report_dir/7_2_retry_drc.rpt]} {
        file copy -force $report $report_dir/7_2_retry_drc.rpt
    }
    write_stage $flow_dir/7_2_retry.odb
    exit 4
}
set left [router_violations $drc_report]
puts "routing clean-up session $session: $left router violations"

if {$left > 0 && !$last} {
    file copy -force $drc_report $report_dir/7_2_retry_drc.rpt
    write_stage $flow_dir/7_2_retry.odb
    exit 4
}

set antenna_nets [check_antennas -report_file $report_dir/7_2_clean_antenna.rpt]
puts "router violations: $left, antenna nets: $antenna_nets"
write_stage $flow_dir/7_2_clean.odb
