# Synthesis of one level: gatesyn tools/synth.tcl LEVEL RESULTS SOURCES SDC BANNED [BLOCK_LIB]
# SOURCES is a file list, BANNED the kit update's list, BLOCK_LIB the engine's view for the top.
lassign $argv level results sources sdc banned block_lib
if {$level ni {kwle_engine kwle_top}} { error "level $level: expected kwle_engine or kwle_top" }
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Libraries: slow corner, LVT first for the units, macros last
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour].lib.gz
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$block_lib ne ""} { read_liberty $block_lib }

# Layout views and wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# Cells left out
# The kit update's list comes from scripts/kit_cells.py. Flops and clock gates are LVT only, DFFHQx4 has
# no scan twin, scan flops are swapped in after the floorplan, and the platform's weakest sizes stay out.
set barred {}
set handle [open $banned]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} { lappend barred [lindex $line 0] }
}
close $handle
if {[llength $barred] == 0} { error "$banned lists no cell" }
lappend barred DFFHQx4_* SDF* {*x1p*_ASAP7*} {*xp*_ASAP7*}
foreach kind {DFF* DHL* DLL* ICG*} { lappend barred ${kind}_ASAP7_75t_R ${kind}_ASAP7_75t_SL }
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Design rules and registers
# Registers keep their names and polarity so that the register-level checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set files {}
set handle [open $sources]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $handle
if {$level eq "kwle_top"} {
  # The engine is hardened apart and placed as a block.
  read_rtl -top $level -blackbox kwle_engine {*}$files
} else {
  read_rtl -top $level {*}$files
}

# Constraints, func mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check of the placed netlist.
synthesize -effort high -stages $results/stages

# Results
file mkdir $results
write_netlist $results/synth.v
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 5 > $results/synth_paths.txt
report_self_check > $results/synth_self_check.txt
