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

# M7 corridors over the engines for the camera and display buses: in each strap period of M7, the middle
# share between two straps stays free of the top's wires.
set m7 [[[ord::get_db] getTech] findLayer M7]
set corridor [expr {$corridor_share * $corridor_pitch}]
set corridors 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "kwle_engine"} continue
  set box [$inst getBBox]
  set left [expr {$core_margin + $m7_offset + $m7_width / 2 + $corridor_pitch / 2 - $corridor / 2}]
  while {$left < [to_um [$box xMin]]} { set left [expr {$left + $corridor_pitch}] }
  while {$left + $corridor <= [to_um [$box xMax]]} {
    odb::dbObstruction_create [block] $m7 [to_dbu $left] [$box yMin] [to_dbu [expr {$left + $corridor}]] [$box yMax]
    set left [expr {$left + $corridor_pitch}]
    incr corridors
  }
}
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
