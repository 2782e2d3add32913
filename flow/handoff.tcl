source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN

if {![file isfile $::env(HANDOFF_ODB)]} {
  utl::error FLW 951 "No database $::env(HANDOFF_ODB)."
}

# The session loads one corner, because with both loaded the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS

# The functional constraints are read without their driving cells, because write_timing_model counts the clock port's
# driver into every arc. A later set_input_transition or set_drive does not replace a driving cell in OpenSTA.
set sdc [open $::env(HANDOFF_SDC)]
set text [read $sdc]
close $sdc
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
  utl::error FLW 952 "$::env(HANDOFF_SDC) does not hold exactly one set_driving_cell."
}
set copy $::env(OBJECTS_DIR)/handoff_$::env(CORNERS).sdc
set sdc [open $copy w]
puts $sdc $text
close $sdc

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# PARASITICS

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics $::env(HANDOFF_PARASITICS)
if {$parasitics eq "extracted"} {
  if {![design_is_routed]} {
    utl::error FLW 953 "$::env(HANDOFF_ODB) holds no detailed routes to extract."
  }
  # The timer reads extracted parasitics only from a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/handoff_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    utl::error FLW 954 "$::env(HANDOFF_ODB) holds no global routes."
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  utl::error FLW 955 "HANDOFF_PARASITICS is $parasitics, not extracted, global_routing or placement."
}

# TIMING MODEL

set corner $::env(CORNERS)
write_timing_model -library_name cbr_demap_$corner $::env(HANDOFF_DIR)/cbr_demap_$corner.lib

# LAYOUT VIEWS

# These views are the same at every corner, so only the slow session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/cbr_demap.lef
  write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(HANDOFF_DIR)/cbr_demap.v
  if {$parasitics eq "extracted"} {
    file copy -force $spef $::env(HANDOFF_DIR)/cbr_demap.spef
  } else {
    utl::warn FLW 956 "No SPEF is written from $parasitics parasitics."
  }
}
