# Worst paths of a routed level as its timing model sees them: the session of flow/views.tcl (one corner,
# the SDC without its driving cells, parasitics extracted with the given rules), with the worst hold or
# setup paths reported in full. It writes no view.
#   LEVEL, BUILD_DIR, CORNER, RULES, PATH_SIDE (min or max), PATH_COUNT, REPORT (output file)
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]
source [file join $script_dir .. flow corners.tcl]
foreach name {CORNER RULES PATH_SIDE PATH_COUNT REPORT} {
  if {![info exists ::env($name)]} { error "view_paths: $name is not set" }
}
set corner $::env(CORNER)
set side $::env(PATH_SIDE)
if {$side ni {min max}} { error "view_paths: PATH_SIDE must be min or max, not $side" }
if {![file exists $::env(RULES)]} { error "view_paths: no extraction rules $::env(RULES)" }
set SDC_VIEW 1
load_corners $build/final/$level.odb [list $corner]
extract_for_timing $::env(RULES)
lassign [corner_slack $corner $side] worst
set out [open $::env(REPORT) w]
puts $out "# $level at $corner, [expr {$side eq {min} ? {hold} : {setup}}], as its timing model's session sees it"
puts $out "# worst [format %.1f $worst] ps"
close $out
report_checks -path_delay $side -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $::env(REPORT)
puts "view_paths $level $corner $side: worst [format %.1f $worst] ps, report $::env(REPORT)"
