# atmr flow setup

set design     atmr
set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set script_dir [file dirname [file normalize [info script]]]
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
file mkdir $report_dir

# Pin the thread count, so that runs repeat exactly
# 8 unless FLOW_THREADS sets another count; a run names its count in its
# record, since placement and routing repeat exactly only at one count.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Silence the kit's known warning on a timing group at an output pin
suppress_message STA 1212

# Read the libraries by corner
# LVT is the design's flavour and SLVT is held back for timing repair. RVT
# buffers give the port driver, and the RVT sequential cells serve a clock
# gate that the RTL takes in RVT. The SRAMs have one view for both corners.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2?????.lib*]
        }
    }
    foreach group {INVBUF SEQ} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_2?????.lib*]
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# List the physical views for the stage that builds the database
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_64x256.lef]

# Fill with plain fillers of each flavour
# The filler placer fills each gap with the flavour of its neighbours, and
# stops (DPL-0050) where a flavour has none: timing repair puts SLVT cells
# in, and the port drivers and clock gates are RVT. Decap cells are left
# out, since placed after routing they can break spacing to the wires.
set filler_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

# Keep the resizer off these cells
# DFFHQx4 has no scan twin. SLVT waits for timing repair after the clock
# tree, which holds it under its 28% share of cells.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASR* DHL* DLL*
    *_ASAP7_75t_R *_ASAP7_75t_SL
}

# Name the constraints by mode
# Stages after the clock tree set clock_tree_built to 1 and read the
# constraints again, so that the port budgets count from the built tree.
set sdc_files [dict create func $script_dir/atmr_func.sdc shift $script_dir/atmr_shift.sdc]
set ::clock_tree_built 0

# Read a stage's database and the functional constraints
# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis. Their values here are the extraction rules' figures.
proc read_stage {odb} {
    global sdc_files dont_use_cells
    puts "reading $odb"
    read_db $odb
    set_dont_use $dont_use_cells
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal M2-M7 -clock M4-M7
    read_sdc [dict get $sdc_files func]
}

# Write a stage's database whole or not at all
proc write_stage {odb} {
    puts "writing $odb"
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}
