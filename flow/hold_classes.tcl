source $::env(SCRIPTS_DIR)/load.tcl

# INPUTS

foreach variable {HOLD_ODB HOLD_TRACE_ODB HOLD_SDC HOLD_MODE HOLD_PARASITICS HOLD_SLACK_MARGIN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 960 "$variable is not set."
  }
}
foreach variable {HOLD_ODB HOLD_TRACE_ODB HOLD_SDC} {
  if {![file isfile $::env($variable)]} {
    utl::error FLW 961 "$variable names $::env($variable), which does not exist."
  }
}
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 962 "The session must load one corner, not '$::env(CORNERS)'."
}
set hold_corner $::env(CORNERS)
set mode $::env(HOLD_MODE)
set margin $::env(HOLD_SLACK_MARGIN)
set stem $::env(REPORTS_DIR)/hold_classes_${mode}_$hold_corner

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL" && ![regexp {^ICG} [$master getName]]}]
}

# The timer names instances without the escapes of the layout.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# HOLD BUFFERS AND THEIR ENDPOINTS

# Hold buffers are traced in the later database, which holds those of both repairs. Each one serves the register, SRAM
# and port pins that its output reaches through other hold buffers and logic.
set trace_db [odb::dbDatabase_create]
odb::read_db $trace_db $::env(HOLD_TRACE_ODB)
set trace_block [[$trace_db getChip] getBlock]

set earlier {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    dict set earlier [$inst getName] 1
  }
}

