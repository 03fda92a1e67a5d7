# Verilog netlist of the placed design, without tap cells
source [file join [file dirname [info script]] common.tcl]
read_db $build/4_place.odb

# Tap cells have no logic and no timing view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/4_place.v
