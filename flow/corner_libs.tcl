# Libraries of one corner

# Read one corner's libraries alone
# The set is the flow's (setup.tcl): LVT and SLVT, the RVT buffers and
# clock gates, and the SRAMs, whose one view serves both corners.
proc read_corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [string toupper $corner]
    set files {}
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2?????.lib*]
        }
    }
    foreach group {INVBUF SEQ} {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_${tag}_nldm_2?????.lib*]
    }
    lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
    foreach file $files {
        read_liberty $file
    }
    puts "read [llength $files] libraries at $tag"
}

# Read the kit's physical views
proc read_kit_lefs {} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef} {
        read_lef $lef_dir/$file
    }
}
