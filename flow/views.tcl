# Views of the placed engine for the top: abstract LEF and a timing model at SS
source [file join [file dirname [info script]] common.tcl]
# The top counts its own driver, so the view leaves out the SDC's driving cells.
set SDC_VIEW 1
load_stage $build/4_place.odb
estimate_parasitics -placement
file mkdir $build/views
write_timing_model -library_name ${level}_ss $build/views/$level.lib
write_abstract_lef $build/views/$level.lef
