source $::env(SCRIPTS_DIR)/load.tcl

# INPUTS

foreach variable {POWER_ODB POWER_SDC POWER_ACTIVITY POWER_LIMITS POWER_SIGNOFF POWER_PARASITICS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 970 "$variable is not set."
  }
}
foreach variable {POWER_ODB POWER_SDC POWER_ACTIVITY POWER_LIMITS POWER_SIGNOFF} {
  if {![file isfile $::env($variable)]} {
    utl::error FLW 971 "$variable names $::env($variable), which does not exist."
  }
}
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 972 "The session must load one corner, not '$::env(CORNERS)'."
}

# Each SRAM has a stated power on top of what its Liberty view gives, as in sign-off.
set limits [read [open $::env(POWER_LIMITS)]]
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> stated_list]} {
  utl::error FLW 973 "$::env(POWER_LIMITS) states no macro_mw."
}
set stated [dict create]
foreach {-> name value} [regexp -all -inline {([A-Za-z0-9_]+)\s*=\s*([0-9.]+)} $stated_list] {
  dict set stated $name $value
}
if {![regexp {"power_mw":\s*\{\s*"value":\s*([0-9.eE+-]+)} [read [open $::env(POWER_SIGNOFF)]] -> signoff_mw]} {
  utl::error FLW 974 "$::env(POWER_SIGNOFF) gives no power_mw."
}

# DESIGN, CONSTRAINTS AND PARASITICS

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "extracted"} {
  if {![info exists ::env(POWER_SPEF)] || ![file isfile $::env(POWER_SPEF)]} {
    utl::error FLW 975 "No extracted parasitics for [file tail $::env(POWER_ODB)] (POWER_SPEF)."
  }
  read_spef $::env(POWER_SPEF)
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    utl::error FLW 976 "$::env(POWER_ODB) holds no global routes."
  }
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  utl::error FLW 977 "POWER_PARASITICS is $parasitics, not extracted, global_routing or placement."
}

# ACTIVITY

# The workload's activity file keeps its figures in a namespace of its own, which must exist before it is read.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# CLOCK NETWORK

# The trees are followed from the clock ports through buffers, inverters and clock gates. A tree inverter without an
# output net is a dummy load that the tree builder adds for balance.
set clock_cells [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 978 "Clock [get_name $clock] has no port net in the layout."
    }
    lappend queue [$bterm getNet]
  }
}
array set visited {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[info exists visited([$net getName])]} continue
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      dict set clock_cells [$inst getName] gate
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict set clock_cells [$inst getName] buffer
    } else {
      continue
    }
    set driven 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        set driven 1
      }
    }
    if {!$driven} {
      dict set clock_cells [$inst getName] load
    }
  }
}
if {![dict size $clock_cells]} {
  utl::error FLW 979 "No clock buffer or gate found from the clock ports."
}


# INSTANCES

proc class_of {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_buffer
  }
  if {[dict exists $::clock_cells $name]} {
    return clock_[dict get $::clock_cells $name]
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  return combinational
}

