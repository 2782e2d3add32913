source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS

# The project's flow constraints are read again, not the copy that global routing wrote, so that a change to them
# reaches the ECO without a new route. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ROUTED PARASITICS

# The rules have one corner, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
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

# Each net is remembered with its pins and their cells' places and masters. A net whose record changes, through a new,
# moved, resized or removed cell, loses its wire and is routed again.
proc net_records {block} {
  set records [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}
set before [net_records $block]

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports BUFx2_ASAP7_75t_R
# Slew is repaired first. Sign-off found fast-corner slews over the 320 ps limit on nets that the placement stage had
# buffered (r06).
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

set touched [dict create]
dict for {name pins} [net_records $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  dict set touched $name [$block findNet $name]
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

# The router takes the flow's own settings, as in the detailed route stage.
set arguments "-output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1"
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[dict size $touched]} {
  detailed_route {*}$arguments
}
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
