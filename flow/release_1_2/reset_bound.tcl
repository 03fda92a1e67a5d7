# Release 1.2: the top's coupling stage sizes the drivers on the core reset's worst paths in shift mode
#
# In shift mode the tester drives rst_n straight past the synchronizers, and its 943 ps bound then runs through
# long nets of the reset tree. Release 1.1's worst such path passed with coupling once and failed the coupling
# bound by 19.9 ps, its nets driven by small R-Vt cells. An aim on the whole reset tree reached hundreds of
# endpoints and cost 31 ps of setup, so this step times shift mode on the worst endpoints alone and lets only the
# cells of their paths change size or threshold.

# Port, slack under the bound's model below which an endpoint of the port's bound is taken, the most endpoints
# taken, the slack that the step aims for on them, in ps, and the most passes of its repair
set reset_bound_port rst_n
set reset_bound_select 0
set reset_bound_endpoints 8
set reset_bound_aim 25
set reset_bound_passes 4

# Endpoints of the port's bound under slack, worst first, each with its slack and the cells on its worst path
proc reset_bound_paths {port limit count} {
  set found {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count $count \
                  -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend found [list $endpoint [get_property $path slack] [lsort -unique $cells]]
  }
  return $found
}

proc reset_bound_mode {mode} {
  global sdc_file
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} { free_test_ports }
}

proc reset_bound_report {label paths} {
  foreach entry $paths {
    lassign $entry endpoint slack cells
    puts [format "reset bound, %s: %-44s %7.1f ps, %d cells" $label $endpoint $slack [llength $cells]]
  }
}

# Shift mode under the bound's model, the worst endpoints' path cells sized, the changed nets routed again;
# returns what legalize_and_route returns
proc reset_bound_step {} {
  global level bound_rules reset_bound_port reset_bound_select reset_bound_endpoints reset_bound_aim
  global reset_bound_passes
  if {$level ne "kwle_top"} { return [list {} {} {}] }
  reset_bound_mode shift
  extract_for_timing $bound_rules
  set paths [reset_bound_paths $reset_bound_port $reset_bound_select $reset_bound_endpoints]
  reset_bound_report before $paths
  if {![llength $paths]} {
    reset_bound_mode func
    return [list {} {} {}]
  }

  # Only the cells on the taken paths, and the nets they drive, may change; the aim binds at their endpoints
  set free_cells {}
  set endpoints {}
  foreach entry $paths {
    lassign $entry endpoint slack cells
    lappend endpoints $endpoint
    foreach name $cells {
      set inst [[block] findInst $name]
      if {$inst ne "NULL" && [is_cell $inst] && ![[$inst getMaster] isSequential]} {
        lappend free_cells $name
      }
    }
  }
  set free_cells [lsort -unique $free_cells]
  set free_nets {}
  foreach name $free_cells {
    foreach iterm [[[block] findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend free_nets [[$iterm getNet] getName] }
    }
  }
  set_max_delay -ignore_clock_latency [expr {943.0 - $reset_bound_aim}] -from [get_ports $reset_bound_port] \
    -to [get_pins $endpoints]
  puts "reset bound: [llength $endpoints] endpoints, [llength $free_cells] cells free"

  # A new size that does not fit where its cell stands is taken back, and the next pass tries the other cells
  set nets_before [route_table]
  global_route -start_incremental
  set kept_all {}
  for {set pass 1} {$pass <= $reset_bound_passes} {incr pass} {
    set trying {}
    foreach name $free_cells { if {$name ni $kept_all} { lappend trying $name } }
    restrict [lsort -unique $free_nets] $trying
    coupling_setup_repair {threshold size} 0
    release
    set restored [restore_places]
    set kept [keep_in_place]
    puts "reset bound, pass $pass: $restored start cells put back, [llength $kept] sizes that did not fit taken back"
    if {![llength $kept]} break
    lappend kept_all {*}$kept
  }
  set routed [legalize_and_route $nets_before reset]

  # The bound itself again at the taken endpoints, and the port's worst endpoints as it times them
  set_max_delay -ignore_clock_latency 943.0 -from [get_ports $reset_bound_port] -to [get_pins $endpoints]
  extract_for_timing $bound_rules
  set after [reset_bound_paths $reset_bound_port $reset_bound_aim $reset_bound_endpoints]
  reset_bound_report after $after
  reset_bound_mode func
  return $routed
}
