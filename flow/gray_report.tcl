source $::env(SCRIPTS_DIR)/load.tcl

# TARGETS

set max_delay 500.0
set max_spread 200.0

# DESIGN AND CONSTRAINTS

if {![file isfile $::env(GRAY_ODB)]} {
  utl::error FLW 940 "No database $::env(GRAY_ODB)."
}

# The session loads one corner, so that every figure below belongs to it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRAY_ODB)
set ::clock_tree_built 1
read_sdc $::env(GRAY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics $::env(GRAY_PARASITICS)
if {$parasitics eq "extracted"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    utl::error FLW 941 "$::env(GRAY_ODB) holds no detailed routes to extract."
  }
  # The hand-off reads the SPEF that it publishes, so that the report and the views share one extraction.
  if {[info exists ::env(GRAY_SPEF)]} {
    if {![file isfile $::env(GRAY_SPEF)] || [file size $::env(GRAY_SPEF)] == 0} {
      utl::error FLW 957 "No SPEF $::env(GRAY_SPEF)."
    }
    read_spef $::env(GRAY_SPEF)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/gray_report_$::env(CORNERS).spef
    read_spef $::env(OBJECTS_DIR)/gray_report_$::env(CORNERS).spef
  }
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    utl::error FLW 942 "$::env(GRAY_ODB) holds no global routes."
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  utl::error FLW 943 "GRAY_PARASITICS is $parasitics, not extracted, global_routing or placement."
}

# BUSES

# Each bus is found from its synchronizer's first stage, and the worst path into that stage must start at the
# pointer bit of the same name.
array set sinks {}
foreach cell [get_cells -quiet *u_ebuf.u_sync_*_ptr.stage1*] {
  if {![regexp {^g_lane\[(\d)\]\.u_ebuf\.u_sync_(wr|rd)_ptr\.stage1\[(\d+)\]} [get_full_name $cell] -> lane side bit]} {
    utl::error FLW 944 "[get_full_name $cell] is no pointer synchronizer stage."
  }
  set sinks($lane,$side,$bit) $cell
}
array set sources {}
foreach cell [get_cells -quiet *u_ebuf.*_ptr*] {
  if {![regexp {^g_lane\[(\d)\]\.u_ebuf\.(wr|rd)_ptr\[(\d+)\]} [get_full_name $cell] -> lane side bit]} continue
  if {![llength [get_pins -quiet [get_full_name $cell]/CLK]]} continue
  if {[info exists sources($lane,$side,$bit)]} {
    utl::error FLW 950 "[get_full_name $cell] and [get_full_name $sources($lane,$side,$bit)] both hold one pointer bit."
  }
  set sources($lane,$side,$bit) $cell
}

set buses {}
foreach lane {0 1 2 3} {
  lappend buses [list $lane wr lane${lane}_clk core_clk] [list $lane rd core_clk lane${lane}_clk]
}
set missing {}
foreach bus $buses {
  for {set bit 0} {$bit < 6} {incr bit} {
    set key [lindex $bus 0],[lindex $bus 1],$bit
    if {![info exists sources($key)] || ![info exists sinks($key)]} {
      lappend missing $key
    }
  }
}
if {[llength $missing] || [array size sinks] != 48 || [array size sources] != 48} {
  utl::error FLW 945 "Found [array size sources] pointer flops and [array size sinks] synchronizer stages, expected 48\
    each. Missing lane, pointer and bit: $missing"
}

# ARRIVALS

proc arrival {pin side edge} {
  set time [get_property $pin arrival_${side}_$edge]
  if {$time eq "" || abs($time) > 1e6} {
    utl::error FLW 946 "[get_full_name $pin] has no $side $edge arrival."
  }
  return $time
}

