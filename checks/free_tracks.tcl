# Free M7 tracks in the hand-off abstract
set lef $::env(CHECK_DESIGN)
set kit $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set track_script $kit/openRoad/make_tracks.tcl
set failures {}

# Stop with a verdict
proc give_up {message} {
    puts "free_tracks: $message"
    puts "FREE TRACKS FAIL: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { give_up "$path is missing" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Convert microns to whole nanometres
proc nm {value} {
    if {![string is double -strict $value]} { give_up "'$value' is not a number" }
    return [expr {round($value * 1000)}]
}

# Read the M7 rules from the kit
# The reserved tracks follow the specification's rule: every third M7 track
# of the kit's grid, from its first track, a 0.192 um period. A shape
# blocks a track when it comes within the minimum spacing of a
# minimum-width wire on it, at any height.
set tech [read_file $tech_lef]
if {![regexp {(?w)^LAYER M7\s*$(.*?)^END M7\s*$} $tech -> m7_text]} { give_up "no layer M7 in $tech_lef" }
foreach {key name} {PITCH pitch WIDTH width SPACING spacing} {
    if {![regexp "(?n)^\\s*$key\\s+(\[0-9.\]+)\\s*;" $m7_text -> value]} { give_up "no $key for M7 in $tech_lef" }
    set $name [nm $value]
}
if {![regexp {(?n)^\s*make_tracks\s+M7\s.*-x_offset\s+([0-9.]+)\s+-x_pitch\s+([0-9.]+)} [read_file $track_script] -> offset track_pitch]} {
    give_up "no M7 track grid in $track_script"
}
set offset [nm $offset]
if {[nm $track_pitch] != $pitch} { give_up "the kit's M7 track pitch [nm $track_pitch] nm differs from its layer pitch $pitch nm" }
set period [expr {3 * $pitch}]
if {$period != 192} { give_up "three M7 tracks span $period nm, not the specification's 0.192 um" }
set clearance [expr {$width / 2 + $spacing}]
puts "free_tracks: M7 pitch $pitch nm, width $width nm, spacing $spacing nm; reserved tracks from $offset nm every $period nm, clear for $clearance nm each side"

# Split the abstract into statements
# Each statement is a list of words that ends at ';', or a single keyword
# line such as 'PORT', 'OBS' or 'END name'.
puts "free_tracks: reading $lef"
set text [read_file $lef]
set statements {}
set words {}
foreach line [split $text \n] {
    regsub {#.*$} $line {} line
    foreach word [regexp -all -inline {"[^"]*"|[^\s;]+|;} $line] {
        if {$word eq ";"} {
            lappend statements $words
            set words {}
        } else {
            lappend words $word
        }
    }
    if {[llength $words] && [lindex $words 0] in {MACRO PIN PORT OBS END VIA UNITS PROPERTYDEFINITIONS SITE DENSITY}
            && ([lindex $words 0] ne "VIA" || [llength $words] <= 3)} {
        lappend statements $words
        set words {}
    }
}
if {[llength $words]} { give_up "the abstract ends inside a statement: $words" }

# Walk the statements
# Geometry on M7 is kept with its owner. A via placed in a port or in OBS
# is resolved from the vias that the abstract defines.
set context {}
set macros {}
set size {}
set origin {0 0}
set via_name ""
set via_m7 [dict create]
set layer ""
set owner ""
set shapes {}
foreach statement $statements {
    set keyword [lindex $statement 0]
    set where [lindex $context end]
    switch -- $where {
        "" {
            switch -- $keyword {
                VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID - CLEARANCEMEASURE - USEMINSPACING {}
                UNITS - PROPERTYDEFINITIONS { lappend context skip:$keyword }
                VIA {
                    set via_name [lindex $statement 1]
                    dict set via_m7 $via_name {}
                    set layer ""
                    lappend context via
                }
                MACRO {
                    lappend macros [lindex $statement 1]
                    lappend context macro
                }
                END { if {[lindex $statement 1] ne "LIBRARY"} { give_up "unexpected '$statement'" } }
                default { give_up "unparsed statement '$statement'" }
            }
        }
        via {
            switch -- $keyword {
                LAYER { set layer [lindex $statement 1] }
                RECT {
                    if {$layer eq "M7"} { dict lappend via_m7 $via_name [lmap value [lrange $statement end-3 end] { nm $value }] }
                }
                POLYGON {
                    if {$layer eq "M7"} { give_up "via $via_name has an M7 polygon, which this check does not judge" }
                }
                VIARULE - CUTSIZE - CUTSPACING - ENCLOSURE - ROWCOL - ORIGIN - OFFSET - PATTERNNAME - RESISTANCE - PROPERTY {}
                LAYERS {
                    if {"M7" in $statement} { dict set via_m7 $via_name unjudged }
                }
                END { set context [lrange $context 0 end-1] }
                default { give_up "unparsed statement '$statement' in via $via_name" }
            }
        }
        macro {
            switch -- $keyword {
                CLASS - FOREIGN - SYMMETRY - SITE - PROPERTY - SOURCE - EEQ - LEQ - FIXEDMASK {}
                ORIGIN { set origin [lmap value [lrange $statement 1 2] { nm $value }] }
                SIZE { set size [list [nm [lindex $statement 1]] [nm [lindex $statement 3]]] }
                PIN {
                    set owner "pin [lindex $statement 1]"
                    lappend context pin
                }
                OBS {
                    set owner OBS
                    set layer ""
                    lappend context geometry
                }
                DENSITY { lappend context skip:DENSITY }
                END { set context [lrange $context 0 end-1] }
                default { give_up "unparsed statement '$statement' in macro [lindex $macros end]" }
            }
        }
        pin {
            switch -- $keyword {
                DIRECTION - USE - SHAPE - TAPERRULE - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - MUSTJOIN - PROPERTY {}
                PORT {
                    set layer ""
                    lappend context geometry
                }
                END { set context [lrange $context 0 end-1] }
                default {
                    if {![string match ANTENNA* $keyword]} { give_up "unparsed statement '$statement' in $owner" }
                }
            }
        }
        geometry {
            set words $statement
            if {[lindex $words 1] eq "MASK"} { set words [lreplace $words 1 2] }
            switch -- $keyword {
                CLASS - WIDTH {}
                LAYER { set layer [lindex $words 1] }
                RECT {
                    if {[llength $words] != 5} { give_up "unparsed rectangle '$statement' in $owner" }
                    if {$layer eq "M7"} { lappend shapes [list {*}[lmap value [lrange $words 1 4] { nm $value }] $owner] }
                }
                POLYGON {
                    if {$layer eq "M7"} {
                        set xs [lmap {x y} [lrange $words 1 end] { nm $x }]
                        set ys [lmap {x y} [lrange $words 1 end] { nm $y }]
                        lappend shapes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $owner]
                    }
                }
                PATH {
                    if {$layer eq "M7"} { give_up "$owner has an M7 path, which this check does not judge" }
                }
                VIA {
                    lassign [lrange $words 1 3] x y name
                    if {![dict exists $via_m7 $name]} { give_up "$owner places via $name, which the abstract does not define" }
                    set parts [dict get $via_m7 $name]
                    if {$parts eq "unjudged"} { give_up "$owner places via $name, a generated via on M7, which this check does not judge" }
                    foreach part $parts {
                        lassign $part x1 y1 x2 y2
                        lappend shapes [list [expr {[nm $x] + $x1}] [expr {[nm $y] + $y1}] [expr {[nm $x] + $x2}] [expr {[nm $y] + $y2}] "$owner via $name"]
                    }
                }
                END { set context [lrange $context 0 end-1] }
                default { give_up "unparsed statement '$statement' in $owner" }
            }
        }
        default {
            # Skip a units, property or density block to its END
            if {$keyword eq "END" && ("skip:[lindex $statement 1]" eq $where || [llength $statement] == 1 && $where eq "skip:DENSITY")} {
                set context [lrange $context 0 end-1]
            }
        }
    }
}
if {[llength $context]} { give_up "the abstract ends inside [lindex $context end]" }
if {[llength $macros] != 1} { give_up "the abstract defines [llength $macros] macros, not one" }
if {![llength $size]} { give_up "macro [lindex $macros 0] has no SIZE" }
lassign $size die_width die_height
lassign $origin origin_x origin_y
puts [format "free_tracks: macro %s, %.3f x %.3f um, origin %s; %d M7 shapes (%d in OBS, %d in pins)" \
    [lindex $macros 0] [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}] [lmap value $origin { expr {$value / 1000.0} }] \
    [llength $shapes] [llength [lsearch -all -index 4 -exact $shapes OBS]] [llength [lsearch -all -not -index 4 -exact $shapes OBS]]]

