# Clock tree

source flow/corners.tcl
load_stage placed 0

# Run the level's own steps ahead of the tree, which can place a root and name the nets
# to build on
set ::clock_nets {}
if {$::env(PRE_CTS_SCRIPT) ne ""} {
    source $::env(PRE_CTS_SCRIPT)
}
set clock_net_option [expr {[llength $::clock_nets] > 0 ? [list -clk_nets $::clock_nets] : {}}]

# Build the tree on M5 wire values, keeping the clock gates whole. The memories stay on it:
# this tree builder balances them with the registers, within the skew bound, whereas taking
# them off and hanging them on the register tree afterwards left them 100 to 200 ps late.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones \
    -apply_ndr $::env(CTS_APPLY_NDR) \
    {*}$clock_net_option

# Read the constraints again, so that the port budgets follow the tree
read_constraints 1
estimate_parasitics -placement
report_corners cts.tree

# Repair setup at the slow corner and hold at the fast one, then legalize
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_corners cts
save_stage 4_cts
