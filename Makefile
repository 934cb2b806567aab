# Siwa-PVF implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= sector_acc
REV ?= base
THREADS ?= 8
BUILD ?= build/$(LEVEL)-$(REV)

# Settings that only a level with partitions gives
PARTITION_LIB_FILES :=
PARTITION_LEF_FILES :=
BLACKBOX_MODULES :=
PRE_PLACE_SCRIPT :=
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

.PHONY: synth floorplan scan place check constraints abstract abstracts run clean FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb

# Record the content of a stage's inputs, and touch the record only when it changes,
# so that a stage is redone for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SETTING_FILES := flow/platform.mk flow/outlines.mk flow/$(LEVEL)/config.mk tools/flow.mk
COMMON_LAYOUT_FILES := flow/common.tcl flow/reports.tcl $(SDC_FILE) $(SETTING_FILES)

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

# Hold the placed design to the floorplan and scan targets
check: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
		--level $(LEVEL) --core $(CORE_WIDTH) $(CORE_HEIGHT) --core-margin $(CORE_MARGIN) --utilization-max $(UTILIZATION_MAX) \
		--max-layer $(MAX_ROUTING_LAYER) --macro-count $(MACRO_COUNT) --slvt-suffix $(SLVT_SUFFIX) \
		--link-band $(LINK_PIN_BAND) --accumulator-die-height $(ACCUMULATOR_DIE_HEIGHT)

# Check both modes' constraints on the placed design
MODES := func shift
constraints: $(BUILD)/placed.odb
	for mode in $(MODES); do \
		MODE=$$mode $(LAYOUT) flow/check_constraints.tcl 2>&1 | tee $(LOG_DIR)/constraints.$$mode.log || exit 1; \
	done

# Write this level's abstract for the level above: a LEF and a timing view of each corner,
# each corner in a session of its own, from the latest database that the level has
ABSTRACT_DIR ?= $(BUILD)/abstract
ABSTRACT_STAGES ?= routed placed
ABSTRACT_VIEWS := lef slow fast
ABSTRACT_STAGE = $(firstword $(foreach stage,$(ABSTRACT_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))))
LIB_FILES_lef := $(SLOW_CORNER_LIBS)
LIB_FILES_slow := $(SLOW_CORNER_LIBS)
LIB_FILES_fast := $(FAST_CORNER_LIBS)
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

# Run a layout script of your own with the level's settings
run:
	$(LAYOUT) $(SCRIPT)

clean:
	rm -rf $(BUILD)

# Continuous integration: the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Draw a layout picture of the latest stage with the open OpenROAD
IMAGE_STAGE ?= placed
IMAGE_FILE ?= $(abspath $(BUILD))/images/$(LEVEL)-$(REV)-$(IMAGE_STAGE).png
.PHONY: image
image:
	IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_FILE=$(IMAGE_FILE) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/image.tcl 2>&1 | tail -3
	@test -s $(IMAGE_FILE)

# Netlist verification
include flow/verify.mk
