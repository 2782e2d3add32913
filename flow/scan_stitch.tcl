set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Core flops form eight chains of equal length, each in its own column of the core.
set core_chains {5 6 7 8 9 10 11 12}
set chain_of_clock {lane0_clk 0 lane1_clk 1 lane2_clk 2 lane3_clk 3 ring_clk 4}

# Bands of eight rows keep consecutive flops of a chain within a few microns of each other.
set ::scan_band [expr {round(2.16 * $units)}]

# CLOCK OF EACH FLOP

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flop_count 0
array set domain {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 911 "No clock port found behind [$inst getName]."
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set ::scan_position($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set flop($name) $inst
  set clock_net [[$inst findITerm CLK] getNet]
  set ::scan_branch($name) [expr {[llength [$clock_net getBTerms]] ? "" : [$clock_net getName]}]
  lappend domain($clock) $name
  incr flop_count
}

# SYNCHRONIZER PAIRS

# A synchronizer's first stage always goes directly ahead of its second stage, so that its output reaches only
# that flop and no chain can end on it.
proc base_name {name} {
  regsub {\$[^.]*$} $name {} name
  return $name
}

array set by_base {}
foreach name [array names flop] {
  set by_base([base_name $name]) $name
}
array set ::scan_partner {}
array set ::scan_first {}
foreach name [array names flop] {
  if {![regexp {^(.*u_\w*sync\w*)\.stage1(.*)$} [base_name $name] -> prefix bit]} continue
  foreach second [list $prefix.q$bit $prefix.stage2$bit] {
    if {[info exists by_base($second)]} {
      set ::scan_partner($name) $by_base($second)
      set ::scan_first($by_base($second)) $name
    }
  }
  if {![info exists ::scan_partner($name)]} {
    utl::error FLW 912 "No second stage found for synchronizer flop $name."
  }
}

# Each unit is a flop alone or a synchronizer pair, placed at its second stage.
proc units_of {names} {
  set units {}
  foreach name $names {
    if {[info exists ::scan_partner($name)]} continue
    set members [list $name]
    if {[info exists ::scan_first($name)]} {
      set members [list $::scan_first($name) $name]
    }
    lappend units [list {*}$::scan_position($name) $members]
  }
  return $units
}

# ORDER WITHIN A CHAIN

# The chain climbs the western half of its flops in bands, serpentine, and comes down the eastern half. Flops behind
# one clock gate are then pulled together at the place of the first of them, because the tree clocks a gated branch
# up to 60 ps apart from its neighbours and every change of branch along a chain is a hold repair.
proc serpentine {units} {
  set sorted [lsort -integer -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  set sequence {}
  set order {}
  foreach side {west east} part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set keyed {}
    foreach unit $part {
      lassign $unit x y members
      set row [expr {$y / $::scan_band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $members]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$side eq "west" ? "-increasing" : "-decreasing"}] $keyed]
    foreach unit $keyed {
      lappend sequence [lindex $unit 2]
    }
  }

  set groups {}
  foreach members $sequence {
    set branch $::scan_branch([lindex $members end])
    set key [expr {$branch eq "" ? "free [llength $groups]" : $branch}]
    if {![info exists group($key)]} {
      lappend groups $key
    }
    lappend group($key) {*}$members
  }
  foreach key $groups {
    lappend order {*}$group($key)
  }
  return $order
}

# CHAINS

foreach clock [array names domain] {
  if {$clock ne "core_clk" && ![dict exists $chain_of_clock $clock]} {
    utl::error FLW 913 "Flops on clock $clock have no scan chain."
  }
}
foreach clock [dict keys $chain_of_clock] {
  if {![info exists domain($clock)]} {
    utl::error FLW 914 "No flops on $clock."
  }
  set chain([dict get $chain_of_clock $clock]) [serpentine [units_of $domain($clock)]]
  set chain_clock([dict get $chain_of_clock $clock]) $clock
}

# The core is cut into columns of equal flop count, west to east.
set core_units [lsort -integer -index 0 [units_of $domain(core_clk)]]
set core_total [llength $domain(core_clk)]
set column {}
set taken 0
set index 0
foreach unit $core_units {
  lappend column $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken * [llength $core_chains] >= ($index + 1) * $core_total} {
    set number [lindex $core_chains $index]
    set chain($number) [serpentine $column]
    set chain_clock($number) core_clk
    set column {}
    incr index
  }
}

# STITCHING

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach number [lsort -integer [array names chain]] {
  set names $chain($number)
  if {[info exists ::scan_partner([lindex $names end])]} {
    utl::error FLW 915 "Chain $number ends on synchronizer flop [lindex $names end]."
  }

  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach name $names {
    set pin [$flop($name) findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop($name) findITerm QN] getNet]
    puts $report "$number $chain_clock($number) $name"
  }

  # The RTL ties every scan output low. Its port buffer, or else the port itself, moves to the last flop.
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set port_net [$scan_out getNet]
  set load ""
  set tie ""
  set hop $port_net
  while {$hop ne "NULL" && $tie eq ""} {
    set driver ""
    foreach pin [$hop getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^TIELO} $master]} {
      set tie $driver
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set load [$driver findITerm A]
      set hop [$load getNet]
    } else {
      utl::error FLW 916 "scan_out\[$number\] is driven by [$driver getName] ($master), not by a tie cell."
    }
  }
  if {$tie eq ""} {
    utl::error FLW 917 "scan_out\[$number\] is not tied low, so it can't be taken over."
  }
  if {$load eq ""} {
    $scan_out disconnect
    $scan_out connect $net
  } else {
    $load disconnect
    $load connect $net
  }
  set tie_net [[$tie findITerm L] getNet]
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
close $report

set lengths {}
foreach number [lsort -integer [array names chain]] {
  lappend lengths [llength $chain($number)]
}
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
  utl::error FLW 919 "The chains hold [tcl::mathop::+ {*}$lengths] of $flop_count flops."
}
utl::info FLW 918 "Stitched $flop_count flops into [array size chain] chains of $lengths flops."
