# Top pins: stream and write ports on the south edge, between the M7 corridors; APB, interrupt, scan,
# clocks and resets on the west edge, beside the spine

set die [[block] getDieArea]
set south {}
set west {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match s_axis_* $name] || [string match m_axi_* $name]} {
    lappend south $port
  } else {
    lappend west $port
  }
}
set spine_low [expr {1e30}]
set spine_high 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "kwle_engine"} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$die dy] / 2} {
    set spine_low [expr {min($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {max($spine_high, [$box yMin])}]
  }
}
set_io_pin_constraint -region left:[to_um $spine_low]-[to_um $spine_high] -pin_names $west
set_io_pin_constraint -region bottom:* -pin_names $south

# Keep pins out of the corridors' columns
set exclude {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  lappend exclude -exclude bottom:[to_um [$box xMin]]-[to_um [$box xMax]]
}
place_pins -hor_layers $top_side_layer -ver_layers $top_pin_layer -corner_avoidance 2 -min_distance 0.128 {*}$exclude
