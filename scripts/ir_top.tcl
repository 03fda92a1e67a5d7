# Static drop of the top's supply nets at TT, the engines drawing their current along their supply pins

set repository [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level kwle_top
source [file join $repository flow corners.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set layout [setting IR_LAYOUT $repository/build/kwle_top/final/kwle_top.def]
set out [setting IR_OUT $repository/build/kwle_top/ir]
set supply [setting IR_SUPPLY_V 0.7]
set engine_mw [setting IR_ENGINE_MW ""]
set sram_mw [setting IR_SRAM_MW 1.6]
set limit_pct [setting IR_LIMIT_PCT 1.5]
set tap_pitch [setting IR_TAP_PITCH 5.4]
# Feed model: 0 feeds each net over its M9 straps' whole length, as sign-off does without power.sources.
# A pitch in um feeds it only at bump sites instead: a square array of that pitch centred on the die, VDD
# and VSS alternating as on a chequerboard, each bump a square of IR_BUMP_SIZE um on the M9 straps below it.
set bump_pitch [setting IR_BUMP_PITCH 0]
set bump_size [setting IR_BUMP_SIZE 10]
set_thread_count [setting THREADS 4]

foreach file [list $layout $::env(ENGINE_LEF) [file rootname $::env(ENGINE_LEF)]_TT.lib $repository/constraints/kwle_top.sdc] {
  if {![file isfile $file]} { error "missing input $file" }
}
foreach value [list $supply $engine_mw $sram_mw $limit_pct $tap_pitch $bump_size] {
  if {![string is double -strict $value] || $value <= 0} { error "setting $value is not a positive number" }
}
if {![string is double -strict $bump_pitch] || $bump_pitch < 0} { error "IR_BUMP_PITCH $bump_pitch is not 0 or a pitch" }
if {$bump_pitch > 0 && $bump_size >= $bump_pitch} { error "IR_BUMP_SIZE $bump_size is not below IR_BUMP_PITCH $bump_pitch" }
file mkdir $out
foreach name {VDD.voltage.csv VSS.voltage.csv power.txt ir_top.txt ir_taps.lef kwle_top.spef} { file delete $out/$name }

# Views and layout, and a tap cell for each rail: a 0.2 um square of M6 on the rail's pin
read_corner_views {TT}
set handle [open $out/ir_taps.lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach name {VDD VSS} use {POWER GROUND} {
  puts $handle "MACRO IR_TAP_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;\n  PIN $name\n    DIRECTION INOUT ;"
  puts $handle "    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.2 0.2 ;\n    END\n  END $name\nEND IR_TAP_$name"
}
puts $handle "END LIBRARY"
close $handle
read_lef $out/ir_taps.lef
read_def $layout
read_sdc $repository/constraints/kwle_top.sdc
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance. Sign-off's value: 0.01 kohm/um at the 40 nm minimum width, so
# 0.4 ohm a square, slightly above the extraction rules' 8.4e-3 and 8.9e-3 that the flow's own analysis uses.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc to_um {dbu} { return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}] }
proc to_dbu {um} { return [expr {round($um * [$::block getDbUnitsPerMicron])}] }

# Feed points: the nets' block pins, the M9 straps of the grid
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} { error "no supply net $name" }
  set feeds 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { error "$name has a pin off M9" }
        incr feeds
      }
    }
  }
  if {$feeds == 0} { error "$name has no feed point" }
  set feed_count($name) $feeds
}
set feed_text "feeds VDD $feed_count(VDD) VSS $feed_count(VSS) M9 straps"

