# Coupling repair after the kit update's ECO: the level's ECO database sized and buffered on the paths that
# fail the coupling bound (STEP repair), and its timing under the update's rules (STEP figures)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
# Repair steps in the layout tool's own terms: repair_price, trial_open, trial_close, coupling_setup_repair,
# coupling_hold_repair
source $::env(ECO_HOOK)
set step $::env(STEP)
set start_db $::env(ECO_IN)/final/$level.odb
set update $::env(KIT_UPDATE)
set bound_rules $::env(BOUND_RULES)
set net_list $::env(NET_LIST)
set copy $build/start.odb
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# Setup aim of the repair under the bound's model, in ps; the share of coupling in a net's capacitance from
# which its new route keeps double spacing; the moves of each round of repair. Threshold swaps come first,
# since they keep each cell's footprint and wires; new sizes next, and buffers, which route anew, last.
set coupling_setup_margin 10
array set coupling_spacing_share {kwle_engine 0.60 kwle_top 0.70}
set coupling_rounds {threshold {size buffer threshold} {size buffer threshold} {size buffer threshold}}
# A round stays if its routed result gains total negative slack and its worst slack loses at most the first
# figure or stays above the second, in ps. At the engine the worst paths are the ports', with the whole flat
# miss as their budget, which the top's repair shares; the floor keeps 5 ps inside the bound's worst target.
set coupling_worst_loss 10
set coupling_worst_floor -78
# The engine's repair prices speed higher than the default: the ECO spends area only on the listed paths, and
# at the default price the engine's repair stopped with most of them still failing. The top meets the
# bound's targets at the default, with fewer changes in its crowded spine.
array set coupling_area_per_period {kwle_engine 30 kwle_top {}}

# The top times the engines at SS with their view under the engine's model of the bound
if {$level eq "kwle_top"} {
  rename corner_libraries kit_corner_libraries
  proc corner_libraries {corner} {
    set files [kit_corner_libraries $corner]
    if {$corner eq "SS" && [info exists ::env(ENGINE_BOUND_LIB)]} { lset files end $::env(ENGINE_BOUND_LIB) }
    return $files
  }
}

# Net list: nets, and at the engine the pins on each side of its ports, with the flat slack of their worst path
proc read_net_list {} {
  global net_list
  set table [dict create net {} out {} in {}]
  foreach line [split [read_text $net_list] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    if {$kind ni {net out in} || [llength $line] < 3 || ![string is double -strict [lindex $line 2]]} {
      error "$net_list: unreadable line '$line'"
    }
    dict set table $kind [lindex $line 1] [lrange $line 2 end]
  }
  if {![dict size [dict get $table net]]} { error "$net_list: no net" }
  return $table
}

# Figures that a stage left, read back
proc read_figures_of {path} {
  set figures [dict create]
  foreach line [split [read_text $path] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
  }
  if {![dict exists $figures setup_worst_SS_ps]} { error "$path: no setup_worst_SS_ps" }
  return $figures
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Ports' budgets as the flat timing sees them: a port on a failing path gets the budget that leaves the level
# the slack of that path, where that is tighter than its own
proc port_context {table} {
  set period [get_property [get_clocks clk] period]
  set outside [at_mean_arrival clk]
  set count 0
  foreach {kind command} {out set_output_delay in set_input_delay} {
    dict for {name fields} [dict get $table $kind] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { error "net list: no pin $name" }
      set port [get_ports -quiet [get_full_name [get_nets -of_objects $pin]]]
      if {![llength $port]} { error "net list: $name is on no port" }
      set flat [lindex $fields 0]
      set own [get_property $port slack_max]
      if {![string is double -strict $own] || $own <= $flat} continue
      $command {*}$outside -max [expr {0.40 * $period + $own - $flat}] $port
      lappend ::tightened_ports [list $command $port]
      puts [format "port %-20s %s budget tightened by %.1f ps (flat %.1f, own %.1f)" [get_full_name $port] $kind \
        [expr {$own - $flat}] $flat $own]
      incr count
    }
  }
  return $count
}

# The ports' own budgets again, as the constraints give them
proc own_budgets {} {
  set period [get_property [get_clocks clk] period]
  set outside [at_mean_arrival clk]
  foreach entry $::tightened_ports {
    lassign $entry command port
    $command {*}$outside -max [expr {0.40 * $period}] $port
  }
  return [llength $::tightened_ports]
}
set tightened_ports {}

