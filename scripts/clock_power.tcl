# Clock network power of a level's database at TT, by group of the tree: each clock buffer's internal and
# leakage power, and the switching power of the net it drives, split between the pins it drives and the wire.
# A database before routing is timed on wires estimated as the clock-tree stage estimates them.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow corners.tcl]
set database $::env(DATABASE)
set report $::env(REPORT)
if {![file isfile $database]} { error "clock power: no database $database" }
set clock_wire_layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5"}]
set queue_pattern {u_writer.queue_data*}
set routed [expr {[info exists ::env(EXTRACT)] && $::env(EXTRACT)}]
# Sign-off's clock power over this script's figure, the mean over release 1.0.2's top (6.63 mW) and release
# 1.1's (7.40 mW): 6.655 and 7.458 mW estimated on their clock-tree stage's databases, 6.873 and 7.640 mW
# extracted on their signed-off layouts
set signoff_ratio [expr {$routed ? 0.967 : 0.994}]
if {[info exists ::env(SIGNOFF_RATIO)]} { set signoff_ratio $::env(SIGNOFF_RATIO) }

load_corners $database {TT}
if {$routed} {
  extract_for_timing $extraction_rules
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Sinks and buffers of the clock tree

proc stage_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc sink_kind {iterm} {
  global queue_pattern
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match kwle_engine* [$master getName]]} { return engine }
    return macro
  }
  if {[string match $queue_pattern [$inst getName]]} { return queue }
  return register
}

# Buffers below each clock port, with their parent and the kinds of sink on their own net
set buffers [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set queue [list [list [$port getNet] "" [get_name $clock]]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net parent domain
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[stage_cell $inst]} {
          set name [$inst getName]
          if {[dict exists $buffers $name]} continue
          dict set buffers $name [dict create parent $parent domain $domain kinds {} below {}]
          set next [output_net $inst]
          if {$next ne "NULL"} { lappend queue [list $next $name $domain] }
        } elseif {$parent ne ""} {
          dict update buffers $parent entry { dict lappend entry kinds [sink_kind $iterm] }
        }
      }
    }
  }
}
if {![dict size $buffers]} { error "clock power: no clock buffer in $database" }

# Sink kinds of each buffer's whole subtree, leaves upward
dict for {name entry} $buffers {
  set kinds [lsort -unique [dict get $entry kinds]]
  set parent [dict get $entry parent]
  while {$parent ne ""} {
    dict update buffers $parent up { dict set up below [lsort -unique [concat [dict get $up below] $kinds]] }
    set parent [dict get $buffers $parent parent]
  }
  dict set buffers $name below [lsort -unique [concat [dict get $buffers $name below] $kinds]]
}

# Group of a buffer: leaves by the sinks they drive, branches by what lies below them
proc group_of {entry} {
  set own [lsort -unique [dict get $entry kinds]]
  set below [dict get $entry below]
  if {[dict get $entry domain] ne "clk"} { return "[dict get $entry domain] tree" }
  if {[llength $own]} {
    if {"engine" in $own} { return "engines' pins" }
    if {"macro" in $own && [llength $own] == 1} { return "macro pins" }
    if {$own eq "queue"} { return "queues' leaves" }
    return "spine's leaves"
  }
  if {$below eq "queue"} { return "queues' branch" }
  if {$below eq "engine"} { return "engines' branch" }
  return "upper tree"
}

# Capacitance on a net, pins and wire; the timer gives a range over the edges where they differ, whose middle
# is taken
proc capacitance_in {text label} {
  if {![regexp "$label capacitance:\\s*(\[0-9.eE+\]+)(?:-(\[0-9.eE+\]+))?" $text -> low high]} {
    error "clock power: no $label capacitance in: $text"
  }
  if {$high eq ""} { set high $low }
  return [expr {($low + $high) / 2.0}]
}

proc net_capacitance {net} {
  with_output_to_variable text { report_net -digits 6 [$net getName] }
  return [list [capacitance_in $text Pin] [capacitance_in $text Wire]]
}

