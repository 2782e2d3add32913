source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports BUFx2_ASAP7_75t_R

# SCAN MODE

# Scan mode is held by case analysis in every mode, so the resizer never buffers the nets that carry it to the reset
# synchronizers across the die. They are repaired here with the case analysis lifted for the moment. The stitched chains
# have changed the nets since the placer's estimate.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# Buffers added by the timing-driven placer and the resizer arrive without supply connections.
global_connect

set ::place_stage global
source [file join [file dirname [info script]] place_report.tcl]
