# Sector accumulator, scan shift mode

# Shift clock
create_clock -name shift_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays take 10% either way.
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Scan enable is held on in shift mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]
set input_max 2500
set output_max 3500
# Every port faces another level, whose clock tree may run up to 40 ps apart, so each side
# keeps 40 ps of its own minimum delay.
set port_min -40

# Top interface
set top_inputs [get_ports {rst_n trk_* cfg_*}]
set top_outputs [get_ports {asc_*}]
set_input_delay {*}$outside -max $input_max $top_inputs
set_input_delay {*}$outside -min $port_min $top_inputs
set_output_delay {*}$outside -max $output_max $top_outputs
set_output_delay {*}$outside -min $port_min $top_outputs

# Ranker interface
set ranker_inputs [get_ports {hist_start cand_valid cand_last cand_data* sum_start amb_start}]
set ranker_outputs [get_ports {hist_ready hist_tag* hist_set hist_valid hist_data* cand_ready sum_ready sum_valid sum_last sum_data* amb_valid amb_last amb_data*}]
set_input_delay {*}$outside -max $input_max $ranker_inputs
set_input_delay {*}$outside -min $port_min $ranker_inputs
set_output_delay {*}$outside -max $output_max $ranker_outputs
set_output_delay {*}$outside -min $port_min $ranker_outputs

# Scan chain segments
set_input_delay {*}$outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$outside -min $port_min [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $port_min [get_ports scan_out*]
