# Kerman-WLE top: the layout's aims over the top's constraints

source [file join [file dirname [info script]] kwle_top.sdc]

# The stream's hold paths into u_ingress are the shortest of the block, and about a third of their delay is
# coupling capacitance, which a neighbour switching with them takes away (some 23 ps at FF). The layout pads
# them 25 ps beyond the port budget, so that they keep their hold with that coupling left out; sign-off and
# flat timing read the budget itself.
set stream_hold_aim 25
set_input_delay {*}$core_clock -min [expr {-$stream_hold_aim}] $stream_inputs

# The core scan inputs' hold into the first flop of their chains. With coupling left out, release 1.2's first
# layout read -16.5 ps at FF on scan_in[24] (run s17), under release 1.0.2's -14.0 ps; the coupling stage pads
# them 20 ps beyond the port budget. The earlier stages keep the budget, so that their layout stays as it was.
if {[info exists ::env(STEP)]} {
  set scan_hold_aim 20
  set_input_delay {*}$core_clock -min [expr {-$scan_hold_aim}] $core_scan_in
}
