# CLOCK WIRE ESTIMATE

# The platform estimates clock wires at 51 ohm/um, which is more than any routing layer. The tree is estimated on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS

# The tree builder would put the SRAMs on a macro tree of their own and clock them well apart from their flops. Their
# clock pins are taken off the clock here. The core tree below gives each core SRAM pin its own buffer, and the hook
# after the tree does the same for the lane clocks.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 921 "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
    lappend ::sram_clock_pins $iterm $net
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 40} {
  utl::error FLW 922 "Found [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins, expected 20."
}

# CORE CLOCK TREE

# The core clock is built here and the tree builder skips it. Its stock tree put the clock gates on a tree of their
# own, five buffers deep, with one or two more levels behind each gate, and missed the insertion and skew limits at the
# slow corner. This tree has the same depth for every register: trunk, tap, column, then a clock gate or a middle
# buffer, then a leaf buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::dbu [$block getDbUnitsPerMicron]
set ::leaf_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::wide_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::pad_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
# Clock gates become SLVT gates of twice the drive. The RTL's ICGx1 (RVT) took 40 to 73 ps to drive its leaf buffers
# at the slow corner, against about 29 ps for a middle buffer, so the balance padded every free branch up to them.
set ::gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set ::tree_count 0
# Registers on one leaf buffer. At 32, two leaves of r09 read 61.3 and 64.6 ps at their clock pins at the typical
# corner, against the 60 ps clock slew limit that sign-off applies there, and the next 24 leaves of 32 read 50 to
# 57 ps (routed, extracted). Leaves of 26 carry a fifth less pin and wire load.
set ::leaf_size 26

# Macro outlines with their halo
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * $::dbu}]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Points are {x y payload}. A group is halved along its longer side until it holds at most limit points within span
# and its centre lies off the macros.
proc cluster {points limit span} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$count == 1 || ($parts == 1 && max($width, $height) <= $span && ![in_macro {*}[centre $points]])} {
    return [list $points]
  }
  set parts [expr {max($parts, 2)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {max(1, min($count - 1, int(round($count * ($parts / 2) / double($parts)))))}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [cluster [lrange $sorted $cut end] $limit $span]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# A new buffer at x y drives the pins of the given points. Its input is returned as a point.
proc drive {master points x y} {
  set block [ord::get_db_block]
  lassign [off_macros $x $y] x y
  set buffer [odb::dbInst_create $block $master "clkbuf_core_$::tree_count"]
  set output [odb::dbNet_create $block "clknet_core_$::tree_count"]
  incr ::tree_count
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

proc output_of {point} {
  return [[[[lindex $point 2] getInst] findITerm Y] getNet]
}

proc move_to {inst x y} {
  lassign [off_macros $x $y] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  return [list $x $y]
}

set root [$block findNet core_clk]
set ::stripe_height [expr {([$core yMax] - [$core yMin]) / 4.0}]
proc stripe_of {y} {
  set index [expr {int(($y - [[[ord::get_db_block] getCoreArea] yMin]) / $::stripe_height)}]
  return [expr {max(0, min(3, $index))}]
}

array unset free
array unset gates
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set point [pin_point $iterm]
  set stripe [stripe_of [lindex $point 1]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates($stripe) $point
  } else {
    lappend free($stripe) $point
  }
}

set taps {}
set ::tap_loads {}
for {set stripe 0} {$stripe < 4} {incr stripe} {
  set upper {}
  set middle {}

  # Clock gates

  # Each clock gate is moved to the centre of its registers, because its single drive slows by about 9 ps (slow
  # corner) for every buffer input it carries and far more on a long wire. A gate of up to ::leaf_size registers then
  # drives one leaf buffer beside it, and a gate of up to twice that drives a leaf buffer beside it for each group of
  # at most ::leaf_size. Up to r10 a gate of 40 drove one leaf: its 32-register FIFO entries gave the only flop clock
  # pins over sign-off's 60 ps at TT (63.3 ps on r10, 25.8 ps at the leaf buffer's output, the rest on the wire). With
  # the two buffers at their groups' centres, the gate's longer wire put the leaves at 383 to 420 ps in a trial from
  # r10's placement. A larger gate drives one buffer that feeds leaves of ::leaf_size, a stage more, so it hangs on
  # the tap.
  foreach point [expr {[info exists gates($stripe)] ? $gates($stripe) : {}}] {
    set gate [[lindex $point 2] getInst]
    $gate swapMaster $::gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend registers [pin_point $iterm]
      }
    }
    lassign [move_to $gate {*}[centre $registers]] x y
    if {[llength $registers] <= $::leaf_size} {
      [lindex [drive $::leaf_buffer $registers $x $y] 2] connect $gated
      lappend middle [pin_point [$gate findITerm CLK]]
    } elseif {[llength $registers] <= 2 * $::leaf_size} {
      foreach group [cluster $registers $::leaf_size [expr {40 * $::dbu}]] {
        [lindex [drive $::leaf_buffer $group $x $y] 2] connect $gated
      }
      lappend middle [pin_point [$gate findITerm CLK]]
    } else {
      set spread [drive $::leaf_buffer {} $x $y]
      [lindex $spread 2] connect $gated
      foreach group [cluster $registers $::leaf_size [expr {40 * $::dbu}]] {
        [lindex [drive $::leaf_buffer $group {*}[centre $group]] 2] connect [output_of $spread]
      }
      lappend upper [pin_point [$gate findITerm CLK]]
    }
  }

  # Free registers and SRAMs

  # Free registers get a leaf buffer for each group of ::leaf_size and a middle buffer for up to six leaves, as deep
  # as a clock gate and its leaf. Each SRAM clock pin gets a buffer of its own beside the pin, which the balance
  # below delays.
  set groups [cluster [expr {[info exists free($stripe)] ? $free($stripe) : {}}] $::leaf_size [expr {40 * $::dbu}]]
  foreach bunch [cluster [lmap group $groups {concat [centre $group] [list $group]}] 6 [expr {60 * $::dbu}]] {
    set mid [drive $::leaf_buffer {} {*}[centre $bunch]]
    foreach item $bunch {
      [lindex [drive $::leaf_buffer [lindex $item 2] {*}[lrange $item 0 1]] 2] connect [output_of $mid]
    }
    lappend middle $mid
  }
  foreach {iterm net} $::sram_clock_pins {
    if {[$net getName] ne "core_clk"} continue
    set point [pin_point $iterm]
    if {[stripe_of [lindex $point 1]] != $stripe} continue
    set beside [list [expr {[[[$iterm getInst] getBBox] xMin] - 3 * $::dbu}] [lindex $point 1]]
    lappend middle [drive $::leaf_buffer [list [list 0 0 $iterm]] {*}$beside]
    set ::core_sram_pins($iterm) 1
  }

  # Columns and taps

  # Each stripe has two taps, one for the western and one for the eastern half of its loads.
  foreach group [cluster $middle 10 [expr {45 * $::dbu}]] {
    lappend upper [drive $::leaf_buffer $group {*}[centre $group]]
  }
  set upper [lsort -integer -index 0 $upper]
  set cut [expr {[llength $upper] / 2}]
  foreach half [list [lrange $upper 0 [expr {$cut - 1}]] [lrange $upper $cut end]] {
    lappend taps [drive $::wide_buffer $half {*}[centre $half]]
  }
  lappend ::tap_loads {*}$upper
}

