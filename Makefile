# Siwa-PVF implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= sector_acc
REV ?= base
THREADS ?= 8
BUILD ?= build/$(LEVEL)-$(REV)

# Settings that only a level with partitions gives
PARTITION_LIB_FILES :=
PARTITION_FAST_LIB_FILES :=
PARTITION_LEF_FILES :=
PARTITION_GDS_FILES :=
BLACKBOX_MODULES :=
PRE_PLACE_SCRIPT :=
PRE_CTS_SCRIPT :=
POST_ROUTE_SCRIPT :=
SCAN_SPLICE :=

include flow/platform.mk
include flow/$(LEVEL)/config.mk
include tools/flow.mk

REVISIONS := base final
ifeq ($(filter $(REV),$(REVISIONS)),)
$(error REV must be one of $(REVISIONS))
endif
RTL_DEFINES_base :=
RTL_DEFINES_final := SIWA_PROMPT_SUM
RTL_DEFINES := $(RTL_DEFINES_$(REV))

SDC_FILE := constraints/$(LEVEL).func.sdc
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) $(PARTITION_LIB_FILES)
MACRO_LEF_FILES := $(foreach macro,$(MACROS),$(MACRO_LEF_DIR)/$(macro).lef) $(PARTITION_LEF_FILES)

export DESIGN := $(LEVEL)
export REVISION := $(REV)
export THREADS RTL_FILES RTL_INCLUDE_DIRS RTL_DEFINES SDC_FILE SDC_HELPER_DIR BLACKBOX_MODULES
export LIB_FILES := $(SLOW_CORNER_LIBS)
export MACRO_LIB_FILES MACRO_LEF_FILES TECH_LEF SC_LEF_FILES RC_FILE TRACKS_FILE
export DONT_USE_CELLS LAYOUT_DONT_USE_CELLS SITE TAP_CELL SLVT_SUFFIX SCAN_ENABLE_BUFFER PORT_BUFFER PLACE_DENSITY
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER LINK_PIN_BAND ACCUMULATOR_DIE_HEIGHT
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export LOG_DIR := $(BUILD)/logs
export LEVEL_FLOOR_PLAN := flow/$(LEVEL)/floorplan.tcl

.PHONY: synth floorplan scan place cts global_route detail_route finish gds check constraints abstract abstracts run clean FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
detail_route: $(BUILD)/5_2_route.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Record the content of a stage's inputs, and touch the record only when it changes,
# so that a stage is redone for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SETTING_FILES := flow/platform.mk flow/outlines.mk flow/$(LEVEL)/config.mk tools/flow.mk
COMMON_LAYOUT_FILES := flow/setup.tcl flow/common.tcl flow/reports.tcl $(SDC_FILE) $(SETTING_FILES)

$(BUILD)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_TOOL_FILES) $(SETTING_FILES) $(PARTITION_LIB_FILES) $(PARTITION_LEF_FILES),$(RTL_FILES) $(RTL_DEFINES) $(DONT_USE_CELLS) $(LIB_FILES) $(MACRO_LIB_FILES) $(BLACKBOX_MODULES))

$(BUILD)/floorplan.sha: FORCE $(BUILD)/synth.v
	$(call content_stamp,$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl $(LEVEL_FLOOR_PLAN) $(wildcard flow/$(LEVEL)/power_grid.tcl) $(COMMON_LAYOUT_FILES),$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(LINK_PIN_BAND))

$(BUILD)/scan.sha: FORCE $(BUILD)/floorplan.odb
	$(call content_stamp,$(BUILD)/floorplan.odb flow/scan_swap.tcl $(COMMON_LAYOUT_FILES),)

$(BUILD)/place.sha: FORCE $(BUILD)/scan.odb
	$(call content_stamp,$(BUILD)/scan.odb flow/place.tcl flow/scan_stitch.tcl $(PRE_PLACE_SCRIPT) $(COMMON_LAYOUT_FILES),)

$(BUILD)/synth.v: $(BUILD)/synth.sha
	@mkdir -p $(LOG_DIR)
	$(SYNTH) 2>&1 | tee $(LOG_DIR)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

$(BUILD)/scan.odb: $(BUILD)/scan.sha
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LOG_DIR)/scan.log

$(BUILD)/placed.odb: $(BUILD)/place.sha
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log

# Stages after placement, timed at both corners
TYPICAL_CORNER_LIBS := $(subst _SS_,_TT_,$(SLOW_CORNER_LIBS))
export SLOW_LIB_FILES := $(SLOW_CORNER_LIBS)
export FAST_LIB_FILES := $(FAST_CORNER_LIBS)

# Macros at the fast corner: the memories' one view serves both corners, a partition has its own
export FAST_MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) $(PARTITION_FAST_LIB_FILES)

# Clock tree: LVT buffers with M5 wire values, and a bound on skew in ps
export CLOCK_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW := 30

