# Logic change on a copy of a signed-off top: the edits that scripts/logic_eco.py wrote from the netlist of the
# patched RTL (new cells and nets, connections, cells taken out), the new cells placed beside what they
# connect, their nets routed, and repair of the limits, setup and hold with the start cells where they stand
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
# Repairs in the layout tool's own terms: eco_setup_repair, eco_hold_repair
source $::env(ECO_HOOK)
set start_db $::env(START_DB)
set patch $::env(PATCH)
set start_chains $::env(START_CHAINS)
set update $::env(KIT_UPDATE)
set copy $build/start.odb
set corners {SS TT FF}
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# A new cell's place: the mean of the placed cells and ports on its nets, nets of many pins (clock leaves,
# the shift enable) aside
set place_net_pins 24
set place_rounds 20
# New cells keep a site free on each side when legalized, for their wires in the crowded spine; the
# route's markers are mended, nets ripped up and routed again, up to this many of them
set new_cell_padding 1
set mends_mend_markers 1000

proc pin_of {inst_name pin} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} { error "patch: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: $inst_name has no pin $pin" }
  return $iterm
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { error "patch: no net $name" }
  return $net
}

# The patch's edits in their order; returns the new instances and the chains that gain a register
proc apply_patch {path} {
  set added {}
  set chains {}
  set emptied {}
  set count 0
  foreach line [split [read_text $path] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    incr count
    switch -- [lindex $words 0] {
      net {
        if {[[block] findNet [lindex $words 1]] ne "NULL"} { error "patch: net [lindex $words 1] exists" }
        odb::dbNet_create [block] [lindex $words 1]
      }
      cell {
        set master [[ord::get_db] findMaster [lindex $words 2]]
        if {$master eq "NULL"} { error "patch: no master [lindex $words 2]" }
        if {[[block] findInst [lindex $words 1]] ne "NULL"} { error "patch: instance [lindex $words 1] exists" }
        odb::dbInst_create [block] $master [lindex $words 1]
        lappend added [lindex $words 1]
      }
      connect {
        set iterm [pin_of [lindex $words 1] [lindex $words 2]]
        if {[$iterm getNet] ne "NULL"} { error "patch: [lindex $words 1]/[lindex $words 2] is connected" }
        $iterm connect [find_net [lindex $words 3]]
      }
      disconnect {
        set iterm [pin_of [lindex $words 1] [lindex $words 2]]
        if {[$iterm getNet] eq "NULL"} { error "patch: [lindex $words 1]/[lindex $words 2] is open" }
        lappend emptied [[$iterm getNet] getName]
        $iterm disconnect
      }
      remove {
        set inst [[block] findInst [lindex $words 1]]
        if {$inst eq "NULL"} { error "patch: no instance [lindex $words 1]" }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend emptied [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $inst
      }
      chain { lappend chains [lindex $words 1] }
      default { error "patch: unreadable line '$line'" }
    }
  }
  if {!$count} { error "patch $path holds no edit" }

  # Nets that the edits left with no pin go, wires and all
  set gone 0
  foreach name [lsort -unique $emptied] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      odb::dbNet_destroy $net
      incr gone
    }
  }
  puts "patch: $count edits, [llength $added] new instances, $gone nets left without pins removed"
  return [list $added $chains]
}

proc place_new {names} {
  global place_net_pins place_rounds
  foreach name $names {
    set inst [[block] findInst $name]
    lassign [neighbour_points $inst $place_net_pins] xs ys
    if {![llength $xs]} { lassign [neighbour_points $inst 1000000] xs ys }
    if {![llength $xs]} { error "place: $name has no placed neighbour" }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Each new cell again to the mean of its neighbours, new ones included, round after round: a chain of new
  # cells then lies along the line between the cells it joins
  for {set round 0} {$round < $place_rounds} {incr round} {
    foreach name $names {
      set inst [[block] findInst $name]
      lassign [neighbour_points $inst $place_net_pins] xs ys
      if {![llength $xs]} continue
      $inst setLocation [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
        [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    }
  }
}

proc neighbour_points {inst most_pins} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $most_pins} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    return [list $xs $ys]
}

# Repairs change only the new cells and the nets they drive or read, clock nets aside: every other start
# cell and net is held
proc restrict_to_new {names} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  set free {}
  foreach name $names {
    unset_dont_touch [get_cells $name]
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      dict set free [$net getName] 1
    }
  }
  foreach name [dict keys $free] { unset_dont_touch [get_nets $name] }
}
proc release_all {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

# New cells get legal places with every start cell locked, those whose threshold flavour changed among them
# (the flavours share each footprint); the nets whose pins changed are
# routed again, and every net left without wires
proc legalize_and_route {nets_before label} {
  global start_cells build route_retries mends_mend_markers new_cell_padding
  set new_cells {}
  foreach inst [[block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [is_cell $inst]} { lappend new_cells $inst }
  }
  set_placement_padding -instances $new_cells -left $new_cell_padding -right $new_cell_padding
  foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set_placement_padding -instances $new_cells -left 0 -right 0
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set changed {}
  dict for {name pins} [net_table] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend changed $name }
  }
  set destroyed [destroy_wires $changed]
  global_route -end_incremental -congestion_report_file $build/mends_congestion_$label.rpt
  set rerouted {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend rerouted [$net getName]
  }
  puts "$label: [llength $changed] nets with changed pins, $destroyed of them with wires removed;\
    [llength $rerouted] nets to wire"

  set report $build/mends_drc.rpt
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
  for {set retry 1} {$retry <= $route_retries && $markers > 0 && $markers <= $mends_mend_markers} {incr retry} {
    set nets [marker_nets $report]
    puts "detailed route: $markers markers on [llength $nets] nets, retry $retry"
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    detailed_route_once $report $retry
    set markers [drc_markers $report]
  }
  puts "$label: detailed route leaves $markers markers"
  if {$markers > 0} { error "mends, $label: $markers route markers" }
  return [list [llength $changed] [llength $access_nets]]
}

