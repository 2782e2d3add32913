source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# TIMING

# The extraction of the routed database comes from flow/eco_extract.tcl, run before this script in a session of its
# own, since extraction drops the router's patches from the wires that this script writes.
source [file join [file dirname [info script]] eco_timing.tcl]
read_eco_parasitics $::env(RESULTS_DIR)/eco_before.spef
report_slack "Before the ECO"

# SETUP AND HOLD BY THRESHOLD VOLTAGE

# Cells on failing setup paths take their SLVT flavour, and cells on failing hold paths their RVT flavour, which keeps
# every wire. On the routed r08 database 39 swaps took setup from -24.0 to +9.4 ps with its extracted parasitics. A
# cell is left as it is where its output has under the guard of slack on the other side.
source [file join [file dirname [info script]] vt_swap.tcl]
set swapped [vt_swap max $::env(ECO_SETUP_MARGIN) $::env(ECO_SWAP_GUARD) 8]
incr swapped [vt_swap min $::env(ECO_HOLD_MARGIN) $::env(ECO_SWAP_GUARD) 8]
utl::report "ECO: $swapped cells took another flavour."
report_slack "After the swaps"

# REPAIRS THAT MOVE WIRES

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

source [file join [file dirname [info script]] port_buffers.tcl]
set hold_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN)}]
set electrical [electrical_misses]
set bare [bare_ports]
utl::report "ECO: hold under margin $hold_miss, slew and load misses $electrical, bare ports [llength $bare]"
set touched [dict create]
# New cells need new wires, and the router does not keep the others: every net keeps its guide, but detailed routing
# still assigns tracks to the whole design and costs a whole detailed route. The repairs are therefore made only on
# request (ECO_ROUTE = 1), and what is left stands in the report below and at sign-off.
if {$::env(ECO_ROUTE) && ($hold_miss || $electrical || [llength $bare])} {
  set before [net_records $block]
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  buffer_bare_ports BUFx2_ASAP7_75t_R
  # The resizer times these repairs with wire load models, not with the extracted parasitics (EST-0027), so it mends
  # only what it sees that way; the misses that remain are reported after the ECO.
  if {$electrical} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  # Only new and resized cells are legalized: the others are locked for the moment.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
        && [lindex [dict get $before_insts $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  dict for {name pins} [net_records $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    dict set touched $name [$block findNet $name]
  }

  # The nets of the cells beside a new or moved cell are routed again too. On r13's database the router stopped
  # (DRT-1231) at one flop input in its third pass both without them and with them, so they do not cure that stop.
  set halo_x [expr {2 * [$block getDbUnitsPerMicron]}]
  set halo_y [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach changed $boxes {
      lassign $changed x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
        dict set touched [$net getName] $net
        incr neighbours
      }
      break
    }
  }
  utl::report "ECO: [llength $boxes] cells new or moved, [expr {[dict size $touched] - $neighbours}] nets changed, $neighbours nets beside them."
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO: [dict size $touched] nets lost their wires."
  global_route -end_incremental
}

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
  filler_placement $::env(FILL_CELLS)
}
if {![design_is_routed]} {
  utl::error FLW 931 "The ECO left nets without routes."
}

# FILL AND SUPPLIES

global_connect
check_placement

# The parasitics read above no longer fit the nets that were rerouted; flow/eco_extract.tcl reports the result on
# the written database.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
