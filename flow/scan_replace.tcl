# SCAN FLOPS

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives nothing, so scan flops can't be connected"
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# Every SI pin takes its own flop's output until the chains are stitched by location after global placement.
foreach inst $plain {
  regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavor] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  utl::error FLW 902 "[llength $left] registers have no scan twin: [lrange $left 0 9]"
}
utl::info FLW 903 "Replaced [llength $plain] flops by scan flops."
