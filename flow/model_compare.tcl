# ITEMS

# Each port arc is timed from the port against its clock with a zero external delay and no uncertainty: setup and
# hold are the constraints at the port, and clock_out the arrival at the output port.
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}
set arcs {
  lane0_data[0] lane0_clk input
  lane3_data[31] lane3_clk input
  chan0_data[0] core_clk output
  chan3_pi_step[7] core_clk output
  ring_in_data[0] ring_clk input
  ring_out_data[0] ring_clk output
}
set items {}
foreach clock $clocks {
  lappend items "$clock insertion_min" "$clock insertion_max" "$clock skew"
}
foreach {port clock direction} $arcs {
  if {$direction eq "input"} {
    lappend items "$port setup" "$port hold"
  } else {
    lappend items "$port clock_out_max" "$port clock_out_min"
  }
}

# The Liberty script of the flow unsets a variable named corner, so the corner is kept under another name.
set view_corner $::env(CORNERS)
set side $::env(COMPARE_SIDE)
set handoff $::env(COMPARE_DIR)
foreach view [list cbr_demap.v cbr_demap.lef cbr_demap.spef cbr_demap_$view_corner.lib] {
  if {![file isfile $handoff/$view] || [file size $handoff/$view] == 0} {
    utl::error FLW 961 "No hand-off view $handoff/$view."
  }
}

# DESIGN

set results $::env(OBJECTS_DIR)/model_compare_flat_$view_corner.txt
if {$side eq "flat"} {
  file delete -force $results
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(COMPARE_ODB)
  read_spef $handoff/cbr_demap.spef
} elseif {$side eq "model"} {
  # The wrapper takes the block's ports from the hand-off netlist, whose declarations come before its first cell.
  set netlist [open $handoff/cbr_demap.v]
  set declarations {}
  set ports {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend ports $name
    } elseif {[llength $ports] && [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $ports]} {
    utl::error FLW 962 "$handoff/cbr_demap.v declares no ports."
  }
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(OBJECTS_DIR)/model_compare_wrapper.v
  set out [open $wrapper w]
  puts $out "module cbr_demap_wrapper ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  cbr_demap u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  read_lef $::env(TECH_LEF)
  read_lef $handoff/cbr_demap.lef
  read_liberty $handoff/cbr_demap_$view_corner.lib
  read_verilog $wrapper
  link_design cbr_demap_wrapper
} else {
  utl::error FLW 963 "COMPARE_SIDE is $side, not flat or model."
}

# CONSTRAINTS

# The clocks, modes and loads come from the functional constraints. The flat block also takes their derates, which
# the model's arcs already carry, and is then timed a second time with their driving cells added.
set sdc [open $::env(COMPARE_SDC)]
set kept {}
set drivers {}
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_case_analysis|set_load) } $line]} {
    lappend kept $line
  } elseif {[regexp {^set_timing_derate } $line] && $side eq "flat"} {
    lappend kept $line
  } elseif {[regexp {^set_driving_cell } $line]} {
    lappend drivers $line
  }
}
close $sdc
if {[llength $drivers] != 1} {
  utl::error FLW 964 "$::env(COMPARE_SDC) holds [llength $drivers] set_driving_cell lines, expected one."
}
set copy $::env(OBJECTS_DIR)/model_compare_${side}_$view_corner.sdc
set out [open $copy w]
puts $out [join $kept \n]
close $out
read_sdc $copy
set_propagated_clock [all_clocks]

foreach {port clock direction} $arcs {
  if {![llength [get_ports -quiet $port]]} {
    utl::error FLW 965 "The $side view has no port $port."
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# MEASURES

# The insertion delay is the rising edge's latency from report_clock_latency, which adds the model's clock tree
# paths as its internal latency.
proc latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 2
  set text [sta::redirect_string_end]
  set rise [string range $text 0 [string first "fall -> fall" $text]]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s+(-?[0-9.]+) skew} $rise -> low high skew]} {
    utl::error FLW 966 "No rising latency of $clock could be read:\n$text"
  }
  return [list $low $high $skew]
}

proc slack {port clock direction delay} {
  if {$direction eq "input"} {
    set path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
  } else {
    set path [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
  }
  if {![llength $path]} {
    utl::error FLW 967 "No $delay path from $port to $clock."
  }
  set value [get_property $path slack]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 968 "The $delay path from $port to $clock has no slack."
  }
  return $value
}

proc measure {} {
  global clocks arcs
  set values {}
  foreach clock $clocks {
    lassign [latency $clock] low high skew
    dict set values "$clock insertion_min" $low
    dict set values "$clock insertion_max" $high
    dict set values "$clock skew" $skew
  }
  foreach {port clock direction} $arcs {
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
      dict set values "$port setup" [expr {$period - [slack $port $clock $direction max]}]
      dict set values "$port hold" [expr {-[slack $port $clock $direction min]}]
    } else {
      dict set values "$port clock_out_max" [expr {$period - [slack $port $clock $direction max]}]
      dict set values "$port clock_out_min" [slack $port $clock $direction min]
    }
  }
  return $values
}

if {$side eq "flat"} {
  set plain [measure]
  eval [lindex $drivers 0]
  set driven [measure]
  set out [open $results w]
  foreach item $items {
    puts $out [list $item [dict get $plain $item] [dict get $driven $item]]
  }
  close $out
  puts "Flat figures at the $view_corner corner written to $results"
} else {

  # TABLE

  set model [measure]
  if {![file isfile $results]} {
    utl::error FLW 969 "No flat figures $results; run the flat session first."
  }
  set flat {}
  set in [open $results]
  while {[gets $in line] >= 0} {
    lassign $line item plain driven
    if {[llength $line] != 3 || ![string is double -strict $plain] || ![string is double -strict $driven]} {
      utl::error FLW 970 "Can't read the line '$line' of $results."
    }
    dict set flat $item [list $plain $driven]
  }
  close $in

  set report_file $::env(REPORTS_DIR)/model_compare_$view_corner.txt
  set report [open $report_file w]
  puts $report "corner $view_corner, $handoff/cbr_demap_$view_corner.lib against the flat block with its SPEF"
  puts $report [format "%-30s %10s %10s %10s %14s %10s" item model_ps flat_ps diff_ps flat_drive_ps drive_ps]
  set missing {}
  foreach item $items {
    if {![dict exists $model $item] || ![dict exists $flat $item]} {
      lappend missing $item
      continue
    }
    lassign [dict get $flat $item] plain driven
    set value [dict get $model $item]
    puts $report [format "%-30s %10.1f %10.1f %10.1f %14.1f %10.1f" $item $value $plain [expr {$value - $plain}] \
      $driven [expr {$driven - $plain}]]
  }
  puts $report "diff_ps is model less flat. flat_drive_ps is the flat block with the driving cells of the functional"
  puts $report "constraints, and drive_ps is what they add."
  foreach item $missing {
    puts $report "MISSING: $item"
  }
  close $report
  puts [read [open $report_file]]
  if {[llength $missing]} {
    utl::error FLW 971 "[llength $missing] items missing from the model comparison at the $view_corner corner."
  }
  puts "MODEL COMPARISON COMPLETE at the $view_corner corner"
}
