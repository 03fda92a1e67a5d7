# Top power grid: rails and M5/M6 straps for the spine's cells, M7 straps over everything, M8/M9 mesh
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
load_stage $build/2_scan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 every 2.7 um: the spine's cells draw their current through the rails, M5 and M6 to M7 before the
# mesh. At 5.4 um the dense code-building region read 1.70% of drop on VDD with the mesh fed from the modelled
# bump array (the own check, default activity); the same layout's grid redrawn read 1.30% with M5 at 2.7 um
# and 1.03% with both (runs, "Top static drop: the spine's grid").
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.256 -pitch $corridor_pitch -offset $m7_offset
# M8 and M9 carry no signals: straps of the widest width at the wide-metal spacing, 67% of each layer.
# At 1.6 um every 21.6 um the engines' pins read 11 mV of drop and the spine's cells 23 mV.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck's via spacing above M6 needs wider cut pitches than pdngen's arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name engines -voltage_domains CORE -macro -cells kwle_engine -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# The spine's SRAMs: their M4 supply bars meet the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Each engine's M6 supply pins must meet an M7 strap of each net beside their centre (settings.tcl): a block's
# current that enters its pins' centres then reaches the top's grid without running along the engine's M6.
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDX] >= [$box getDY]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set strap_x($name) [lsort -unique -integer $centres]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "kwle_engine"} continue
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach name {VDD VSS} {
    set nearest ""
    foreach x $strap_x($name) {
      if {$nearest eq "" || abs($x - $centre) < abs($nearest - $centre)} { set nearest $x }
    }
    if {$nearest eq "" || abs($nearest - $centre) > [to_dbu 0.42]} {
      error "[$inst getName]: no M7 $name strap within 0.42 um of its centre line at [to_um $centre] um"
    }
    puts "[$inst getName]: M7 $name strap [format %.3f [to_um [expr {$nearest - $centre}]]] um from its centre line"
  }
}
checkpoint 3_pdn
