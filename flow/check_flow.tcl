source $::env(SCRIPTS_DIR)/load.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# DESIGN AND CONSTRAINTS

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

utl::teeStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "$::env(CHECK_SDC) stops with: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-\d+} $line]} {
    fail "constraint warning: [string trim $line]"
  }
}

# TIMING SETUP

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail "check_setup reports:\n$setup_log"
}

# MACROS

set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, expected 16"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name at ([$box xMin], [$box yMin]) is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set with [$other getBBox]
    if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all are not on a supply net"
}

# M8 and M9 carry no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
foreach net {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $net -floorplanning} message]
  set grid_log [utl::teeStringEnd]
  if {$grid_error} {
    fail "check_power_grid $net: $message"
  }
  foreach line [split $grid_log "\n"] {
    if {[regexp {(WARNING|ERROR) PSM-\d+} $line]} {
      fail "grid $net: [string trim $line]"
    }
  }
}

# VERDICT

if {[llength $failures]} {
  puts "CHECK FLOW FAIL: [llength $failures] problems in $::env(CHECK_ODB) with $::env(CHECK_SDC)"
  exit 1
}
puts "CHECK FLOW PASS: $::env(CHECK_ODB) with $::env(CHECK_SDC)"
