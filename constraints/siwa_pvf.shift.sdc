# Siwa-PVF top, scan shift mode

# Shift clock
create_clock -name shift_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held on in shift mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# The tester drives and strobes every pin at half the shift period.
set pins_in [get_ports {trk* rst_n bx0 scan_in*}]
set pins_out [get_ports {asc* vtx* scan_out*}]
set_input_delay {*}$outside -max 2500 $pins_in
set_input_delay {*}$outside -min 0 $pins_in
set_output_delay {*}$outside -max 2500 $pins_out
set_output_delay {*}$outside -min 0 $pins_out