# Double spacing on the upper half of the tree. The builder's default takes in every clock
# net where blocks with their own insertion delay cover much of the core, and those leaf
# nets crowded M7 in the top's south strip.
export CTS_APPLY_NDR := half
export PRE_CTS_SCRIPT POST_ROUTE_SCRIPT

# Repair margins in ps. The hold margin covers the 4 to 6 ps by which hold inside a block
# reads worse in flat timing at the level above. A level's settings can raise it.
export SETUP_MARGIN := 10
HOLD_MARGIN ?= 6
export HOLD_MARGIN

# Routing, fill and extraction
export ROUTING_LAYER_ADJUSTMENTS := M2 0.25 M3 0.15 M4 0.1 M5 0.1 M6 0.1
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS := $(foreach vt,L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS merge: cell layouts from the platform, macros without one kept as black boxes
LAYER_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
BLACKBOX_MACROS := $(MACROS)

BACKEND_FILES := flow/corners.tcl $(wildcard flow/$(LEVEL)/reports.tcl) $(COMMON_LAYOUT_FILES) $(PARTITION_FAST_LIB_FILES)
STAGE_TIME = /usr/bin/time -f '%e s, %M kB' -o $(REPORTS_DIR)/$(1).time

$(BUILD)/cts.sha: FORCE $(BUILD)/placed.odb
	$(call content_stamp,$(BUILD)/placed.odb flow/cts.tcl $(PRE_CTS_SCRIPT) $(BACKEND_FILES),$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(CTS_APPLY_NDR) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(BUILD)/grt.sha: FORCE $(BUILD)/4_cts.odb
	$(call content_stamp,$(BUILD)/4_cts.odb flow/global_route.tcl $(BACKEND_FILES),$(ROUTING_LAYER_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(BUILD)/route.sha: FORCE $(BUILD)/5_1_grt.odb
	$(call content_stamp,$(BUILD)/5_1_grt.odb $(BUILD)/5_1_grt.guide flow/detail_route.tcl $(BACKEND_FILES),)

$(BUILD)/final.sha: FORCE $(BUILD)/5_2_route.odb
	$(call content_stamp,$(BUILD)/5_2_route.odb flow/finish.tcl $(POST_ROUTE_SCRIPT) $(BACKEND_FILES),$(FILL_CELLS) $(ROUTING_LAYER_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN))

GDS_STAMP_FILES = $(BUILD)/6_final.def flow/merge_gds.py $(LAYER_TECH_FILE) $(CELL_GDS_FILES) $(PARTITION_GDS_FILES)
$(BUILD)/gds.sha: FORCE $(BUILD)/6_final.odb
	$(call content_stamp,$(GDS_STAMP_FILES),$(BLACKBOX_MACROS))

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha
	$(call STAGE_TIME,cts) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sha
	$(call STAGE_TIME,5_1_grt) $(LAYOUT) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/global_route.log

$(BUILD)/5_2_route.odb: $(BUILD)/route.sha
	$(call STAGE_TIME,5_2_route) $(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/detail_route.log

$(BUILD)/6_final.odb: $(BUILD)/final.sha
	$(call STAGE_TIME,6_final) $(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log

$(BUILD)/6_final.gds: $(BUILD)/gds.sha
	$(call STAGE_TIME,gds) klayout -zz -rd def_file=$(BUILD)/6_final.def -rd out_file=$@ \
		-rd tech_file=$(LAYER_TECH_FILE) -rd lef_files="$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)" \
		-rd gds_files="$(CELL_GDS_FILES)" -rd blackboxes="$(BLACKBOX_MACROS)" -rd block_gds_files="$(PARTITION_GDS_FILES)" \
		-r flow/merge_gds.py 2>&1 | tee $(LOG_DIR)/gds.log

# Hold the placed design to the floorplan and scan targets
check: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
		--level $(LEVEL) --core $(CORE_WIDTH) $(CORE_HEIGHT) --core-margin $(CORE_MARGIN) --utilization-max $(UTILIZATION_MAX) \
		--max-layer $(MAX_ROUTING_LAYER) --macro-count $(MACRO_COUNT) --slvt-suffix $(SLVT_SUFFIX) \
		--link-band $(LINK_PIN_BAND) --accumulator-die-height $(ACCUMULATOR_DIE_HEIGHT)

# Hold a partition's routed final revision to its utilization target, within a band in points
UTILIZATION_BAND := 0.5
.PHONY: check_routed
check_routed:
	@if [ -z "$(UTILIZATION_TARGET)" ] || [ "$(REV)" != final ]; then \
		echo "check_routed: $(LEVEL) $(REV) has no routed utilization target" >&2; exit 1; fi
	python3 scripts/check_utilization.py --def $(BUILD)/6_final.def --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
		--level $(LEVEL) --core-margin $(CORE_MARGIN) --target $(UTILIZATION_TARGET) --band $(UTILIZATION_BAND)

# Check both modes' constraints on the placed design
MODES := func shift
constraints: $(BUILD)/placed.odb
	for mode in $(MODES); do \
		MODE=$$mode $(LAYOUT) flow/check_constraints.tcl 2>&1 | tee $(LOG_DIR)/constraints.$$mode.log || exit 1; \
	done

# Write this level's abstract for the level above: a LEF and a timing view of each corner,
# each corner in a session of its own, from the latest database that the level has, the
# routed one first
ABSTRACT_DIR ?= $(BUILD)/abstract
ABSTRACT_STAGES ?= 6_final placed
ABSTRACT_VIEWS := lef slow fast typical
ABSTRACT_STAGE = $(firstword $(foreach stage,$(ABSTRACT_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))))
LIB_FILES_lef := $(SLOW_CORNER_LIBS)
LIB_FILES_slow := $(SLOW_CORNER_LIBS)
LIB_FILES_fast := $(FAST_CORNER_LIBS)
LIB_FILES_typical := $(TYPICAL_CORNER_LIBS)
abstract: $(foreach view,$(ABSTRACT_VIEWS),abstract-$(view))
abstract-%:
	@if [ -z "$(ABSTRACT_STAGE)" ]; then echo "abstract: no $(ABSTRACT_STAGES) database in $(BUILD)" >&2; exit 1; fi
	@mkdir -p $(ABSTRACT_DIR)
	@echo "abstract: $(LEVEL) $* from $(BUILD)/$(ABSTRACT_STAGE).odb"
	@ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_VIEW=$* ABSTRACT_DIR=$(ABSTRACT_DIR) LIB_FILES="$(LIB_FILES_$*)" \
		$(LAYOUT) flow/abstract.tcl > $(ABSTRACT_DIR)/$(LEVEL).$*.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/$(LEVEL).$*.log; exit 1; }
	@grep '^abstract: wrote' $(ABSTRACT_DIR)/$(LEVEL).$*.log

# Collect the abstracts of the partitions that this level places, the views of each in
# parallel sessions of one thread
abstracts:
	@if [ -z "$(PARTITIONS)" ]; then echo "abstracts: $(LEVEL) places no partitions" >&2; exit 1; fi
	@for partition in $(PARTITIONS); do \
		$(MAKE) --no-print-directory -j $(words $(ABSTRACT_VIEWS)) LEVEL=$$partition REV=$(REV) THREADS=1 \
			ABSTRACT_DIR=$(abspath $(ABSTRACT_VIEW_DIR)) abstract || exit 1; \
	done

# Flat timing across the hierarchy: the top's and each partition's final netlist and
# parasitics, under the top's constraints, at both corners
TOP_LEVEL := siwa_pvf
.PHONY: flat_timing
ifeq ($(LEVEL),$(TOP_LEVEL))
PARTITION_MACROS := $(sort $(foreach partition,$(PARTITIONS),$(shell sed -n 's/^MACROS *:= *//p' flow/$(partition)/config.mk)))
flat_timing:
	@mkdir -p $(BUILD)/flat_timing
	FLAT_TOP=$(LEVEL) FLAT_TIMING_DIR=$(BUILD)/flat_timing \
		FLAT_LEVEL_DIRS="$(LEVEL) $(BUILD) $(foreach partition,$(PARTITIONS),$(partition) build/$(partition)-$(REV))" \
		FLAT_MACRO_LIB_FILES="$(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)" \
		FLAT_MACRO_LEF_FILES="$(foreach macro,$(PARTITION_MACROS),$(MACRO_LEF_DIR)/$(macro).lef)" \
		$(LAYOUT) scripts/flat_timing.tcl 2>&1 | tee $(BUILD)/flat_timing/flat_timing.log
else
flat_timing:
	$(MAKE) --no-print-directory LEVEL=$(TOP_LEVEL) REV=$(REV) THREADS=$(THREADS) flat_timing
endif

# Run a layout script of your own with the level's settings
run:
	$(LAYOUT) $(SCRIPT)

clean:
	rm -rf $(BUILD)

# Continuous integration: the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Release build: every level and revision to GDS, the project's checks, and a whole sign-off
# run of each, one at a time (RELEASE=1 adds the release bars)
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# Draw a layout picture of the latest stage with the open OpenROAD
# (IMAGE_NO_POWER=1 leaves the power and ground wiring out)
IMAGE_STAGE ?= placed
IMAGE_NO_POWER ?= 0
IMAGE_FILE ?= $(abspath $(BUILD))/images/$(LEVEL)-$(REV)-$(IMAGE_STAGE)$(if $(filter 1,$(IMAGE_NO_POWER)),-no-power).png
.PHONY: image
image:
	IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_FILE=$(IMAGE_FILE) IMAGE_NO_POWER=$(IMAGE_NO_POWER) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/image.tcl 2>&1 | tail -3
	@test -s $(IMAGE_FILE)

# Netlist verification
include flow/verify.mk

# Hand-off views of every level and revision
include flow/handoff.mk
