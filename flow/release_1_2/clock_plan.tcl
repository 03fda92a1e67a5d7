# Release 1.2: clock plan of the top, around the build of the tree
#
# Insertion delay of each group at FF in release 1.0.2 (run s14, after its ECO), from the clock port:
#   engines' clock pins          109 to 116 ps early, 126 to 134 ps late (the earliest sinks of the tree)
#   engines' registers           214 to 221 ps early mean, 249 to 257 ps late mean (each engine adds 105 ps)
#   spine registers              257 to 315 ps
#   writer's queues              with the spine registers, 3,072 flops, 29% of the top's clk flops
#   common path, slice to engine about 21 ps of credit
# The engines' words into the queues therefore launched up to 60 ps before their capture, and the top held them
# with 1,119 hold buffers. The engines' pins stay where the tree puts them; the queues get a branch of their
# own, hung from the tree net whose arrival lets them clock with the engines' registers.
#
# The same groups in release 1.1's tree, as this plan measures them at the clock-tree stage (midway between
# early and late, wires estimated):
#   engines' clock pins          150 ps mean
#   engines' registers           263 ps (pins + 113)
#   writer's queues              289 ps on the tree's leaves, 257 ps on their own branch
#   u_ingress.skid_valid         290 ps, its capture flops 288 ps (no move needed)
# and routed, in flat timing (run s16): engines' pins 116 to 130 ps early, 132 to 149 ps late, and 8 to 15 ps
# of common-path credit on the slices' paths into the engines.
#
# Release 1.2 takes the queues off the clock before the build. At the clock-tree stage of run tc6 the tree has 614
# buffers against 1.1's 687, the engines' pins arrive at 151 ps and the queues at 263 ps on their branch.

# Mean arrival at FF of the engine's registers behind its clock pin, midway between early and late (release 1.0.2: 114 ps)
set engine_register_latency 113.0
set queue_pattern {u_writer.queue_data*}
set queue_leaf_fanout 32
set queue_branch_fanout 12
set queue_leaf_buffer BUFx8_ASAP7_75t_L
set queue_branch_buffer BUFx12_ASAP7_75t_L
# Tree nets whose driver lies this far from the queues' centre may feed the branch, in um
set queue_reach 100.0

# The launch flop of the spine's pixel enable tree, whose leaf clocked 65 ps behind its capture leaf in 1.0.2
set early_launch_flops {u_ingress.skid_valid*}
set early_launch_capture {pix_data_q*}
set early_launch_reach 100.0

# Rise arrival at a pin in the FF corner, midway between early and late, in ps
proc plan_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text [list report_arrival -scene FF -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock plan: no clk arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc plan_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} { return $iterm }
  }
  return ""
}

proc plan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc plan_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc plan_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock plan: no cell $master_name" }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc plan_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc plan_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set box [[$item getInst] getBBox]
    set x [expr {$x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Pins in groups of at most size, by columns of x and then y
proc plan_groups {iterms size} {
  set count [llength $iterms]
  set groups [expr {($count + $size - 1) / $size}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set by_x [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [plan_centre [list $iterm]] 0] }]]
  set result {}
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lrange $by_x $start [expr {$start + $per_column - 1}]]
    set by_y [lsort -real -index 1 [lmap entry $column { list [lindex $entry 0] [lindex [plan_centre [list [lindex $entry 0]]] 1] }]]
    for {set first 0} {$first < [llength $by_y]} {incr first $size} {
      lappend result [lmap entry [lrange $by_y $first [expr {$first + $size - 1}]] { lindex $entry 0 }]
    }
  }
  return $result
}

# Buffers of the tree and the net each drives
proc plan_tree_drivers {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_*_clk [$inst getName]]} continue
    set output [plan_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lappend found $inst
  }
  return $found
}

proc plan_mean_arrival {iterms} {
  estimate_parasitics -placement
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [plan_arrival $iterm]}] }
  return [expr {$sum / [llength $iterms]}]
}

proc plan_engine_pins {} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_engine_* [$inst getName]]} continue
    dict set arrivals [$inst getName] [plan_arrival [$inst findITerm clk]]
  }
  return $arrivals
}

# Tree net for an input: the one, within reach of the sinks' centre, whose arrival brings the sinks' mean
# arrival nearest the target, guessed from a first delay and measured again on each trial
proc plan_hang {input sinks target reach delay} {
  lassign [plan_centre $sinks] centre_x centre_y
  set candidates {}
  foreach inst [plan_tree_drivers] {
    lassign [plan_centre [list [plan_output $inst]]] x y
    if {hypot($x - $centre_x, $y - $centre_y) > $reach} continue
    lappend candidates [list [[plan_output $inst] getNet] [plan_arrival [plan_output $inst]]]
  }
  if {![llength $candidates]} { error "clock plan: no tree net within $reach um of ([format %.1f $centre_x], [format %.1f $centre_y])" }
  set best_net [$input getNet]
  set best_mean 1e9
  if {$best_net ne "NULL"} { set best_mean [plan_mean_arrival $sinks] }
  set chosen ""
  for {set trial 1} {$trial <= 3} {incr trial} {
    set best ""
    set best_gap 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival
      set gap [expr {abs($arrival + $delay - $target)}]
      if {$gap < $best_gap} {
        set best $candidate
        set best_gap $gap
      }
    }
    lassign $best net arrival
    if {$chosen ne "" && $net eq $chosen} break
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set chosen $net
    set after [plan_mean_arrival $sinks]
    set delay [expr {$after - $arrival}]
    puts [format "clock plan: trial %d on %s (%.1f ps): %.1f ps, target %.1f ps" $trial [$net getName] $arrival $after $target]
    if {abs($after - $target) < abs($best_mean - $target)} {
      set best_mean $after
      set best_net $net
    }
  }
  # The best trial stays, or the net the tree gave where no trial came nearer the target
  if {[$input getNet] ne $best_net} {
    $input disconnect
    $input connect $best_net
    plan_mean_arrival $sinks
  }
  return [$best_net getName]
}

