# Spare cells: groups on a grid of points in free rows, inputs tied low, kept from optimization

# Free stretches of each row: {ymin xmin xmax orient} with fixed cells cut out
proc free_stretches {} {
  set fixed {}
  foreach inst [[block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set stretches {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set start [$box xMin]
    set taken {}
    if {[dict exists $fixed [$box yMin]]} { set taken [lsort -integer -index 0 [dict get $fixed [$box yMin]]] }
    foreach interval $taken {
      lassign $interval left right
      if {$right <= [$box xMin] || $left >= [$box xMax]} continue
      if {$left > $start} { lappend stretches [list [$box yMin] $start $left [$row getOrient]] }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} { lappend stretches [list [$box yMin] $start [$box xMax] [$row getOrient]] }
  }
  return $stretches
}

proc place_spares {columns rows masters} {
  set db [ord::get_db]
  set tie [$db findMaster TIELOx1_ASAP7_75t_L]
  set core [[block] getCoreArea]
  set width 0
  foreach name [linsert $masters 0 TIELOx1_ASAP7_75t_L] { incr width [[$db findMaster $name] getWidth] }
  set stretches [free_stretches]
  set placed 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      # Nearest stretch that holds the whole group
      set best {}
      set best_distance 1e30
      set index 0
      foreach stretch $stretches {
        lassign $stretch bottom left right orient
        if {$right - $left >= $width} {
          set at [expr {min(max(int($x), $left), $right - $width)}]
          set distance [expr {abs($at - $x) + abs($bottom - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $index $at]
          }
        }
        incr index
      }
      if {$best eq ""} { error "no free row for spare group $row.$column" }
      lassign $best index at
      lassign [lindex $stretches $index] bottom left right orient
      set site 54
      set at [expr {$left + (($at - $left) / $site) * $site}]
      # The stretch is split around the group
      set stretches [lreplace $stretches $index $index [list $bottom $left $at $orient] \
                       [list $bottom [expr {$at + $width}] $right $orient]]
      set name spare_${row}_${column}
      set net [odb::dbNet_create [block] ${name}_low]
      set cell [odb::dbInst_create [block] $tie ${name}_tie]
      [$cell findITerm L] connect $net
      set cells [list $cell]
      set number 0
      foreach master $masters {
        set cell [odb::dbInst_create [block] [$db findMaster $master] ${name}_[incr number]]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend cells $cell
      }
      foreach cell $cells {
        $cell setOrient $orient
        $cell setLocation $at $bottom
        $cell setPlacementStatus FIRM
        $cell setDoNotTouch 1
        incr at [[$cell getMaster] getWidth]
      }
      incr placed
    }
  }
  puts "spare groups placed: $placed"
}