proc reached {net depth} {
  if {[info exists ::seen([$net getName])] || $depth > 24} {
    return {}
  }
  set ::seen([$net getName]) 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [plain [$inst getName]]/[[$iterm getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reached [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set buffers {}
set served_by [dict create]
foreach inst [$trace_block getInsts] {
  if {![is_hold_buffer $inst]} continue
  array unset ::seen
  set ends [lsort -unique [reached [[$inst findITerm Y] getNet] 0]]
  if {![llength $ends]} {
    utl::error FLW 963 "Hold buffer [$inst getName] reaches no register, SRAM or port."
  }
  set stage [expr {[dict exists $earlier [$inst getName]] ? "cts" : "grt"}]
  dict set buffers [$inst getName] [list $stage $ends]
  foreach end $ends {
    dict lappend served_by $end [$inst getName]
  }
}
if {![dict size $buffers]} {
  utl::error FLW 964 "$::env(HOLD_TRACE_ODB) holds no hold buffers."
}
set cts_count [dict size $earlier]
utl::report "Hold buffers: [dict size $buffers] in $::env(HOLD_TRACE_ODB), $cts_count of them in $::env(HOLD_ODB)."

# DATABASE BEFORE THE HOLD REPAIR

# Every hold buffer is taken out of the timed database, its loads joined to its input net, so that the timer sees the
# clock tree and placement that the repair started from.
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(HOLD_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  utl::error FLW 965 "HOLD_PARASITICS is $::env(HOLD_PARASITICS); only placement parasitics fit a database whose hold buffers are removed."
}

# ENDPOINTS UNDER THE MARGIN

# The repair works on every endpoint under its margin, so that is the set classified here. Times are in seconds from
# the path objects and in ps in the report.
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $margin]
if {![llength $paths]} {
  utl::error FLW 966 "No hold endpoint under $margin ps in $mode at the $hold_corner corner."
}

proc on_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc kind_of {start end} {
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  if {$start_port} {
    return port_to_register
  }
  if {$end_port} {
    return register_to_port
  }
  set start_macro [on_macro $start]
  set end_macro [on_macro $end]
  if {$start_macro && $end_macro} {
    return sram_to_sram
  }
  if {$start_macro} {
    return sram_to_register
  }
  if {$end_macro} {
    return register_to_sram
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_chain
  }
  return register_to_register
}

proc row_of {path_end} {
  set end [$path_end pin]
  set start_path [[$path_end path] start_path]
  set start [$start_path pin]
  set kind [kind_of $start $end]
  if {![regexp {^\S+ \S+ \S+ (\S+)} [$start_path tag] -> launch_clock]} {
    utl::error FLW 967 "No launch clock in the tag of the path to [get_full_name $end]."
  }
  set capture_clock [get_name [$path_end target_clk]]

  # Skew is the capture clock arrival less the launch clock arrival, which is the arrival at the launching clock pin.
  # A port launches at its reference register's arrival, which the path holds as the port's arrival, and a port
  # captures at the required time less the margin.
  set launch [$start_path arrival]
  if {$kind eq "register_to_port"} {
    set capture [expr {[$path_end data_required_time] - [$path_end margin]}]
  } else {
    set capture [$path_end target_clk_delay]
  }
  set clock [expr {$launch_clock eq $capture_clock ? $capture_clock : "$launch_clock>$capture_clock"}]
  return [list [get_full_name $end] $clock $kind [expr {[$path_end slack] * 1e12}] \
    [expr {($capture - $launch) * 1e12}] [get_full_name $start]]
}

set rows {}
foreach path_end $paths {
  lappend rows [row_of $path_end]
}

# Endpoints that a buffer serves but that are over the margin here are kept apart, with their kind, so that every
# buffer can be classified from some view.
set under [dict create]
foreach row $rows {
  dict set under [lindex $row 0] 1
}
set over {}
foreach name [dict keys $served_by] {
  if {[dict exists $under $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 968 "Endpoint $name of a hold buffer is not in the timed database."
  }
  set found [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found]} {
    lappend over [row_of [lindex $found 0]]
  }
}

# CLASSES

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set classes [dict create]
set class_of [dict create]
foreach row $rows {
  lassign $row name clock kind slack skew
  set key [list $clock $kind]
  dict lappend classes $key $row
  dict set class_of $name [list $key $slack]
}

# A buffer counts for the class of the worst of its endpoints that is under the margin here.
set buffer_count [dict create]
set idle {0 0}
dict for {buffer record} $buffers {
  lassign $record stage ends
  set best ""
  foreach end $ends {
    if {![dict exists $class_of $end]} continue
    lassign [dict get $class_of $end] key slack
    if {$best eq "" || $slack < $best_slack} {
      set best $key
      set best_slack $slack
    }
  }
  set index [expr {$stage eq "cts" ? 0 : 1}]
  if {$best eq ""} {
    lset idle $index [expr {[lindex $idle $index] + 1}]
    continue
  }
  if {![dict exists $buffer_count $best]} {
    dict set buffer_count $best {0 0}
  }
  set counts [dict get $buffer_count $best]
  lset counts $index [expr {[lindex $counts $index] + 1}]
  dict set buffer_count $best $counts
}

set table [open $stem.txt w]
puts $table "mode $mode, corner $hold_corner, $::env(HOLD_PARASITICS) parasitics, [file tail $::env(HOLD_ODB)] without its $cts_count hold buffers"
puts $table "endpoints under the $margin ps margin of the repair; skew is capture less launch clock arrival (ps)"
puts $table [format "%-22s %-20s %9s %7s %7s %7s %9s %9s %9s %9s" clock kind endpoints failing cts_buf grt_buf \
  worst_ps median_ps skew_med skew_max]
set total_ends 0
set total_failing 0
foreach key [lsort -command {apply {{a b} {expr {[llength [dict get $::classes $b]] - [llength [dict get $::classes $a]]}}}} \
    [dict keys $classes]] {
  lassign $key clock kind
  set slacks {}
  set skews {}
  set failing 0
  foreach row [dict get $classes $key] {
    lappend slacks [lindex $row 3]
    lappend skews [lindex $row 4]
    if {[lindex $row 3] < 0} {
      incr failing
    }
  }
  set counts [expr {[dict exists $buffer_count $key] ? [dict get $buffer_count $key] : {0 0}}]
  puts $table [format "%-22s %-20s %9d %7d %7d %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $slacks] $failing \
    {*}$counts [tcl::mathfunc::min {*}$slacks] [median $slacks] [median $skews] [tcl::mathfunc::max {*}$skews]]
  incr total_ends [llength $slacks]
  incr total_failing $failing
}
puts $table [format "%-22s %-20s %9d %7d" all all $total_ends $total_failing]
puts $table [format "%-22s %-20s %9s %7s %7d %7d" "no endpoint here" - - - {*}$idle]
close $table

set detail [open $stem.tsv w]
puts $detail "endpoint\tclock\tkind\tslack_ps\tskew_ps\tstartpoint\tbuffers\tunder_margin"
foreach row [concat $rows $over] {
  set name [lindex $row 0]
  set serving [expr {[dict exists $served_by $name] ? [join [dict get $served_by $name] ,] : "-"}]
  puts $detail [join [list {*}[lrange $row 0 2] [format %.2f [lindex $row 3]] [format %.2f [lindex $row 4]] \
    [lindex $row 5] $serving [dict exists $under $name]] \t]
}
close $detail

set served [open $::env(REPORTS_DIR)/hold_buffers.tsv w]
puts $served "buffer\tstage\tendpoints"
dict for {buffer record} $buffers {
  puts $served "$buffer\t[lindex $record 0]\t[join [lindex $record 1] ,]"
}
close $served

puts [read [open $stem.txt]]
