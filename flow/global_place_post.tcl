# Buffers added by the timing-driven placer and the resizer arrive without supply connections.
global_connect

set ::place_stage global
source [file join [file dirname [info script]] place_report.tcl]
