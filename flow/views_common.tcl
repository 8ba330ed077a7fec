# atmr views: final database at one corner

# Read the final database with the flow's wire and strap resistance
proc read_final_database {db} {
    puts "reading $db"
    read_db $db
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}