# Leaves of the tree left without a load go, with their buffers
proc plan_drop_empty {names} {
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        [plan_input $inst] disconnect
        [plan_output $inst] disconnect
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Queues' clock pins come off the clock before the tree is built, so that the tree clusters and buffers the
# other sinks alone. Taken off after the build, as in release 1.1, they left part-empty leaves and upper
# branches that served them.
proc plan_take_queues {} {
  global queue_pattern
  set sinks {}
  foreach inst [[block] getInsts] {
    if {![string match $queue_pattern [$inst getName]]} continue
    set clock [plan_clock_pin $inst]
    if {$clock ne ""} { lappend sinks $clock }
  }
  if {![llength $sinks]} { error "clock plan: no flop matches $queue_pattern" }
  foreach sink $sinks { $sink disconnect }
  puts "clock plan: queues' [llength $sinks] clock pins off the clock for the build"
  return $sinks
}

# Queues' branch: leaves of at most queue_leaf_fanout flops, branch buffers over them, hung from one tree net
proc plan_queue_branch {sinks} {
  global queue_leaf_fanout queue_branch_fanout queue_leaf_buffer queue_branch_buffer queue_reach
  global engine_register_latency
  estimate_parasitics -placement
  set pins [plan_engine_pins]
  set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set target [expr {$pin_mean + $engine_register_latency}]
  puts [format "clock plan: queues' %d flops; engines' pins %.1f ps, their registers about %.1f ps" \
    [llength $sinks] $pin_mean $target]

  set leaves {}
  set index 0
  foreach group [plan_groups $sinks $queue_leaf_fanout] {
    lassign [plan_centre $group] x y
    set buffer [plan_buffer clkplan_queue_leaf_$index $queue_leaf_buffer $x $y]
    set net [plan_net clkplan_queue_leaf_net_$index]
    [plan_output $buffer] connect $net
    foreach sink $group { $sink connect $net }
    lappend leaves [plan_input $buffer]
    incr index
  }
  set branches {}
  set index 0
  foreach group [plan_groups $leaves $queue_branch_fanout] {
    lassign [plan_centre $group] x y
    set buffer [plan_buffer clkplan_queue_branch_$index $queue_branch_buffer $x $y]
    set net [plan_net clkplan_queue_branch_net_$index]
    [plan_output $buffer] connect $net
    foreach leaf $group { $leaf connect $net }
    lappend branches [plan_input $buffer]
    incr index
  }
  lassign [plan_centre $sinks] centre_x centre_y
  set trunk [plan_buffer clkplan_queue_trunk $queue_branch_buffer $centre_x $centre_y]
  set trunk_net [plan_net clkplan_queue_trunk_net]
  [plan_output $trunk] connect $trunk_net
  foreach branch $branches { $branch connect $trunk_net }

  set chosen [plan_hang [plan_input $trunk] $sinks $target $queue_reach 60.0]
  set after [plan_mean_arrival $sinks]
  puts [format "clock plan: queues' branch on %s, %d leaves, %d branch buffers: %.1f ps, target %.1f ps" \
    $chosen [llength $leaves] [llength $branches] $after $target]
  set ::clock_plan_figures [list queue_flops [llength $sinks] queue_after_ps [format %.1f $after] \
    queue_target_ps [format %.1f $target] engine_pins_ps [format %.1f $pin_mean]]
}

# The launch flop of the enable tree hangs where it clocks with the flops it enables
proc plan_early_launch {} {
  global early_launch_flops early_launch_capture early_launch_reach
  set captures {}
  foreach inst [[block] getInsts] {
    if {![string match $early_launch_capture [$inst getName]]} continue
    set clock [plan_clock_pin $inst]
    if {$clock ne ""} { lappend captures $clock }
  }
  if {![llength $captures]} { error "clock plan: no flop matches $early_launch_capture" }
  set target [plan_mean_arrival $captures]
  foreach inst [[block] getInsts] {
    if {![string match $early_launch_flops [$inst getName]]} continue
    set clock [plan_clock_pin $inst]
    if {$clock eq ""} continue
    set before [plan_arrival $clock]
    set old [[$clock getNet] getName]
    set net [plan_hang $clock [list $clock] $target $early_launch_reach 10.0]
    plan_drop_empty [list $old]
    puts [format "clock plan: %s from %.1f ps on %s to %.1f ps on %s, its capture flops at %.1f ps" [$inst getName] \
      $before $old [plan_arrival $clock] $net $target]
    lappend ::clock_plan_figures launch_before_ps [format %.1f $before] launch_after_ps [format %.1f [plan_arrival $clock]] \
      capture_ps [format %.1f $target]
  }
}

proc clock_plan_before {} {
  global level queue_sinks
  set queue_sinks {}
  if {$level ne "kwle_top"} return
  set queue_sinks [plan_take_queues]
}

proc clock_plan_after {} {
  global level queue_sinks
  if {$level ne "kwle_top"} return
  set_propagated_clock [all_clocks]
  plan_queue_branch $queue_sinks
  plan_early_launch
}
