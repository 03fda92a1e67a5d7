# Scan flops in place of the plain ones; chains are stitched after the first global placement
source [file join [file dirname [info script]] common.tcl]
load_stage $build/1_floorplan.odb

set db [ord::get_db]
set enable [[block] findBTerm scan_en]
if {$enable eq "NULL"} { error "no port scan_en" }
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] scan_en]
  $enable connect $enable_net
}

# DFFHQN and SDFH share CLK, D and QN; SE goes to the shift enable and SI stays open until stitching.
# Spare cells and flops with an asynchronous reset (synchronizers) have no twin and stay.
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> size]} {
    if {[regexp {^DFF} $master]} { dict incr kept $master }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_L]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan flops: $swapped swapped"
dict for {master count} $kept { puts "kept without scan: $count $master" }

set handle [settings_file scan.txt]
puts $handle "swapped $swapped"
dict for {master count} $kept { puts $handle "kept $master $count" }
close $handle
checkpoint 2_scan
