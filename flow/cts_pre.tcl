# CLOCK WIRE ESTIMATE

# The platform estimates clock wires at 51 ohm/um, which is more than any routing layer. The tree is estimated on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS

# The tree builder would put the SRAMs on a macro tree of their own and clock them well apart from their flops. Their
# clock pins are taken off the clock here and get their own buffers on the register tree once it is built.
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
