source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND CONSTRAINTS

# The session loads one corner, so that every figure below belongs to it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires are estimated on M5, as in the tree step.
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  if {![grt::have_routes]} {
    utl::error FLW 934 "$::env(CLOCK_ODB) holds no global routes."
  }
  estimate_parasitics -global_routing
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "extracted"} {
  # The kit's extraction rules have one corner, which every corner reads.
  if {![design_is_routed]} {
    utl::error FLW 935 "$::env(CLOCK_ODB) holds no detailed routes."
  }
  # The hand-off reads the SPEF that it publishes, so that the report and the views share one extraction.
  if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file isfile $::env(CLOCK_SPEF)] || [file size $::env(CLOCK_SPEF)] == 0} {
      utl::error FLW 937 "No SPEF $::env(CLOCK_SPEF)."
    }
    read_spef $::env(CLOCK_SPEF)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/clock_report_$::env(CORNERS).spef
    read_spef $::env(OBJECTS_DIR)/clock_report_$::env(CORNERS).spef
  }
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max > /dev/null

# SINKS

# Each clock pin is read at its early and its late arrival, with the constraints' derates and driving cell. The
# insertion delay is the latest late arrival, and the skew runs from the earliest early arrival to it, so the skew
# carries the whole OCV spread with no credit for the common part of the tree.
proc arrivals {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Each clock pin is traced back through the layout to its clock port, noting any clock gate on the way, because the
# timer takes no macro for a register. Clock gates themselves are no sinks of the tree. Every net on the way is kept as
# part of the tree.
array set tree_nets {}
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gated 0
  while {$net ne "NULL"} {
    set ::tree_nets([$net getName]) $net
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return {}
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return {}
}

proc layout_pin {pin} {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> name terminal
  set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 932 "$name is not in the layout."
  }
  return [$inst findITerm $terminal]
}

array set srams {}
set sram_pins [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
if {[llength $sram_pins] != 20} {
  utl::error FLW 933 "Found [llength $sram_pins] SRAM clock pins, expected 20."
}
set sram_names {}
foreach pin $sram_pins {
  lappend sram_names [get_full_name $pin]
  lappend srams([lindex [clock_source [layout_pin $pin]] 0]) [arrivals $pin]
}
if {[info exists srams()]} {
  utl::error FLW 931 "[llength $srams()] SRAM clock pins have no clock."
}

# LATENCY AND SKEW

# A group's bounds are its earliest early arrival and its latest late arrival.
proc bounds {pairs} {
  set early {}
  set late {}
  foreach pair $pairs {
    lappend early [lindex $pair 0]
    lappend late [lindex $pair 1]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc span {pairs} {
  if {![llength $pairs]} {
    return "-"
  }
  return [format "%.0f-%.0f" {*}[bounds $pairs]]
}

set corner $::env(CORNERS)
set mode $::env(CLOCK_MODE)
set stem $::env(REPORTS_DIR)/clock_report_${mode}_$corner
set report_file $stem.txt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}
set report [open $report_file w]
puts $report "mode $mode, corner $corner, $::env(CLOCK_PARASITICS) parasitics"
puts $report [format "%-10s %-6s %6s %9s %9s %8s %10s %10s %10s" clock corner sinks early_ps late_ps skew_ps free_ps gated_ps sram_ps]
set problems {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

# Every clock port must have its clock, and every clock must reach a sink.
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk} {
  if {$clock ni $clocks} {
    lappend problems "$clock is not defined by $::env(CLOCK_SDC)"
  }
}

foreach clock [lsort $clocks] {
  set free {}
  set gated {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {[get_full_name $pin] in $sram_names} continue
    if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lindex [clock_source [layout_pin $pin]] 1]} {
      lappend gated [arrivals $pin]
    } else {
      lappend free [arrivals $pin]
    }
  }
  set sram [expr {[info exists srams($clock)] ? $srams($clock) : {}}]
  set all [concat $free $gated $sram]
  if {![llength $all]} {
    lappend problems "$clock reaches no register or SRAM clock pin"
    continue
  }
  lassign [bounds $all] low high
  puts $report [format "%-10s %-6s %6d %9.1f %9.1f %8.1f %10s %10s %10s" $clock $corner [llength $all] $low $high \
    [expr {$high - $low}] [span $free] [span $gated] [span $sram]]
  if {[regexp {^(core|lane[0-3])_clk$} $clock]} {
    if {$high > 350.0} {
      lappend problems "$clock insertion delay [format %.1f $high] ps at $corner, over 350 ps"
    }
    if {$high - $low > 80.0} {
      lappend problems "$clock skew [format %.1f [expr {$high - $low}]] ps at $corner, over 80 ps"
    }
  }
}

# SLEW IN THE TREE

# Each pin on the nets that the tracing above passed is read.
set worst_slew 0.0
set worst_pin ""
set tree_pins 0
foreach {name net} [array get tree_nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "\ntree pins %d, worst slew %.1f ps at %s (the constraints set no clock-path slew limit)" \
  $tree_pins $worst_slew $worst_pin]

# SLACK BY CLOCK

puts $report [format "\n%-10s %-6s %-5s %10s %12s %8s" clock corner check wns_ps tns_ps failing]
foreach clock [lsort $clocks] {
  foreach {check delay} {setup max hold min} {
    set file ${stem}_${clock}_$check.end
    report_checks -path_delay $delay -path_group $clock -format end -group_path_count 100000 -endpoint_path_count 1 > $file
    set worst ""
    set total 0.0
    set failing 0
    set lines [open $file]
    while {[gets $lines line] >= 0} {
      if {![regexp {^\S+(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    close $lines
    if {$worst eq ""} {
      lappend problems "no $check endpoint of $clock could be read from $file"
      set worst -
    }
    puts $report [format "%-10s %-6s %-5s %10s %12.1f %8d" $clock $corner $check $worst $total $failing]
  }
}

# VERDICT

foreach problem $problems {
  puts $report "FAIL: $problem"
}
puts $report "CLOCK TREE [expr {[llength $problems] ? "FAIL" : "PASS"}] in $mode at the $corner corner"
close $report
puts [read [open $report_file]]
if {[llength $problems]} {
  utl::error FLW 936 "[llength $problems] clock figures missing or over their targets in $mode at the $corner corner."
}
