source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTED PARASITICS

# The rules have one corner, so both corners read the same extraction.
proc read_routed_parasitics {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  utl::report $label
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

read_routed_parasitics eco_before
report_slack "Before the ECO"

# REPAIR

# Cells are remembered with their places, so that only the nets of new and moved cells lose their wires.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $touched] nets lost their wires."
global_route -end_incremental

# DETAILED ROUTE

set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 931 "The ECO left nets without routes."
}

# FILL AND SUPPLIES

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics eco_after
report_slack "After the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
