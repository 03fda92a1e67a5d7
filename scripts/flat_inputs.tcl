# Netlist and parasitics of one level's layout database, written as sign-off writes them
# (OUT/layout/final.v, OUT/parasitics/SS.spef and FF.spef) for flat timing

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join $repository flow corners.tcl]
set database $::env(DATABASE)
set rules [expr {[info exists ::env(RULES)] ? $::env(RULES) : "$platform/rcx_patterns.rules"}]
set out $::env(OUT)
if {![file isfile $database]} { error "no database $database" }

# A DEF serves where the database was not kept, such as a stage that stopped at its own check
if {[file extension $database] eq ".def"} {
  set ::clock_tree_built 1
  read_corner_views {SS}
  read_def $database
  timing_setup
  set_propagated_clock [all_clocks]
} else {
  load_corners $database {SS}
}

# Nets that the func constraints hold constant get no estimate, and shift mode times them.
foreach port [get_ports -quiet {scan_en scan_mode}] { unset_case_analysis $port }

file mkdir $out/layout $out/parasitics
file delete $out/layout/final.v $out/parasitics/SS.spef $out/parasitics/FF.spef $out/source.txt

# Netlist without fill
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
write_verilog -remove_cells $fillers $out/layout/final.v

# Extracted where the database is routed (with RULES, default the kit's), else estimated from the global
# routes or the placement as the flow does before routing. Both corners read one set of rules.
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
if {$routed} {
  # A stage that the router left with shorts or opens is still timed, so faults only warn here; sign-off's
  # own extraction judges the final layout.
  extract_allowing_faults $rules
  write_spef $out/parasitics/SS.spef
  set source extracted
} else {
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -global_routing -spef_file $out/parasitics/SS.spef}]} {
    estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
    set source "estimated from placement"
  } else {
    set source "estimated from global routes"
  }
}
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

set handle [open $out/source.txt w]
puts $handle "database [file normalize $database]"
puts $handle "parasitics $source"
close $handle
puts "[file tail $database]: netlist and parasitics ($source) in $out"