# The start's timing under the update's rules

file mkdir $build
file copy -force $start_db $copy
load_corners $copy $corners
set start [clock seconds]
set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
set_global_routing_layer_adjustment M2-$top_layer($level) $route_adjustment($level)
update_layer_rc
set start_cells [cell_table]
extract_for_timing $update/rcx_patterns.rules
stage_figures mends_start $corners $start

# Edits, the new cells placed, and a first repair of the new logic on placement estimates; then the
# changed nets are routed

remove_fillers
set nets_before [net_table]
global_route -start_incremental
lassign [apply_patch $patch] added chains
place_new $added
global_connect
estimate_parasitics -placement
restrict_to_new $added
repair_design
eco_setup_repair $route_setup_margin
eco_hold_repair $hold_margin
release_all
global_connect
lassign [legalize_and_route $nets_before patch] patch_nets patch_access
extract_for_timing $update/rcx_patterns.rules
stage_figures mends_patch $corners $start [list cells_added [llength $added]]

# Repair again on the extracted wires, still only of the new logic and the nets it reads or drives: limits
# on the routed wires, then setup and hold

set repair_nets 0
set repair_access 0
set nets_before [net_table]
global_route -start_incremental
set new_cells {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [is_cell $inst]} { lappend new_cells [$inst getName] }
}
restrict_to_new $new_cells
repair_design
eco_setup_repair $route_setup_margin
eco_hold_repair $hold_margin
release_all

# Paths that the new cells alone cannot mend, the old adder of the writer's part count ahead of its new
# select among them, take faster threshold flavours of any cell on them, which keep each footprint and wire
coupling_setup_repair {threshold} $route_setup_margin
global_connect
lassign [legalize_and_route $nets_before repair] repair_nets repair_access
set antennas [check_antennas -report_file $build/mends_antenna.rpt]

# Fill and the final views

filler_placement $fillers
global_connect
check_placement -verbose
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $fillers $final/$level.v

# Chains: the start's, each one longer by the registers that the patch put on it
set lengths {}
foreach line [split [read_text $start_chains] \n] {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+)$} $line -> index clock flops]} {
    dict set lengths $index [list $clock $flops]
  } elseif {[string trim $line] ne ""} {
    error "$start_chains: unreadable line '$line'"
  }
}
foreach index $chains {
  if {![dict exists $lengths $index]} { error "patch: no chain $index in $start_chains" }
  lassign [dict get $lengths $index] clock flops
  dict set lengths $index [list $clock [expr {$flops + 1}]]
}
set handle [open $build/chains.txt w]
dict for {index row} $lengths { puts $handle "chain $index clock [lindex $row 0] flops [lindex $row 1]" }
close $handle

# Changes against the start
set added_count 0
set removed 0
set resized 0
set moved 0
set final_cells [cell_table]
dict for {name row} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added_count
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[lindex $row 0] ne $master} { incr resized }
  if {[lindex $row 1] ne $location || [lindex $row 2] ne $orient} {
    incr moved
    puts "moved: $name $master $location $orient -> [lrange $row 0 2]"
  }
}
set handle [open $build/removed.txt w]
dict for {name row} $start_cells {
  if {![dict exists $final_cells $name]} {
    incr removed
    puts $handle $name
  }
}
close $handle

extract_for_timing $update/rcx_patterns.rules
stage_figures mends_final $corners $start [list drc_markers 0 antenna_violations $antennas]
file delete $copy

set count [dict size $start_cells]
set changed [expr {$added_count + $removed + $resized + $moved}]
set lines [list "mends $level: against $start_db, $count cells (fill, taps and blocks aside)"]
foreach {label figure} [list "patch cells" [llength $added] added $added_count removed $removed resized $resized \
    moved $moved "changes in all" $changed] {
  lappend lines [format "  %-15s %6d  %5.2f%%" $label $figure [expr {100.0 * $figure / $count}]]
}
lappend lines "  nets rerouted   $patch_nets by the patch, $repair_nets by the repair, [expr {$patch_access + $repair_access}] more for pin access"
lappend lines "  route           0 markers, $antennas antenna violations"
lappend lines "  chains          [llength $chains] registers added to chains [lsort -unique $chains]"
set before [read_figures mends_start]
set patched [read_figures mends_patch]
set after [read_figures mends_final]
lappend lines "  slack in ps, both modes: start / patched / after repair (update's rules)"
foreach corner $corners {
  foreach {label key} {setup setup_worst hold hold_worst} {
    set figures {}
    foreach table [list $before $patched $after] { lappend figures [dict get $table ${key}_${corner}_ps] }
    lappend lines [format "  %-5s %-2s %8.1f %8.1f %8.1f" $label $corner {*}$figures]
  }
}
set handle [open $build/mends_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set misses {}
if {$antennas > 0} { lappend misses "$antennas antenna violations" }
if {$moved > 0} { lappend misses "$moved start cells moved" }
if {[llength [banned_instances]]} { lappend misses "[llength [banned_instances]] banned cells" }
foreach corner $corners {
  foreach key {setup_worst hold_worst} {
    if {[dict get $after ${key}_${corner}_ps] < 0} { lappend misses "$key $corner [dict get $after ${key}_${corner}_ps] ps" }
  }
}
if {[llength $misses]} { error "mends $level: [join $misses {, }]" }
