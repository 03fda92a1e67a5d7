# Flat timing of the top with the engines' own netlists and parasitics, one mode and one corner a session

set repository [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set top_out $::env(TOP_OUT)
set engine_out $::env(ENGINE_OUT)
set report $::env(REPORT)
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_engine_4 u_engine_5}
if {[info exists ::env(THREADS)] && [info commands set_thread_count] ne ""} { set_thread_count $::env(THREADS) }
if {$corner ni {SS FF}} { error "CORNER $corner: expected SS or FF" }
# Factor on the extraction's coupling capacitances, grounded: 1 as sign-off times them; 2 and 0 bound what
# crosstalk does to a path, every neighbour switching against it or with it (make xtalk-bound).
set coupling [expr {[info exists ::env(COUPLING_FACTOR)] ? $::env(COUPLING_FACTOR) : 1}]
if {![string is double -strict $coupling] || $coupling < 0 || $coupling > 2} {
  error "COUPLING_FACTOR $coupling: expected a number from 0 to 2"
}

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# A file that is there and holds the section named
proc input {path {section ""}} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing $path" }
  if {$section eq ""} { return $path }
  set handle [open $path]
  set tail ""
  while {![eof $handle]} {
    set chunk $tail[read $handle 4000000]
    if {[string first $section $chunk] >= 0} {
      close $handle
      return $path
    }
    set tail [string range $chunk end-[string length $section] end]
  }
  close $handle
  fail "$path has no $section"
}

set top_netlist [input $top_out/layout/final.v "module kwle_top"]
set engine_netlist [input $engine_out/layout/final.v "module kwle_engine"]
# Sign-off's parasitics of the corner, or other files of the same nets (TOP_SPEF, ENGINE_SPEF)
set top_spef [input [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_out/parasitics/$corner.spef"}] "*D_NET"]
set engine_spef [input [expr {[info exists ::env(ENGINE_SPEF)] ? $::env(ENGINE_SPEF) : "$engine_out/parasitics/$corner.spef"}] "*D_NET"]
set label [expr {[info exists ::env(TIMING_LABEL)] ? " $::env(TIMING_LABEL)" : ""}]

# Liberty of the corner: cells of the three flavours and the typical-only macros
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty [input $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty [input $lib_dir/asap7sc7p5t_[format $group $flavour $corner].lib.gz]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} { read_liberty [input $lib_dir/$macro.lib] }

# Both netlists, linked flat
read_verilog $engine_netlist
read_verilog $top_netlist
if {[catch {link_design kwle_top} message]} { fail "kwle_top does not link: $message" }
foreach engine $engines {
  set cell [get_cells -quiet $engine]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "kwle_engine"} { fail "no engine instance $engine" }
}

# Parasitics: the top's, then the engine's for each instance
read_spef -coupling_reduction_factor $coupling $top_spef
foreach engine $engines { read_spef -coupling_reduction_factor $coupling -path $engine $engine_spef }

# Constraints of the mode, with the tree built. The port budgets count from the mean clock arrival at the
# top's own registers, as in the top's sign-off, where the engines are macros. Each engine's clock input is
# cut inside while the constraints are read, so that the engines' registers stay out of that mean.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set roots {}
foreach engine $engines {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $engine/clk] -filter "direction == input"]
  if {![llength $loads]} { fail "$engine/clk drives nothing" }
  lappend roots {*}$loads
}
set_disable_timing $roots
read_sdc [input [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "$repository/constraints/kwle_top.sdc"}]]
unset_disable_timing $roots
set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]] != 1} { fail "no clock $clock after the constraints" }
}

# The engines' register files have a typical view only. The engine's constraints give their arcs 10% either
# way, and the top's constraints hold no register file, so the engine's derate is applied here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Loaded nets without parasitics on a timed path: tie cells and nets held by case analysis don't count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} { fail "no driver count in the annotation report" }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { fail "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} continue
  lappend unannotated $name
}
set handle [open $report.annotation w]
puts $handle $annotation
close $handle

