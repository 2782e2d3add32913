# ECO TIMING

# The project's flow constraints are read again, not the copy that global routing wrote, so that a change to them
# reaches the ECO without a new route. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc read_eco_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_slack {label} {
  utl::report $label
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  utl::report "Slew and load misses: [electrical_misses]"
}
