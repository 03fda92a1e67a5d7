# Kerman-WLE engine constraints, in ps and fF

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "SIGNOFF_MODE $mode: expected func or shift" }

# Clock
set period [expr {$mode eq "func" ? 943.0 : 10000.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are typical only: their arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# Test mode
if {$mode eq "func"} {
  # Capture paths are timed in func, with the shift enable held low.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode times the chains alone, with the shift enable held high.
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
# Views of the block are written without the driving cell (SDC_VIEW set), so that the top's own driver counts once.
if {![info exists ::SDC_VIEW] && ![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n cfg_* pix_valid pix_data* pix_prime pix_last tbl_req tbl_write tbl_addr* tbl_wdata* bits_credit}]
set data_outputs [get_ports {pix_credit tbl_rvalid tbl_rdata* bits_valid bits_data* bits_first bits_last done}]

# Every port is registered at both ends, and the top's register sits in the spine slice opposite the
# engine, about 20 um beyond the north edge. That side needs a clock-to-output or a setup and a short
# wire (about 120 ps at SS); it gets 40% of the period, and the engine keeps 60% for its own wire from
# the north edge to a register up to 108 um away.
set budget [expr {0.40 * $period}]

# Minimum input delay. At the top every data input is launched from a spine register at least 42.2 ps after
# the engine's own registers clock, at FF with every coupling left out, the engine's clock pin late, its tree
# early and the common path's credit counted (75 ps and more at SS). The engine takes 40 ps of it, and the
# top's sign-off flow checks that it still holds (make input-budget).
set input_hold_budget 40
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min $input_hold_budget $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports, timed from the tester in both modes
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
