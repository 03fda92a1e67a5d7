# Macro clock pins, off the clock before the tree is built and onto its leaves after

proc is_macro_to_hang {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [string match fake* [$master getName]]}]
}

# Returns {instance pin net} for each clock pin taken off
proc unhook_macro_clock_pins {} {
  sta::worst_slack_cmd max
  set taken {}
  foreach inst [[block] getInsts] {
    if {![is_macro_to_hang $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      if {![sta::is_clock [sta::db_to_sta_pin $iterm]]} continue
      lappend taken [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  foreach entry $taken {
    lassign $entry name pin net
    [[[block] findInst $name] findITerm $pin] disconnect
  }
  return $taken
}

proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# Nets of the tree below a net, with the count of inversions on the way: {net inverted}
proc tree_nets {root} {
  set found [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set parity [dict get $found $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![single_stage $inst]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        if {[dict exists $found $next]} continue
        set flip [string match -nocase *INV* [[$inst getMaster] getName]]
        dict set found $next [expr {$parity ^ $flip}]
        lappend queue $next
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro gets a buffer of its own beside the leaf buffers: its input is on the net that feeds the leaf
# buffer nearest to the macro's clock pins, and it drives all of them. Hung on a leaf net directly, the pins'
# 25 fF each slowed that leaf and left the macro some 70 ps behind the registers.
proc hang_macro_clock_pins {taken buffer} {
  set register_pins {}
  foreach pin [all_registers -clock_pins] { dict set register_pins [sta::sta_to_db_pin $pin] 1 }
  set leaves {}
  foreach root [lsort -unique [lmap entry $taken { lindex $entry 2 }]] {
    set net [[block] findNet $root]
    if {$net eq "NULL"} { error "clock net $root is gone after the tree" }
    dict for {candidate inverted} [tree_nets $net] {
      if {$inverted} continue
      set driver [driver_of $candidate]
      if {$driver eq "" || ![single_stage [$driver getInst]]} continue
      foreach iterm [$candidate getITerms] {
        if {[dict exists $register_pins $iterm]} {
          dict set leaves $root $candidate [centre $driver]
          break
        }
      }
    }
    if {![dict exists $leaves $root]} { error "clock net $root has no buffered leaf that clocks registers" }
  }

  # Pins by macro
  set groups {}
  foreach entry $taken {
    lassign $entry name pin root
    dict lappend groups [list $name $root] $pin
  }
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} { error "no cell $buffer" }
  set added {}
  dict for {key pins} $groups {
    lassign $key name root
    set inst [[block] findInst $name]
    set iterms [lmap pin $pins { $inst findITerm $pin }]
    lassign [centre [lindex $iterms 0]] x y
    set best ""
    set best_distance 0
    dict for {candidate place} [dict get $leaves $root] {
      lassign $place dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set leaf_buffer [[driver_of $best] getInst]
    set feed ""
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
    }
    set label [string map {. _ / _ \\ {} [ _ ] _} $name]
    set cell [odb::dbInst_create [block] $master clkmacro_${label}]
    set net [odb::dbNet_create [block] clkmacro_${label}_net]
    $net setSigType CLOCK
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $feed }
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $iterms { $iterm connect $net }
    # Beside the pins, a little into the core; detailed placement finds the site
    set box [$inst getBBox]
    set at_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $x - [to_dbu 2.0] : $x + [to_dbu 2.0]}]
    $cell setLocation $at_x $y
    $cell setPlacementStatus PLACED
    lappend added $cell
    puts "clock of $name ([join $pins {, }]) from [$feed getName] by [$cell getName], beside leaf [$best getName]"
  }
  global_connect
  return $added
}
