# Tool command lines

# Synthesis reads its settings from the environment
SYNTH_TOOL_FILES := tools/synth.tcl
SYNTH = gatesyn tools/synth.tcl

# Layout stages take OpenROAD Tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Helper for at_mean_arrival in the constraints
SDC_HELPER_DIR := /opt/signoff

# Timer messages that the constraint check accepts at a level with partitions: case analysis
# on scan_en reaching a partition's timing view, which carries the arcs of both modes, and
# two pins of a view fed by one register of another partition (a port register that also
# ends a scan segment)
SETUP_CHECK_EXPECTED := STA-3792 STA-3793
export SETUP_CHECK_EXPECTED
