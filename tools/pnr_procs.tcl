# The layout tool's own commands and options that the layout stages and the flat scripts call, as
# procedures, sourced by flow/common.tcl through LAYOUT_PROCS. Only definitions: nothing runs on sourcing.

# Extraction whose parasitics the timer then reads, with the given rules
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Extraction of a stage that the router may have left with shorts or opens: such faults warn only
proc extract_allowing_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# A buffer that buffer_ports puts on a port is kept by later repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# The clock tree from the given buffers and root buffer, its skew bounded (ps)
proc build_clock_tree {buffers root max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew
}
