# Buffers added by the timing-driven placer and the resizer arrive without supply connections.
global_connect

source [file join [file dirname [info script]] scan_stitch.tcl]

set ::place_stage global
source [file join [file dirname [info script]] place_report.tcl]
