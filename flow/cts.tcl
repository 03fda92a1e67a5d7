# Clock tree, then setup and hold repair at the slow and the fast corner
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
set corners {SS FF}
load_corners $build/4_place.odb $corners 0
set start [clock seconds]

set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
# The platform prices clock wires at 51 ohm/um; the tree's upper levels run on M5 and above.
set_wire_rc -clock -layer M5

# A buffer at each port that switches, kept by later repairs
keep_port_buffers
buffer_ports
estimate_parasitics -placement

# The tree builder would put the SRAM and register-file clock pins on a tree of their own, clocked well
# before the registers that feed them. They come off the clock for the build and go onto its leaves after.
set macro_pins [unhook_macro_clock_pins]
puts "macro clock pins off the tree: [llength $macro_pins]"

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# A release's clock plan may split groups of sinks onto branches of their own before the build, and move
# leaves after it
if {[info exists ::env(CLOCK_PLAN)]} { source $::env(CLOCK_PLAN) }
if {[info commands clock_plan_before] ne ""} { clock_plan_before }
build_clock_tree $clock_buffers BUFx16f_ASAP7_75t_L $cts_max_skew
hang_macro_clock_pins $macro_pins $macro_clock_buffer
if {[info commands clock_plan_after] ne ""} { clock_plan_after }

# Scan chains again, now by clock leaf
order_chains_by_leaf

# Port budgets follow the tree: the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
free_test_ports
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair: limits, setup, hold
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_figures 5_cts $corners $start [list macro_clock_pins [llength $macro_pins]]
checkpoint 5_cts
