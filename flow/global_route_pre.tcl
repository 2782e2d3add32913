# LAYER ADJUSTMENTS

# With the platform's even 0.25, global routing put 39% of M3 and 32% of M2 to use against 13% of M4 and 10% of M5,
# and the detailed router was left with 30,644 violations after its first pass, most of them on M2 and M3 (run r06).
# The lower layers are held back so that the global routes climb.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# SCAN MODE

# Scan mode is held by case analysis in every mode, so the repair after global routing leaves alone the nets that carry
# it to the reset synchronizers. The placement hook repairs them on the placer's estimate, which passed on r09 while
# four loads of the routed net read 361.6 ps at the slow corner (limit 320). The repair here lifts the case analysis
# too, on the global routes.
if {[info procs ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
  proc ::repair_design_helper {} {
    unset_case_analysis [get_ports scan_mode]
    ::orfs_repair_design_helper
    set_case_analysis 0 [get_ports scan_mode]
  }
}
