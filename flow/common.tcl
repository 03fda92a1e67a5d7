# Settings and procedures common to the layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set repository [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $repository/constraints/$level.sdc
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
  global platform sdc_file
  read_sdc $sdc_file
  source $platform/setRC.tcl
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
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc settings_file {name} {
  global build
  set handle [open $build/$name w]
  return $handle
}
