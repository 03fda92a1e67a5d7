# Release 1.2: settings over the clock-tree and routing stages' own

# Engine setup aims, after the tree and on the global routes. Under the update's RC the engine's worst
# paths, through the hold-padded macro inputs of u_stats, lost about 12 ps from global route to the routed
# layout; at the stages' own aims the routed engine read +17 ps at SS.
if {$level eq "kwle_engine"} {
  set cts_setup_margin 30
  set route_setup_margin 25
}

# The engine's hold aim in its coupling stage. At 10 ps, sign-off read +9.3 ps at FF on release 1.2's engine
# (run s17, a scan path inside u_inbuf), under release 1.0.2's +9.8 ps, so the coupling stage aims 3 ps higher.
# Aimed from the tree on, it changed the engine's views and the top's layout after them, which then routed 20 ps
# short of its setup target (runs ly2 and ly3).
if {$level eq "kwle_engine" && [info exists ::env(STEP)]} {
  set hold_margin 13
}

# The top's hold aim. Sign-off reads the top's hold at FF where the repair stops (+10.0 ps at release 1.1's
# 10 ps, against release 1.0.2's +10.4 ps), and flat timing reads hold inside a block 4 to 6 ps worse than the
# block alone, so the top aims 5 ps higher.
if {$level eq "kwle_top"} {
  set hold_margin 15
}

# The coupling stage's own steps: long listed routes spaced, the core reset's bound in shift mode, then the
# clock of early registers at ports delayed
source [file join [file dirname [file normalize [info script]]] reset_bound.tcl]
source [file join [file dirname [file normalize [info script]]] spaced_routes.tcl]
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
proc coupling_release_step {} {
  set merged {{} {} {}}
  foreach step {spaced_routes_step reset_bound_step port_skew_step} {
    set result [$step]
    set merged [lmap a $merged b $result { concat $a $b }]
  }
  return $merged
}
