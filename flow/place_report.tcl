set report [open $::env(REPORTS_DIR)/${::place_stage}_place_summary.txt w]

# COUNTS

set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 taps 0 buffers 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[regexp {^TAPCELL} $name]} { dict incr counts taps }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[regexp {^SDF} $name]} { dict incr counts scan_flops }
  if {[regexp {^ICG} $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers }
}
puts $report "stage $::place_stage placement"
dict for {key value} $counts { puts $report "$key $value" }
puts $report "instances [expr {[dict get $counts cells] + [dict get $counts macros]}]"

set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts $report [format "utilization %.1f %% of %.0f um2" [expr {100.0 * $used / $core_area}] $core_area]

# SETUP BY CLOCK AT THE SLOW CORNER

set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group [lsort $groups] {
  set file $::env(REPORTS_DIR)/${::place_stage}_place_${group}.end
  report_checks -path_delay max -path_group $group -corner slow -format end \
    -group_path_count 100000 -endpoint_path_count 1 > $file
  set worst ""
  set total 0.0
  set failing 0
  set lines [open $file]
  while {[gets $lines line] >= 0} {
    if {![regexp {^\S+(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  close $lines
  puts $report [format "setup %-18s wns %9s ps  tns %10.1f ps  failing %d" $group $worst $total $failing]
  report_checks -path_delay max -path_group $group -corner slow -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $::env(REPORTS_DIR)/${::place_stage}_place_${group}.path
}
close $report
puts [read [open $::env(REPORTS_DIR)/${::place_stage}_place_summary.txt]]
