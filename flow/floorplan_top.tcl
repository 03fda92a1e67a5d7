# Top floorplan: engines in two rows on the spine, the top's macros in the spine, M7 corridors, pins
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_netlist $::env(NETLIST)

set engine [[ord::get_db] findMaster kwle_engine]
set engine_width [to_um [$engine getWidth]]
set engine_height [to_um [$engine getHeight]]
set die_width [expr {2 * $top_edge + 3 * $engine_width + 2 * $top_channel}]
set die_height [expr {2 * $top_edge + 2 * $engine_height + $top_spine}]
set die_width [expr {ceil($die_width / 0.054) * 0.054 + 2 * $core_margin}]
set die_height [expr {ceil($die_height / 0.27) * 0.27 + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Engines 0 to 2 west to east in the north row, mirrored so that their pins face the spine; 3 to 5 below
set south_y [expr {round($top_edge / 0.27) * 0.27}]
set north_y [expr {round(($die_height - $top_edge - $engine_height) / 0.27) * 0.27}]
for {set index 0} {$index < 6} {incr index} {
  set inst [[block] findInst u_engine_$index]
  if {$inst eq "NULL"} { error "no instance u_engine_$index" }
  set column [expr {$index % 3}]
  # Places are whole multiples of the site (54 nm) and the M5 track pitch (48 nm), so that the engines' M5
  # pins lie on the top's tracks; the router found no way into 1,130 pins of the middle engines otherwise.
  # Channels are rounded down, so that none exceeds its limit.
  set grid 0.432
  set step [expr {floor(($engine_width + $top_channel) / $grid + 1e-6) * $grid}]
  set x [expr {ceil($top_edge / $grid) * $grid + $column * $step}]
  if {$index < 3} {
    place_block $inst $x $north_y MX
  } else {
    place_block $inst $x $south_y R0
  }
}
set spine_bottom [expr {$south_y + $engine_height}]
set spine_top $north_y

# The top's SRAMs: two facing pairs, one at each end of the spine. Either side of the centre, where ingress
# and writer sit, they stood in the way of the east-west buses between the outer engines and the centre, and
# global routing overflowed by some 79,000 tracks. Side by side at the west end, the buses crowded over them
# and detailed routing left 6,348 markers.
set banks [find_macros {u_codes[./]u_bank_[0-3][./]u_macro}]
if {[llength $banks] != 4} { error "u_codes: found [llength $banks] banks, expected 4" }
set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [to_um [$ram getWidth]]
set ram_height [to_um [$ram getHeight]]
set pair_width [expr {2 * $ram_width + $ram_channel}]
set ram_y [expr {round(($spine_bottom + $spine_top - $ram_height) / 2 / 0.048) * 0.048}]
set pair_x [list [expr {$core_margin + $top_edge}] [expr {$die_width - $core_margin - $top_edge - $pair_width}]]
foreach {first second} $banks x $pair_x {
  place_block $first [expr {round($x / 0.054) * 0.054}] $ram_y MY
  place_block $second [expr {round(($x + $ram_width + $ram_channel) / 0.054) * 0.054}] $ram_y R0
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# M7 corridors for the camera and display buses, from the south edge of the die to the north: one in the
# middle of each gap between two M7 strap pairs, each over whole tracks. A strap period holds 168.75 tracks,
# so the corridors differ by a few tracks in width: they are sized so that a third of the tracks over each
# engine column, and of all tracks across the spine, is blocked (rounded up).
set m7 [[[ord::get_db] getTech] findLayer M7]
set grid [[block] findTrackGrid $m7]
if {[$grid getNumGridPatternsX] != 1} { error "M7: [$grid getNumGridPatternsX] track patterns, expected 1" }
lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
set die [[block] getDieArea]

# Tracks strictly inside an x range, as the first and last index
proc tracks_inside {low high} {
  global track_origin track_count track_pitch
  set first [expr {max(0, int(floor(double($low - $track_origin) / $track_pitch)) + 1)}]
  set last [expr {min($track_count - 1, int(ceil(double($high - $track_origin) / $track_pitch)) - 1)}]
  return [list $first $last]
}

proc blocked_tracks {first last} {
  global corridor_low corridor_high
  set blocked 0
  foreach slot [array names corridor_low] {
    set overlap [expr {min($corridor_high($slot), $last) - max($corridor_low($slot), $first) + 1}]
    if {$overlap > 0} { incr blocked $overlap }
  }
  return $blocked
}

# Engine columns: the north and south rows share them
set columns {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "kwle_engine"} continue
  set box [$inst getBBox]
  set column [tracks_inside [$box xMin] [$box xMax]]
  if {$column ni $columns} { lappend columns $column }
}
if {[llength $columns] != 3} { error "engine columns: [llength $columns], expected 3" }

proc in_column {track} {
  global columns
  foreach column $columns {
    if {$track >= [lindex $column 0] && $track <= [lindex $column 1]} { return 1 }
  }
  return 0
}

# Slots: each starts as a third of a strap period, and may grow to half of one, well clear of the straps
set period [expr {$corridor_pitch / [to_um $track_pitch]}]
set start_width [expr {int(floor($corridor_share * $period))}]
set half_limit [expr {int(floor($period / 4))}]
set slots {}
for {set slot -1} {1} {incr slot} {
  set centre [expr {$core_margin + $m7_offset + $m7_width / 2 + $corridor_pitch / 2 + $slot * $corridor_pitch}]
  set middle [expr {int(round(([to_dbu $centre] - $track_origin) / double($track_pitch)))}]
  if {$middle >= $track_count} break
  if {$middle < 0} continue
  set low [expr {max(0, $middle - $start_width / 2)}]
  set high [expr {min($track_count - 1, $middle - $start_width / 2 + $start_width - 1)}]
  set corridor_middle($slot) $middle
  set corridor_low($slot) $low
  set corridor_high($slot) $high
  lappend slots $slot
}

# Grow or shrink a slot by one track on the given side, within its limit and the die
proc move_edge {slot side step} {
  global corridor_middle corridor_low corridor_high half_limit track_count
  if {$side eq "low"} {
    set edge [expr {$corridor_low($slot) - $step}]
    if {$edge < 0 || $corridor_middle($slot) - $edge > $half_limit || $edge > $corridor_high($slot)} { return 0 }
    set corridor_low($slot) $edge
  } else {
    set edge [expr {$corridor_high($slot) + $step}]
    if {$edge >= $track_count || $edge - $corridor_middle($slot) > $half_limit || $edge < $corridor_low($slot)} {
      return 0
    }
    set corridor_high($slot) $edge
  }
  return 1
}

# Each column: its inner slots take the difference in turn, a track at a time, on alternate sides
foreach column $columns {
  lassign $column first last
  set target [expr {int(ceil($corridor_share * ($last - $first + 1)))}]
  set inner {}
  foreach slot $slots {
    set middle $corridor_middle($slot)
    if {$middle - $half_limit >= $first && $middle + $half_limit <= $last} { lappend inner $slot }
  }
  set difference [expr {$target - [blocked_tracks $first $last]}]
  set step [expr {$difference > 0 ? 1 : -1}]
  for {set turn 0} {$difference != 0 && $turn < 100 * [llength $inner]} {incr turn} {
    set slot [lindex $inner [expr {$turn % [llength $inner]}]]
    set side [expr {($turn / [llength $inner]) % 2 ? "low" : "high"}]
    if {[move_edge $slot $side $step]} { set difference [expr {$difference - $step}] }
  }
  if {[blocked_tracks $first $last] != $target} {
    error "M7 corridors: [blocked_tracks $first $last] tracks blocked over tracks $first to $last, expected $target"
  }
}

# Across the spine: the channels and the die's margins make up the rest, on tracks outside the columns
lassign [tracks_inside [$die xMin] [$die xMax]] first last
set target [expr {int(ceil($corridor_share * ($last - $first + 1)))}]
set difference [expr {$target - [blocked_tracks $first $last]}]
set step [expr {$difference > 0 ? 1 : -1}]
for {set turn 0} {$difference != 0 && $turn < 100 * [llength $slots]} {incr turn} {
  set slot [lindex $slots [expr {$turn % [llength $slots]}]]
  foreach side {low high} {
    set track [expr {$side eq "low" ? ($step > 0 ? $corridor_low($slot) - 1 : $corridor_low($slot))
                                    : ($step > 0 ? $corridor_high($slot) + 1 : $corridor_high($slot))}]
    if {$difference != 0 && ![in_column $track] && [move_edge $slot $side $step]} {
      set difference [expr {$difference - $step}]
    }
  }
}
if {[blocked_tracks $first $last] != $target} {
  error "M7 corridors: [blocked_tracks $first $last] tracks blocked across the die, expected $target"
}

# Each corridor covers the wires of its tracks, from the south edge of the die to the north
set half_wire [expr {[$m7 getWidth] / 2}]
set corridors 0
foreach slot $slots {
  if {$corridor_low($slot) > $corridor_high($slot)} continue
  set left [expr {$track_origin + $corridor_low($slot) * $track_pitch - $half_wire}]
  set right [expr {$track_origin + $corridor_high($slot) * $track_pitch + $half_wire}]
  odb::dbObstruction_create [block] $m7 [expr {max($left, [$die xMin])}] [$die yMin] \
    [expr {min($right, [$die xMax])}] [$die yMax]
  incr corridors
}
foreach column $columns {
  lassign $column first last
  puts "M7 tracks $first to $last: [blocked_tracks $first $last] of [expr {$last - $first + 1}] blocked"
}
lassign [tracks_inside [$die xMin] [$die xMax]] first last
puts "M7 tracks across the die: [blocked_tracks $first $last] of [expr {$last - $first + 1}] blocked"
puts "M7 corridors: $corridors"

source [file join [file dirname [info script]] top_pins.tcl]

place_spares $spare_columns $spare_rows $spare_cells

set handle [settings_file floorplan.txt]
puts $handle "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $handle "spine_um [format %.3f $spine_bottom] [format %.3f $spine_top]"
puts $handle "corridors $corridors"
close $handle
puts "top die [format %.2f $die_width] x [format %.2f $die_height] um, spine [format %.2f [expr {$spine_top - $spine_bottom}]] um"
checkpoint 1_floorplan
