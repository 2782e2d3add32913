# ROUTED PARASITICS FOR THE ECO

# Extracts ECO_ODB and writes ECO_SPEF; with ECO_LABEL, it also reports the timing and the slew and load misses with
# the flow constraints (flow/eco.tcl reports them itself before the repair). It runs
# in a session of its own and never writes the database: extract_parasitics drops the router's patches from the wires,
# and the r09 ECO stage, which wrote its database after extracting, gave sign-off 24,852 V1 enclosure and 1,396 corner
# spacing misses that the router had mended.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_timing.tcl]

# The rules have one corner, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
if {[info exists ::env(ECO_LABEL)]} {
  read_eco_parasitics $::env(ECO_SPEF)
  report_slack "$::env(ECO_LABEL) ([file tail $::env(ECO_ODB)], extracted)"
}
