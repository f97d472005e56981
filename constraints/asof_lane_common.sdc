# Lane constraints shared by both modes; the mode file sets the variables below.
# Times in ps, loads in fF. Port delays are the time outside the partition, counted from the mean
# clock arrival at its registers.
#
# Partition budgets (func, clk 1111 ps, 30 ps setup uncertainty, so 1081 ps per register-to-register path)
#   distributor outputs to a lane      250 distributor + 150 channel and tree offset + 681 lane = 1081
#   partition outputs to the top       250 partition (clock to output) + 831 top (wires, crossbar, setup)
#   top registers to partition inputs  350 top (clock to output, wire across the top) + 731 partition
#   earliest change of cfg_tolerance   30 after the lane's mean clock arrival
# The lane's results and events come straight from registers, so 250 ps covers clock to output and the
# output buffer.

# Clocks
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test control
# scan_en is held by mode: 0 in the functional mode, so that capture paths are timed, and 1 in
# the shift mode, so that the scan chains are timed.
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Probes and inserts from the distributor
set request_inputs [get_ports {probe_* insert_*}]
set_input_delay {*}$outside -max $from_distributor $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Register bus and reset from the top
set top_inputs [get_ports {cfg_tolerance* cfg_flush cfg_control_we cfg_control_wdata rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $from_top $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# The tolerance comes from top registers far enough away that it changes no
# earlier than this after the lane's registers see the clock
set tolerance_inputs [get_ports cfg_tolerance*]
set_input_delay {*}$outside -min $tolerance_hold $tolerance_inputs

# Results, events and read-back to the top
set top_outputs [all_outputs]
set_output_delay {*}$outside -max $to_top $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
