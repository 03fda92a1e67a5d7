# Release 1.2: the top's coupling stage delays the clock of registers at its ports that the queues' branch clocks
# early
#
# The queues' branch reaches its 3,072 flops about 50 ps before the rest of the tree at SS, to meet the engines'
# outputs. Scan stitching by place makes some of them the first or last flop of a chain, so a scan port reaches
# them, and sign-off holds every register at a port within 47.15 ps (5% of the period) of the ports' mean clock
# arrival: three such flops of the first top built on the mended RTL read up to 53.4 ps early. Each register at a
# port whose arrival at SS, midway between early and late, lies more than the aim below before the mean of all
# registers at ports gets a buffer of its own on its clock pin; the hold repair after this step covers what that
# costs.
set port_skew_aim 37.0
set port_skew_buffer BUFx2_ASAP7_75t_L
set port_skew_depth 24

# Registers that a port reaches through logic alone: forward from inputs, backward from outputs. The clocks,
# and the test controls that the functional mode holds at 0, reach no register as data.
set port_skew_skipped {clk pclk scan_en scan_mode}
proc port_registers {} {
  global port_skew_depth port_skew_skipped
  set found [dict create]
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $port_skew_skipped} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < $port_skew_depth && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# Clock arrival of a register at SS in ps, midway between early and late
proc port_skew_arrival {name} {
  set pin [get_pins -quiet "$name/CLK"]
  if {![llength $pin]} { return "" }
  with_output_to_variable text [list report_arrival -scene SS -digits 4 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text all early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc port_skew_step {} {
  global level update port_skew_aim port_skew_buffer
  if {$level ne "kwle_top"} { return [list {} {} {}] }
  extract_for_timing $update/rcx_patterns.rules
  set arrivals [dict create]
  foreach name [port_registers] {
    set time [port_skew_arrival $name]
    if {$time ne ""} { dict set arrivals $name $time }
  }
  if {![dict size $arrivals]} { error "port skew: no register at a port with a clk arrival" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  dict for {name time} $arrivals {
    if {$time < $mean - $port_skew_aim} { lappend early $name }
  }
  puts [format "port skew: %d registers at ports, mean %.1f ps at SS, %d more than %.1f ps early" \
    [dict size $arrivals] $mean [llength $early] $port_skew_aim]
  if {![llength $early]} { return [list {} {} {}] }
  if {[llength $early] > 64} { error "port skew: [llength $early] early registers at ports; the step is meant for a few" }

  set nets_before [route_table]
  global_route -start_incremental
  set index 0
  foreach name [lsort $early] {
    puts [format "port skew: %-44s %.1f ps" $name [dict get $arrivals $name]]
    insert_buffer -buffer_cell $port_skew_buffer -load_pins [get_pins "$name/CLK"] \
      -buffer_name port_skew_clkbuf_$index -net_name port_skew_clk_$index
    incr index
  }
  set routed [legalize_and_route $nets_before port_skew]
  extract_for_timing $update/rcx_patterns.rules
  foreach name [lsort $early] {
    puts [format "port skew, after: %-44s %.1f ps" $name [port_skew_arrival $name]]
  }
  return $routed
}
