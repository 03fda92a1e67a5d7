# Views of a routed level: timing model of one corner (CORNER), and with SS the abstract LEF
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set rules [expr {[info exists ::env(RULES)] ? $::env(RULES) : $extraction_rules}]
# The top counts its own driver, so the view leaves out the SDC's driving cells.
set SDC_VIEW 1
# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
load_corners $build/final/$level.odb [list $corner]

extract_for_timing $rules
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
lassign [corner_slack $corner max] setup
lassign [corner_slack $corner min] hold
puts "view $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps inside the block"
# The abstract blocks each layer in use over the whole block: at the engine M1 to M6, so that the top routes
# over the engines on M7 alone. The default abstract left gaps between the engine's shapes, which the top's
# global router took for room.
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $views/$level.lef }
