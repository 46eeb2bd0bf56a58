# PERIOD
# The functional period in ps: 943 for releases 1.0 to 1.2, or the value of
# CSU_PERIOD_PS in the environment (870 for release 1.3, set by its make
# rules and by the [[mode]] vars of its sign-off configurations).
set csu_period 943
if {[info exists ::env(CSU_PERIOD_PS)]} { set csu_period $::env(CSU_PERIOD_PS) }

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_last out_data[*]}]
set_load 10 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Candidate stream from the cluster builder, west edge
set_input_delay {*}$outside -max 380 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Hit stream to the track fitter, east edge
set_output_delay {*}$outside -max 470 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_last out_data[*]}]
set_input_delay {*}$outside -max 470 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Scan shift enable, west edge
# scan_en is timed here and not held at 1, because it falls for each capture
# cycle and its tree must reach every scan flop and clock gate in time.
set_input_delay {*}$outside -max 380 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chains, 40% of the shift period outside
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous at the pin and enters the two-flop synchronizer, so it
# has no input delay. Its path to the first stage is bounded at the functional
# period, and its hold check is dropped because the synchronizer absorbs any
# arrival time.
set_max_delay $csu_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
