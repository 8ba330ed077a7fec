# atmr power grid
source [file join [file dirname [info script]] setup.tcl]
read_stage $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M5 strap pairs on free M7 tracks
# A pair's VDD and VSS centres stand 0.192 um apart, one reserved period,
# so both lie on the track phase after a reserved one, and so do the M7
# pads of the stacks above them. The pitch of 28 periods is the nearest to
# the kit's 5.4 um. pdngen counts the offset to the strap's centre.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set first_track [lindex [$m7_grid getGridX] 0]
set period [expr {3 * [$m7 getPitch]}]
set m5_width 0.12
set m5_pitch [expr {28 * $period / double($dbu)}]
set core_left [[$block getCoreArea] xMin]
set free_track [expr {$first_track + [$m7 getPitch]}]
set m5_centre [expr {$core_left + (($free_track - $core_left) % $period + $period) % $period + 4 * $period}]
set m5_offset [expr {($m5_centre - $core_left) / double($dbu)}]

# Build the core grid
# The M8 straps lie midway between M6 pairs, and their pitch is a first
# value until the drop analysis sets it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 3.213
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M8 to M5 by single-column stacks
# One column keeps each stack's M7 pad to the 32 nm of one track. pdngen
# builds no stack through an M6 strap, hence the M8 positions. Its own cut
# pitch leaves 34 nm between V6 cuts where the deck wants 45, and the M8 to
# M9 cuts need a wider pitch as well.
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the M5 straps to the macros' M4 supply pins
# Keep the grid's halo 0.08 um inside the floorplan's. At the full 1.08 um
# the template macros' lower edge lies on a VSS rail and bank a1's east edge
# within spacing of a VSS strap, and pdngen drops their M2 to M5 stacks.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

set failed_path $report_dir/pdn_failed_vias.rpt
file delete -force $failed_path
utl::teeStringBegin
pdngen -failed_via_report $failed_path
set pdngen_log [utl::teeStringEnd]

# Stop on a via stack that pdngen left out
# A dropped stack only shows as drop at the static IR analysis after
# routing: in run r15 a VSS rail under the template macros' halo edge lost
# 14 stacks over 43 um, and VSS read 3.0009% against VDD's 1.31%. pdngen
# writes its report only when it leaves stacks out, so its log must show
# the grids inserted, and a ripped-up stack (PDN-0195) counts as well.
if {![regexp {PDN-0001\] Inserting grid} $pdngen_log]} {
    error "pdngen inserted no grid"
}
set failed_vias [regexp -all {PDN-0195\]} $pdngen_log]
if {[file exists $failed_path]} {
    set failed_report [open $failed_path]
    incr failed_vias [regexp -all -line {^\s*violation type:} [read $failed_report]]
    close $failed_report
}
if {$failed_vias > 0} {
    error "pdngen left out or ripped up $failed_vias via stacks (PDN-0195 in the log, reports/pdn_failed_vias.rpt)"
}

# Reserve every third M7 track for the buses that cross the block
# This comes after pdngen, which counts an obstruction anywhere over a
# stack's M5 crossing against the stack and drops them all, though the
# one-track pads stay clear of it. The floorplan check holds every supply
# shape away from these tracks.
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set half [expr {[$m7 getWidth] / 2}]
set die_top [[$block getDieArea] yMax]
set reserved 0
foreach x $tracks {
    if {($x - $first_track) % $period != 0} continue
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] 0 [expr {$x + $half}] $die_top
    incr reserved
}
puts "reserved M7 tracks: $reserved"

# Stop on a supply that does not reach every pin
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins > 0} { error "$open_pins supply pins are not connected" }

write_stage $flow_dir/3_pdn.odb
