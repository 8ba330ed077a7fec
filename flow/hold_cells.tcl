# Delay cells at hold endpoints
# The hold ECO and the global route stage share these procedures. The
# slowest cell of the list is tried first.
set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Slack at one pin, in ps
proc pin_slack {pin side} {
    set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$value eq "INF" || $value eq ""} {
        return 1e9
    }
    return $value
}

# Collect the endpoints under the hold target in either mode
# Sign-off holds scan_en at 0 in function and at 1 in shift. Freed, it
# would also time its own paths to the scan enables, which neither mode
# has.
proc hold_endpoints {target limit} {
    set endpoints [dict create]
    foreach value {0 1} {
        set_case_analysis $value [get_ports scan_en]
        foreach path_end [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max $target] {
            set pin [[$path_end vertex] pin]
            if {[$pin is_top_level_port]} continue
            set name [get_full_name $pin]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0]} {
                dict set endpoints $name [list $slack $pin $value]
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    return $endpoints
}

# Put delay cells in front of each endpoint, worst first
# Each cell goes on its endpoint's pin and is legalized later. Faster
# cells replace the slowest while the endpoint's setup slack would fall
# below the guard; where even the fastest would, the chain ends.
# Endpoints are taken mode by mode, since every change of the case
# analysis retimes the whole design. A scan input's setup check is the
# same in both modes. Returns the new cells, the nets that they split and
# a line for each endpoint left under the target.
proc insert_hold_cells {endpoints target guard max_chain prefix} {
    global delay_cells
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set new_cells {}
    set split_nets [dict create]
    set count 0
    set short {}
    foreach mode {0 1} {
        set_case_analysis $mode [get_ports scan_en]
        foreach {name record} [lsort -stride 2 -index {1 0} -real $endpoints] {
            lassign $record slack pin endpoint_mode
            if {$endpoint_mode != $mode} continue
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            set hold [pin_slack $pin min]
            for {set link 0} {$link < $max_chain && $hold < $target} {incr link} {
                dict set split_nets [get_full_name [$pin net]] 1
                set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
                    -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count]
                incr count
                if {$buffer eq "" || $buffer eq "NULL"} {
                    error "insert_buffer made no cell in front of $name"
                }
                set buffer_name [get_full_name $buffer]
                set kept 0
                foreach cell $delay_cells {
                    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
                    if {[pin_slack $pin max] >= $guard} {
                        set kept 1
                        break
                    }
                }
                if {!$kept} {
                    remove_buffers $buffer
                    break
                }
                lappend new_cells $buffer_name
                set hold [pin_slack $pin min]
            }
            if {$hold < $target} {
                lappend short [format "%-60s mode %d  hold %7.1f ps  setup %7.1f ps  cells %d" \
                    $name $mode $hold [pin_slack $pin max] $link]
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    return [list $new_cells $split_nets $short]
}
