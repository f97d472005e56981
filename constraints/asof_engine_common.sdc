# Top-level constraints shared by both modes; the mode file sets the variables below.
# Times in ps, loads in fF. Port delays are the time outside the engine, counted from the mean clock
# arrival at the registers of their clock.

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test control
# scan_en is held by mode: 0 in the functional mode, so that capture paths are timed, and 1 in
# the shift mode, so that the scan chains are timed.
set_case_analysis $scan_enable [get_ports scan_en]
# test_mode is 0 in the functional mode, where the reset synchronizers act, and 1 in the shift
# mode, where it hands the raw resets to the flops.
set_case_analysis $test_mode [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports ring_out_*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# West edge: probe and insert ports; the ready outputs cross the same channel
set west_inputs [get_ports -filter "direction == input" {probe* insert*}]
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set west_outputs [get_ports {probe*_ready insert*_ready}]
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge: result ports
set east_outputs [get_ports result*]
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North edge: register ring
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# North edge: scan; chain 8 holds the ring-side registers
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $other_input_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_input_delay {*}$ring_outside -max $other_input_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $other_output_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max $other_output_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Resets
if {$reset_bound ne ""} {
  # rst_n and ring_rst_n assert asynchronously and are released through the reset synchronizers. The
  # assertion is bounded to one cycle of its clock, so that the ready and valid outputs fall within the core
  # cycle in which rst_n falls. The zero input delays only name the clock, at its edge without the tree's
  # latency, because the bounds ignore the latency at the registers too. Each bound is then the delay from
  # the port alone.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $ring_reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]
} else {
  set_input_delay {*}$core_outside -max $other_input_budget [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max $other_input_budget [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
}

# Crossings between clk and ring_clk
# The two clocks are asynchronous, and every crossing is a held request flit, a held response or a
# four-phase handshake behind two-flop synchronizers. Each is bounded to one core period, so that held data
# has settled before the synchronized request or acknowledge that qualifies it; hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
