# Settings and procedures common to the layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
# The layout tool's own commands, as procedures (extraction for timing, the clock tree's build, port buffers)
if {![info exists ::env(LAYOUT_PROCS)] || ![file exists $::env(LAYOUT_PROCS)]} {
  error "common.tcl: LAYOUT_PROCS names no file of the layout tool's procedures"
}
source $::env(LAYOUT_PROCS)
set repository [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $repository/constraints/$level.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }

# Layer RC and extraction rules of the kit, or of its update where the release names them
set layer_rc $platform/setRC.tcl
if {[info exists ::env(LAYER_RC)]} { set layer_rc $::env(LAYER_RC) }
set extraction_rules $platform/rcx_patterns.rules
if {[info exists ::env(EXTRACTION_RULES)]} { set extraction_rules $::env(EXTRACTION_RULES) }
set SIGNOFF_MODE func

# Routing layers: the engine stops at M6 and the top at M7
array set top_layer {kwle_engine M6 kwle_top M7}

proc read_views {} {
  global platform level build
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
  set lib_dir $platform/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour].lib.gz
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} { read_liberty $lib_dir/$macro.lib }
  if {$level eq "kwle_top"} {
    read_lef $::env(ENGINE_LEF)
    read_liberty $::env(ENGINE_LIB)
  }
}

# Cells that repair may not use: the kit update's list, non-LVT registers and clock gates, and the
# platform's weakest sizes
proc barred_cells {} {
  set barred {}
  set handle [open $::env(BANNED_CELLS)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} { lappend barred [lindex $line 0] }
  }
  close $handle
  lappend barred DFFHQx4_* {*x1p*_ASAP7*} {*xp*_ASAP7*}
  foreach kind {DFF* SDF* DHL* DLL* ICG*} { lappend barred ${kind}_ASAP7_75t_R ${kind}_ASAP7_75t_SL }
  return $barred
}

proc timing_setup {} {
  global platform sdc_file layer_rc
  read_sdc $sdc_file
  source $layer_rc
  # The platform gives M8 and M9 no resistance; the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  set_dont_use [barred_cells]
}

proc load_netlist {netlist} {
  global level
  read_views
  read_verilog $netlist
  link_design $level
  timing_setup
}

proc load_stage {odb} {
  read_views
  read_db $odb
  timing_setup
}

# Each stage leaves a database and a DEF
proc checkpoint {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "checkpoint $build/$stage.odb"
}

proc block {} { return [[[ord::get_db] getChip] getBlock] }

proc to_dbu {microns} { return [expr {round($microns * [[block] getDbUnitsPerMicron])}] }
proc to_um {dbu} { return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}] }

# Macros by instance name: the netlist is flat, so levels are joined by '.' or '/'
proc find_macros {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_block {inst x y orient} {
  if {[[$inst getMaster] isBlock]} { set x [pin_track_x $inst $x $orient] }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# The register files have their pins on M4 at one side edge, 24 nm from the ends of their own supply bars,
# and no M4 obstruction over that strip. Where an M5 track crossed a pin, the router put its via there, and
# the via's M4 met a bar (439 markers at two register files). Such a macro moves by up to four sites, to
# where its pins' centres lie farthest from the M5 tracks.
proc pin_track_x {inst x orient} {
  set master [$inst getMaster]
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set width [to_um [$master getWidth]]
  set centre ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set pin_low [to_um [$box xMin]]
    set pin_high [to_um [$box xMax]]
    set centre [expr {($pin_low + $pin_high) / 2}]
    break
  }
  if {$centre eq "" || ($pin_low > 0 && $pin_high < $width)} { return $x }
  set covered 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $m4} continue
    if {$pin_low == 0 && [to_um [$box xMin]] < $pin_high} { set covered 1 }
    if {$pin_low > 0 && [to_um [$box xMax]] > $pin_low} { set covered 1 }
  }
  if {$covered} { return $x }
  if {$orient in {MY R180}} { set centre [expr {$width - $centre}] }
  set grid [[block] findTrackGrid [$tech findLayer M5]]
  lassign [$grid getGridPatternX 0] origin lines pitch
  set origin [to_um $origin]
  set pitch [to_um $pitch]
  set site 0.054
  set best $x
  set best_distance -1.0
  foreach step {0 -1 1 -2 2 -3 3 -4 4} {
    set candidate [expr {(round($x / $site) + $step) * $site}]
    set offset [expr {fmod($candidate + $centre - $origin, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    set distance [expr {min($offset, $pitch - $offset)}]
    if {$distance > $best_distance + 1e-6} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc settings_file {name} {
  global build
  set handle [open $build/$name w]
  return $handle
}