set scene [sta::cmd_scene]
set sums [dict create]
set counts [dict create]
set pins 0
set annotated 0
set still [dict create]
set register_masters [dict create]
set detail [open $::env(REPORTS_DIR)/power_instances.tsv w]
puts $detail "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set class [class_of $db_inst]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr counts physical
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set wire_share 0.0
  set out_density 0.0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set activity [get_property $pin activity]
    if {[lindex $activity 2] eq "user"} {
      incr annotated
    }
    if {[get_property $pin direction] ne "output"} continue
    set out_density [expr {max($out_density, [lindex $activity 0])}]
    if {[string match clock_* $class]} {
      set net [$pin net]
      set wire [$net wire_capacitance $scene max]
      set load [$net pin_capacitance $scene max]
      if {$wire + $load > 0} {
        set wire_share [expr {$wire / ($wire + $load)}]
      }
    }
  }
  if {[string match clock_* $class]} {
    # The switching power of a tree cell is that of the clock net it drives, split by wire and pin capacitance.
    set add(${class}) [list $internal 0.0 $leakage]
    set add(clock_net_wire) [list 0.0 [expr {$switching * $wire_share}] 0.0]
    set add(clock_net_pins) [list 0.0 [expr {$switching * (1 - $wire_share)}] 0.0]
  } else {
    set add($class) [list $internal $switching $leakage]
  }
  if {$class eq "macro"} {
    set master [get_property $inst ref_name]
    if {![dict exists $stated $master]} {
      utl::error FLW 980 "$::env(POWER_LIMITS) states no power for $master."
    }
    set add(macro_stated) [list [expr {[dict get $stated $master] * 1e-3}] 0.0 0.0]
    dict incr counts macro_stated
  }
  foreach {key values} [array get add] {
    set old [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0.0 0.0 0.0}}]
    dict set sums $key [lmap a $old b $values {expr {$a + $b}}]
  }
  array unset add
  dict incr counts $class
  if {$class eq "register"} {
    dict incr register_masters $cell
    if {$out_density == 0.0} {
      dict lappend still $cell $internal
    }
  }
  puts $detail [join [list [get_full_name $inst] $cell $class $internal $switching $leakage] \t]
}
close $detail
if {!$pins} {
  utl::error FLW 981 "No instance pin with a Liberty view."
}
set share [expr {100.0 * $annotated / $pins}]
if {$share < 95.0} {
  utl::error FLW 982 "[format %.1f $share]% of $pins pins have the workload's activity, under 95%."
}

# REGISTER CLOCK PINS

# A register whose output never toggles spends its internal power on the clock pin alone. Its mean per cell type,
# counted over every register of that type, estimates what the clock costs in the registers.
set clock_pin_w 0.0
set estimated 0
dict for {cell number} $register_masters {
  if {![dict exists $still $cell]} continue
  set values [dict get $still $cell]
  set clock_pin_w [expr {$clock_pin_w + $number * [tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
  incr estimated $number
}

# REPORT

set labels {
  clock_buffer   "clock buffers and inverters"
  clock_load     "clock tree dummy loads"
  clock_gate     "clock gates"
  clock_net_wire "clock nets, wire"
  clock_net_pins "clock nets, sink pins"
  register       "registers"
  combinational  "combinational logic and other buffers"
  hold_buffer    "hold buffers"
  macro          "SRAMs, Liberty"
  macro_stated   "SRAMs, stated power"
}
set total 0.0
set report [open $::env(REPORTS_DIR)/power_classes.txt w]
puts $report "[file tail $::env(POWER_ODB)], corner $::env(CORNERS), $parasitics parasitics, [file tail $::env(POWER_SDC)]"
puts $report "activity [file normalize $::env(POWER_ACTIVITY)], [format %.1f $share]% of $pins pins"
puts $report [format "%-40s %9s %10s %10s %10s %10s %7s" class cells internal_mw switching_mw leakage_mw total_mw share]
foreach {key label} $labels {
  if {![dict exists $sums $key]} continue
  set total [expr {$total + [tcl::mathfunc::double [expr [join [dict get $sums $key] +]]]}]
}
foreach {key label} $labels {
  if {![dict exists $sums $key]} continue
  lassign [dict get $sums $key] internal switching leakage
  set sum [expr {$internal + $switching + $leakage}]
  set cells [expr {[dict exists $counts $key] ? [dict get $counts $key] : "-"}]
  puts $report [format "%-40s %9s %10.3f %10.3f %10.3f %10.3f %6.1f%%" $label $cells [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] [expr {100 * $sum / $total}]]
}
set physical [expr {[dict exists $counts physical] ? [dict get $counts physical] : 0}]
puts $report [format "%-40s %9d" "no Liberty view (taps, fill)" $physical]
puts $report [format "%-40s %9s %43.3f" total - [expr {$total * 1e3}]]
puts $report [format "sign-off figure %.3f mW, difference %+.3f mW" $signoff_mw [expr {$total * 1e3 - $signoff_mw}]]
puts $report [format "register clock pins, estimated from %d registers with a still output over %d of %d registers: %.3f mW" \
  [llength [concat {*}[dict values $still]]] $estimated [expr {[dict exists $counts register] ? [dict get $counts register] : 0}] \
  [expr {$clock_pin_w * 1e3}]]
close $report
puts [read [open $::env(REPORTS_DIR)/power_classes.txt]]
if {$total <= 0.0} {
  utl::error FLW 983 "The classes add up to no power."
}