# Power of each buffer, from the timer's table: internal, switching, leakage and total in watts, then the name
set names [dict keys $buffers]
with_output_to_variable text { report_power -instances [get_cells $names] -scene TT -digits 6 }
set power [dict create]
foreach line [split $text \n] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} continue
  lassign $line internal switching leakage sum name
  dict set power [string map {\\ {}} $name] [list $internal $switching $leakage]
}
if {[dict size $power] != [llength $names]} {
  error "clock power: the power table has [dict size $power] of [llength $names] buffers"
}

set groups [dict create]
set total [dict create count 0 internal 0.0 pins 0.0 wire 0.0 leakage 0.0]
dict for {name entry} $buffers {
  if {![dict exists $power $name]} { error "clock power: no power for $name" }
  lassign [dict get $power $name] internal switching leakage
  set net [output_net [[block] findInst $name]]
  lassign [net_capacitance $net] pin_cap wire_cap
  set share [expr {$pin_cap + $wire_cap > 0 ? $pin_cap / ($pin_cap + $wire_cap) : 0.0}]
  set group [group_of $entry]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 internal 0.0 pins 0.0 wire 0.0 leakage 0.0 cells {}]
  }
  foreach target {groups total} {
    set figures [expr {$target eq "groups" ? [dict get $groups $group] : $total}]
    dict incr figures count
    dict set figures internal [expr {[dict get $figures internal] + $internal}]
    dict set figures pins [expr {[dict get $figures pins] + $switching * $share}]
    dict set figures wire [expr {[dict get $figures wire] + $switching * (1 - $share)}]
    dict set figures leakage [expr {[dict get $figures leakage] + $leakage}]
    if {$target eq "groups"} {
      dict lappend figures cells [[[[block] findInst $name] getMaster] getName]
      dict set groups $group $figures
    } else {
      set total $figures
    }
  }
}

# Table in mW

proc milliwatts {value} { return [format %.3f [expr {$value * 1000.0}]] }
set handle [open $report w]
puts $handle "# clock network power at TT of $database"
puts $handle "# wires: [expr {$routed ? "extracted" : "estimated, clock on $clock_wire_layer"}]; sign-off ratio $signoff_ratio"
puts $handle [format "%-16s %7s %9s %9s %9s %9s %9s  %s" group buffers internal pins wire leakage total cells]
foreach group [lsort [dict keys $groups]] {
  set figures [dict get $groups $group]
  set sum [expr {[dict get $figures internal] + [dict get $figures pins] + [dict get $figures wire] + [dict get $figures leakage]}]
  set cells {}
  foreach cell [lsort -unique [dict get $figures cells]] {
    lappend cells "[regsub {_ASAP7_75t_} $cell {/}] [llength [lsearch -all -exact [dict get $figures cells] $cell]]"
  }
  puts $handle [format "%-16s %7d %9s %9s %9s %9s %9s  %s" [string map {" " _} $group] [dict get $figures count] \
    [milliwatts [dict get $figures internal]] [milliwatts [dict get $figures pins]] [milliwatts [dict get $figures wire]] \
    [milliwatts [dict get $figures leakage]] [milliwatts $sum] [join $cells {, }]]
}
set sum [expr {[dict get $total internal] + [dict get $total pins] + [dict get $total wire] + [dict get $total leakage]}]
puts $handle [format "%-16s %7d %9s %9s %9s %9s %9s" total [dict get $total count] [milliwatts [dict get $total internal]] \
  [milliwatts [dict get $total pins]] [milliwatts [dict get $total wire]] [milliwatts [dict get $total leakage]] [milliwatts $sum]]
puts $handle "clock_power_mw [milliwatts $sum]"
puts $handle "clock_power_signoff_mw [milliwatts [expr {$sum * $signoff_ratio}]]"
puts $handle "clock_buffers [dict get $total count]"
close $handle
puts "clock power: [milliwatts $sum] mW at TT in [dict get $total count] buffers, about\
  [milliwatts [expr {$sum * $signoff_ratio}]] mW as sign-off reads it; $report"
