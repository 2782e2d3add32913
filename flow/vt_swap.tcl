# THRESHOLD-VOLTAGE SWAP

# Timing misses on the routed database are mended by swapping cells on the failing paths to another flavour: SLVT on
# setup paths, RVT on hold paths. The flavours share footprint and pins, so the wires stand and the extracted parasitics
# stay valid.

# The flavour of a master for a side (max: faster, min: slower), or "" if it has none.
proc swap_master {name side} {
  if {$side eq "max"} {
    if {![regsub {_75t_(R|L)$} $name {_75t_SL} other]} { return "" }
  } else {
    if {![regsub {_75t_(L|SL)$} $name {_75t_R} other]} { return "" }
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} { return "" }
  return $other
}

# Cells on the worst path to each endpoint under the margin (ps), for max (setup) or min (hold).
proc path_cells {side margin} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} { dict set cells [$inst getName] [list $inst $cell] }
    }
  }
  return $cells
}

# Combinational data cells on those paths that have another flavour, and whose outputs keep the guard (ps) of slack on
# the other side.
proc swap_candidates {side margin guard} {
  set chosen [dict create]
  dict for {name entry} [path_cells $side $margin] {
    lassign $entry inst cell
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set other [swap_master [$master getName] $side]
    if {$other eq ""} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} { dict set chosen $name [list $inst $other $cell] }
  }
  # The other side's slack is read once the paths are done with, since its search drops them.
  set property [expr {$side eq "max" ? "slack_min" : "slack_max"}]
  dict for {name entry} $chosen {
    foreach out [get_pins -quiet -of_objects [lindex $entry 2] -filter "direction == output"] {
      if {[get_property $out $property] < $guard} {
        dict unset chosen $name
        break
      }
    }
  }
  return $chosen
}

# Swaps cells round by round until no path is under the margin or no cell is left to swap. Returns the count.
proc vt_swap {side margin guard max_rounds} {
  set total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set chosen [swap_candidates $side $margin $guard]
    utl::report "VT swap ($side) round $round: worst slack [format %.1f $worst] ps, [dict size $chosen] cells to swap"
    if {[dict size $chosen] == 0} break
    dict for {name entry} $chosen {
      lassign $entry inst other
      $inst swapMaster [[ord::get_db] findMaster $other]
    }
    incr total [dict size $chosen]
  }
  return $total
}
