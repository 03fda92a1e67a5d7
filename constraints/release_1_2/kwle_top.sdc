# Kerman-WLE top constraints, in ps and fF

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "SIGNOFF_MODE $mode: expected func or shift" }

# Clocks
set core_period [expr {$mode eq "func" ? 943.0 : 10000.0}]
set apb_period [expr {$mode eq "func" ? 5000.0 : 10000.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only: their arcs get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test mode
if {$mode eq "func"} {
  # Capture paths are timed in func, with the shift enable held low.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers are in circuit in func.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode times the chains alone, with the shift enable held high.
  set_case_analysis 1 [get_ports scan_en]
  # In test the tester drives the resets straight, past the synchronizers.
  set_case_analysis 1 [get_ports scan_mode]
}

# Drive and load
# Views are written without the driving cell (SDC_VIEW set).
if {![info exists ::SDC_VIEW] && ![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [get_ports {s_axis_tready apb_* irq scan_out*}]
set_load 10.0 [get_ports m_axi_*]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Stream: the read DMA abuts the block
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tdest* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$core_clock -max 425 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Write port: the NoC port is across the die
set write_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}]
set write_outputs [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_awcache* m_axi_awprot* m_axi_awqos*
                              m_axi_wvalid m_axi_wdata* m_axi_wlast m_axi_bready}]
set_input_delay {*}$core_clock -max 470 $write_inputs
set_input_delay {*}$core_clock -min 0 $write_inputs
set_output_delay {*}$core_clock -max 470 $write_outputs
set_output_delay {*}$core_clock -min 0 $write_outputs

# Register interface and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_pready apb_prdata* apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports: chain 31 shifts on pclk, the others on clk
# They get 10% of the period outside the block, not the 40% of the engines' ports: in func mode scan_en is
# held low and the ports are static, and in shift mode the tester drives them at 10 ns.
set scan_budget 0.10
set apb_chain 31
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {$scan_budget * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {$scan_budget * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max [expr {$scan_budget * $apb_period}] [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_clock -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_clock -max [expr {$scan_budget * $apb_period}] [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_clock -min 0 [get_ports "scan_out\[$apb_chain\]"]

# Asynchronous resets
# rst_n and presetn are asserted at any time into their synchronizers; the bound keeps the release
# within one core period of the port, and hold has no meaning without a launching clock.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
# Asynchronous assertion: no hold check from the core reset port.
set_false_path -hold -from [get_ports rst_n]
# The APB reset is bounded like the core reset.
set_max_delay -ignore_clock_latency 943 -from [get_ports presetn]
# Asynchronous assertion: no hold check from the APB reset port.
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# clk and pclk are asynchronous. Commands and status cross by four-phase handshakes into two-flop
# synchronizers, so only the wire and cell delay of each crossing counts; it is held within one
# core period, the longest bound that the limits allow.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from the APB side into the core.
set_max_delay -ignore_clock_latency 943 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for crossings from pclk into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
