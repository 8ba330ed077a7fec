# atmr global placement
source [file join [file dirname [info script]] setup.tcl]
read_stage $flow_dir/4_scan.odb

# Place for timing and routability
# The target density is PLACE_DENSITY, 0.60 unless set. The standard cells
# fill 46.4% of the core outside the macros. At 0.60 they fill about three
# quarters of that area and leave the corners empty; with the clock tree,
# repair and hold buffers they then stand, by estimate, at about 69% where
# they lie (0.60 and the 15% of area that those stages add), and
# the router's first iteration ended with 91,149 violations, 78% of them
# on M2 and M3 (runs r03, r05, r07). At 0.50 (run r09) they filled the
# core, but placed setup fell from -47.7 to -181.6 ps.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
puts "global placement: target density $density"
global_placement -timing_driven -density $density

# Stitch the scan chains by location
source $script_dir/scan_chains.tcl

# Stop on an unconstrained endpoint, now that every SI is driven
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
    puts $unconstrained
    error "$count unconstrained endpoints"
}

write_stage $flow_dir/5_1_global.odb
