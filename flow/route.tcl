# Global route with repair on its wires, a check before detailed routing, detailed route, antennas
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] closing.tcl]
set corners {SS FF}
load_corners $build/5_cts.odb $corners
set start [clock seconds]

set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
set_global_routing_layer_adjustment M2-$top_layer($level) $route_adjustment($level)

# Global route; it stops here with an error if overflow remains
global_route -congestion_report_file $build/6_congestion.rpt
estimate_parasitics -global_routing
lassign [corner_slack SS max] worst total
puts "global route before repair: setup [format %.1f $worst] ps, TNS [format %.1f $total] ps"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/6_congestion.rpt
estimate_parasitics -global_routing
stage_figures 6_groute $corners $start

# Gate: detailed routing starts only with timing near closure after repair
lassign [corner_slack SS max] worst total
if {$worst < $route_gate_wns} {
  checkpoint 6_groute
  error "global route: setup $worst ps at SS, under $route_gate_wns ps; see 6_groute_paths_SS.txt"
}
foreach corner $corners {
  lassign [corner_slack $corner min] hold_worst hold_total
  if {$hold_worst < 0} {
    checkpoint 6_groute
    error "global route: hold $hold_worst ps at $corner; see 6_groute_hold_$corner.txt"
  }
}

# The kit has no antenna rules; the check still runs, and a repair would follow any finding.
set antennas [check_antennas -report_file $build/6_antenna_groute.rpt]
if {$antennas > 0} { repair_antennas "" -jumper_only }

file delete -force $build/6_route_drc.rpt
detailed_route -output_drc $build/6_route_drc.rpt -verbose 1
set markers [drc_markers $build/6_route_drc.rpt]

# A few knots left beside macro pins, which further calls and the router's finishing pass did not untie: the nets at the
# markers lose their wires and are routed again, each round with its own seed.
for {set round 1} {$round <= $route_retries && $markers > 0 && $markers <= $route_mend_markers} {incr round} {
  set nets [marker_nets $build/6_route_drc.rpt]
  puts "detailed route: $markers markers on [llength $nets] nets, round $round"
  global_route -start_incremental
  foreach name $nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  file delete -force $build/6_route_drc.rpt
  detailed_route -output_drc $build/6_route_drc.rpt -verbose 1 -or_seed $round
  set markers [drc_markers $build/6_route_drc.rpt]
}
set antennas [check_antennas -report_file $build/6_antenna.rpt]
puts "detailed route: $markers markers, $antennas antenna violations"

# The database and DEF are written before extraction, which drops the router's patches.
checkpoint 6_route
if {$markers > 0} { error "detailed route left $markers markers; see 6_route_drc.rpt" }

extract_for_timing $extraction_rules
stage_figures 6_route $corners $start [list drc_markers $markers antenna_violations $antennas]
