# CLOCKS

# Every clock pin runs at the tester's 200 MHz while the chains shift.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name lane0_clk -period 5000 [get_ports lane0_clk]
create_clock -name lane1_clk -period 5000 [get_ports lane1_clk]
create_clock -name lane2_clk -period 5000 [get_ports lane2_clk]
create_clock -name lane3_clk -period 5000 [get_ports lane3_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE

# Shift mode bypasses the reset synchronizers, so the tester drives every reset. Scan enable is left free and timed,
# because a clock gate with its test enable held high passes no clock edge in the timer.
set_case_analysis 1 [get_ports scan_mode]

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

# PORTS

# The tester drives and samples every data port against the clock of the logic behind it, with 2 ns on each side.
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$outside -max 2000 [get_ports "lane${lane}_data* lane${lane}_rst_n scan_in\[$lane\]"]
  set_input_delay {*}$outside -min 0 [get_ports "lane${lane}_data* lane${lane}_rst_n scan_in\[$lane\]"]
  set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$lane\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$lane\]"]
}

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2000 [get_ports {ring_rst_n ring_in_data* ring_in_frame scan_in[4]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_rst_n ring_in_data* ring_in_frame scan_in[4]}]
set_output_delay {*}$outside -max 2000 [get_ports {ring_out_data* ring_out_frame scan_out[4]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data* ring_out_frame scan_out[4]}]

# Scan enable reaches every domain but is launched against the core clock. Its paths into the lane and ring
# registers are ordinary transfers between clocks of one period and phase.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 [get_ports {core_rst_n scan_en scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_en scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_output_delay {*}$outside -max 2000 [get_ports {chan*_data* chan*_valid chan*_pi_step* scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}$outside -min 0 [get_ports {chan*_data* chan*_valid chan*_pi_step* scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]

# LANE AND CORE CROSSINGS

# Crossings start at registers rather than clocks, so that the scan enable input, which is launched on core_clk,
# is not taken for one.

# Lane 0 to core: Gray write pointer and lane reset state into two-flop synchronizers. The bound holds source flop to
# first stage within 500 ps for every bit, and hold has no meaning between asynchronous clocks.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock lane0_clk] -to [get_clocks core_clk]
# Lane 1 to core: Gray write pointer and lane reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock lane1_clk] -to [get_clocks core_clk]
# Lane 2 to core: Gray write pointer and lane reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane2_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock lane2_clk] -to [get_clocks core_clk]
# Lane 3 to core: Gray write pointer and lane reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane3_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock lane3_clk] -to [get_clocks core_clk]

# Core to lane 0: Gray read pointer and core reset state into two-flop synchronizers, bounded like the write pointer.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks lane0_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks lane0_clk]
# Core to lane 1: Gray read pointer and core reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks lane1_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks lane1_clk]
# Core to lane 2: Gray read pointer and core reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks lane2_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks lane2_clk]
# Core to lane 3: Gray read pointer and core reset state, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks lane3_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks lane3_clk]

# RING CROSSINGS

# Ring to lane 0: configuration held stable while the lane is disabled, captured after its synchronized enable, and
# the status request toggle. The data is stable when sampled, so hold has no meaning.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks lane0_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks lane0_clk]
# Ring to lane 1: configuration and request toggle, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks lane1_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks lane1_clk]
# Ring to lane 2: configuration and request toggle, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks lane2_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks lane2_clk]
# Ring to lane 3: configuration and request toggle, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks lane3_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks lane3_clk]
# Ring to core: channel configuration, enables and request toggles, held and qualified like the lane configuration.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]

# Lane 0 to ring: held status word and acknowledge toggle. The ring samples the word only after the synchronized
# acknowledge, so the bound only limits the spread and hold has no meaning.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane0_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock lane0_clk] -to [get_clocks ring_clk]
# Lane 1 to ring: status word and acknowledge, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane1_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock lane1_clk] -to [get_clocks ring_clk]
# Lane 2 to ring: status word and acknowledge, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane2_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock lane2_clk] -to [get_clocks ring_clk]
# Lane 3 to ring: status word and acknowledge, as for lane 0.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock lane3_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock lane3_clk] -to [get_clocks ring_clk]
# Core to ring: channel status, overhead snapshot bytes and acknowledge toggles, as for the lanes.
set_max_delay 500 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
