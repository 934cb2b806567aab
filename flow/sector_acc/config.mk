# Sector accumulator settings

RTL_FILES := rtl/sector_acc.v $(sort $(wildcard rtl/acc_*.v)) \
	rtl/siwa_hist_ram.v rtl/siwa_track_ram.v rtl/siwa_amb_ram.v rtl/siwa_clock_gate.v
RTL_INCLUDE_DIRS := rtl
MACRO_COUNT := 14
MACROS := fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28

# Outline
include flow/outlines.mk
CORE_WIDTH := $(ACCUMULATOR_CORE_WIDTH)
CORE_HEIGHT := $(ACCUMULATOR_CORE_HEIGHT)

# Utilization limit of the final revision after placement, in percent
UTILIZATION_MAX := 62

# Utilization target of the routed final revision, in percent
UTILIZATION_TARGET := 62

# Target density of global placement
PLACE_DENSITY := 0.70

# Routing and supply layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
