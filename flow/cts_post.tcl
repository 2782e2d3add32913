set block [ord::get_db_block]

# REGISTER TREE

# Each flop whose clock comes through tree buffers alone, with the net above its leaf buffer and its clock root.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# REGISTERS ON BRANCH NETS

# The tree builder can leave a register on a net that also feeds tree buffers, far from the net's driver: on r16 one
# ring flop sat 70 um from it and read 78.3 ps of clock slew at TT. Each such register moves to the leaf net below that
# branch whose buffer is nearest.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![drives_buffer $net]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set best ""
  set branches [list $net]
  while {[llength $branches]} {
    set branches [lassign $branches branch]
    foreach iterm [$branch getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
      set below [[$buffer findITerm Y] getNet]
      if {$below eq "NULL"} continue
      if {[drives_buffer $below]} {
        lappend branches $below
        continue
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $below
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 928 "[$inst getName] sits on the branch net [$net getName], which has no leaf net below it."
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
utl::info FLW 929 "Moved $moved registers from branch nets of the clock trees to leaf nets."

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set leaf [driver_of $net]
  if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
  set parent [[$leaf findITerm A] getNet]
  set root $parent
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $root]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set root [[$driver findITerm A] getNet]
  }
  if {$driver ne ""} continue
  lassign [$inst getLocation] x y
  lappend leaves [list [$root getName] $x $y $leaf $parent]
}

# SRAM CLOCK BUFFERS

# The core SRAM pins have their buffers from the hook before the tree. Each lane SRAM clock pin gets a copy of the leaf
# buffer of the flop nearest to the pin, fed from the same net and placed at that flop, so that the macro sees the
# same buffer depth as the flops. No rows run beside some of the macros.
set count 0
foreach {iterm net} $::sram_clock_pins {
  set macro [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [$pin xMin]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf root x y
    if {$root ne [$net getName]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 923 "No flop on [$net getName] has a leaf buffer to copy for [$macro getName]."
  }
  lassign $best root x y leaf parent
  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$count"]
  set output [odb::dbNet_create $block "clknet_sram_$count"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
utl::info FLW 924 "Added $count SRAM clock buffers."

# TIMING REPAIR

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Hold buffers from the repair come without supply connections.
global_connect
check_placement -verbose
