# Fill, the final database, DEF and netlist, and the routed layout's timing at the three corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corners {SS TT FF}
load_corners $build/6_route.odb $corners
set start [clock seconds]

# Fill every gap in the rows, each beside cells of its own threshold implant
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose

# Final views, written before extraction
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $fillers $final/$level.v
checkpoint 7_final

# Timing on extracted wires
extract_for_timing $extraction_rules
stage_figures 7_final $corners $start