# Worst slack and total negative slack, in ps
set figures {}
foreach side {max min} name {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "$name: no slack ($worst, $total)"
  }
  lappend figures $name $worst $total
}

# Paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $report.hold
report_clock_skew > $report.clock
report_clock_skew -hold >> $report.clock

# With PATHS set, the worst path of every endpoint under PATHS_SLACK ps (default 0) on the side PATHS_SIDE
# (max or min), in the timer's JSON form; scripts/path_table.py turns it into a table.
if {[info exists ::env(PATHS)]} {
  set side [expr {[info exists ::env(PATHS_SIDE)] ? $::env(PATHS_SIDE) : "max"}]
  set limit [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 0}]
  if {$side ni {max min} || ![string is double -strict $limit]} { fail "PATHS_SIDE $side or PATHS_SLACK $limit" }
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
    -sort_by_slack -format json -fields {net capacitance} > $::env(PATHS)
  puts "paths: endpoints under $limit ps ($side) in $::env(PATHS)"
}

# With PATH_PINS set, each line of that file (the pins of one data path, separated by spaces) is timed again
# through the same pins, and written in the same form to PATH_PINS.json, one report a path.
if {[info exists ::env(PATH_PINS)]} {
  set side [expr {[info exists ::env(PATHS_SIDE)] ? $::env(PATHS_SIDE) : "max"}]
  set source [open [input $::env(PATH_PINS)]]
  set out $::env(PATH_PINS).json
  file delete $out
  set count 0
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq ""} continue
    set through {}
    foreach pin [split [string trim $line] " "] {
      set object [get_ports -quiet $pin]
      if {![llength $object]} { set object [get_pins -quiet $pin] }
      if {![llength $object]} { fail "no pin or port $pin" }
      lappend through -through $object
    }
    report_checks -path_delay $side {*}[lrange $through 0 end-2] -to [lindex $through end] \
      -endpoint_path_count 1 -format json -fields {net capacitance} >> $out
    incr count
  }
  close $source
  puts "paths: $count timed again through their pins in $out"
}