# List the reserved tracks across the macro
set reserved {}
for {set x $offset} {$x < $die_width} {incr x $period} {
    lappend reserved $x
}
if {![llength $reserved]} { give_up "no reserved track lies across the macro" }

# Find the shapes in a reserved track's way
set blocked [dict create]
foreach shape $shapes {
    lassign $shape x1 y1 x2 y2 shape_owner
    set x1 [expr {$x1 + $origin_x}]
    set x2 [expr {$x2 + $origin_x}]
    set index [expr {max(0, int(ceil(double($x1 - $clearance - $offset) / $period)))}]
    for {set x [expr {$offset + $index * $period}]} {$x - $clearance < $x2 && $x < $die_width} {incr x $period} {
        if {$x + $clearance > $x1} {
            dict lappend blocked $x [format "%s at x %.3f to %.3f, y %.3f to %.3f" $shape_owner \
                [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {($y1 + $origin_y) / 1000.0}] [expr {($y2 + $origin_y) / 1000.0}]]
        }
    }
}
set listed 0
dict for {x owners} $blocked {
    if {[incr listed] > 20} break
    puts [format "free_tracks: reserved track at %.3f um blocked by %s" [expr {$x / 1000.0}] [join $owners {; }]]
}
puts [format "free_tracks: %d reserved tracks from %.3f to %.3f um, %d blocked" \
    [llength $reserved] [expr {[lindex $reserved 0] / 1000.0}] [expr {[lindex $reserved end] / 1000.0}] [dict size $blocked]]

if {[dict size $blocked]} {
    puts "FREE TRACKS FAIL: [dict size $blocked] of [llength $reserved] reserved M7 tracks blocked"
    exit 1
}
puts "FREE TRACKS PASS"
