# The layout tool's own commands in the ECO's stages: the kit update's repair (flow/eco.tcl) and the
# coupling repair (flow/coupling.tcl), sourced through ECO_HOOK

# The kit update's setup and hold repair: no cell moved
proc eco_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}
proc eco_hold_repair {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# Price of speed in cell area for the setup repair
proc repair_price {value} {
  set_opt_config -area_per_period $value
}

# A round of repair that can be taken back with its wiring
proc trial_open {} {
  begin_trial
}
proc trial_close {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Setup repair with the given moves (threshold, size, buffer): no cell moved, none made smaller or taken
# out, no pins swapped and no gates cloned
proc coupling_setup_repair {moves margin} {
  set sequence {}
  foreach move $moves {
    switch -- $move {
      threshold { lappend sequence vt_swap }
      size - buffer { lappend sequence $move }
      default { error "coupling_setup_repair: unknown move $move" }
    }
  }
  repair_timing -setup -setup_margin $margin -sequence $sequence -skip_size_down -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again
}

# Hold repair at the misses only, each resized cell keeping its footprint, no cell moved
proc coupling_hold_repair {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -match_cell_footprint -skip_cell_moves \
    -skip_placing_again
}
