# FUNCTIONAL CONSTRAINTS

# Synthesis takes its delay target from the first clk_period that it finds in this file.
set clk_period 888.88

# Synthesis reads a copy of this file in its results folder, and the functional constraints are then found beside the
# file that TIMING_SDC names.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints cbr_demap_func.sdc]]} {
  set constraints [file dirname $::env(TIMING_SDC)]
}
source [file join $constraints cbr_demap_func.sdc]

# SCAN ENABLE

# Scan enable is left free in the flow, although functional mode holds it at 0, because a constant net gets no port
# buffer and no buffer tree, and its shift-mode paths would get no repair. It is launched on the core clock as in shift
# mode, but with no delay outside the block. Nothing needs it at the core clock rate, since the tester shifts at 200 MHz
# with 2.0 ns outside, so the tree is given one core period and is not made faster than that.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan enable into the lane and ring registers would otherwise fall under the 500 ps synchronizer bounds of the
# functional constraints. It gets the core period less its setup uncertainty there too, counted from the mean core clock
# arrival at the slow corner like the input delay.
set period [expr {[get_property [get_clocks core_clk] period] - 26.67}]
set_max_delay [expr {$period + [mean_clock_arrival core_clk slow]}] -ignore_clock_latency \
  -from [get_ports scan_en] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

# Scan mode stays at 0 from the functional constraints. It only selects the reset pins in place of the synchronizers,
# and freeing it would put the 500 ps pin-to-synchronizer bounds on the whole reset fan-out. Shift mode gives those
# paths a 5 ns period, and sign-off times them there. The flow buffers its nets after global placement.

# RESET PINS

# Shift mode times hold from the reset pins into the synchronizers' first stages, launched at the mean clock arrival,
# and those paths are short enough to miss it. The functional constraints declare them asynchronous, so the flow would
# repair nothing there. The flow takes the shift mode view instead, with the 500 ps bound counted from the same arrival.
foreach {port clock} {lane0_rst_n lane0_clk lane1_rst_n lane1_clk lane2_rst_n lane2_clk lane3_rst_n lane3_clk core_rst_n core_clk} {
  unset_input_delay [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
  unset_path_exceptions -hold -from [get_ports $port]
  set_max_delay [expr {500 + [mean_clock_arrival $clock slow]}] -ignore_clock_latency -from [get_ports $port]
}

# FANOUT

# The resizer judges slew from estimated wires. On the routed r08 database the extracted wires of nets that fed over a
# hundred loads from one placement buffer (171 on an overhead bank read select) gave 107 pins up to 498 ps of slew
# against the 320 ps limit, where the estimate had passed them. A fanout limit in the flow makes the resizer split such
# nets while they can still be placed and routed; sign-off has no fanout limit.
set_max_fanout 24 [current_design]