# A resized start cell stays where it stands: it must fit its row without touching a start cell
proc row_cells {} {
  global start_instances
  set rows [dict create]
  foreach inst [[block] getInsts] {
    if {![dict exists $start_instances [$inst getName]] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $rows
}

proc fits_in_place {inst rows} {
  set box [$inst getBBox]
  set core [[block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} { return 0 }
  if {![dict exists $rows [$box yMin]]} { return 1 }
  foreach cell [dict get $rows [$box yMin]] {
    lassign $cell left right name
    if {$name eq [$inst getName]} continue
    if {$left < [$box xMax] && $right > [$box xMin]} { return 0 }
  }
  return 1
}

# Same cell in the fastest allowed threshold flavour, so the same footprint
proc fastest_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} { return $master_name }
  set barred [barred_cells]
  foreach candidate [list ${base}_ASAP7_75t_SL ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L] {
    set allowed 1
    foreach pattern $barred { if {[string match $pattern $candidate]} { set allowed 0; break } }
    if {$allowed && [[ord::get_db] findMaster $candidate] ne "NULL"} { return $candidate }
  }
  return $master_name
}

# Start cells back where they stood: the repair shifts some to make room for larger sizes
proc restore_places {} {
  global start_cells
  set count 0
  dict for {name row} $start_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    lassign $row master location orient
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr count
  }
  return $count
}

# Resized start cells that do not fit where they stand go back to their own size, fastest flavour
proc keep_in_place {} {
  global start_cells
  set rows [row_cells]
  set kept {}
  dict for {name row} $start_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    set master [lindex $row 0]
    if {[[$inst getMaster] getName] eq $master || [fits_in_place $inst $rows]} continue
    replace_cell $name [fastest_twin $master]
    lappend kept $name
  }
  return $kept
}

# Master of every start cell, and the new cells, at a point of the repair
proc master_table {} {
  set table [dict create]
  foreach inst [[block] getInsts] {
    if {[is_cell $inst]} { dict set table [$inst getName] [[$inst getMaster] getName] }
  }
  return $table
}

# Changes between two master tables: resized and added cells
proc changes_between {before after} {
  set changes {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend changes [list added $name "" $master]
    } elseif {[dict get $before $name] ne $master} {
      lappend changes [list resized $name [dict get $before $name] $master]
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} { lappend changes [list removed $name $master ""] }
  }
  return $changes
}

# Net that a changed cell serves: the net it drives if listed, else the listed net upstream of its input
proc served_net {name listed} {
  set inst [[block] findInst $name]
  for {set hops 0} {$inst ne "NULL" && $hops < 20} {incr hops} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $listed [[$iterm getNet] getName]]} {
        return [[$iterm getNet] getName]
      }
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $listed [$net getName]]} { return [$net getName] }
      set next [driver_of $net]
      if {$next eq ""} { set next "NULL" }
      break
    }
    set inst $next
  }
  return ""
}

if {$step eq "figures"} {
  load_corners $build/final/$level.odb {SS TT FF}
  set start [clock seconds]
  update_layer_rc
  extract_for_timing $update/rcx_patterns.rules
  stage_figures coupling_final {SS TT FF} $start [list banned [llength [banned_instances]]]
  exit
}
if {$step ne "repair"} { error "STEP $step: expected repair or figures" }

# The ECO's database under the update's RC, every coupling counted twice

file mkdir $build
file copy -force $start_db $copy
load_corners $copy {SS FF}
set start [clock seconds]
set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
set_global_routing_layer_adjustment M2-$top_layer($level) $route_adjustment($level)
update_layer_rc
set start_cells [cell_table]
set start_instances [dict create]
foreach inst [[block] getInsts] { dict set start_instances [$inst getName] 1 }
set start_masters [master_table]
set table [read_net_list]
set listed [dict get $table net]
extract_for_timing $bound_rules
puts "bound's model, before: setup [format %.1f [lindex [corner_slack SS max] 0]] ps at SS"
set tightened [expr {$level eq "kwle_engine" ? [port_context $table] : 0}]
puts "ports with the flat budget: $tightened"

# Only the listed nets and their drivers may change

