# PERIOD
# The functional period in ps: 943 for releases 1.0 to 1.2, or the value of
# CSU_PERIOD_PS in the environment (870 for release 1.3, set by its make
# rules and by the [[mode]] vars of its sign-off configurations).
set csu_period 943
if {[info exists ::env(CSU_PERIOD_PS)]} { set csu_period $::env(CSU_PERIOD_PS) }

# CLOCK
create_clock -name clk -period $csu_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# MODE
# Functional mode holds scan shift off, which also closes the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $csu_period}]

# Word bus, configuration strobe and credit, west edge
set_input_delay {*}$outside -max $budget [get_ports {dist_valid dist_sop dist_eop dist_data[*] cfg_valid cfg_sel[*] cfg_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dist_valid dist_sop dist_eop dist_data[*] cfg_valid cfg_sel[*] cfg_addr[*]}]
set_output_delay {*}$outside -max $budget [get_ports dist_credit]
set_output_delay {*}$outside -min 0 [get_ports dist_credit]

# Reset from the top's fan-out register, west edge
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Record stream to the merger, east edge
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Scan chains, in on the west edge and out on the east edge
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