# A bit's delay runs from the pointer flop's clock pin to the first stage's D pin, at the later of its rise and fall.
# Its arrival for the spread is taken at that D pin, rise and fall, less the first stage's own clock arrival, so
# that the spread is what the capturing flops see.
set corner $::env(CORNERS)
set bit_rows {}
set rows {}
set misses {}
foreach bus $buses {
  lassign $bus lane side from to
  set worst 0.0
  set worst_bit ""
  set relative {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set source_clock [get_pins [get_full_name $sources($lane,$side,$bit)]/CLK]
    set sink_clock [get_pins [get_full_name $sinks($lane,$side,$bit)]/CLK]
    set data [get_pins [get_full_name $sinks($lane,$side,$bit)]/D]

    set path [find_timing_paths -to $data -path_delay max]
    if {![llength $path]} {
      utl::error FLW 947 "No timed path ends at [get_full_name $data]."
    }
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    if {$start ne [get_full_name $sources($lane,$side,$bit)] || $launch ne $from || $capture ne $to} {
      utl::error FLW 948 "[get_full_name $data] is reached from $start on $launch, captured on $capture, not from\
        [get_full_name $sources($lane,$side,$bit)] on $from into $to."
    }

    set launched [arrival $source_clock max rise]
    set captured [arrival $sink_clock max rise]
    set rise [arrival $data max rise]
    set fall [arrival $data max fall]
    set delay [expr {max($rise, $fall) - $launched}]
    if {$delay > $worst || $worst_bit eq ""} {
      set worst $delay
      set worst_bit $bit
    }
    lappend relative [expr {$rise - $captured}] [expr {$fall - $captured}]
    set bit_verdict [expr {$delay > $max_delay ? "fail" : "pass"}]
    lappend bit_rows [format "%-5s %-4s %3d %-10s %-10s %-6s %8.1f %11.1f %11.1f %-7s" $lane $side $bit $from $to \
      $corner $delay [expr {$rise - $captured}] [expr {$fall - $captured}] $bit_verdict]
  }
  set spread [expr {[tcl::mathfunc::max {*}$relative] - [tcl::mathfunc::min {*}$relative]}]
  set verdict pass
  if {$worst > $max_delay} {
    set verdict fail
    lappend misses "lane $lane $side pointer delay [format %.1f $worst] ps on bit $worst_bit"
  }
  if {$spread > $max_spread} {
    set verdict fail
    lappend misses "lane $lane $side pointer spread [format %.1f $spread] ps"
  }
  lappend rows [format "%-5s %-4s %-10s %-10s %-6s %-15s %8.1f %4d %9.1f %-7s" $lane $side $from $to $corner \
    $parasitics $worst $worst_bit $spread $verdict]
}

# REPORT

# The bus table comes first, then every bit of every bus.
set report_file $::env(REPORTS_DIR)/gray_pointers_$corner.txt
if {[info exists ::env(GRAY_REPORT)]} {
  set report_file $::env(GRAY_REPORT)
}
set report [open $report_file w]
puts $report [format "%-5s %-4s %-10s %-10s %-6s %-15s %8s %4s %9s %-7s" lane bus from to corner parasitics \
  delay_ps bit spread_ps verdict]
puts $report [join $rows \n]
puts $report "limits: delay $max_delay ps on every bit, spread $max_spread ps across each bus"
puts $report ""
puts $report [format "%-5s %-4s %3s %-10s %-10s %-6s %8s %11s %11s %-7s" lane bus bit from to corner delay_ps \
  at_rise_ps at_fall_ps verdict]
puts $report [join $bit_rows \n]
puts $report "at_rise_ps and at_fall_ps are the arrivals at D less the first stage's own clock arrival"
close $report
puts [read [open $report_file]]

if {[llength $rows] != 8 || [llength $bit_rows] != 48} {
  utl::error FLW 958 "Reported [llength $rows] buses and [llength $bit_rows] bits, expected 8 and 48."
}
if {[llength $misses]} {
  utl::error FLW 949 "Gray pointer targets missed at the $corner corner: [join $misses {, }]."
}
puts "GRAY POINTERS PASS at the $corner corner"
