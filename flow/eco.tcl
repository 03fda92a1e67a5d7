# Kit update on a signed-off level: its final database repaired in place under the new cells and RC
# (STEP eco), and its timing as signed off under the kit's own RC (STEP before)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
# Repairs in the layout tool's own terms: eco_setup_repair, eco_hold_repair
source $::env(ECO_HOOK)
set step $::env(STEP)
set frozen $::env(FROZEN_DIR)/final/$level.odb
set update $::env(KIT_UPDATE)
set copy $build/frozen.odb
set corners {SS TT FF}
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# Timing as signed off: the frozen database under the kit's RC and extraction rules

if {$step eq "before"} {
  file mkdir $build
  file copy -force $frozen $copy
  load_corners $copy $corners
  set start [clock seconds]
  extract_for_timing $platform/rcx_patterns.rules
  stage_figures eco_before $corners $start [list banned [llength [banned_instances]]]
  exit
}
if {$step ne "eco"} { error "STEP $step: expected before or eco" }

# The copy under the update: its RC, its dont_use (BANNED_CELLS), and its extraction rules

if {![file isfile $copy]} { error "no copy of the frozen database at $copy; STEP before makes it" }
load_corners $copy $corners
set start [clock seconds]
set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
set_global_routing_layer_adjustment M2-$top_layer($level) $route_adjustment($level)
update_layer_rc
set frozen_cells [cell_table]
set banned_before [llength [banned_instances]]
extract_for_timing $update/rcx_patterns.rules
stage_figures eco_update $corners $start [list banned $banned_before]

# Fillers out, edits in one incremental route

remove_fillers
set nets_before [net_table]
global_route -start_incremental

# Banned cells: each to an allowed cell of the same function and footprint
set swapped 0
set unmatched {}
foreach inst [banned_instances] {
  set twin [allowed_twin [$inst getMaster]]
  if {$twin eq ""} {
    lappend unmatched "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  replace_cell [$inst getName] $twin
  incr swapped
}
puts "banned cells: $banned_before, $swapped replaced, [llength $unmatched] without an allowed twin"
if {[llength $unmatched]} { error "no allowed cell of the same function and footprint for [join $unmatched {, }]" }

# Every cell of the frozen layout is locked through repair and legalization: the repair then sizes cells
# where they stand and puts new ones in free sites, and hold repair does not push neighbours aside.
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Repair on the extracted wires: limits, setup, hold
repair_design
eco_setup_repair $route_setup_margin
eco_hold_repair $hold_margin

# Legal places for new and resized cells
foreach inst [locked_instances $locked] {
  if {[lindex [dict get $frozen_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [locked_instances $locked] { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of the nets whose pins changed or moved go; the router makes them anew
set nets_after [net_table]
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend rerouted $name }
}
set destroyed [destroy_wires $rerouted]
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
puts "nets changed: [llength $rerouted], $destroyed of them with wires removed"

# Detailed route. A pin without an access point (DRT-1231) can stop it on nets the ECO did not touch:
# those nets lose their wires too, and the route runs again.
set report $build/eco_drc.rpt
set access_nets {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route_once $report 0} message]} break
  set nets [error_nets $message]
  if {![string match *DRT-1231* $message] || ![llength $nets] || $attempt >= 2} { error $message }
  puts "detailed route stopped on [llength $nets] nets without pin access; their wires go"
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental
  lappend access_nets {*}$nets
}
set markers [drc_markers $report]

# Nets at a few markers left lose their wires and are routed again, each round with its own seed
for {set round 1} {$round <= $route_retries && $markers > 0 && $markers <= $route_mend_markers} {incr round} {
  set nets [marker_nets $report]
  puts "detailed route: $markers markers on [llength $nets] nets, round $round"
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental
  detailed_route_once $report $round
  set markers [drc_markers $report]
}
set antennas [check_antennas -report_file $build/eco_antenna.rpt]
puts "detailed route: $markers markers, $antennas antenna violations"

# Fill and the final views
filler_placement $fillers
global_connect
check_placement -verbose
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $fillers $final/$level.v

# Changes against the frozen layout
set added 0
set removed 0
set resized 0
set moved 0
set eco_cells [cell_table]
dict for {name row} $eco_cells {
  if {![dict exists $frozen_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $frozen_cells $name] master location orient
  if {[lindex $row 0] ne $master} { incr resized }
  if {[lindex $row 1] ne $location || [lindex $row 2] ne $orient} { incr moved }
}
dict for {name row} $frozen_cells {
  if {![dict exists $eco_cells $name]} { incr removed }
}
set banned_after [llength [banned_instances]]

# Timing on the update's extraction
extract_for_timing $update/rcx_patterns.rules
stage_figures eco_final $corners $start [list banned $banned_after drc_markers $markers antenna_violations $antennas \
  nets_rerouted [llength $rerouted]]
file delete $copy

# Summary
set count [dict size $frozen_cells]
set changed [expr {$added + $removed + $resized + $moved}]
set lines [list "eco $level: against $frozen, $count cells (fill, taps and blocks aside)"]
foreach {label figure} [list added $added removed $removed resized $resized moved $moved "changes in all" $changed] {
  lappend lines [format "  %-15s %6d  %5.2f%%" $label $figure [expr {100.0 * $figure / $count}]]
}
lappend lines "  banned cells    $banned_before before, $swapped replaced, $banned_after after"
lappend lines "  nets rerouted   [llength $rerouted] changed, [llength $access_nets] more for pin access"
lappend lines "  route           $markers markers, $antennas antenna violations"
set before [read_figures eco_before]
set updated [read_figures eco_update]
set after [read_figures eco_final]
lappend lines "  slack in ps, both modes: signed off (kit RC) / kit update before repair / after the ECO (update RC)"
foreach corner $corners {
  foreach {label key} {setup setup_worst hold hold_worst} {
    set figures {}
    foreach table [list $before $updated $after] { lappend figures [dict get $table ${key}_${corner}_ps] }
    lappend lines [format "  %-5s %-2s %8.1f %8.1f %8.1f" $label $corner {*}$figures]
  }
}
set handle [open $build/eco_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# An ECO that leaves markers, banned cells or a miss fails once its figures are written
set misses {}
if {$markers > 0} { lappend misses "$markers route markers" }
if {$banned_after > 0} { lappend misses "$banned_after banned cells" }
foreach corner $corners {
  foreach key {setup_worst hold_worst} {
    if {[dict get $after ${key}_${corner}_ps] < 0} { lappend misses "$key $corner [dict get $after ${key}_${corner}_ps] ps" }
  }
}
if {[llength $misses]} { error "eco $level: [join $misses {, }]" }
