# Procedures of the ECO's stages: cells, nets and wires of a level's database, the update's RC and cells

proc read_text {path} {
  if {![file isfile $path]} { error "missing $path" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Cells as the stages count them: fill, taps and blocks aside
proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]}]
}

# Layer RC of the update, with M8 and M9 as the flow sets them
proc update_layer_rc {} {
  global update repository
  source $update/setRC.tcl
  set upper 0
  foreach line [split [read_text $repository/flow/common.tcl] \n] {
    if {[regexp {^\s*(set_layer_rc -layer M[89] .*)$} $line -> command]} {
      eval $command
      incr upper
    }
  }
  if {$upper != 2} { error "flow/common.tcl: $upper settings of M8 and M9, expected 2" }
}

proc banned_masters {} {
  global update
  set banned {}
  foreach line [split [read_text $update/banned_cells.txt] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} { lappend banned [lindex $line 0] }
  }
  if {![llength $banned]} { error "$update/banned_cells.txt lists no cell" }
  return $banned
}

proc banned_instances {} {
  set banned [banned_masters]
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} { lappend found $inst }
  }
  return $found
}

# Each cell's master, place, orientation and status
proc cell_table {} {
  set table [dict create]
  foreach inst [[block] getInsts] {
    if {![is_cell $inst]} continue
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}

# Instances of the names that still stand
proc locked_instances {names} {
  set found {}
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} { lappend found $inst }
  }
  return $found
}

# Each signal net's pins, with the master and place of their instances
proc net_table {} {
  set table [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set table [$net getName] [lsort $pins]
  }
  return $table
}

# An allowed master of the same function and footprint; "" if there is none
proc allowed_twin {master} {
  set dont_use [barred_cells]
  set width [$master getWidth]
  set height [$master getHeight]
  set own [lindex [get_lib_cells */[$master getName]] 0]
  if {$own eq ""} { return "" }
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {$name eq [$master getName] || [$candidate getWidth] != $width || [$candidate getHeight] != $height} continue
      set barred 0
      foreach pattern $dont_use { if {[string match $pattern $name]} { set barred 1; break } }
      if {$barred} continue
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$lib_cell ne "" && [sta::equiv_cells $own $lib_cell]} { return $name }
    }
  }
  return ""
}

# Figures of one step, as stage_figures leaves them, read back
proc read_figures {name} {
  global build
  set figures [dict create]
  foreach line [split [read_text $build/${name}_timing.txt] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
  }
  return $figures
}

proc detailed_route_once {report seed} {
  file delete -force $report
  detailed_route -output_drc $report -verbose 1 -or_seed $seed
}

# Nets named in a router error: by name, or by an instance pin on them
proc error_nets {message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s'",:()]+} $message] {
    set net [[block] findNet $word]
    if {$net ne "NULL"} {
      lappend nets $word
      continue
    }
    if {[regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin]} {
      set inst [[block] findInst $inst_name]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
  }
  return [lsort -unique $nets]
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
