# Top level settings

RTL_FILES := rtl/siwa_pvf.v $(sort $(wildcard rtl/top_*.v))
RTL_INCLUDE_DIRS := rtl
MACROS :=

# Partitions, placed as hard macros from their abstracts
PARTITIONS := sector_acc vertex_ranker
ABSTRACT_VIEW_DIR := $(BUILD)/abstracts

# Synthesis reads the partitions' slow views, or their RTL as black boxes where a view
# is not written yet (make abstracts)
VIEWED_PARTITIONS := $(foreach partition,$(PARTITIONS),$(if $(wildcard $(ABSTRACT_VIEW_DIR)/$(partition).slow.lib),$(partition)))
PARTITION_LIB_FILES := $(foreach partition,$(VIEWED_PARTITIONS),$(ABSTRACT_VIEW_DIR)/$(partition).slow.lib)
PARTITION_LEF_FILES := $(foreach partition,$(VIEWED_PARTITIONS),$(ABSTRACT_VIEW_DIR)/$(partition).lef)
PARTITION_FAST_LIB_FILES := $(foreach partition,$(VIEWED_PARTITIONS),$(ABSTRACT_VIEW_DIR)/$(partition).fast.lib)
BLACKBOX_MODULES := $(filter-out $(VIEWED_PARTITIONS),$(PARTITIONS))
RTL_FILES += $(foreach module,$(BLACKBOX_MODULES),rtl/$(module).v)
MACRO_COUNT := 5

# The partitions' own layouts go into the top's GDS
PARTITION_GDS_FILES := $(foreach partition,$(PARTITIONS),build/$(partition)-$(REV)/6_final.gds)

# Outline: partitions in two rows between a south strip and north rows. The strip and the
# rows take what the partitions leave of a die of about 1.6:1. The strip puts the partitions'
# bottom edge on a multiple of 2.16 um, where rows and M4 tracks meet.
include flow/outlines.mk
SIDE_CHANNEL := 6.48
SOUTH_STRIP := 18.36
NORTH_ROWS := 8.64
CORE_WIDTH := $(shell echo "2 * ($(ACCUMULATOR_CORE_WIDTH) + 2 * $(CORE_MARGIN)) + $(RANKER_CORE_WIDTH) + 2 * $(CORE_MARGIN) + 2 * $(SIDE_CHANNEL)" | bc)
CORE_HEIGHT := $(shell echo "$(SOUTH_STRIP) + $(RANKER_CORE_HEIGHT) + 2 * $(CORE_MARGIN) + $(NORTH_ROWS)" | bc)
export SIDE_CHANNEL SOUTH_STRIP NORTH_ROWS

# Utilization limit after placement, in percent, of the top's own cells over its rows
UTILIZATION_MAX := 70

# Target density of global placement
PLACE_DENSITY := 0.60

# Routing and supply layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Scan: the top's own flops go at the end of each chain, after the partitions
export SCAN_SPLICE := 1

# Placement: the north pin registers are fixed below their pins first
export PRE_PLACE_SCRIPT := flow/siwa_pvf/pin_registers.tcl

# Hold repair margin in ps. The ports are timed against the mean clock arrival of every
# register. Flat timing sees the partitions' own registers, which put that reference about
# 11 ps later than the partitions' views do here, and an output port missed hold by 0.5 ps
# there that the flow read at +10.4 ps (run 23). The 6 ps of the partitions gets those 11 ps.
HOLD_MARGIN := 17

# Clock tree: the root goes in the north rows below the clock pin
PRE_CTS_SCRIPT := flow/siwa_pvf/clock_root.tcl

# Finish: the clock is balanced and long nets are buffered on the extracted wires
POST_ROUTE_SCRIPT := flow/siwa_pvf/post_route.tcl
