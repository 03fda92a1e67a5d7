# Clock tree, routing and finish settings, in ps where a time

# Tree: skew bound, in ps
set cts_max_skew 25

# Repair aims: setup after the tree, hold at every step. The hold margin also covers flat timing at the top,
# which can read hold inside a block a few ps worse than the block alone.
set cts_setup_margin 10
set hold_margin 10

# Global route: share of each layer's tracks held back, setup aim of its repair, and the least worst
# setup slack at SS with which detailed routing may start. The top's spine carries the engines' buses and
# needs more of its tracks.
array set route_adjustment {kwle_engine 0.25 kwle_top 0.15}
set route_setup_margin 5
set route_gate_wns -20

# Detailed route: rounds of routing again the nets at a few markers left, and the most markers for them
set route_retries 3
set route_mend_markers 50

# Buffer that drives each macro's clock pins from beside the leaf buffers
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Settings of a later release, over these
if {[info exists ::env(RELEASE_SETTINGS)]} { source $::env(RELEASE_SETTINGS) }
