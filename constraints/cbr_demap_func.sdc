# CLOCKS

create_clock -name core_clk -period 888.88 [get_ports core_clk]
create_clock -name lane0_clk -period 2883.5 [get_ports lane0_clk]
create_clock -name lane1_clk -period 2883.5 [get_ports lane1_clk]
create_clock -name lane2_clk -period 2883.5 [get_ports lane2_clk]
create_clock -name lane3_clk -period 2883.5 [get_ports lane3_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 86.5 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE

# Functional mode holds the scan controls inactive, so the reset synchronizers are in the path and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode never shifts, so scan enable stays low.
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_256x32 */fakeram_256x64}]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE INPUTS

foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$outside -max 1150 [get_ports lane${lane}_data*]
  set_input_delay {*}$outside -min 0 [get_ports lane${lane}_data*]
}

# CHANNEL OUTPUTS

# The budget counts from the mean core_clk arrival at the registers, so the insertion delay costs no setup margin.
# Hold is checked against the same mean arrival, which stands for the balanced client PHY clock. An output register that
# launches earlier than the mean by more than its clock-to-output fails hold here, and the port register skew limit keeps
# every output register close to that mean.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 400 [get_ports {chan*_data* chan*_valid chan*_pi_step*}]
set_output_delay {*}$outside -min 0 [get_ports {chan*_data* chan*_valid chan*_pi_step*}]

# RING

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2500 [get_ports {ring_rst_n ring_in_data* ring_in_frame}]
set_input_delay {*}$outside -min 0 [get_ports {ring_rst_n ring_in_data* ring_in_frame}]
set_output_delay {*}$outside -max 2500 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data* ring_out_frame}]

# SCAN PORTS

# Functional mode never shifts, but the chains are stitched, so each scan output follows the last flop of its chain.
# The scan ports keep the 40% of the period that the tester has in shift mode, on the clock of their own chain.
foreach {clock chains} {lane0_clk 0 lane1_clk 1 lane2_clk 2 lane3_clk 3 ring_clk 4 core_clk {5 6 7 8 9 10 11 12}} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  foreach chain $chains {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# RESETS

# The lane and core resets are asynchronous at the pins and enter through a two-flop synchronizer. Each pin is given
# a zero delay on its own clock so that the first stage counts as constrained. The delay counts from the clock edge at
# the clock pin, not from the mean arrival of the tree, so that the bound covers the wire from the pin to the first
# stage alone. Hold has no meaning for an asynchronous pin.
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_clk 0 [get_ports lane${lane}_rst_n]
}
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# Lane 0 reset pin into its synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports lane0_rst_n]
set_false_path -hold -from [get_ports lane0_rst_n]
# Lane 1 reset pin into its synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports lane1_rst_n]
set_false_path -hold -from [get_ports lane1_rst_n]
# Lane 2 reset pin into its synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports lane2_rst_n]
set_false_path -hold -from [get_ports lane2_rst_n]
# Lane 3 reset pin into its synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports lane3_rst_n]
set_false_path -hold -from [get_ports lane3_rst_n]
# Core reset pin into its synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# LANE AND CORE CROSSINGS

# Lane 0 to core: Gray write pointer and lane reset state into two-flop synchronizers. The bound holds source flop to
# first stage within 500 ps for every bit, and hold has no meaning between asynchronous clocks.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane0_clk] -to [get_clocks core_clk]
# Lane 1 to core: Gray write pointer and lane reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane1_clk] -to [get_clocks core_clk]
# Lane 2 to core: Gray write pointer and lane reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane2_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane2_clk] -to [get_clocks core_clk]
# Lane 3 to core: Gray write pointer and lane reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane3_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane3_clk] -to [get_clocks core_clk]

# Core to lane 0: Gray read pointer and core reset state into two-flop synchronizers, bounded like the write pointer.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane0_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane0_clk]
# Core to lane 1: Gray read pointer and core reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane1_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane1_clk]
# Core to lane 2: Gray read pointer and core reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane2_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane2_clk]
# Core to lane 3: Gray read pointer and core reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane3_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane3_clk]

# RING CROSSINGS

# Ring to lane 0: configuration held stable while the lane is disabled, captured after its synchronized enable, and
# the status request toggle. The data is stable when sampled, so hold has no meaning.
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane0_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane0_clk]
# Ring to lane 1: configuration and request toggle, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane1_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane1_clk]
# Ring to lane 2: configuration and request toggle, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane2_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane2_clk]
# Ring to lane 3: configuration and request toggle, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane3_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane3_clk]
# Ring to core: channel configuration, enables and request toggles, held and qualified like the lane configuration.
set_max_delay 500 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Lane 0 to ring: held status word and acknowledge toggle. The ring samples the word only after the synchronized
# acknowledge, so the bound only limits the spread and hold has no meaning.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks lane0_clk] -to [get_clocks ring_clk]
# Lane 1 to ring: status word and acknowledge, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane1_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks lane1_clk] -to [get_clocks ring_clk]
# Lane 2 to ring: status word and acknowledge, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane2_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks lane2_clk] -to [get_clocks ring_clk]
# Lane 3 to ring: status word and acknowledge, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane3_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks lane3_clk] -to [get_clocks ring_clk]
# Core to ring: channel status, overhead snapshot bytes and acknowledge toggles, as for the lanes.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
