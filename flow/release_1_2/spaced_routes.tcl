# Release 1.2: the top's coupling stage routes its worst listed nets again with double spacing
#
# The worst paths of the functional bound run from the scan outputs of engines 2 and 5, on the east side, to the
# scan pins on the west edge: some 400 um of wire in five stages, where coupling is 0.6 to 0.8 of each net's
# capacitance. The repair sized every cell on them, which keeps their pins, so the nets kept their first routes
# at single spacing and the bound read -69.9 ps there. Nets of the listed paths at or below the slack below,
# whose coupling share is at least the share below, lose their wires and are routed again with double spacing.
set spaced_routes_slack -100.0
set spaced_routes_share 0.55

proc spaced_routes_step {} {
  global level listed spaced_routes_slack spaced_routes_share bound_rules
  if {$level ne "kwle_top"} { return [list {} {} {}] }
  set names {}
  dict for {name fields} $listed {
    lassign $fields slack share
    if {$slack > $spaced_routes_slack || $share < $spaced_routes_share} continue
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend names $name
  }
  extract_for_timing $bound_rules
  puts "spaced routes: [llength $names] nets, bound's model before: setup [format %.1f [lindex [corner_slack SS max] 0]] ps"
  if {![llength $names]} { return [list {} {} {}] }

  set nets_before [route_table]
  global_route -start_incremental
  foreach name $names { assign_ndr -ndr coupling_space -net $name }
  puts "spaced routes: [destroy_wires $names] wires removed"
  lassign [legalize_and_route $nets_before spaced] rerouted spaced access
  extract_for_timing $bound_rules
  puts "spaced routes: bound's model after: setup [format %.1f [lindex [corner_slack SS max] 0]] ps"
  return [list [lsort -unique [concat $rerouted $names]] [lsort -unique [concat $spaced $names]] $access]
}
