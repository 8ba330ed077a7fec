# atmr placement repair
source [file join [file dirname [info script]] setup.tcl]
read_stage $flow_dir/5_1_global.odb

# One tie cell for each load, beside it
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L

# Slew, capacitance and fanout at the placed wire lengths
# scan_en is freed here, since the case analysis of the functional
# constraints hides its net from repair. Left unbuffered, its 14,745 loads
# gave it a delay of 64 ns at the clock tree stage, which stopped setup
# repair there with scan_en free.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

write_stage $flow_dir/5_2_repaired.odb