# Bump sites: the pins give way to boxes where a bump of the net lies over one of its M9 straps
if {$bump_pitch > 0} {
  set m9 [$tech findLayer M9]
  set die [$block getDieArea]
  set pitch [to_dbu $bump_pitch]
  set half [expr {[to_dbu $bump_size] / 2}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set first_i [expr {-int(floor(($centre_x - [$die xMin]) / double($pitch)))}]
  set last_i [expr {int(floor(([$die xMax] - $centre_x) / double($pitch)))}]
  set first_j [expr {-int(floor(($centre_y - [$die yMin]) / double($pitch)))}]
  set last_j [expr {int(floor(([$die yMax] - $centre_y) / double($pitch)))}]
  foreach name {VDD VSS} parity {0 1} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # The pins' own shapes stay as wires once the pins give way
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $straps] == 0} { error "$name has no M9 strap" }
    set boxes {}
    set bumps 0
    for {set i $first_i} {$i <= $last_i} {incr i} {
      for {set j $first_j} {$j <= $last_j} {incr j} {
        if {(($i + $j) % 2 + 2) % 2 != $parity} continue
        set x [expr {$centre_x + $i * $pitch}]
        set y [expr {$centre_y + $j * $pitch}]
        set hit 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          set left [expr {max($x0, $x - $half)}]
          set right [expr {min($x1, $x + $half)}]
          set bottom [expr {max($y0, $y - $half)}]
          set top [expr {min($y1, $y + $half)}]
          if {$left < $right && $bottom < $top} {
            lappend boxes [list $left $bottom $right $top]
            set hit 1
          }
        }
        if {!$hit} { error "$name: the bump at ([to_um $x], [to_um $y]) lies over none of its M9 straps" }
        incr bumps
      }
    }
    if {$bumps == 0} { error "$name: no bump site inside the die at a pitch of $bump_pitch um" }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin $m9 {*}$box }
    $bpin setPlacementStatus FIRM
    set bump_count($name) $bumps
  }
  set feed_text "feeds VDD $bump_count(VDD) VSS $bump_count(VSS) bumps of $bump_size um at a pitch of $bump_pitch um"
}

# Cell power: OpenSTA's default activity, 0.1 transitions a cycle at every input, duty 0.5, propagated through
# the logic, clocks at the SDC's periods, wires from the routed layout
set_power_activity -input -activity 0.1 -duty 0.5
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# Timing and power see the extracted wires only once read back as SPEF.
write_spef $out/kwle_top.spef
read_spef $out/kwle_top.spef

set macros {}
set engines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [$inst getName]
  if {[[$inst getMaster] getName] eq "kwle_engine"} { lappend engines $inst }
}
if {[llength $engines] != 6} { error "expected six engines, found [llength $engines]" }

sta::redirect_file_begin $out/power.txt
report_power -corner TT
report_power -corner TT -instances [get_cells $macros]
sta::redirect_file_end

# Total and macro power from the report
set handle [open $out/power.txt]
set cells_w ""
foreach line [split [read $handle] \n] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} { set cells_w $total }
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)$} $line -> total name] && $name in $macros} {
    set macro_w($name) $total
  }
}
close $handle
if {$cells_w eq ""} { error "no total in $out/power.txt" }
foreach name $macros {
  if {![info exists macro_w($name)]} { error "no power for $name in $out/power.txt" }
}
# The engine's timing view carries no power; its sign-off power is drawn by the taps below instead.
foreach inst $engines {
  if {$macro_w([$inst getName]) > 1e-9} { error "[$inst getName] has Liberty power $macro_w([$inst getName]) W" }
}

# Engine current: taps on each supply pin of an engine, one every tap_pitch um along the pin, each drawing
# its share by length. Current put on the engine instance itself would enter at the centre of each pin
# and run along the engine's own M6 to the top's M7 straps: 6% of drop, nearly all of it on that M6.
set m6 [$tech findLayer M6]
set tap_size [to_dbu 0.2]

# A rectangle of the master in the die's coordinates
proc place_rect {inst x_low y_low x_high y_high} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set corners [list $x_low $y_low $x_high $y_high] }
    MX { set corners [list $x_low [expr {$height - $y_high}] $x_high [expr {$height - $y_low}]] }
    MY { set corners [list [expr {$width - $x_high}] $y_low [expr {$width - $x_low}] $y_high] }
    R180 { set corners [list [expr {$width - $x_high}] [expr {$height - $y_high}] [expr {$width - $x_low}] [expr {$height - $y_low}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}]]
}

