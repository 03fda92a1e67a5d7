# The bound's model in a level's own session: its routed database timed at SS with the update's extraction
# rules whose coupling is scaled by each factor in turn, worst slack and TNS in both modes, for comparing with
# the flat bound (flat timing with every coupling doubled) on the same layouts
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow corners.tcl]
set report $::env(REPORT)
set database $::env(DATABASE)
if {![file isfile $database]} { error "coupling fit: no database $database" }

load_corners $database {SS}
set handle [open $report w]
puts $handle "# level factor mode setup_worst_ps setup_tns_ps"
foreach {factor rules} $::env(FACTOR_RULES) {
  if {![file isfile $rules]} { error "coupling fit: no rules $rules" }
  extract_for_timing $rules
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    lassign [corner_slack SS max] worst total
    puts $handle [format "%s %s %s %.1f %.1f" $level $factor $mode $worst $total]
    puts [format "coupling fit: %s x%s %s: setup %.1f ps, TNS %.1f ps" $level $factor $mode $worst $total]
  }
}
close $handle