# With INPUT_BUDGET set, the earliest arrival at the engines' data inputs against the clock of each engine's own
# registers, into that file: the minimum input delay that the engine's constraints may take. Each input net is
# timed at its driver on the top's side, which leaves the wire to the engine's pin out on the safe side. The
# engine times an input from the early arrival of its own tree and captures on the late one, so the engine's
# clock pin counts late and its tree inside early. The hold check through the earliest input adds the common
# path's credit that the timer gives it, which the engine's own session cannot see.
proc arrival_pair {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set pairs {}
  foreach {all clock edge early late} [regexp -all -inline {\((\S+) (\^|v)\) [rf] (-?[0-9.e+-]+):(-?[0-9.e+-]+)} $text] {
    if {$clock eq "clk"} { lappend pairs [list $edge $early $late] }
  }
  return $pairs
}
if {[info exists ::env(INPUT_BUDGET)]} {
  set data_ports {rst_n cfg_* pix_valid pix_data* pix_prime pix_last tbl_req tbl_write tbl_addr* tbl_wdata* bits_credit}
  set handle [open $::env(INPUT_BUDGET) w]
  puts $handle "# engine  earliest_input_ps  input_pin  driver  clock_pin_early_ps  clock_pin_late_ps  registers_early_mean_ps  registers_late_mean_ps  registers_late_max_ps  common_path_credit_ps  budget_ps"
  set budgets {}
  foreach engine $engines {
    set late_sum 0.0
    set early_sum 0.0
    set late_max -1e9
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {![string match $engine/* [get_full_name $pin]]} continue
      if {[get_property [$pin instance] is_macro]} continue
      foreach pair [arrival_pair $pin] {
        lassign $pair edge early late
        if {$edge ne "^"} continue
        set late_sum [expr {$late_sum + $late}]
        set early_sum [expr {$early_sum + $early}]
        set late_max [expr {max($late_max, $late)}]
        incr count
      }
    }
    if {!$count} { fail "$engine: no register clock arrival" }
    set pin_early 1e9
    set pin_late -1e9
    foreach load [get_pins -quiet -of_objects [get_nets $engine/clk] -filter "direction == input && is_hierarchical == 0"] {
      foreach pair [arrival_pair $load] {
        lassign $pair edge early late
        if {$edge ne "^"} continue
        set pin_early [expr {min($pin_early, $early)}]
        set pin_late [expr {max($pin_late, $late)}]
      }
    }
    if {$pin_late < 0} { fail "$engine: no clock arrival at its clock pin" }
    set earliest 1e9
    set earliest_pin ""
    set earliest_driver ""
    foreach pattern $data_ports {
      foreach pin [get_pins -quiet $engine/$pattern] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { fail "$engine: no net on [get_full_name $pin]" }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {![llength $drivers]} { set drivers [get_ports -quiet -of_objects $net] }
        if {[llength $drivers] != 1} { fail "$engine: [get_full_name $pin] has [llength $drivers] drivers" }
        set pairs [arrival_pair $drivers]
        if {![llength $pairs]} { fail "$engine: no clk arrival at [get_full_name $drivers]" }
        foreach pair $pairs {
          if {[lindex $pair 1] < $earliest} {
            set earliest [lindex $pair 1]
            set earliest_pin [get_full_name $pin]
            set earliest_driver [get_full_name $drivers]
          }
        }
      }
    }
    if {$earliest_pin eq ""} { fail "$engine: no data input found" }
    set late_mean [expr {$late_sum / $count}]
    set early_mean [expr {$early_sum / $count}]
    # Common-path credit of the hold check through that input, as the timer gives it
    with_output_to_variable text [list report_checks -path_delay min -through [get_pins $earliest_pin] -digits 3]
    set credit 0.0
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> found]} { set credit [expr {abs($found)}] }
    set budget [expr {$earliest - $pin_late - ($early_mean - $pin_early) + $credit}]
    lappend budgets $budget
    puts $handle [format "%s  %.1f  %s  %s  %.1f  %.1f  %.1f  %.1f  %.1f  %.1f  %.1f" $engine $earliest $earliest_pin \
      $earliest_driver $pin_early $pin_late $early_mean $late_mean $late_max $credit $budget]
  }
  puts $handle [format "budget_ps %.1f" [tcl::mathfunc::min {*}$budgets]]
  close $handle
  puts [format "input budget: %.1f ps (%s)" [tcl::mathfunc::min {*}$budgets] $::env(INPUT_BUDGET)]
}

# Figures and verdict
set handle [open $report w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "coupling_factor $coupling"
puts $handle "top_spef [file normalize $top_spef]"
puts $handle "engine_spef [file normalize $engine_spef]"
puts $handle "top [file normalize $top_out]"
puts $handle "engine [file normalize $engine_out]"
puts $handle "unannotated_drivers $drivers"
puts $handle "unannotated_timed [llength $unannotated]"
set failed 0
foreach {name worst total} $figures {
  puts $handle "${name}_worst_ps [format %.1f $worst]"
  puts $handle "${name}_tns_ps [format %.1f $total]"
  set verdict [expr {$worst < 0 || $total < 0 ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts "$verdict  $mode $corner[expr {$coupling == 1 ? "" : " coupling x$coupling"}]$label $name: worst [format %.1f $worst] ps, TNS [format %.1f $total] ps"
}
if {[llength $unannotated]} {
  incr failed
  puts "FAIL  $mode $corner: [llength $unannotated] timed drivers without parasitics, such as [lrange $unannotated 0 4]"
}
puts $handle "verdict [expr {$failed ? "FAIL" : "PASS"}]"
close $handle
if {$failed} { exit 1 }
