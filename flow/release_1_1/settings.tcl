# Release 1.1: settings over the clock-tree and routing stages' own

# Engine setup aims, after the tree and on the global routes. Under the update's RC the engine's worst
# paths, through the hold-padded macro inputs of u_stats, lost about 12 ps from global route to the routed
# layout; at the stages' own aims the routed engine read +17 ps at SS.
if {$level eq "kwle_engine"} {
  set cts_setup_margin 30
  set route_setup_margin 25
}
