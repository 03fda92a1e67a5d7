# Scan chains stitched by location after the first global placement

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set found [$inst findITerm $name]
      if {$found ne "NULL"} { set next $found; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Ports scan_out[i] are tied low in the RTL: free them from the tie cell
proc free_output {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

proc input_net {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $port]
    $bterm connect $net
  }
  return $net
}

# Order of one chain's flops: two columns, down the west one and up the east one, so that both ends lie
# near the north edge where the ports are
proc snake {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $by_x $half end]]
  return [concat $down $up]
}

# chains: {clock port first chain count} for each clock
proc stitch_chains {plan} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
  }
  set report {}
  foreach {port first count} $plan {
    if {![dict exists $flops $port]} { error "no scan flop clocked from $port" }
    set group [lsort -integer -index 1 [dict get $flops $port]]
    set total [llength $group]
    for {set chain 0} {$chain < $count} {incr chain} {
      set from [expr {$chain * $total / $count}]
      set to [expr {($chain + 1) * $total / $count - 1}]
      set order [snake [lrange $group $from $to]]
      # No chain ends on a synchronizer's first stage
      set last [lindex $order end 0]
      if {[string match *stage1* [$last getName]] && [llength $order] > 1} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
      }
      set index [expr {$first + $chain}]
      set net [input_net "scan_in\[$index\]"]
      foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
      }
      [free_output "scan_out\[$index\]"] connect $net
      lappend report [list $index $port [llength $order]]
    }
    dict unset flops $port
  }
  dict for {port group} $flops {
    if {$port ne ""} { error "[llength $group] scan flops on clock $port have no chain" }
    error "[llength $group] scan flops have no clock"
  }
  return $report
}