set tap_total 0
foreach inst $engines {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set segments {}
    set length 0.0
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} continue
        lassign [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
        set horizontal [expr {$x_high - $x_low >= $y_high - $y_low}]
        set span [to_um [expr {$horizontal ? $x_high - $x_low : $y_high - $y_low}]]
        set count [expr {max(1, round($span / $tap_pitch))}]
        for {set index 0} {$index < $count} {incr index} {
          set along [expr {($index + 0.5) / $count}]
          if {$horizontal} {
            set x [expr {$x_low + round($along * ($x_high - $x_low))}]
            set y [expr {($y_low + $y_high) / 2}]
          } else {
            set x [expr {($x_low + $x_high) / 2}]
            set y [expr {$y_low + round($along * ($y_high - $y_low))}]
          }
          lappend segments [list $x $y [expr {$span / $count}]]
        }
        set length [expr {$length + $span}]
      }
    }
    if {$length <= 0} { error "[$inst getName] has no $name pin on M6" }
    set index 0
    foreach segment $segments {
      lassign $segment x y span
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster IR_TAP_$name] "ir_tap_[$inst getName]_${name}_$index"]
      $tap setLocation [expr {$x - $tap_size / 2}] [expr {$y - $tap_size / 2}]
      $tap setPlacementStatus FIRM
      [$tap findITerm $name] connect $net
      set_pdnsim_inst_power -inst [$tap getName] -power [expr {$engine_mw * 1e-3 * $span / $length}]
      incr index
    }
    incr tap_total $index
  }
}

# SRAMs: the limits' power on top of their Liberty's
foreach name $macros {
  if {[[[$block findInst $name] getMaster] getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst $name -power [expr {$sram_mw * 1e-3}]
  } elseif {[[[$block findInst $name] getMaster] getName] ne "kwle_engine"} {
    error "$name: no power given for [[[$block findInst $name] getMaster] getName]"
  }
}
set srams [llength [lsearch -all -glob $macros u_codes.u_bank_*]]

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  check_power_grid -net $name
  analyze_power_grid -net $name -corner TT -voltage_file $out/$name.voltage.csv
}

# Worst drop from the voltage of every instance terminal; a line that does not parse fails the check
set failed 0
set lines {}
set notes {}
foreach name {VDD VSS} reference [list $supply 0.0] {
  set handle [open $out/$name.voltage.csv]
  set header [gets $handle]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "$name: unexpected header $header" }
  set worst -1.0
  set engine_worst -1.0
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { error "$name: unparsed line $line" }
    set drop [expr {abs([lindex $fields 5] - $reference)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 4]
    }
    if {[string match ir_tap_* [lindex $fields 0]] && $drop > $engine_worst} { set engine_worst $drop }
    incr count
  }
  close $handle
  if {$count == 0 || $engine_worst < 0} { error "$name: no terminal or no engine tap in $out/$name.voltage.csv" }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  lassign $where instance terminal layer x y
  lappend lines [format "%s drop/%s: %.3f %% (at most %s), %.2f mV at %s (%s, %s), %d terminals" \
                   $verdict $name $percent $limit_pct [expr {1e3 * $worst}] $instance $x $y $count]
  lappend notes [format "engine_pins/%s: %.3f %%, %.2f mV" $name [expr {100.0 * $engine_worst / $supply}] \
                   [expr {1e3 * $engine_worst}]]
}

set handle [open $out/ir_top.txt w]
puts $handle "layout [file normalize $layout]"
puts $handle "supply_v $supply"
puts $handle [format "cells_and_sram_liberty_mw %.2f" [expr {1e3 * $cells_w}]]
puts $handle "engine_mw $engine_mw x 6, taps $tap_total"
puts $handle "sram_mw $sram_mw x $srams"
puts $handle $feed_text
foreach line $notes { puts $handle $line }
foreach line $lines { puts $handle $line }
close $handle
foreach line [concat $notes $lines] { puts $line }
if {$failed} { exit 1 }
