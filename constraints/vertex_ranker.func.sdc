# Vertex ranker, functional mode

# Core clock
create_clock -name core_clk -period 779.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 390
set output_max 546
# Every port faces another level, whose clock tree may run up to 40 ps apart, so each side
# keeps 40 ps of its own minimum delay.
set port_min -40

# Top interface
set top_inputs [get_ports {rst_n cfg_*}]
set top_outputs [get_ports {vtx_*}]
set_input_delay {*}$outside -max $input_max $top_inputs
set_input_delay {*}$outside -min $port_min $top_inputs
set_output_delay {*}$outside -max $output_max $top_outputs
set_output_delay {*}$outside -min $port_min $top_outputs

# Accumulator interfaces
set accumulator_inputs [get_ports {hist*_ready hist*_tag* hist*_set hist*_valid hist*_data* cand*_ready sum*_ready sum*_valid sum*_last sum*_data* amb*_valid amb*_last amb*_data*}]
set accumulator_outputs [get_ports {hist*_start cand*_valid cand*_last cand*_data* sum*_start amb*_start}]
set_input_delay {*}$outside -max $input_max $accumulator_inputs
set_input_delay {*}$outside -min $port_min $accumulator_inputs
set_output_delay {*}$outside -max $output_max $accumulator_outputs
set_output_delay {*}$outside -min $port_min $accumulator_outputs

# Scan chain segments
set_input_delay {*}$outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$outside -min $port_min [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $port_min [get_ports scan_out*]