# Trunk

# A buffer at the pin drives the trunk to the core centre, and an H from there feeds the taps of the southern and the
# northern stripe pairs.
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set south [drive $::wide_buffer [lrange $taps 0 3] $x [expr {int([$core yMin] + $::stripe_height)}]]
set north [drive $::wide_buffer [lrange $taps 4 7] $x [expr {int([$core yMin] + 3 * $::stripe_height)}]]
set hub [drive $::wide_buffer [list $south $north] $x [expr {int([$core yMin] + 2 * $::stripe_height)}]]
set port [drive $::wide_buffer [list $hub] $x [expr {[$core yMin] + $::dbu}]]
[lindex $port 2] connect $root

# The trunk and tap nets are routed at double spacing. At double width as well, the router could not meet the
# rectangle-only rule of M4 and M5 on them and stopped at 142 violations (run r08).
create_ndr -name CLOCK_TRUNK -spacing {*2}
foreach point [concat $taps [list $south $north $hub $port]] {
  assign_ndr -ndr CLOCK_TRUNK -net [[output_of $point] getName]
}

# Balance

# A load is timed by the mean slow-corner arrival at the registers below it, with the cells placed legally. Earlier
# loads get small buffers in front until each is within half a buffer of the latest: first the loads of the taps,
# then every leaf, twice.
proc sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[sinks_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 927 "The core clock does not reach $pin."
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

proc balance {loads label} {
  detailed_placement
  estimate_parasitics -placement
  set means {}
  foreach load $loads {
    set inst [[lindex $load 2] getInst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    lappend means [mean_arrival [sinks_below [$output getNet]]]
  }
  set latest [tcl::mathfunc::max {*}$means]
  set padded {}
  set count 0
  foreach load $loads mean $means {
    set net [[lindex $load 2] getNet]
    for {set i 0} {$i < int(($latest - $mean) / 20.0 + 0.3)} {incr i} {
      set load [drive $::pad_buffer [list $load] {*}[lrange $load 0 1]]
      [lindex $load 2] connect $net
      incr count
    }
    lappend padded $load
  }
  utl::info FLW 926 [format "Balanced %s from %.0f to %.0f ps with %d buffers." $label \
    [tcl::mathfunc::min {*}$means] $latest $count]
  return $padded
}

set_propagated_clock [get_clocks core_clk]
set ::tap_loads [balance $::tap_loads "the tap loads"]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_core_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && ![string match BUF* $master] && ![string match ICG* $master]} {
      lappend leaves [pin_point [$inst findITerm A]]
      break
    }
  }
}
set leaves [balance $leaves "[llength $leaves] leaves"]
set leaves [balance $leaves "the leaves again"]
unset_propagated_clock [get_clocks core_clk]
utl::info FLW 925 "Built the core clock tree with $::tree_count buffers."

set remaining {}
foreach {iterm net} $::sram_clock_pins {
  if {![info exists ::core_sram_pins($iterm)]} {
    lappend remaining $iterm $net
  }
}
set ::sram_clock_pins $remaining
set_cts_config -skip_nets core_clk
