# Kerman-WLE top: the layout's aims over the top's constraints

source [file join [file dirname [info script]] kwle_top.sdc]

# The stream's hold paths into u_ingress are the shortest of the block, and about a third of their delay is
# coupling capacitance, which a neighbour switching with them takes away (some 23 ps at FF). The layout pads
# them 25 ps beyond the port budget, so that they keep their hold with that coupling left out; sign-off and
# flat timing read the budget itself.
set stream_hold_aim 25
set_input_delay {*}$core_clock -min [expr {-$stream_hold_aim}] $stream_inputs
