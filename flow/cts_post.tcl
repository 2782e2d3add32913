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
