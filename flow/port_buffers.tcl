# PORT BUFFERS

# Every signal port must reach the logic through a buffer of its own. The scan stitch connects some scan ports straight
# to flops, and the resizer can take a port buffer away, so each port whose net holds anything but one buffer gets a
# new buffer at its pin. Clock ports are left to the clock trees.
proc bare_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [regexp {^BUF} [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    if {[llength $pins] == 0} continue
    lappend ports $bterm
  }
  return $ports
}

proc buffer_bare_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [bare_ports] {
    set net [$bterm getNet]
    set pins [$net getITerms]
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    # The buffer drives the new net, which takes the loads of an input or the port of an output.
    if {[$bterm getIoType] eq "INPUT"} {
      foreach pin $pins {
        $pin disconnect
        $pin connect $inner
      }
    } else {
      $bterm disconnect
      $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner

    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  utl::info FLW 960 "Buffered $count ports."
  return $count
}