set free_nets {}
set free_cells {}
dict for {name fields} $listed {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { error "net list: no net $name in $start_db" }
  if {[$net getSigType] ne "SIGNAL"} continue
  lappend free_nets $name
  set driver [driver_of $net]
  if {$driver ne "" && [is_cell $driver]} { lappend free_cells [$driver getName] }
}
# The engine's cells on each side of a listed port: the output's driver, the input's first cell, their nets
foreach kind {out in} {
  dict for {name fields} [dict get $table $kind] {
    set iterm [[block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "net list: no pin $name in $start_db" }
    lappend free_cells [[$iterm getInst] getName]
    lappend free_nets [[$iterm getNet] getName]
  }
}
set free_cells [lsort -unique $free_cells]
set free_nets [lsort -unique $free_nets]
puts "listed: [dict size $listed] nets, [llength $free_nets] signal nets free, [llength $free_cells] drivers free"

remove_fillers
create_ndr -name coupling_space -spacing "M2:$top_layer($level) *2"
set rerouted_all {}
set spaced_all {}
set access_all {}

proc restrict {free_nets free_cells} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name $free_cells { unset_dont_touch [get_cells $name] }
  foreach name $free_nets { unset_dont_touch [get_nets $name] }
}
proc release {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

# New cells get legal places, start cells locked where they stand; the nets whose pins changed are routed
# again, those of the largest coupling share with double spacing. Each round's changes are routed before
# the next is timed: a changed net without its wires times far too fast.
proc legalize_and_route {nets_before label} {
  global start_cells listed coupling_spacing_share level build route_retries route_mend_markers
  foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Nets whose pins changed lose their wires; the incremental global route takes away those of the nets
  # that the repair touched too, and the detailed route wires every net left without
  set changed {}
  dict for {name pins} [route_table] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend changed $name }
  }
  set spaced {}
  foreach name $changed {
    if {![dict exists $listed $name] || [lindex [dict get $listed $name] 1] < $coupling_spacing_share($level)} continue
    assign_ndr -ndr coupling_space -net $name
    lappend spaced $name
  }
  set destroyed [destroy_wires $changed]
  global_route -end_incremental -congestion_report_file $build/coupling_congestion_$label.rpt
  set rerouted {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend rerouted [$net getName]
  }
  puts "$label: [llength $changed] nets with changed pins, $destroyed of them with wires removed,\
    [llength $spaced] with double spacing; [llength $rerouted] nets to wire"
  if {![llength $rerouted]} { return [list {} {} {}] }

  set report $build/coupling_drc.rpt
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

  # Nets at markers left lose their wires and their double spacing, and are routed again
  for {set retry 1} {$retry <= $route_retries && $markers > 0 && $markers <= $route_mend_markers} {incr retry} {
    set nets [marker_nets $report]
    puts "detailed route: $markers markers on [llength $nets] nets, retry $retry"
    foreach name $nets {
      set net [[block] findNet $name]
      if {$net ne "NULL" && $name in $spaced} { $net setNonDefaultRule NULL }
    }
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    detailed_route_once $report $retry
    set markers [drc_markers $report]
  }
  puts "$label: detailed route leaves $markers markers"
  if {$markers > 0} { error "coupling repair $level, $label: $markers route markers" }
  return [list $rerouted $spaced $access_nets]
}

# Each net's pins as net_table gives them, with masters named without their threshold flavour: the kit's
# flavours of a cell differ only in their implant layers, so a threshold swap leaves every wire as it is
proc route_table {} {
  set table [dict create]
  dict for {name pins} [net_table] {
    dict set table $name [regsub -all {_ASAP7_75t_(L|R|SL)\M} $pins {}]
  }
  return $table
}

proc note_route {result} {
  lassign $result rerouted spaced access
  lappend ::rerouted_all {*}$rerouted
  lappend ::spaced_all {*}$spaced
  lappend ::access_all {*}$access
}

# Coupling repair: sizes and buffers on the listed nets, the sizes kept to what fits in place

