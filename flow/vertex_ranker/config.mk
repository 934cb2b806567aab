# Vertex ranker settings

RTL_FILES := rtl/vertex_ranker.v $(sort $(wildcard rtl/rnk_*.v)) rtl/siwa_clock_gate.v
RTL_INCLUDE_DIRS := rtl
MACRO_COUNT := 0
MACROS :=

# Outline
include flow/outlines.mk
CORE_WIDTH := $(RANKER_CORE_WIDTH)
CORE_HEIGHT := $(RANKER_CORE_HEIGHT)

# Utilization limit of the final revision after placement, in percent
UTILIZATION_MAX := 60

# Utilization target of the routed final revision, in percent
UTILIZATION_TARGET := 60

# Target density of global placement
PLACE_DENSITY := 0.68

# Routing and supply layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
