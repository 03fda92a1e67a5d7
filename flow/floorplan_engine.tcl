# Engine floorplan: outline from the synthesized area, macros, rows, taps, pins and spare cells
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_netlist $::env(NETLIST)

# Cell area after the scan swap
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> size]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]
    set scan_area [expr {$scan_area + [to_um [$twin getWidth]] * [to_um [$twin getHeight]] - $area}]
  }
}

# Taps: about one every tap distance in each row, plus the end caps beside each macro
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[to_um [$tap getWidth]] * [to_um [$tap getHeight]]}]
set free_area [expr {($cell_area + $scan_area) / $engine_utilization}]
set core_area [expr {$macro_area + $free_area}]
set width [expr {sqrt($core_area * $engine_aspect)}]
set taps [expr {($width / $engine_aspect / 0.27) * (ceil($width / $tap_distance) + 6)}]
set free_area [expr {($cell_area + $scan_area + $taps * $tap_area) / $engine_utilization}]
set core_area [expr {$macro_area + $free_area}]
set core_width [expr {sqrt($core_area * $engine_aspect)}]

# The macro arrangement sets a least width: two columns of pairs and two register-file pairs between them
set ram [[ord::get_db] findMaster fakeram_256x64]
set rf128 [[ord::get_db] findMaster fakeregfile_128x64]
set rf64 [[ord::get_db] findMaster fakeregfile_64x64]
set ram_width [to_um [$ram getWidth]]
set ram_height [to_um [$ram getHeight]]
set rf_width [to_um [$rf128 getWidth]]
set rf_height [to_um [$rf128 getHeight]]
set rf64_height [to_um [$rf64 getHeight]]
set pair_width [expr {2 * $ram_width + $ram_channel}]
set rf_pair_width [expr {2 * $rf_width + $rf_channel}]
set least_width [expr {2 * ($macro_edge + $pair_width + $column_gap) + 2 * $rf_pair_width + $rf_gap}]
set least_height [expr {max(2 * ($macro_edge + $ram_height) + $row_gap,
                            $north_gap + 2 * $rf_height + $tier_gap + $macro_edge)}]
if {$core_width < $least_width} { set core_width $least_width }
set core_height [expr {$core_area / $core_width}]
if {$core_height < $least_height} { set core_height $least_height }

# Snap to sites and rows
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A release that keeps an earlier outline gives its core as ENGINE_CORE (WIDTHxHEIGHT in um) in place of the size
# taken from the netlist
if {[info exists ::env(ENGINE_CORE)]} {
  if {![regexp {^([0-9.]+)x([0-9.]+)$} $::env(ENGINE_CORE) -> core_width core_height]} {
    error "ENGINE_CORE $::env(ENGINE_CORE): expected WIDTHxHEIGHT"
  }
  if {$core_width < $least_width || $core_height < $least_height} {
    error "ENGINE_CORE $::env(ENGINE_CORE) is smaller than the macros need ($least_width x $least_height)"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro positions; y on the M4 track pitch so that the macros' pins sit on tracks
proc snap_y {y} { return [expr {round($y / 0.048) * 0.048}] }
proc snap_x {x} { return [expr {round($x / 0.054) * 0.054}] }
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]
set west [expr {$x0 + $macro_edge}]
set east [expr {$x1 - $macro_edge - $pair_width}]
set bucket_y [snap_y [expr {$y0 + $macro_edge}]]
set history_y [snap_y [expr {$bucket_y + $ram_height + $row_gap}]]

# Bucket pairs away from the spine edge, history pairs above them, beside the match logic
set banks {}
foreach unit {u_hash u_history} {
  set found [find_macros "${unit}\[./\]u_bank_\[0-3\]\[./\]u_macro"]
  if {[llength $found] != 4} { error "$unit: found [llength $found] banks, expected 4" }
  dict set banks $unit $found
}
foreach {unit y} [list u_hash $bucket_y u_history $history_y] {
  lassign [dict get $banks $unit] bank0 bank1 bank2 bank3
  place_block $bank0 [snap_x $west] $y MY
  place_block $bank1 [snap_x [expr {$west + $ram_width + $ram_channel}]] $y R0
  place_block $bank2 [snap_x $east] $y MY
  place_block $bank3 [snap_x [expr {$east + $ram_width + $ram_channel}]] $y R0
}

# Register files near the spine edge, between the columns
set middle_west [expr {$west + $pair_width + $column_gap}]
set middle_east [expr {$east - $column_gap}]
set tables {}
foreach name {u_green u_red u_blue u_alpha u_lencache u_dist} {
  set found [find_macros "u_stats\[./\]${name}\[./\]u_macro"]
  if {[llength $found] != 1} { error "u_stats/$name: found [llength $found] macros" }
  dict set tables $name [lindex $found 0]
}
set cache [find_macros {u_cache[./]u_ram[./]u_macro}]
if {[llength $cache] != 1} { error "u_cache/u_ram: found [llength $cache] macros" }
set first_tier [snap_y [expr {$y1 - $north_gap - $rf_height}]]
set second_tier [snap_y [expr {$first_tier - $tier_gap - $rf_height}]]
set left [expr {($middle_west + $middle_east - 2 * $rf_pair_width - $rf_gap) / 2}]
place_block [dict get $tables u_green] [snap_x $left] $first_tier MY
place_block [dict get $tables u_red] [snap_x [expr {$left + $rf_width + $rf_channel}]] $first_tier R0
set right [expr {$left + $rf_pair_width + $rf_gap}]
place_block [dict get $tables u_blue] [snap_x $right] $first_tier MY
place_block [dict get $tables u_alpha] [snap_x [expr {$right + $rf_width + $rf_channel}]] $first_tier R0
place_block [dict get $tables u_lencache] [snap_x $right] $second_tier MY
place_block [dict get $tables u_dist] [snap_x [expr {$right + $rf_width + $rf_channel}]] \
  [snap_y [expr {$second_tier + $rf_height - $rf64_height}]] R0
# The colour-cache file faces west, into the logic beside the history pairs.
place_block $cache [snap_x [expr {$left + $rf_channel}]] [snap_y [expr {$second_tier + $rf_height - $rf64_height}]] R0

foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place"
  }
}

# Rows end a halo away from each macro; taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins, all on the spine edge (north)
set_io_pin_constraint -region top:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers $engine_pin_layer -corner_avoidance 2 -min_distance 0.192

# Spare cells for the later change
place_spares $spare_columns $spare_rows $spare_cells

# Figures
set handle [settings_file floorplan.txt]
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "scan_area_um2 [format %.1f $scan_area]"
puts $handle "macro_area_um2 [format %.1f $macro_area]"
puts $handle "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $handle "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $handle "least_um [format %.3f $least_width] [format %.3f $least_height]"
close $handle
puts "engine core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
checkpoint 1_floorplan