if {$coupling_area_per_period($level) ne ""} { repair_price $coupling_area_per_period($level) }
set kept_all {}
set round 0
lassign [corner_slack SS max] worst total
foreach moves $coupling_rounds {
  incr round
  trial_open
  set nets_before [route_table]
  global_route -start_incremental
  restrict $free_nets $free_cells
  foreach name $kept_all { set_dont_touch [get_cells $name] }
  coupling_setup_repair $moves $coupling_setup_margin
  release
  set restored [restore_places]
  set kept [keep_in_place]
  set routed [legalize_and_route $nets_before round$round]
  extract_for_timing $bound_rules
  lassign [corner_slack SS max] round_worst round_total
  # A round stays only if the routed result gains: the repair times its new nets before they have wires
  set gains [expr {$round_total > $total && ($round_worst >= $worst - $coupling_worst_loss \
    || $round_worst >= $coupling_worst_floor)}]
  puts [format "bound's model, round %d (%s): setup %.1f ps, TNS %.1f ps at SS (before %.1f, %.1f), %s;\
    %d start cells put back, %d sizes that did not fit taken back" $round $moves $round_worst $round_total $worst \
    $total [expr {$gains ? "kept" : "taken back"}] $restored [llength $kept]]
  # A round taken back would be drawn again the same way, so the repair ends there
  if {!$gains} {
    trial_close 0
    break
  }
  trial_close 1
  set worst $round_worst
  set total $round_total
  lappend kept_all {*}$kept
  note_route $routed
  # New buffers join the free cells and nets of the next round
  dict for {name master} [master_table] {
    if {![dict exists $start_masters $name]} {
      lappend free_cells $name
      foreach iterm [[[block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend free_nets [[$iterm getNet] getName] }
      }
    }
  }
  set free_cells [lsort -unique $free_cells]
  set free_nets [lsort -unique $free_nets]
}
set coupling_masters [master_table]

# A release's own repair after the rounds, where its settings define coupling_release_step (none before release
# 1.2); its changes count with those of the limits and hold
if {[info commands coupling_release_step] ne ""} { note_route [coupling_release_step] }

# Sign-off's limits, hold, and setup no worse than after the kit update's ECO, under the update's rules with
# coupling once: any cell may change

own_budgets
extract_for_timing $update/rcx_patterns.rules
set start_figures $::env(ECO_IN)/eco_final_timing.txt
if {[info exists ::env(START_FIGURES)]} { set start_figures $::env(START_FIGURES) }
set eco_setup [dict get [read_figures_of $start_figures] setup_worst_SS_ps]
set nets_before [route_table]
global_route -start_incremental
repair_design
coupling_hold_repair $hold_margin
coupling_setup_repair {size buffer threshold} [expr {max($eco_setup, 0.0)}]
set restored [restore_places]
set kept [keep_in_place]
puts "limits and hold: $restored start cells put back, [llength $kept] sizes that did not fit taken back"
set limit_masters [master_table]
note_route [legalize_and_route $nets_before limits]
extract_for_timing $update/rcx_patterns.rules
puts "update's rules: setup [format %.1f [lindex [corner_slack SS max] 0]] ps at SS, after the kit update's ECO $eco_setup ps"
set rerouted [lsort -unique $rerouted_all]
set spaced [lsort -unique $spaced_all]
set access_nets [lsort -unique $access_all]
set markers 0
set antennas [check_antennas -report_file $build/coupling_antenna.rpt]
puts "detailed route: $markers markers, $antennas antenna violations"

filler_placement $fillers
global_connect
check_placement -verbose
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $fillers $final/$level.v

# Changes by class: the coupling repair's, each with the listed net and worst path it serves, and those
# that keep sign-off's limits and hold after it

set moved 0
set removed 0
dict for {name row} $start_cells {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[$inst getLocation] ne [lindex $row 1] || [$inst getOrient] ne [lindex $row 2]} { incr moved }
}
set coupling [changes_between $start_masters $coupling_masters]
set limits [changes_between $coupling_masters $limit_masters]
set handle [open $build/coupling_changes.txt w]
puts $handle "# class kind instance from to net slack endpoint"
set served_paths {}
foreach change $coupling {
  lassign $change kind name from to
  set net [served_net $name $listed]
  set worst [expr {$net eq "" ? {- -} : [list [lindex [dict get $listed $net] 0] [lindex [dict get $listed $net] 3]]}]
  if {$net ne ""} { lappend served_paths [lindex $worst 1] }
  puts $handle [join [list coupling $kind $name [expr {$from eq "" ? "-" : $from}] $to \
    [expr {$net eq "" ? "-" : $net}] {*}$worst] " "]
}
foreach change $limits {
  lassign $change kind name from to
  puts $handle [join [list limits $kind $name [expr {$from eq "" ? "-" : $from}] [expr {$to eq "" ? "-" : $to}] - - -] " "]
}
close $handle
set unserved [llength [lsearch -all -exact [lmap change $coupling { served_net [lindex $change 1] $listed }] ""]]

set count [dict size $start_cells]
set lines [list "coupling repair $level: against $start_db, $count cells (fill, taps and blocks aside)"]
foreach {label changes} [list "coupling repair" $coupling "limits and hold" $limits] {
  set added [llength [lsearch -all -index 0 $changes added]]
  set resized [llength [lsearch -all -index 0 $changes resized]]
  lappend lines [format "  %-16s %5d added, %5d resized" $label $added $resized]
}
lappend lines "  coupling repair serves [llength [lsort -unique $served_paths]] listed endpoints; $unserved changes without a listed net"
lappend lines "  start cells     $moved moved, $removed removed"
lappend lines "  ports           $tightened with the flat budget"
lappend lines "  nets rerouted   [llength $rerouted] changed, [llength $spaced] with double spacing, [llength $access_nets] more for pin access"
lappend lines "  route           $markers markers, $antennas antenna violations"
set handle [open $build/coupling_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
file delete $copy

set misses {}
if {$markers > 0} { lappend misses "$markers route markers" }
if {$moved > 0 || $removed > 0} { lappend misses "$moved start cells moved, $removed removed" }
if {$unserved > 0} { lappend misses "$unserved coupling changes serve no listed net" }
if {[llength [banned_instances]]} { lappend misses "[llength [banned_instances]] banned cells" }
if {[llength $misses]} { error "coupling repair $level: [join $misses {, }]" }
