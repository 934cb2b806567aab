# Siwa-PVF top, functional mode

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

# Scan data moves only while scan_en is 1, but the partitions' timing views carry their scan
# arcs unconditionally, so the chain hops into the partitions are cut in functional mode.
set_false_path -to [get_pins {u_acc*/scan_in* u_ranker/scan_in*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Track streams
set_input_delay {*}$outside -max 300 [get_ports {trk*}]
set_input_delay {*}$outside -min 0 [get_ports {trk*}]

# Association streams
set_output_delay {*}$outside -max 340 [get_ports {asc*}]
set_output_delay {*}$outside -min 0 [get_ports {asc*}]

# Vertex stream
set_output_delay {*}$outside -max 410 [get_ports {vtx*}]
set_output_delay {*}$outside -min 0 [get_ports {vtx*}]

# Reset and bunch zero come from the same board logic as the track streams and are
# registered in the north rows, so they take the tracks' budget.
set_input_delay {*}$outside -max 300 [get_ports {rst_n bx0}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bx0}]

# The scan data pins carry no functional data, and no one samples them in this mode. The
# inputs take the tracks' budget. The outputs show the last flop of each chain, in the south
# strip, and keep 100 ps so that the unbuffered run across the partitions to the north edge
# fits.
set_input_delay {*}$outside -max 300 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
